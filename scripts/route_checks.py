#!/usr/bin/env python3
"""Landing checks on the routed layout: no unrouted net, and no router DRC violation, setup or hold miss,
or check_setup item that the pending list does not name."""
import pathlib
import re
import sys

results = pathlib.Path(sys.argv[1])
figures_file = pathlib.Path(sys.argv[2])
pending_file = pathlib.Path(sys.argv[3])
reports = pathlib.Path(str(results).replace("/results/", "/reports/"))

pending = set()
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.add(line.split()[0])

figures = {}
for line in figures_file.read_text().splitlines():
    name, value = line.split()
    figures[name] = float(value)
for name in ("unrouted_nets", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "setup_check_items"):
    if name not in figures:
        sys.exit(f"route checks: figure {name} missing from {figures_file}")

drc_report = reports / "5_route_drc.rpt"
if not drc_report.exists():
    sys.exit(f"route checks: no router DRC report at {drc_report}")
drc = len(re.findall(r"^violation type", drc_report.read_text(), re.M))
figures["router_drc"] = drc

failures = []
if figures["unrouted_nets"] > 0:
    failures.append(f"{int(figures['unrouted_nets'])} unrouted nets")
if drc > 0 and "ncd:flow:router_drc" not in pending:
    failures.append(f"{drc} router DRC violations")
if figures["setup_wns_ps"] < 0 and "ncd:flow:setup" not in pending:
    failures.append(f"setup WNS {figures['setup_wns_ps']:.1f} ps")
if figures["hold_wns_ps"] < 0 and "ncd:flow:hold" not in pending:
    failures.append(f"hold WNS {figures['hold_wns_ps']:.1f} ps")
if figures["setup_check_items"] > 0:
    failures.append(f"{int(figures['setup_check_items'])} unconstrained or unclocked items")

for name in sorted(figures):
    print(f"{name} {figures[name]:g}")
if failures:
    print("ROUTE CHECKS FAIL: " + "; ".join(failures))
    sys.exit(1)
print("ROUTE CHECKS PASS")
