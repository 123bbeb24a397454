"""Reader for the flat structural Verilog that the flow writes."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def plain(name):
    """Net and instance names without escapes or spaces."""
    return re.sub(r"\s+", "", name.replace("\\", ""))


class Netlist:
    def __init__(self, path, top=None):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"\bmodule\s+([^\s(]+)(.*?)\bendmodule", text, flags=re.S)
        if not modules:
            raise ValueError(f"{path}: no module")
        body = None
        for name, content in modules:
            if top is None or plain(name) == top:
                self.name, body = plain(name), content
        if body is None:
            raise ValueError(f"{path}: no module {top}")
        self.inputs = {}
        self.outputs = {}
        self.instances = {}
        self.aliases = {}
        for statement in body.split(";"):
            self._statement([plain(token) for token in TOKEN.findall(statement)])
        self.drivers = {}
        self.loads = {}
        for instance, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))

    def _statement(self, tokens):
        if not tokens:
            return
        if tokens[0] in ("input", "output", "inout"):
            width = None
            rest = tokens[1:]
            if rest and rest[0] == "wire":
                rest = rest[1:]
            if rest and rest[0] == "[":
                high, low = int(rest[1]), int(rest[3])
                width = (high, low)
                rest = rest[5:]
            target = self.inputs if tokens[0] == "input" else self.outputs
            for name in rest:
                if name != ",":
                    target[name] = width
            return
        if tokens[0] == "assign":
            left, right = tokens[1], tokens[3]
            self.aliases[left] = right
            return
        if tokens[0] in ("wire", "module") or len(tokens) < 3 or tokens[2] != "(":
            return
        cell, instance = tokens[0], tokens[1]
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                depth = 0
                nets = []
                position += 2
                while position < len(tokens):
                    token = tokens[position]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif token not in "{},":
                        nets.append(token)
                    position += 1
                pins[pin] = nets
            position += 1
        self.instances[instance] = (cell, pins)

    def net(self, name):
        """Follow assigns from a port or alias to the driven net."""
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name

    def pin_net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return self.net(nets[0]) if nets else None

    def driver(self, net):
        """Instance and pin that drive a net, following assigns."""
        net = self.net(net)
        return self.drivers.get(net), net
