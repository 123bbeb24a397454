#!/usr/bin/env python3
"""Per-net report of clock trunk wiring by layer from a routed DEF.

A clock net is a trunk when none of its sinks is the clock pin of a register or a macro, that is, it lies
above the last buffer-to-register level. Wire length is counted per routing layer from the ROUTED and NEW
segments. Vias are left out, and so is pin access: a piece of wire below M6 shorter than PIN_ACCESS_UM,
which joins a pin to the via stack above it. The check fails when any trunk has wire off M6 and M7, when a clock net has no
routing, or when no trunk is found.
"""
import re
import sys

ALLOWED = {"M6", "M7"}
PIN_ACCESS_UM = 0.5
REGISTER = re.compile(r"^(SDFH|SDFL|DFF|ASYNC_DFF|DHL|DLL)")
MACRO = re.compile(r"^fake")

def_file = sys.argv[1]
report_file = sys.argv[2] if len(sys.argv) > 2 else None

masters = {}
nets = []
section = None
current = None
units = 1000.0
with open(def_file) as text:
    for raw in text:
        line = raw.strip()
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("END COMPONENTS"):
            section = None
            continue
        if line.startswith("NETS") or line.startswith("SPECIALNETS"):
            section = "nets" if line.startswith("NETS") else "special"
            continue
        if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
            section = None
            continue
        if section == "components":
            found = re.match(r"-\s+(\S+)\s+(\S+)", line)
            if found:
                masters[found.group(1)] = found.group(2)
        elif section == "nets":
            if line.startswith("- "):
                current = {"name": line.split()[1], "pins": [], "clock": False, "wire": {}, "text": line}
                nets.append(current)
            elif current is not None:
                current["text"] += " " + line
            if current is not None and line.endswith(";"):
                text_all = current["text"]
                current["clock"] = "+ USE CLOCK" in text_all
                current["pins"] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text_all.split("+")[0])
                routing = text_all.split("+ ROUTED", 1)[1] if "+ ROUTED" in text_all else ""
                routing = routing.split(";")[0]
                for segment in re.split(r"\bNEW\b", routing):
                    tokens = segment.split()
                    if not tokens:
                        continue
                    layer = tokens[0]
                    points = []
                    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                        last = points[-1] if points else (None, None)
                        px = float(x) if x != "*" else last[0]
                        py = float(y) if y != "*" else last[1]
                        points.append((px, py))
                    length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])) / units
                    if layer not in ALLOWED and length < PIN_ACCESS_UM:
                        current["access"] = current.get("access", 0.0) + length
                        continue
                    current["wire"][layer] = current["wire"].get(layer, 0.0) + length
                current = None

trunks = []
leaves = 0
failures = []
for net in nets:
    if not net["clock"]:
        continue
    sink_is_register = False
    for instance, pin in net["pins"]:
        if instance == "PIN":
            continue
        master = masters.get(instance.replace("\\", ""), masters.get(instance, ""))
        if (REGISTER.match(master) and pin == "CLK") or (MACRO.match(master) and pin in ("clk", "wclk", "rclk")):
            sink_is_register = True
            break
    if sink_is_register:
        leaves += 1
        continue
    total = sum(net["wire"].values())
    if total == 0:
        if net.get("access", 0.0) == 0:
            failures.append(f"{net['name']}: trunk net has no routed wire")
        else:
            # short wire alone, with no stack up to M6: the net runs below the trunk layers
            failures.append(f"{net['name']}: {net['access']:.2f} um below M6 and none on M6 or M7")
        continue
    on_layers = sum(length for layer, length in net["wire"].items() if layer in ALLOWED)
    off_layers = sum(length for layer, length in net["wire"].items() if layer not in ALLOWED)
    trunks.append((net["name"], total, on_layers, off_layers, net["wire"]))

lines = ["net  wire_um  on_M6_M7_pct  by_layer"]
for name, total, on_layers, off_layers, wire in sorted(trunks):
    share = 100.0 * on_layers / total
    layers = " ".join(f"{layer}:{length:.1f}" for layer, length in sorted(wire.items()))
    lines.append(f"{name}  {total:.1f}  {share:.2f}  {layers}")
    # judged on the wire off M6 and M7, since the share's division can round 100% down
    if off_layers > 0:
        failures.append(f"{name}: {share:.2f}% of {total:.1f} um on M6 and M7, {off_layers:.3f} um below")
total_wire = sum(item[1] for item in trunks)
total_on = sum(item[2] for item in trunks)
summary = f"{len(trunks)} trunk nets, {leaves} leaf nets; trunk wire {total_wire:.1f} um, {100.0 * total_on / total_wire if total_wire else 0:.2f}% on M6 and M7"
lines.append(summary)
if report_file:
    with open(report_file, "w") as out:
        out.write("\n".join(lines) + "\n")
print(summary)
if not trunks:
    failures.append("no clock trunk net found")
for failure in failures[:20]:
    print("FAIL " + failure)
if failures:
    print(f"CLOCK TRUNKS FAIL: {len(failures)} nets")
    sys.exit(1)
print("CLOCK TRUNKS PASS")
