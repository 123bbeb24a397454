#!/usr/bin/env python3
"""Writes the except list of the ECO's frozen table: the new registers and clock gates with the leaf buffers
of the new gates, the registers moved to another clock leaf, and the cells that the patch removed."""
import pathlib
import re
import sys

config, patch, removed = sys.argv[1:4]
text = pathlib.Path(patch).read_text()


def section(name):
    match = re.search(r"^set " + name + r" \{\n(.*?)^\}", text, flags=re.M | re.S)
    if match is None:
        sys.exit(f"frozen except: {patch} has no {name}")
    return match.group(1)


def group(name):
    return re.sub(r"\\?\[\d+\\?\].*", "*", name)


new = re.findall(r"^  \{\{(\S+)\} \{(DFF|ICG)", section("eco_new_registers"), flags=re.M)
registers = {group(name) for name, _ in new}
if any(kind == "ICG" for _, kind in new):
    registers.add("eco1_clkbuf_*")
registers |= {group(name) for name in re.findall(r"^  \{\{(\S+)\}", section("eco_reclocked"), flags=re.M)}
registers = sorted(registers)
# a removed cell whose name holds an index is listed by its group, as a register is
removed_names = {line.strip() for line in open(removed) if line.strip()}
removed_names = {group(name) if "[" in name else name for name in removed_names} - set(registers)
names = registers + sorted(removed_names)
config_text = pathlib.Path(config).read_text()
listed = "except = [" + ", ".join(f'"{name}"' for name in names) + "]"
config_text, count = re.subn(r"^except = \[.*\]$", lambda _: listed, config_text, flags=re.M)
if count != 1:
    sys.exit(f"frozen except: {config} has no single except line")
pathlib.Path(config).write_text(config_text)
print(f"frozen except: {len(registers)} register and clock groups, {len(names) - len(registers)} removed cells")
