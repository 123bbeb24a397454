#!/usr/bin/env python3
"""Print the RTL files that design.json lists."""
import json
import pathlib

design = json.loads((pathlib.Path(__file__).parent.parent / "design.json").read_text())
print(" ".join(design["files"]))
