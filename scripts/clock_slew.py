#!/usr/bin/env python3
"""Judge the transitions of a final layout against the constraints' limits, from the rows that
flow/clock_slew.tcl writes for each mode and corner (one file a session, MODE_CORNER.tsv).

The hand-off sheet (section Targets) holds transitions at SS to 70 ps on data and 45 ps on clock, and the constraints set
both limits at every corner; the sign-off command's electrical check did not report clock-path pins over
the 45 ps limit, and this report stands in for it there. It fails where a pin on a clock path is over the
clock-path limit in any session, and also where a session is missing, has no clock pins, does not record
the clock-path limit, or holds a line it cannot read. Data pins over their limit are listed but do not fail
it, since the sign-off's electrical check judges them. make signoff runs it on the sign-off's parasitics.
"""
import argparse
import pathlib
import sys

COLUMNS = "session clock_pins_over data_pins_over worst_clock_pin worst_clock_ps clock_limit_ps clock_pins"


def fail(message):
    print(f"clock slew: {message}")
    sys.exit(1)


def read_session(path):
    rows = {"over": [], "clock": [], "constraint": [], "counts": {}}
    session = None
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "session" and len(fields) == 3:
            session = (fields[1], fields[2])
        elif kind == "input" and len(fields) == 3:
            pass
        elif kind == "constraint" and len(fields) == 2:
            rows["constraint"].append(fields[1])
        elif kind in ("over", "clock") and len(fields) == 4:
            try:
                rows[kind].append((fields[1], float(fields[2]), float(fields[3])))
            except ValueError:
                fail(f"{path}:{number}: unread figures: {line}")
        elif kind in ("over_count", "clock_count") and len(fields) == 2 and fields[1].isdigit():
            rows["counts"][kind] = int(fields[1])
        elif kind == "end" and len(fields) == 2:
            ended = True
        else:
            fail(f"{path}:{number}: unread line: {line}")
    if session is None or not ended:
        fail(f"{path}: no session line or no end line (the session did not finish)")
    for kind in ("over", "clock"):
        if rows["counts"].get(f"{kind}_count") != len(rows[kind]):
            fail(f"{path}: {len(rows[kind])} {kind} rows against a count of {rows['counts'].get(kind + '_count')}")
    return session, rows


def clock_limit(constraints, path):
    limits = []
    for text in constraints:
        words = text.split()
        if words[:2] == ["set_max_transition", "-clock_path"] and len(words) == 3:
            limits.append(float(words[2]))
    if len(limits) != 1:
        fail(f"{path}: the constraints set {len(limits)} clock-path transition limits, not one")
    return limits[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the session files")
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE_CORNER names that must be there")
    parser.add_argument("--list", type=int, default=10, help="pins over their limit listed for each session")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    print(COLUMNS)
    failed = []
    for name in args.sessions:
        path = folder / f"{name}.tsv"
        if not path.is_file():
            fail(f"{path}: missing")
        (mode, corner), rows = read_session(path)
        if f"{mode}_{corner}" != name:
            fail(f"{path}: holds session {mode}_{corner}")
        if not rows["clock"]:
            fail(f"{path}: no pin on a clock path")
        limit = clock_limit(rows["constraint"], path)
        worst = max(rows["clock"], key=lambda row: row[2])
        clock_pins = {row[0] for row in rows["clock"]}
        over = sorted(rows["over"], key=lambda row: row[1] - row[2])
        clock_over = [row for row in over if row[0] in clock_pins]
        data_over = [row for row in over if row[0] not in clock_pins]
        print(f"{name} {len(clock_over)} {len(data_over)} {worst[0]} {worst[2]:.3f} {limit:g} {len(rows['clock'])}")
        for pin, pin_limit, slew in clock_over[:args.list]:
            print(f"  clock pin over: {pin} {slew:.3f} ps (at most {pin_limit:g})")
        for pin, pin_limit, slew in data_over[:args.list]:
            print(f"  data pin over, judged by the sign-off's electrical check: {pin} {slew:.3f} ps (at most {pin_limit:g})")
        if clock_over:
            failed.append(f"{name}: {len(clock_over)} clock pins over")
    if failed:
        print("clock slew: FAIL: " + "; ".join(failed))
        return 1
    print(f"clock slew: PASS: no clock pin over the clock-path limit in {len(args.sessions)} sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
