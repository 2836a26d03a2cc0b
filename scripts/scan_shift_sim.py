#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# NETLIST READER
# Reads the flat structural Verilog that the router writes: ports, wires, assigns and cell instances.

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}        # name -> (direction, bits)
        self.ranges = {}       # name -> (msb, lsb)
        self.instances = []    # (cell, name, {pin: [bits]})
        self.assigns = []      # (left bit, right bit)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, based, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif based is not None:
            yield ("constant", based)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def constant_bits(text):
    size, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit for bit in bits]


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position >= len(self.stream):
            return (None, None)
        return self.stream[self.position]

    def take(self, expected=None):
        if self.position >= len(self.stream):
            raise NetlistError("netlist ends early")
        token = self.stream[self.position]
        self.position += 1
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected '{expected}', found '{token[1]}' at token {self.position}")
        return token

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, value = self.take()
            if kind == "name" and value == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "name":
                    module.port_order.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module, value)
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            elif kind == "name":
                self.instance(module, value)
            else:
                raise NetlistError(f"{module.name}: unexpected '{value}'")

    def declaration(self, module, kind):
        msb = lsb = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
        while True:
            name = self.take()[1]
            if msb is not None:
                module.ranges[name] = (msb, lsb)
            if kind != "wire":
                module.ports[name] = (kind, self.bits_of(module, name))
            separator = self.take()[1]
            if separator == ";":
                return

    def bits_of(self, module, name):
        if name not in module.ranges:
            return [name]
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self, module):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()[1]
                if separator == "}":
                    return bits
        if kind == "constant":
            return constant_bits(value)
        if kind != "name":
            raise NetlistError(f"{module.name}: cannot read expression at '{value}'")
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return self.bits_of(module, value)

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                symbol = self.take()[1]
                depth += {"(": 1, ")": -1}.get(symbol, 0)
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            raise NetlistError(f"missing netlist {path}")
        modules.update(Parser(Path(path).read_text()).modules())
    return modules


def read_lef_directions(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        if not Path(path).is_file():
            raise NetlistError(f"missing LEF {path}")
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions.setdefault(macro, {})[pin] = words[1].lower()
    return directions


# CONNECTIVITY
# Every bit of a module's nets with its driver and loads. A pin bit of a bus pin is named pin[index].

def pin_bits(pin, bits):
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]


class Graph:
    def __init__(self, module, modules, directions):
        self.module = module
        self.drivers = {}
        self.loads = {}
        self.cells = {}
        self.outputs = {}
        for name, (direction, bits) in module.ports.items():
            for bit in bits:
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for left, right in module.assigns:
            self.drivers[left] = ("assign", right)
            self.loads.setdefault(right, []).append(("assign", left))
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            if cell in modules:
                known = {port: direction for port, (direction, _) in modules[cell].ports.items()}
            elif cell in directions:
                known = directions[cell]
            else:
                raise NetlistError(f"{module.name}: no view of cell {cell} ({name})")
            for pin, bits in pins.items():
                if pin not in known:
                    raise NetlistError(f"{module.name}: cell {cell} has no pin {pin}")
                for pin_bit, bit in pin_bits(pin, bits):
                    if known[pin] == "output":
                        self.drivers[bit] = (name, pin_bit)
                        self.outputs.setdefault(name, []).append(bit)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin_bit))

    def cell_pin(self, instance, pin):
        cell, pins = self.cells[instance]
        base = re.sub(r"\[\d+\]$", "", pin)
        for pin_bit, bit in pin_bits(base, pins.get(base, [])):
            if pin_bit == pin:
                return bit
        return None


# CHAIN TRACE
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdf")
# bufinv is an inverter, whatever its name says.
BUFFER = re.compile(r"^sky130_fd_sc_hd__(?!bufinv)(buf|clkbuf|clkdlybuf|dlygate|dlymetal|dlybuf)\w*_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|bufinv)\w*_\d+$")
LOCKUP = re.compile(r"^sky130_fd_sc_hd__dlxtn_\d+$")


def scan_sinks(graph, net, block):
    """Scan loads reachable from a net through buffers, inverters and assigns: (kind, instance, pin, inverted).
    A lockup latch is a load of its own: it adds no cycle, and the trace notes where it stands."""
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        bit, inverted = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for instance, pin in graph.loads.get(bit, []):
            if instance == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", None, pin, inverted))
                continue
            if instance == "assign":
                pending.append((pin, inverted))
                continue
            cell, _ = graph.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append(("flop", instance, pin, inverted))
            elif cell == block and pin.startswith("scan_in["):
                found.append(("block", instance, pin, inverted))
            elif LOCKUP.match(cell) and pin == "D":
                found.append(("latch", instance, pin, inverted))
            elif BUFFER.match(cell) and pin == "A":
                pending.append((graph.cell_pin(instance, "X"), inverted))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((graph.cell_pin(instance, "Y"), not inverted))
    return found


