"""Structural Verilog netlist reader."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One flat module: its ports, cell instances and assigned aliases."""

    def __init__(self, top):
        self.top = top
        self.directions = {}
        self.instances = {}
        self.aliases = []

    def masters(self):
        return {master for master, _ in self.instances.values()}


def read(path, top=None):
    with open(path) as handle:
        text = handle.read()
    tokens = [t for t in TOKEN.findall(text) if not t.startswith("//") and not t.startswith("/*")]
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def net_reference():
        name = plain(take())
        if position < len(tokens) and tokens[position] == "[":
            take()
            index = take()
            if tokens[position] == ":":
                raise ValueError(f"{path}: part select of {name} in a connection")
            take()
            name = f"{name}[{index}]"
        return name

    def expression():
        # A connection is one net, a constant or a concatenation of them.
        if tokens[position] == "{":
            take()
            parts = []
            while tokens[position] != "}":
                parts.append(expression())
                if tokens[position] == ",":
                    take()
            take()
            return [bit for part in parts for bit in part]
        if tokens[position] == ")":
            return []
        if re.match(r"\d", tokens[position]):
            return [take()]
        return [net_reference()]

    found = None
    while position < len(tokens):
        if take() != "module":
            continue
        name = plain(take())
        if top is not None and name != top:
            while take() != "endmodule":
                pass
            continue
        found = Netlist(name)
        while take() != ";":
            pass
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in KEYWORDS:
                width = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = (high, low)
                while True:
                    signal = plain(take())
                    if word in ("input", "output", "inout"):
                        if width is None:
                            found.directions[signal] = word
                        else:
                            step = 1 if width[1] >= width[0] else -1
                            for index in range(width[0], width[1] + step, step):
                                found.directions[f"{signal}[{index}]"] = word
                    separator = take()
                    if separator == ";":
                        break
            elif word == "assign":
                left = expression()
                if take() != "=":
                    raise ValueError(f"{path}: assign without '='")
                right = expression()
                if take() != ";":
                    raise ValueError(f"{path}: assign of more than one term")
                found.aliases.extend(zip(left, right))
            else:
                master = plain(word)
                instance = plain(take())
                if take() != "(":
                    raise ValueError(f"{path}: instance {instance} of {master} has no connection list")
                pins = {}
                while tokens[position] != ")":
                    if take() != ".":
                        raise ValueError(f"{path}: instance {instance} connects by order")
                    pin = plain(take())
                    take()
                    pins[pin] = expression()
                    take()
                    if tokens[position] == ",":
                        take()
                take()
                if take() != ";":
                    raise ValueError(f"{path}: instance {instance} is not closed")
                found.instances[instance] = (master, pins)
        if top is None or found.top == top:
            break
    if found is None:
        raise ValueError(f"{path}: no module {top or ''}".strip())
    return found
