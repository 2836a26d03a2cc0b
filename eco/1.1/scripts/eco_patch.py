#!/usr/bin/env python3
"""Turns a synthesized patch netlist into a Tcl list of cells and connections for the ECO stage."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            raise SystemExit(f"patch netlist: expected {value!r}, found {item[1]!r}")
        self.position += 1
        return item[1]

    def net(self):
        kind, value = self.peek()
        if kind == "constant":
            self.take()
            raise SystemExit(f"patch netlist: a constant {value} drives a pin; the patch must need no tie cell")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            index = self.take()
            self.take("]")
            name = f"{name}[{index}]"
        return name


def read_patch(path, module):
    parser = Parser(open(path).read())
    ports, widths, cells, assigns = {}, {}, [], []
    while parser.peek()[1] is not None:
        if parser.take() == "module" and parser.peek()[1] == module:
            break
    else:
        raise SystemExit(f"patch netlist: no module {module} in {path}")
    while parser.take() != ";":
        pass
    while True:
        word = parser.take()
        if word == "endmodule":
            break
        if word in ("input", "output", "wire"):
            width = None
            if parser.peek()[1] == "[":
                parser.take("[")
                high = int(parser.take())
                parser.take(":")
                low = int(parser.take())
                parser.take("]")
                width = (high, low)
            while True:
                name = parser.take()
                if word != "wire":
                    ports[name] = word
                    widths[name] = width
                if parser.take() == ";":
                    break
        elif word == "assign":
            left = parser.net()
            parser.take("=")
            right = parser.net()
            parser.take(";")
            assigns.append((left, right))
        else:
            master, instance = word, parser.take()
            parser.take("(")
            pins = []
            while parser.peek()[1] != ")":
                parser.take(".")
                pin = parser.take()
                parser.take("(")
                net = parser.net() if parser.peek()[1] != ")" else None
                parser.take(")")
                if net is not None:
                    pins.append((pin, net))
                if parser.peek()[1] == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            cells.append((instance, master, pins))
    return ports, widths, cells, assigns


def port_bits(ports, widths):
    bits = {}
    for name, direction in ports.items():
        if widths[name] is None:
            bits[name] = direction
        else:
            high, low = widths[name]
            for index in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def tcl(word):
    return "{" + word + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--registers", required=True, help="the resynthesized design, whose register names the patch's flops take")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    ports, widths, cells, assigns = read_patch(arguments.netlist, arguments.module)
    bits = port_bits(ports, widths)

    # A flop of the patch takes the name of the one register of the design
    # whose name ends in the same register, so that the register-level checks
    # pair them up.
    design_registers = re.findall(r"^\s*sky130_fd_sc_hd__\w+\s+\\(\S+\$_\S+)", open(arguments.registers).read(), re.M)
    names = {}
    for instance, master, pins in cells:
        if "$_" not in instance:
            continue
        register = instance.split("$_")[0]
        found = [name for name in design_registers if name.split("$_")[0].endswith("." + register)]
        if len(found) != 1:
            raise SystemExit(f"patch netlist: register {register} matches {len(found)} registers of the design")
        names[instance] = found[0]

    # An assign joins two nets. The port's name wins, and two ports joined
    # directly mean a patch output that is one of its inputs.
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in assigns:
        left, right = root(left), root(right)
        if left == right:
            continue
        if left in bits and right in bits:
            if bits[left] == bits[right]:
                raise SystemExit(f"patch netlist: ports {left} and {right} are joined")
            alias[left if bits[left] == "output" else right] = right if bits[left] == "output" else left
        elif left in bits:
            alias[right] = left
        else:
            alias[left] = right

    with open(arguments.out, "w") as out:
        out.write(f"# Generated by scripts/eco_patch.py from {arguments.netlist}; do not edit.\n")
        out.write("set patch_ports {\n")
        for bit, direction in sorted(bits.items()):
            target = root(bit)
            out.write(f"    {tcl(bit)} {{{direction} {tcl(target)}}}\n")
        out.write("}\n")
        out.write("set patch_cells {\n")
        for instance, master, pins in cells:
            name = names.get(instance, "eco_" + instance.strip("_"))
            connections = " ".join(f"{pin} {tcl(root(net))}" for pin, net in pins)
            out.write(f"    {{{tcl(name)} {master} {{{connections}}}}}\n")
        out.write("}\n")
    print(f"patch: {len(cells)} cells, {len(bits)} port bits, {len(assigns)} assigns", file=sys.stderr)


if __name__ == "__main__":
    main()