def trace_chains(graph, block=None, block_chains=None):
    """Each chain from scan_in[i]: its length, inversion, and the flops and block chains in order."""
    chains = {}
    inputs = sorted((bit for bit in graph.module.ports.get("scan_in", ("input", []))[1]),
                    key=lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1)))
    if not inputs:
        raise NetlistError(f"{graph.module.name} has no scan_in port")
    for start in inputs:
        index = int(re.search(r"\[(\d+)\]", start).group(1))
        net = start
        inverted = False
        length = 0
        elements = []
        latches = []
        while True:
            sinks = scan_sinks(graph, net, block)
            if len(sinks) != 1:
                where = elements[-1] if elements else start
                names = ", ".join(f"{kind} {instance or ''} {pin}" for kind, instance, pin, _ in sinks) or "nothing"
                raise NetlistError(f"chain {index}: after {where} the chain reaches {names}")
            kind, instance, pin, flipped = sinks[0]
            inverted ^= flipped
            if kind == "port":
                ending = int(re.search(r"\[(\d+)\]", pin).group(1))
                if ending != index:
                    raise NetlistError(f"chain {index} ends on scan_out[{ending}]")
                break
            if kind == "flop":
                length += 1
                elements.append(instance)
                output = graph.cell_pin(instance, "Q")
                if output is None:
                    raise NetlistError(f"chain {index}: {instance} has no Q connection")
                net = output
            elif kind == "latch":
                latches.append((instance, length))
                net = graph.cell_pin(instance, "Q")
                if net is None:
                    raise NetlistError(f"chain {index}: latch {instance} has no Q connection")
            else:
                chain = int(re.search(r"\[(\d+)\]", pin).group(1))
                inner_length, inner_inverted = block_chains[chain]
                length += inner_length
                inverted ^= inner_inverted
                elements.append(f"{instance}:{chain}")
                net = graph.cell_pin(instance, f"scan_out[{chain}]")
            if len(elements) > 200000:
                raise NetlistError(f"chain {index} does not end")
        chains[index] = (length, inverted, elements, latches)
    return chains


def stitch_report(path):
    """Chain lengths from the stitch log: flops, and block chains if the level has blocks."""
    report = {}
    if not Path(path).is_file():
        raise NetlistError(f"missing stitch log {path}")
    for line in Path(path).read_text().splitlines():
        match = re.match(r"scan: chain (\d+) has (\d+) (?:top )?flops(?: and (\d+) engine chains)?$", line)
        if match:
            report[int(match.group(1))] = (int(match.group(2)), int(match.group(3) or 0))
    if not report:
        raise NetlistError(f"{path} reports no chain")
    return report


def stitch_latches(path):
    """Lockup latches from the stitch log: the chain and the number of flops ahead of its latch."""
    latches = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"scan: chain (\d+) has a lockup latch behind (\d+) ", line)
        if match:
            latches[int(match.group(1))] = int(match.group(2))
    return latches


