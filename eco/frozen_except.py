#!/usr/bin/env python3
"""Writes the except list of the ECO's frozen table: the new registers and the cells that the patch removed."""
import pathlib
import re
import sys

config, patch, removed = sys.argv[1:4]
registers = sorted({re.sub(r"\\?\[\d+\\?\].*", "*", name) for name in
                    re.findall(r"^  \{\{(\S+)\} \{DFF", pathlib.Path(patch).read_text(), flags=re.M)})
names = registers + sorted(line.strip() for line in open(removed) if line.strip())
text = pathlib.Path(config).read_text()
listed = "except = [" + ", ".join(f'"{name}"' for name in names) + "]"
text, count = re.subn(r"^except = \[.*\]$", lambda _: listed, text, flags=re.M)
if count != 1:
    sys.exit(f"frozen except: {config} has no single except line")
pathlib.Path(config).write_text(text)
print(f"frozen except: {len(registers)} register groups, {len(names) - len(registers)} removed cells")
