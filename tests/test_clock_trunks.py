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
    # landing pieces of 0.040 um on M2 (largest M2 track gap 0.045 um), 0.021 um on M4 and 0.012 um on M5
    assert rows["clk_trunk"] == ["40.0", "100.00", "0.000", "0.102", "M6:39.960"]
    assert ("1 trunk nets, 1 leaf nets; trunk wire 40.0 um, 100.00% on M6 and M7; 0 nets with wire below M6, "
            "0.000 um in all; 0.102 um of pin access left out") in result.stdout
    assert "CLOCK TRUNKS PASS" in result.stdout


def test_jog_mid_span_is_counted(tmp_path):
    result, rows = run(os.path.join(CASE, "trunk_jog.def"), tmp_path / "report.txt")
    assert result.returncode == 1
    assert rows["clk_trunk"] == ["40.4", "99.01", "0.400", "0.102", "M5:0.400", "M6:39.960"]
    assert "FAIL clk_trunk: 99.01% of 40.4 um on M6 and M7, 0.400 um below" in result.stdout


def test_long_piece_on_a_climb_is_counted(tmp_path):
    # 20 um of M2 between the root pin's first via and the rest of its stack, and pieces from a pin to its
    # first via (0.072 and 0.100 um of M1); the rule before this one left all of them out and passed at 100%
    result, rows = run(os.path.join(CASE, "trunk_climb.def"), tmp_path / "report.txt")
    assert result.returncode == 1
    assert rows["clk_trunk"] == ["40.2", "49.79", "20.172", "0.062", "M1:0.172", "M2:20.000", "M6:20.000"]
    assert "FAIL clk_trunk: 49.79% of 40.2 um on M6 and M7, 20.172 um below" in result.stdout


def test_landing_longer_than_a_pitch_is_counted(tmp_path):
    path = edited(tmp_path, "M1 ( 4000 21600 ) VIA12\n      NEW M2 ( 4000 21600 ) ( 4160 * ) VIA23",
                  "M1 ( 3960 21600 ) VIA12\n      NEW M2 ( 3960 21600 ) ( 4160 * ) VIA23")
    result, rows = run(path, tmp_path / "report.txt")
    assert result.returncode == 1
    assert rows["clk_trunk"] == ["40.0", "99.88", "0.050", "0.062", "M2:0.050", "M6:39.960"]
    # at the bound itself, the largest gap between M2 tracks (0.045 um), the landing is left out
    path = edited(tmp_path, "M1 ( 4000 21600 ) VIA12\n      NEW M2 ( 4000 21600 ) ( 4160 * ) VIA23",
                  "M1 ( 3980 21600 ) VIA12\n      NEW M2 ( 3980 21600 ) ( 4160 * ) VIA23")
    result, rows = run(path, tmp_path / "report.txt")
    assert result.returncode == 0, result.stdout
    assert rows["clk_trunk"] == ["40.0", "100.00", "0.000", "0.107", "M6:39.960"]


def test_piece_from_pin_to_first_via_is_counted(tmp_path):
    path = edited(tmp_path, "+ ROUTED M1 ( 4000 21600 ) VIA12", "+ ROUTED M1 ( 4000 21312 ) ( * 21600 ) VIA12")
    result, rows = run(path, tmp_path / "report.txt")
    assert result.returncode == 1
    assert rows["clk_trunk"] == ["40.1", "99.72", "0.112", "0.062", "M1:0.072", "M2:0.040", "M6:39.960"]


def test_branch_and_step_down_are_counted(tmp_path):
    result, rows = run(os.path.join(CASE, "trunk_below.def"), tmp_path / "report.txt")
    assert result.returncode == 1
    # two pins joined on M2 below the stack, and a climb that steps back down from M4 to M3
    assert rows["clk_pair"] == ["40.1", "99.81", "0.075", "0.000", "M2:0.075", "M6:39.975"]
    assert rows["clk_step_down"] == ["16.0", "99.53", "0.075", "0.025", "M3:0.050", "M4:0.025", "M6:15.950"]
    assert "FAIL clk_pair: 99.81% of 40.1 um on M6 and M7, 0.075 um below" in result.stdout
    assert "FAIL clk_step_down: 99.53% of 16.0 um on M6 and M7, 0.075 um below" in result.stdout


def test_block_pin_lateral_is_counted(tmp_path):
    # 1.982 um of M4 from the block pin to its first via, and 0.072 um of M1 from the cell pin to its via
    result, rows = run(os.path.join(CASE, "trunk_port.def"), tmp_path / "report.txt")
    assert result.returncode == 1
    assert rows["core_clk"] == ["10.1", "79.57", "2.054", "0.000", "M1:0.072", "M4:1.982", "M6:8.000"]
    assert "FAIL core_clk: 79.57% of 10.1 um on M6 and M7, 2.054 um below" in result.stdout


def test_landing_without_tracks_fails(tmp_path):
    text = open(os.path.join(CASE, "trunk_clean.def")).read()
    path = tmp_path / "trunk.def"
    path.write_text("".join(line for line in text.splitlines(True) if not line.endswith("LAYER M4 ;\n")))
    result, rows = run(path, tmp_path / "report.txt")
    assert result.returncode == 1
    assert "FAIL clk_trunk: no tracks on M4 to bound a landing piece" in result.stdout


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
