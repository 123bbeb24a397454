#!/usr/bin/env python3
"""Synthesized cells by unit: a named cell by its name, an unnamed one by the nearest named cells it feeds."""
import argparse
import collections
import re
import sys

sys.path.insert(0, __import__("pathlib").Path(__file__).resolve().parent.parent.joinpath("flow").as_posix())
from netlist import Netlist  # noqa: E402

UNIT = re.compile(r"^(u_[a-z_]+)[./]")


def unit_of(name):
    match = UNIT.match(name)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ncd")
    args = parser.parse_args()

    design = Netlist(args.netlist, args.top)
    outputs = collections.defaultdict(list)
    for net, (instance, _) in design.drivers.items():
        outputs[instance].append(net)

    cache = {}

    def forward_unit(instance):
        if instance in cache:
            return cache[instance]
        frontier = [instance]
        seen = {instance}
        for _ in range(30):
            found = collections.Counter()
            following = []
            for current in frontier:
                for net in outputs[current]:
                    for load, _ in design.loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        unit = unit_of(load)
                        if unit:
                            found[unit] += 1
                        else:
                            following.append(load)
            if found:
                cache[instance] = found.most_common(1)[0][0]
                return cache[instance]
            if not following:
                break
            frontier = following[:2000]
        cache[instance] = "unattributed"
        return cache[instance]

    cells = collections.Counter()
    registers = collections.Counter()
    for instance, (cell, _) in design.instances.items():
        if cell.startswith(("fakeram", "fakeregfile")):
            continue
        unit = unit_of(instance) or forward_unit(instance)
        cells[unit] += 1
        if re.match(r"^(DFF|SDF|ASYNC)", cell):
            registers[unit] += 1
    print(f"{'unit':<18}{'cells':>9}{'registers':>11}")
    for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"{unit:<18}{count:>9}{registers[unit]:>11}")
    print(f"{'total':<18}{sum(cells.values()):>9}{sum(registers.values()):>11}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
