import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "clock_slew")
SCRIPT = os.path.join(ROOT, "scripts", "clock_slew.py")


def run(tmp_path, files, sessions=("func_SS", "func_FF")):
    for session, case in files.items():
        shutil.copy(os.path.join(CASE, case), tmp_path / f"{session}.tsv")
    return subprocess.run([sys.executable, SCRIPT, str(tmp_path), "--sessions", *sessions],
                          capture_output=True, text=True)


def test_clean_sessions_pass(tmp_path):
    result = run(tmp_path, {"func_SS": "clean_SS.tsv", "func_FF": "clean_FF.tsv"})
    assert result.returncode == 0, result.stdout
    assert "func_SS 0 0 u_gate.u_cell/GCLK 43.808 45 3" in result.stdout
    assert "clock slew: PASS: no clock pin over the clock-path limit in 2 sessions" in result.stdout


def test_clock_pin_over_fails(tmp_path):
    # the worst pin of the base's layout in r110 at SS, and a data pin over 70 ps
    result = run(tmp_path, {"func_SS": "over_SS.tsv", "func_FF": "clean_FF.tsv"})
    assert result.returncode == 1
    assert "func_SS 2 1 clkbuf_0__038793_/A 53.320 45 5" in result.stdout
    assert "clock pin over: clkbuf_0__038793_/A 53.320 ps (at most 45)" in result.stdout
    assert "data pin over, judged by the sign-off's electrical check: _data_net_/A 70.412 ps (at most 70)" in result.stdout
    assert "func_SS: 2 clock pins over" in result.stdout


def test_data_pin_over_is_listed_only(tmp_path):
    result = run(tmp_path, {"func_SS": "data_over_SS.tsv", "func_FF": "clean_FF.tsv"})
    assert result.returncode == 0, result.stdout
    assert "func_SS 0 1 u_gate.u_cell/GCLK 43.808 45 3" in result.stdout
    assert "data pin over, judged by the sign-off's electrical check: _data_net_/A 70.412 ps" in result.stdout


def test_missing_session_fails(tmp_path):
    result = run(tmp_path, {"func_SS": "clean_SS.tsv"})
    assert result.returncode == 1
    assert "func_FF.tsv: missing" in result.stdout


def test_session_of_another_corner_fails(tmp_path):
    result = run(tmp_path, {"func_SS": "clean_SS.tsv", "func_FF": "clean_SS.tsv"})
    assert result.returncode == 1
    assert "holds session func_SS" in result.stdout


def test_unread_line_fails(tmp_path):
    result = run(tmp_path, {"func_SS": "unread_SS.tsv", "func_FF": "clean_FF.tsv"})
    assert result.returncode == 1
    assert "unread line" in result.stdout


def test_unfinished_session_fails(tmp_path):
    result = run(tmp_path, {"func_SS": "unended_SS.tsv", "func_FF": "clean_FF.tsv"})
    assert result.returncode == 1
    assert "no end line" in result.stdout


def test_missing_clock_limit_fails(tmp_path):
    result = run(tmp_path, {"func_SS": "nolimit_SS.tsv", "func_FF": "clean_FF.tsv"})
    assert result.returncode == 1
    assert "0 clock-path transition limits" in result.stdout


def test_count_mismatch_fails(tmp_path):
    result = run(tmp_path, {"func_SS": "count_SS.tsv", "func_FF": "clean_FF.tsv"})
    assert result.returncode == 1
    assert "3 clock rows against a count of 4" in result.stdout


def test_no_clock_pins_fails(tmp_path):
    result = run(tmp_path, {"func_SS": "noclock_SS.tsv", "func_FF": "clean_FF.tsv"})
    assert result.returncode == 1
    assert "no pin on a clock path" in result.stdout
