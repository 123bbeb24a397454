import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "bus_census")
SCRIPT = os.path.join(ROOT, "scripts", "bus_census.py")


def run(path):
    return subprocess.run([sys.executable, SCRIPT, str(path)], capture_output=True, text=True)


def table_row(text, name):
    for line in text.splitlines():
        if line.startswith(name + " "):
            return line[len(name):].split()
    raise AssertionError(f"no row {name}")


def test_tables():
    result = run(os.path.join(CASE, "nets.txt"))
    assert result.returncode == 0, result.stdout
    # nets, sinks, span, routed, three layer shares, setup, transition, hold, repeaters, a net, /100um, slew, margin
    assert table_row(result.stdout, "u_registers.gen_weight_stage.word")[:15] == [
        "2", "20", "311.6", "343.1", "11.5", "18.5", "70.0", "15", "19", "0", "34", "17.00", "5.46", "34.1", "35.9"]
    assert table_row(result.stdout, "scan paths")[:2] == ["1", "1"]
    assert table_row(result.stdout, "macro address and write data")[0] == "3"
    assert table_row(result.stdout, "all")[10] == "78"
    assert "over 20 ps of slew margin: 78 of 78 (6 of 6 nets)" in result.stdout


def test_bad_line_fails():
    result = run(os.path.join(CASE, "nets_bad_line.txt"))
    assert result.returncode == 1
    assert "nets_bad_line.txt:5: 23 fields, not 25" in result.stdout


def test_empty_file_fails():
    result = run(os.path.join(CASE, "nets_empty.txt"))
    assert result.returncode == 1
    assert "nets_empty.txt: no nets" in result.stdout


def test_missing_file_fails(tmp_path):
    result = run(tmp_path / "nets.txt")
    assert result.returncode == 1
    assert "missing" in result.stdout


@pytest.mark.parametrize("old, new, reason", [
    ("24.10 45.90", "24.10 n/a", "margin is not a number: n/a"),
    ("24.10 45.90", "nan 45.90", "slew is not a number: nan"),
    ("logic:1,macro_in:8,scan_in:1 u_registers,u_weight_read 10 311.88",
     "logic:1,macro_in:8,scan_in:2 u_registers,u_weight_read 10 311.88", "do not add up to 10 sinks"),
    ("reg_d:1 u_frame_in", "data:1 u_frame_in", "unknown sink type data"),
    ("0 0 0 1 0 0 24.10", "0 0 0 0 0 0 24.10", "a tree without repeaters"),
    ("scan_in[0] scan_in[0] port", "scan_in[0] scan_in[0] pad", "unknown source type pad"),
])
def test_broken_line_fails(tmp_path, old, new, reason):
    text = open(os.path.join(CASE, "nets.txt")).read()
    assert old in text
    path = tmp_path / "nets.txt"
    path.write_text(text.replace(old, new, 1))
    result = run(path)
    assert result.returncode == 1
    assert reason in result.stdout


def test_header_only_fails(tmp_path):
    path = tmp_path / "nets.txt"
    shutil.copy(os.path.join(CASE, "nets.txt"), path)
    path.write_text("".join(line for line in path.read_text().splitlines(True) if line.startswith("#")))
    result = run(path)
    assert result.returncode == 1
    assert "no nets" in result.stdout


def test_margin_threshold():
    command = [sys.executable, SCRIPT, os.path.join(CASE, "nets.txt"), "--margin", "45.9"]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert "over 45.9 ps of slew margin: 17 of 78 (2 of 6 nets)" in result.stdout
