#!/usr/bin/env python3
"""Remove the saved results of every layout stage whose inputs changed in content.

The layout flow's own make rules go by file dates, and read the stage scripts without naming them. Each
stage here has a stamp of its inputs' content and of the stage before it; where a stamp changes, that
stage's results go, so the flow rebuilds it and every later stage, and nothing else.
"""
import argparse
import hashlib
import pathlib
import sys

SETTINGS = ["flow/config.mk", "tools/tools.mk"]

# stage, its results in the results folder, and the scripts it reads
STAGES = [
    ("floorplan", ["2_*"], ["flow/sizing.tcl", "flow/floorplan.tcl", "flow/pins.tcl", "flow/tapcell.tcl",
                            "flow/pdn.tcl", "flow/scan_swap.tcl", "flow/routing_layers.tcl"]),
    ("place", ["3_*", "scan_chains*.json"], ["flow/scan_stitch.tcl"]),
    ("cts", ["4_*"], ["flow/pre_cts.tcl", "flow/post_cts.tcl", "flow/clock_spacing.tcl",
                      "flow/scan_reorder.tcl"]),
    ("grt", ["5_1_*", "route.guide"], ["flow/pre_grt.tcl", "flow/post_grt.tcl", "flow/clock_spacing.tcl",
                                      "flow/congestion_relief.tcl"]),
    ("route", ["5_2_*", "5_3_*", "5_route*"], []),
    ("eco", ["5_2_*", "5_3_*", "5_route*"], ["tools/eco.tcl", "flow/slvt_swap.tcl", "flow/clock_mend.tcl",
                                             "flow/routing_layers.tcl"]),
    ("finish", ["6_*"], ["flow/supply_rc.tcl"]),
]


def digest_of(previous, files, inputs):
    digest = hashlib.sha256(previous.encode())
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage_stamp: missing input {name}")
        digest.update(name.encode())
        digest.update(path.read_bytes())
    for path in inputs:
        if path.is_file():
            digest.update(path.name.encode())
            digest.update(path.read_bytes())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", help="the layout flow's results folder")
    parser.add_argument("--adopt", action="store_true",
                        help="stamp the results as they stand, for a folder built before stamps")
    args = parser.parse_args()

    results = pathlib.Path(args.results)
    stamps = results / "stamps"
    stamps.mkdir(parents=True, exist_ok=True)

    # the stage before the floorplan is the synthesized netlist and constraints that the flow reads
    previous = digest_of("", [], [results / "1_2_yosys.v", results / "1_2_yosys.sdc"])
    changed = False
    for stage, patterns, scripts in STAGES:
        value = digest_of(previous, SETTINGS + scripts, [])
        stamp = stamps / stage
        if args.adopt:
            stamp.write_text(value + "\n")
        elif changed or not stamp.exists() or stamp.read_text().strip() != value:
            removed = 0
            for pattern in patterns:
                for path in results.glob(pattern):
                    path.unlink()
                    removed += 1
            if stamp.exists() and removed:
                print(f"stage_stamp: {stage} inputs changed, {removed} results removed")
            changed = changed or stamp.exists()
            stamp.write_text(value + "\n")
        previous = value
    return 0


if __name__ == "__main__":
    sys.exit(main())
