#!/usr/bin/env python3
"""Checks the scan chains of a netlist against the stitch record."""

import argparse
import json
import re
import sys

from netlist import Netlist, plain

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDFH")
REGISTER = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")


def through_buffers(design, net):
    """Walks back over buffers and inverters: (driver, pin, net, inversions)."""
    inversions = 0
    for _ in range(1000):
        found, net = design.driver(net)
        if found is None:
            return None, None, net, inversions
        instance, pin = found
        cell = design.instances[instance][0]
        if BUFFER.match(cell):
            net = design.pin_net(instance, "A")
        elif INVERTER.match(cell):
            net = design.pin_net(instance, "A")
            inversions += 1
        else:
            return instance, pin, net, inversions
    raise RuntimeError(f"loop behind net {net}")


def clock_port(design, instance):
    net = design.pin_net(instance, "CLK")
    for _ in range(1000):
        driver, pin, net, _ = through_buffers(design, net)
        if driver is None:
            return net if net in design.inputs or re.sub(r"\[\d+\]$", "", net) in design.inputs else None
        if GATE.match(design.instances[driver][0]):
            net = design.pin_net(driver, "CLK")
        else:
            return None
    return None


def check(design, record):
    errors = []
    limit = record.get("limit", 450)
    scan_flops = {name for name, (cell, _) in design.instances.items() if SCAN_FLOP.match(cell)}
    chained = set()
    clocks = {}

    for chain in record["chains"]:
        label = f"chain {chain['index']}"
        expected = [plain(name) for name in chain["flops"]]
        if len(expected) != chain["length"]:
            errors.append(f"{label}: record lists {len(expected)} flops for length {chain['length']}")
        if len(expected) > limit:
            errors.append(f"{label}: {len(expected)} flops, over the limit of {limit}")

        found = []
        inversions = 0
        net = chain["scan_out"]
        if net not in design.outputs and re.sub(r"\[\d+\]$", "", net) not in design.outputs:
            errors.append(f"{label}: no port {net}")
            continue
        while True:
            driver, pin, net, count = through_buffers(design, net)
            inversions += count
            if driver is None:
                break
            cell = design.instances[driver][0]
            if not SCAN_FLOP.match(cell) or pin != "QN":
                errors.append(f"{label}: reaches {cell} {driver}.{pin}, not a scan flop's QN")
                break
            if driver in found:
                errors.append(f"{label}: loops at {driver}")
                break
            found.append(driver)
            inversions += 1
            net = design.pin_net(driver, "SI")
            if net is None:
                errors.append(f"{label}: SI of {driver} is open")
                break
        if driver is None and net != chain["scan_in"]:
            errors.append(f"{label}: starts at {net}, not {chain['scan_in']}")
        found.reverse()
        chained.update(found)

        if found != expected:
            mismatch = next((i for i, (a, b) in enumerate(zip(found, expected)) if a != b), min(len(found), len(expected)))
            errors.append(f"{label}: order differs from the record at stage {mismatch} "
                          f"({len(found)} flops traced, {len(expected)} recorded)")
        if inversions % 2 != chain["inversions"] % 2:
            errors.append(f"{label}: {inversions} inversions, the record says parity {chain['inversions'] % 2}")

        for flop in found:
            clock = clock_port(design, flop)
            clocks[flop] = clock
            if clock != chain["clock"]:
                errors.append(f"{label}: {flop} is clocked from {clock}, not {chain['clock']}")
            enable = through_buffers(design, design.pin_net(flop, "SE"))
            if enable[0] is not None or enable[2] != "scan_en" or enable[3] % 2:
                errors.append(f"{label}: SE of {flop} is not scan_en")

        if found:
            last = found[-1]
            driver, _, _, _ = through_buffers(design, design.pin_net(last, "D"))
            if driver is not None and REGISTER.match(design.instances[driver][0]):
                if clock_port(design, driver) != clocks.get(last):
                    errors.append(f"{label}: ends on {last}, the first stage of a synchronizer")

    for flop in sorted(scan_flops - chained):
        errors.append(f"{flop} is in no chain")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="scan_chains.json written by the stitch")
    parser.add_argument("--top", default="ncd")
    args = parser.parse_args()

    design = Netlist(args.netlist, args.top)
    record = json.load(open(args.chains))
    if not record.get("chains"):
        print("scan chains: the record holds no chains")
        return 1
    errors = check(design, record)
    for error in errors:
        print(f"FAIL {error}")
    lengths = [chain["length"] for chain in record["chains"]]
    print(f"scan chains: {len(lengths)} chains, {sum(lengths)} flops, longest {max(lengths)}, "
          f"{len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
