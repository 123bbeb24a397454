#!/usr/bin/env python3
"""Functional patch of an ECO: the registers whose next state differs between the layout's netlist and the
resynthesized one, and the gates of their new fan-in cones, written as Tcl lists for the layout stage.

Both netlists are simulated with the same random words on every register output, port and macro output.
An endpoint (register, clock gate or macro input, output port) whose words differ has changed. Its cone is
copied from the new netlist gate by gate, down to registers, ports, macros, or a net of the layout whose
words are equal, which is taken over as it is. The equivalence check of the final netlist proves the result."""
import argparse
import gzip
import hashlib
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
from netlist import Netlist, OUTPUT_PINS  # noqa: E402

STATEFUL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|fakeregfile)")
WIDTH = 1024
MASK = (1 << WIDTH) - 1
RARE = 64


def database_name(name):
    """Names as the layout database holds them, with the brackets of escaped names escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def liberty_functions(paths):
    """Output functions of combinational cells, as Python expressions over their input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            if "ff (" in body or "latch (" in body or "clock_gating_integrated_cell" in body:
                continue
            for pin, function in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body):
                expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                expression = re.sub(r"\b1\b", "MASK", expression).strip()
                functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


def leaf_word(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


class Simulation:
    def __init__(self, netlist, functions, held):
        self.netlist = netlist
        self.held = held
        self.functions = functions
        # macro buses: bit i of a pin of width w is the w-1-i-th net of its concatenation
        self.macro_pins = {}
        for instance, (cell, pins) in netlist.instances.items():
            if not cell.startswith("fake"):
                continue
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    name = f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else pin
                    self.macro_pins[(instance, name)] = net
                    if pin.endswith("_out"):
                        netlist.drivers[netlist.net(net)] = (instance, name)
        self.words = {}

    def source(self, net):
        """The driver of a net: a port, a constant, or an instance pin."""
        net = self.netlist.net(net)
        if re.fullmatch(r"1'b[01]", net):
            return ("const", net[-1])
        if net in self.netlist.inputs or re.sub(r"\[\d+\]$", "", net) in self.netlist.inputs:
            return ("port", net)
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        return ("pin",) + driver

    def is_leaf(self, instance):
        return bool(STATEFUL.match(self.netlist.instances[instance][0]))

    def word(self, net):
        net = self.netlist.net(net)
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.words:
                stack.pop()
                continue
            kind = self.source(top)
            if kind[0] == "const":
                self.words[top] = MASK if kind[1] == "1" else 0
            elif kind[0] == "port" and kind[1] in self.held:
                self.words[top] = MASK if self.held[kind[1]] else 0
            elif kind[0] in ("port", "undriven"):
                self.words[top] = leaf_word("port:" + kind[1])
            elif self.is_leaf(kind[1]):
                self.words[top] = leaf_word(f"pin:{kind[1]}:{kind[2]}")
            else:
                instance, pin = kind[1], kind[2]
                cell, pins = self.netlist.instances[instance]
                inputs = {name: self.netlist.net(nets[0]) for name, nets in pins.items()
                          if name not in OUTPUT_PINS and nets}
                missing = [input_net for input_net in inputs.values() if input_net not in self.words]
                if missing:
                    stack.extend(missing)
                    continue
                if cell not in self.functions or pin not in self.functions[cell]:
                    sys.exit(f"eco cones: no function for {cell} pin {pin}")
                values = {name: self.words[input_net] for name, input_net in inputs.items()}
                values["MASK"] = MASK
                self.words[top] = eval(self.functions[cell][pin], {}, values) & MASK
            stack.pop()
        return self.words[net]

    def endpoints(self):
        """Every input pin of a register, clock gate or macro, and every output port."""
        points = {}
        for instance, (cell, pins) in self.netlist.instances.items():
            if not STATEFUL.match(cell) or cell.startswith("fake"):
                continue
            for pin, nets in pins.items():
                if pin not in OUTPUT_PINS and nets:
                    points[(instance, pin)] = nets[0]
        for (instance, pin), net in self.macro_pins.items():
            if not pin.split("[")[0].endswith("_out"):
                points[(instance, pin)] = net
        for port, width in self.netlist.outputs.items():
            if width is None:
                points[("port", port)] = port
            else:
                high, low = width
                for bit in range(min(high, low), max(high, low) + 1):
                    points[("port", f"{port}[{bit}]")] = f"{port}[{bit}]"
        return points


def tcl(words):
    return "{" + " ".join("{" + word + "}" for word in words.split(" ")) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="netlist of the routed layout")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("output", help="Tcl file of the patch")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in functional mode")
    args = parser.parse_args()
    held = {word.split("=")[0]: int(word.split("=")[1]) for word in args.hold}

    functions = liberty_functions(args.liberty)
    layout = Simulation(Netlist(args.layout), functions, held)
    patched = Simulation(Netlist(args.patched), functions, held)

    # registers and macros pair by name; scan pins and scan ports are the layout's own
    layout_points = layout.endpoints()
    patched_points = patched.endpoints()
    layout_stateful = {name for name, (cell, _) in layout.netlist.instances.items() if STATEFUL.match(cell)}
    patched_stateful = {name for name, (cell, _) in patched.netlist.instances.items() if STATEFUL.match(cell)}
    new_registers = sorted(patched_stateful - layout_stateful)
    removed_registers = sorted(name for name in layout_stateful - patched_stateful)
    for name in new_registers:
        if not patched.netlist.instances[name][0].startswith("DFFHQN"):
            sys.exit(f"eco cones: new {patched.netlist.instances[name][0]} {name} is not a plain flop")

    changed = []
    for point, net in sorted(patched_points.items()):
        if point[0] in new_registers:
            if point[1] != "CLK":
                changed.append((point, net))
        elif point[0] == "port" and point[1].startswith("scan_out"):
            continue
        elif point not in layout_points:
            sys.exit(f"eco cones: {point} has no counterpart in the layout")
        elif layout.word(layout_points[point]) != patched.word(net):
            changed.append((point, net))

    # layout nets by their words, for nets of the new cones that the layout already has
    known = {}
    for net in list(layout.netlist.drivers) + list(layout.netlist.inputs):
        kind = layout.source(net)
        if kind[0] == "pin" and not layout.is_leaf(kind[1]) and not layout.netlist.instances[kind[1]][0].startswith("TIE"):
            word = layout.word(net)
            # a net that random words seldom set or clear (a wide decode, say) can match a different one
            # that is as seldom set, so such nets are copied, not taken over
            if RARE <= bin(word).count("1") <= WIDTH - RARE:
                known.setdefault(word, net)
    gates = {}
    references = {}

    def reference(net):
        net = patched.netlist.net(net)
        if net in references:
            return references[net]
        kind = patched.source(net)
        word = patched.word(net)
        if kind[0] == "const":
            result = "const:" + kind[1]
        elif kind[0] == "port":
            result = "port:" + kind[1]
        elif kind[0] == "undriven":
            sys.exit(f"eco cones: {net} has no driver")
        elif patched.is_leaf(kind[1]):
            result = "pin:" + database_name(kind[1]) + ":" + kind[2]
        elif word in known:
            result = "net:" + database_name(known[word])
        else:
            instance = kind[1]
            if instance not in gates:
                gates[instance] = f"{args.prefix}gate_{len(gates)}"
            result = "new:" + gates[instance] + ":" + kind[2]
        references[net] = result
        return result

    # walk each changed cone; a gate's inputs are resolved before it is written
    pending = [net for _, net in changed]
    while pending:
        net = pending.pop()
        result = reference(net)
        if result.startswith("new:"):
            instance = patched.source(net)[1]
            for pin, nets in patched.netlist.instances[instance][1].items():
                if pin not in OUTPUT_PINS and nets and patched.netlist.net(nets[0]) not in references:
                    pending.append(nets[0])

    lines = ["set eco_new_registers {"]
    for name in new_registers:
        cell, pins = patched.netlist.instances[name]
        clock = patched.source(pins["CLK"][0])
        if clock[0] != "port":
            sys.exit(f"eco cones: new register {name} is clocked from {clock}, not a clock port")
        lines.append("  " + tcl(f"{database_name(name)} {cell} {clock[1]}"))
    lines.append("}")
    lines.append("set eco_removed_registers {")
    for name in removed_registers:
        lines.append("  " + tcl(database_name(name)))
    lines.append("}")
    lines.append("set eco_gates {")
    for instance, name in sorted(gates.items(), key=lambda item: int(item[1].rsplit("_", 1)[1])):
        cell, pins = patched.netlist.instances[instance]
        words = [name, cell]
        for pin, nets in sorted(pins.items()):
            if not nets:
                continue
            if pin in OUTPUT_PINS:
                words += [pin, "out"]
            else:
                words += [pin, reference(nets[0])]
        lines.append("  " + tcl(" ".join(words)))
    lines.append("}")
    lines.append("set eco_endpoints {")
    for point, net in changed:
        instance, pin = point
        target = "port:" + pin if instance == "port" else "pin:" + database_name(instance) + ":" + pin
        lines.append("  " + tcl(f"{target} {reference(net)}"))
    lines.append("}")
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")

    registers = sorted({point[0] for point, _ in changed if point[0] != "port"})
    print(f"eco cones: {len(new_registers)} new registers, {len(removed_registers)} removed, "
          f"{len(changed)} endpoints on {len(registers)} instances changed, {len(gates)} gates")
    for name in registers:
        pins = [point[1] for point, _ in changed if point[0] == name]
        print(f"  {name} {' '.join(pins)}")


if __name__ == "__main__":
    main()
