import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "clock_trunks")
SCRIPT = os.path.join(ROOT, "scripts", "clock_trunks.py")


def run(path, report):
    result = subprocess.run([sys.executable, SCRIPT, str(path), str(report)], capture_output=True, text=True)
    rows = {}
    if os.path.exists(report):
        for line in open(report).read().splitlines()[1:-1]:
            fields = line.split()
            rows[fields[0]] = fields[1:]
    return result, rows


def edited(tmp_path, old, new):
    text = open(os.path.join(CASE, "trunk_clean.def")).read()
    assert old in text
    path = tmp_path / "trunk.def"
    path.write_text(text.replace(old, new, 1))
    return path


def test_pin_access_left_out(tmp_path):
    result, rows = run(os.path.join(CASE, "trunk_clean.def"), tmp_path / "report.txt")
    assert result.returncode == 0, result.stdout
    assert rows["clk_trunk"] == ["39.9", "100.00", "0.334", "M6:39.9"]
    assert "1 trunk nets, 1 leaf nets; trunk wire 39.9 um, 100.00% on M6 and M7; 0.334 um of pin access left out" \
        in result.stdout
    assert "CLOCK TRUNKS PASS" in result.stdout


def test_jog_mid_span_is_counted(tmp_path):
    result, rows = run(os.path.join(CASE, "trunk_jog.def"), tmp_path / "report.txt")
    assert result.returncode == 1
    assert rows["clk_trunk"] == ["40.3", "99.01", "0.334", "M5:0.4", "M6:39.9"]
    assert "FAIL clk_trunk: 99.01% of 40.3 um on M6 and M7, 0.400 um below" in result.stdout


def test_branch_and_step_down_are_counted(tmp_path):
    result, rows = run(os.path.join(CASE, "trunk_below.def"), tmp_path / "report.txt")
    assert result.returncode == 1
    # two pins joined on M2 below the stack, and a climb that steps back down from M4 to M3
    assert rows["clk_pair"] == ["40.3", "98.90", "0.100", "M1:0.1", "M2:0.3", "M6:39.9"]
    assert rows["clk_step_down"] == ["16.1", "98.00", "0.050", "M1:0.1", "M2:0.1", "M3:0.1", "M4:0.1", "M6:15.8"]
    assert "FAIL clk_pair: 98.90% of 40.3 um on M6 and M7, 0.444 um below" in result.stdout
    assert "FAIL clk_step_down: 98.00% of 16.1 um on M6 and M7, 0.322 um below" in result.stdout


def test_port_stack_is_pin_access(tmp_path):
    result, rows = run(os.path.join(CASE, "trunk_port.def"), tmp_path / "report.txt")
    assert result.returncode == 0
    assert rows["core_clk"] == ["8.0", "100.00", "2.054", "M6:8.0"]


def test_dangling_stub_fails(tmp_path):
    path = edited(tmp_path, "      NEW M6 ( 100000 21600 ) VIA56\n",
                  "      NEW M6 ( 120000 21600 ) VIA56\n      NEW M5 ( 120000 21600 ) ( * 22000 )\n"
                  "      NEW M6 ( 100000 21600 ) VIA56\n")
    result, rows = run(path, tmp_path / "report.txt")
    assert result.returncode == 1
    assert "FAIL clk_trunk: 4 wire ends below M6 for 3 cell pins" in result.stdout


def test_unknown_via_fails(tmp_path):
    path = edited(tmp_path, "NEW M6 ( 164000 21600 ) VIA_M6_M5_gen", "NEW M6 ( 164000 21600 ) VIA_TOP")
    result, rows = run(path, tmp_path / "report.txt")
    assert result.returncode == 1
    assert "FAIL clk_trunk: via VIA_TOP on M6 has no known other layer" in result.stdout


def test_missing_file_fails(tmp_path):
    result, rows = run(tmp_path / "none.def", tmp_path / "report.txt")
    assert result.returncode != 0
    assert "CLOCK TRUNKS PASS" not in result.stdout
