import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "model_check")
SCRIPT = os.path.join(ROOT, "scripts", "model_check.py")


def run_compare(folder):
    command = [sys.executable, SCRIPT, "compare", str(folder), "--corners", "SS", "--untimed", "test_mode",
               "--resets", "core_rst_n", "--optimism", "2.0", "--pessimism", "10.0", "-o", str(folder / "report.txt")]
    return subprocess.run(command, capture_output=True, text=True)


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


@pytest.fixture
def folder(tmp_path):
    for name in ("flat_SS.tsv", "model_SS.tsv"):
        shutil.copy(os.path.join(CASE, name), tmp_path / name)
    return tmp_path


def test_within_bounds(folder):
    result = run_compare(folder)
    assert result.returncode == 0, result.stdout
    assert "pass:" in result.stdout
    assert "+1.69 m_axis_tvalid" in result.stdout


# each broken case must fail with its own reason
@pytest.mark.parametrize("name, old, new, reason", [
    ("model_SS.tsv", "max\t887.888", "max\t892.888", "model optimistic by 3.31 ps"),
    ("model_SS.tsv", "min\t-51.081", "min\t-62.081", "model pessimistic by 11.21 ps"),
    ("model_SS.tsv", "figure\tm_axis_tready\tinput\tmin\t-51.081\thold\tpcm_clk\tu_ncd/m_axis_tready\n", "",
     "m_axis_tready, input hold: a figure only in the flat block"),
    ("flat_SS.tsv", "figure\tcore_rst_n\tinput\tbound\t1769.800\tsetup\t-\tu_sync/u_bypass/B1\n", "",
     "core_rst_n, reset bound: a figure only in the model"),
    ("flat_SS.tsv", "ports\t4", "ports\t5", "the flat block has 5 signal ports, the wrapper 4"),
    ("model_SS.tsv", "end\t0.1\n", "", "has no end line"),
    ("model_SS.tsv", "ports\t4", "ports 4", "does not parse"),
    ("model_SS.tsv", "session\tmodel\tSS", "session\tmodel\tFF", "is not the model session at SS"),
])
def test_broken_case_fails(folder, name, old, new, reason):
    edit(folder / name, old, new)
    result = run_compare(folder)
    assert result.returncode == 1
    assert reason in result.stdout


def test_missing_session_fails(folder):
    (folder / "flat_SS.tsv").unlink()
    result = run_compare(folder)
    assert result.returncode == 1
    assert "the flat session at SS did not finish" in result.stdout


def test_untimed_port_with_figure_fails(folder):
    with open(folder / "flat_SS.tsv", "a") as flat:
        flat.write("figure\ttest_mode\tinput\tmax\t10.000\tsetup\tcore_clk\tu_mode/D\n")
    result = run_compare(folder)
    assert result.returncode == 1
    assert "test_mode is listed as untimed but has a figure" in result.stdout


# a model whose reset check still holds the clock insertion delay reads optimistic under the reset bound
@pytest.mark.parametrize("old, new, reason", [
    ("bound\t1769.540", "bound\t2080.522", "SS: core_rst_n, reset bound: model optimistic by 310.72 ps"),
    ("bound\t1769.540", "bound\t1772.000", "SS: core_rst_n, reset bound: model optimistic by 2.20 ps"),
    ("recovery\t442.840", "recovery\t748.000", "SS: core_rst_n, reset recovery: model optimistic by 2.45 ps"),
    ("bound\t1769.540", "bound\t1750.000", "SS: core_rst_n, reset bound: model pessimistic by 19.80 ps"),
])
def test_reset_row_out_of_bounds_fails(folder, old, new, reason):
    edit(folder / "model_SS.tsv", old, new)
    result = run_compare(folder)
    assert result.returncode == 1
    assert reason in result.stdout


def test_reset_recovery_pessimism_passes(folder):
    result = run_compare(folder)
    assert result.returncode == 0, result.stdout
    assert "+302.71 core_rst_n" in result.stdout


def test_reset_without_recovery_figure_fails(folder):
    for name in ("flat_SS.tsv", "model_SS.tsv"):
        text = (folder / name).read_text()
        (folder / name).write_text("".join(line for line in text.splitlines(keepends=True)
                                           if "\trecovery\t" not in line))
    result = run_compare(folder)
    assert result.returncode == 1
    assert "core_rst_n, reset recovery: no figure in either view" in result.stdout
