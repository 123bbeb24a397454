import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "reset_checks")
SCRIPT = os.path.join(ROOT, "scripts", "raise_reset_checks.py")


def run_raise(folder, corner="SS"):
    command = [sys.executable, SCRIPT, str(folder / "ncd_SS_written.lib"), str(folder / "resets_SS.tsv"),
               "--corner", corner, "--resets", "core_rst_n", "-o", str(folder / "ncd_SS.lib")]
    return subprocess.run(command, capture_output=True, text=True)


def table(text, pin, edge):
    body = text[text.index(f'pin("{pin}")'):]
    body = body[:body.index("pin(", 1)] if "pin(" in body[1:] else body
    found = re.search(rf"{edge}_constraint\(\w+\) \{{\s*values\((.*?)\);", body, re.S)
    assert found, f"{pin} has no {edge} table"
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', found.group(1))]


@pytest.fixture
def folder(tmp_path):
    for name in ("ncd_SS_written.lib", "resets_SS.tsv"):
        shutil.copy(os.path.join(CASE, name), tmp_path / name)
    return tmp_path


def test_reset_tables_raised(folder):
    result = run_raise(folder)
    assert result.returncode == 0, result.stdout
    text = (folder / "ncd_SS.lib").read_text()
    # each column takes the measured requirement, rounded up, and no entry is lowered
    assert table(text, "core_rst_n", "rise") == [[214.1, 216.97, 226.35], [214.1, 216.97, 300.0]]
    assert table(text, "core_rst_n", "fall") == [[222.55, 225.21, 239.27], [222.55, 225.21, 239.27]]
    assert "raised to the reset bound" in text.splitlines()[1]


def test_existing_fall_table_kept_where_higher(folder):
    path = folder / "ncd_SS_written.lib"
    text = path.read_text()
    old = ' "-93.77,-91.01,300");\n        }\n'
    assert old in text
    path.write_text(text.replace(old, old + '        fall_constraint(template_1) {\n values("0,250,0",\\\n "0,0,0");\n        }\n'))
    result = run_raise(folder)
    assert result.returncode == 0, result.stdout
    raised = (folder / "ncd_SS.lib").read_text()
    assert table(raised, "core_rst_n", "fall") == [[222.55, 250.0, 239.27], [222.55, 225.21, 239.27]]
    assert raised.count("fall_constraint") == 2


def test_other_pins_untouched(folder):
    run_raise(folder)
    written = (folder / "ncd_SS_written.lib").read_text()
    raised = (folder / "ncd_SS.lib").read_text()
    start = written.index('pin("s_axis_tvalid")')
    end = written.index('pin("core_rst_n")')
    assert written[start:end] in raised


# each broken input must fail with its own reason, and leave no model behind
@pytest.mark.parametrize("name, old, new, reason", [
    ("resets_SS.tsv", "figure\tcore_rst_n\tfall\t10\t225.2083\tu_core_reset.u_bypass/B1\n", "",
     "core_rst_n (fall) was measured at [0.0, 69.333], the table has [0.0, 10.0, 69.333]"),
    ("resets_SS.tsv", "rise\t0\t214.0992", "rise\t0\tpending", "does not parse"),
    ("resets_SS.tsv", "end\n", "", "has no end line"),
    ("resets_SS.tsv", "corner\tSS", "corner\tFF", "is not the reset figures at SS"),
    ("ncd_SS_written.lib", "timing_type : setup_rising;\n        rise_constraint(template_1) {\n values(\"-84.1",
     "timing_type : hold_rising;\n        rise_constraint(template_1) {\n values(\"-84.1",
     "core_rst_n has 0 rising setup checks, not one"),
    ("ncd_SS_written.lib", '"-84.1,-81.34,-71.96"', '"-84.1,-81.34"', "core_rst_n rise is not 2 x 3"),
    ("ncd_SS_written.lib", 'pin("core_rst_n")', 'pin("core_rst")', "the model has 0 pins core_rst_n"),
])
def test_broken_input_fails(folder, name, old, new, reason):
    path = folder / name
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))
    result = run_raise(folder)
    assert result.returncode == 1
    assert reason in result.stdout
    assert not (folder / "ncd_SS.lib").exists()
