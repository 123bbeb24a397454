import os
import shutil
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb
import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_handoff.py"
KIT_TECH = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "KLayout" / "asap7.lyt"

# routing layers of the layer map, a pin datatype, and the fin and implant layers of the cells
KIT_LAYERS = [(19, 0), (21, 0), (20, 0), (19, 251), (2, 0), (98, 0)]


def write_gds(path, layers):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("ncd")
    for number, (layer, datatype) in enumerate(layers):
        shapes = top.shapes(layout.layer(layer, datatype))
        shapes.insert(kdb.DBox(number, 0, number + 0.5, 2))
        shapes.insert(kdb.DBox(number, 3, number + 0.5, 5))
    layout.write(str(path))
    return path


def read_back(gds, tech=KIT_TECH):
    command = [sys.executable, str(SCRIPT), "gds", str(gds), "--tech", str(tech), "--top", "ncd",
               "--layers", "M1", "V1", "M2"]
    return subprocess.run(command, capture_output=True, text=True)


def test_kit_layers_pass(tmp_path):
    result = read_back(write_gds(tmp_path / "ncd.gds", KIT_LAYERS))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "6 layers in all, each named in the kit's layer table" in result.stdout


@pytest.mark.parametrize("layer, name", [
    ((31, 0), "31/0"),
    ((19, 7), "19/7"),
])
def test_other_layer_fails(tmp_path, layer, name):
    result = read_back(write_gds(tmp_path / "ncd.gds", KIT_LAYERS + [layer]))
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"layers that the kit's layer table does not name: {name} (2 shapes)" in result.stdout


def test_missing_layer_properties_fail(tmp_path):
    tech = tmp_path / "asap7.lyt"
    shutil.copy(KIT_TECH, tech)
    result = read_back(write_gds(tmp_path / "ncd.gds", KIT_LAYERS), tech)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "not found" in result.stdout
