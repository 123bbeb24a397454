#!/usr/bin/env python3
"""Landing checks on the routed layout: no unrouted net, and no global-route overflow, router DRC violation,
setup or hold miss, or check_setup item that the pending list does not name."""
import json
import pathlib
import re
import sys
import tomllib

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
for name in ("unrouted_nets", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps"):
    if name not in figures:
        sys.exit(f"route checks: figure {name} missing from {figures_file}")

# check_setup: resets are asynchronous inputs bounded by set_max_delay, and unread inputs are listed in
# the sign-off configuration; anything else it names fails
design = json.loads(pathlib.Path("design.json").read_text())
resets = {design["reset"]["port"]} | {item["port"] for item in design.get("more_resets", [])}
config = tomllib.loads(pathlib.Path("signoff/ncd.toml").read_text())
unread = set()
for item in config.get("allow", []):
    if item["what"] == "unread_input":
        unread.update(item["names"])
setup_file = pathlib.Path(str(figures_file) + ".check_setup")
if not setup_file.exists():
    sys.exit(f"route checks: no check_setup output at {setup_file}")
setup_items = []
heading = ""
for line in setup_file.read_text().splitlines():
    if line.startswith("Warning:"):
        heading = line
        continue
    name = line.strip()
    if not name:
        continue
    if "missing set_input_delay" in heading and name in resets:
        continue
    if "unconstrained endpoints" in heading and name in unread:
        continue
    setup_items.append(f"{heading} {name}")
figures["setup_check_items"] = len(setup_items)

drc_report = reports / "5_route_drc.rpt"
if not drc_report.exists():
    sys.exit(f"route checks: no router DRC report at {drc_report}")
drc = len(re.findall(r"^violation type", drc_report.read_text(), re.M))
figures["router_drc"] = drc

# edges over their adjusted capacity after the last global route, as the flow's congestion relief writes them
congestion_file = reports / "congestion_final.txt"
if not congestion_file.exists():
    sys.exit(f"route checks: no global-route overflow figure at {congestion_file}")
congestion = dict(line.split() for line in congestion_file.read_text().splitlines() if line.strip())
if "edges_over_capacity" not in congestion:
    sys.exit(f"route checks: no edges_over_capacity line in {congestion_file}")
figures["grt_overflow_edges"] = int(congestion["edges_over_capacity"])

failures = []
if figures["unrouted_nets"] > 0:
    failures.append(f"{int(figures['unrouted_nets'])} unrouted nets")
if drc > 0 and "flow_router_drc" not in pending:
    failures.append(f"{drc} router DRC violations")
if figures["setup_wns_ps"] < 0 and "flow_setup_slack" not in pending:
    failures.append(f"setup WNS {figures['setup_wns_ps']:.1f} ps")
if figures["hold_wns_ps"] < 0 and "flow_hold_slack" not in pending:
    failures.append(f"hold WNS {figures['hold_wns_ps']:.1f} ps")
if figures["grt_overflow_edges"] > 0 and "flow_grt_overflow" not in pending:
    failures.append(f"{figures['grt_overflow_edges']} gcell edges over capacity at global route")
if setup_items:
    failures.append(f"{len(setup_items)} check_setup items, first: {setup_items[0]}")

for name in sorted(figures):
    print(f"{name} {figures[name]:g}")
if failures:
    print("ROUTE CHECKS FAIL: " + "; ".join(failures))
    sys.exit(1)
print("ROUTE CHECKS PASS")