# SIMULATION
def run(arguments):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd"
    lefs = [kit / "lef/sky130_fd_sc_hd.lef"] + [Path(path) for path in arguments.lef]
    directions = read_lef_directions(lefs)

    engine_modules = read_netlists([arguments.engine])
    if "fit_engine" not in engine_modules:
        raise NetlistError(f"{arguments.engine} holds no module fit_engine")
    engine_graph = Graph(engine_modules["fit_engine"], {}, directions)
    engine_chains = trace_chains(engine_graph)
    lengths = {index: (length, inverted) for index, (length, inverted, _, _) in engine_chains.items()}
    for index, (length, inverted, _, _) in sorted(engine_chains.items()):
        print(f"engine chain {index}: {length} flops{', inverted' if inverted else ''}")

    if arguments.engine_log:
        for index, (flops, _) in stitch_report(arguments.engine_log).items():
            if index not in lengths or lengths[index][0] != flops:
                raise NetlistError(f"engine chain {index}: the stitch log gives {flops} flops, the netlist "
                                   f"{lengths.get(index, (None,))[0]}")

    level = "fit_engine"
    files = [arguments.engine]
    if arguments.top:
        level = "segment_finder"
        top_modules = read_netlists([arguments.top])
        if "segment_finder" not in top_modules:
            raise NetlistError(f"{arguments.top} holds no module segment_finder")
        top_graph = Graph(top_modules["segment_finder"], engine_modules, directions)
        top_chains = trace_chains(top_graph, "fit_engine", lengths)
        if arguments.top_log:
            for index, (flops, blocks) in stitch_report(arguments.top_log).items():
                elements = top_chains.get(index, (0, False, [], []))[2]
                counted = (sum(1 for element in elements if ":" not in element),
                           sum(1 for element in elements if ":" in element))
                if counted != (flops, blocks):
                    raise NetlistError(f"top chain {index}: the stitch log gives {flops} flops and {blocks} "
                                       f"engine chains, the netlist {counted[0]} and {counted[1]}")
            logged = stitch_latches(arguments.top_log)
            for index, (_, _, _, latches) in sorted(top_chains.items()):
                found = [after for _, after in latches]
                expected = [logged[index]] if index in logged else []
                if found != expected:
                    raise NetlistError(f"top chain {index}: the stitch log gives lockup latches after {expected or 'no'} "
                                       f"flops, the netlist after {found or 'no'} flops")
        lengths = {index: (length, inverted) for index, (length, inverted, _, _) in top_chains.items()}
        for index, (length, inverted, elements, latches) in sorted(top_chains.items()):
            blocks = [element for element in elements if ":" in element]
            locks = [f"{instance} after {after} flops" for instance, after in latches]
            print(f"top chain {index}: {length} flops{', inverted' if inverted else ''}"
                  f"{' through ' + ' '.join(blocks) if blocks else ''}"
                  f"{', lockup latch ' + ', '.join(locks) if locks else ''}")
        files = [arguments.top, arguments.engine]

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "scan_shift.f"
    file_list.write_text("\n".join([
        "--timescale 1ns/1ps",
        "-DFUNCTIONAL",
        "-DUNIT_DELAY=",
        f"-v {kit}/verilog/primitives.v",
        f"-v {kit}/verilog/sky130_fd_sc_hd.v",
        *[f"-v {Path(path).resolve()}" for path in arguments.model],
        *[str(Path(path).resolve()) for path in files],
        str(Path(arguments.bench).resolve()),
    ]) + "\n")

    plusargs = [f"-GTOP={int(level == 'segment_finder')}", f"+chains={len(lengths)}", f"+seed={arguments.seed}"]
    for index, (length, inverted) in sorted(lengths.items()):
        plusargs += [f"+length{index}={length}", f"+inverted{index}={int(inverted)}"]

    command = shlex.split(arguments.simulator) + ["-f", str(file_list), "--top", "scan_shift_tb",
                                                   "--seed", str(arguments.seed)] + plusargs
    print("running", " ".join(command), flush=True)
    log_path = work / "scan_shift.log"
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise NetlistError(f"simulation timed out after {arguments.timeout} s, see {log_path}")
    output = log_path.read_text(errors="replace")

    # Every chain must report once, and the bench must end with its verdict.
    verdicts = {}
    for line in output.splitlines():
        match = re.match(r"CHAIN (\d+) (PASS|FAIL)\b.*", line.strip())
        if match:
            print(line.strip())
            verdicts[int(match.group(1))] = match.group(2)
    passed = (result.returncode == 0 and "SCAN PASS" in output and "SCAN FAIL" not in output
              and sorted(verdicts) == sorted(lengths) and all(value == "PASS" for value in verdicts.values()))
    if not passed:
        print("\n".join(output.splitlines()[-20:]))
        raise NetlistError(f"scan shift failed on {level} (simulator exit {result.returncode}), see {log_path}")
    print(f"scan shift: {len(lengths)} chains of {level} pass")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", required=True, help="the engine's stitched netlist")
    parser.add_argument("--top", help="the top's stitched netlist; without it the engine alone is shifted")
    parser.add_argument("--engine-log", help="the engine's stitch log, to compare chain lengths with")
    parser.add_argument("--top-log", help="the top's stitch log")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the memories")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a memory")
    parser.add_argument("--bench", default="tb/scan_shift_tb.sv")
    parser.add_argument("--simulator", required=True, help="simulator command, taking -f, --top and --seed")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    try:
        run(arguments)
    except NetlistError as error:
        print(f"scan shift: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
