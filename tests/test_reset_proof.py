import importlib.util
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "reset_proof.py")

spec = importlib.util.spec_from_file_location("reset_proof", SCRIPT)
reset_proof = importlib.util.module_from_spec(spec)
spec.loader.exec_module(reset_proof)

PROBE = """module probe (
  input logic clk,
  input logic rst_n
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    assert ({check});
  end

endmodule
"""

PROBE_SBY = """[options]
mode prove
depth 4
multiclock on
timeout 120

[engines]
smtbmc yices

[script]
read_slang --top probe probe.sv reset_window.sv
prep -top probe
flatten

[files]
probe.sv
reset_window.sv
"""


def run_probe(folder, check):
    (folder / "probe.sv").write_text(PROBE.format(check=check))
    (folder / "reset_window.sv").write_text(reset_proof.WINDOW.format(
        top="probe", count=1, clock="clk", reset="rst_n", flag="reset_seen", attempts="1'b0"))
    (folder / "probe.sby").write_text(PROBE_SBY)
    result = subprocess.run(["sby", "-f", "-j", "2", "probe.sby"], cwd=folder, capture_output=True, text=True,
                            timeout=300)
    return result.returncode, result.stdout


def test_translation_keeps_lines_and_meaning():
    text = ("  assert property (@(posedge clk) disable iff (!rst_n)\n"
            "    seen |-> !(a && b));\n"
            "  assert property (@(posedge clk) disable iff (!rst_n) seen && c |=> !d);\n"
            "  assert property (@(posedge clk) disable iff (!rst_n) seen && e |-> $stable(f[3]));\n")
    result, attempts = reset_proof.translate(text, "unit.sv")
    assert result.count("\n") == text.count("\n")
    assert "!(seen) || (!(a && b))" in result
    assert "reset_proof_attempt_1 <= seen && c;" in result
    assert "!reset_proof_attempt_1 || (!d)" in result
    assert "!(seen && e) || (((f[3]) == $past(f[3])))" in result
    assert attempts == [("reset_proof_attempt_1", "clk")]


def test_translation_refuses_sequences():
    with pytest.raises(ValueError, match="sequence operator"):
        reset_proof.translate("  assert property (@(posedge clk) a ##1 b |-> c);\n", "unit.sv")


def test_window_holds_the_first_reset_edge(tmp_path):
    status, output = run_probe(tmp_path, "rst_n")
    assert status != 0 and "DONE (FAIL" in output
    assert "failed assertion probe._witness_" in output and " at probe.sv:" in output


def test_window_ends_before_the_next_edge(tmp_path):
    status, output = run_probe(tmp_path, "!reset_seen")
    assert status == 0 and "DONE (PASS" in output


def test_activation_proof_and_dropped_flag(tmp_path):
    command = [sys.executable, SCRIPT, "activation", "--work", str(tmp_path), "--timeout", "300"]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "activation/core PASS" in result.stdout

    result = subprocess.run(command + ["--drop-flag", "activation:1"], capture_output=True, text=True)
    assert result.returncode == 1
    line = [n for n, text in enumerate(open(os.path.join(ROOT, "rtl", "ncd_activation.sv")), 1)
            if text.lstrip().startswith("assert property")][0]
    assert "failed assertion at ncd_activation.sv:%d." % line in result.stdout
