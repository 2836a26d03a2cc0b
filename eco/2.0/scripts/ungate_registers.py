#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(
    r"""
    (?P<space>\s+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<symbol>.)
    """,
    re.S | re.X,
)

DECLARATIONS = {"input", "output", "inout", "wire", "reg"}
WORD_CELL_OUTPUTS = {"Y", "Q", "X", "CO", "RD_DATA"}
NETLIST_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+$")


class Refused(Exception):
    pass


# VERILOG
def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        elif kind == "number":
            value = re.sub(r"\s+", "", value)
        yield kind, value, match.start(), match.end()


def statements(text):
    current = []
    for token in tokens(text):
        if token[0] == "attribute":
            continue
        if token[0] == "symbol" and token[1] == ";":
            yield current
            current = []
        elif token[0] == "name" and token[1] == "endmodule" and not current:
            continue
        else:
            current.append(token)
    if current:
        raise Refused(f"text after the last statement: {' '.join(token[1] for token in current[:8])}")


class Cell:
    def __init__(self, body):
        self.kind = body[0][1]
        position = 1
        if body[position][1] == "#":
            depth = 0
            position += 1
            while True:
                if body[position][1] == "(":
                    depth += 1
                elif body[position][1] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
                position += 1
        self.name = body[position][1]
        self.name_span = body[position][2:]
        self.pins = {}
        self.spans = {}
        position += 2
        while position < len(body) - 1:
            if body[position][1] == ",":
                position += 1
                continue
            if body[position][1] != ".":
                raise Refused(f"cell {self.name}: pins must be connected by name")
            pin = body[position + 1][1]
            opening = body[position + 2]
            depth = 1
            position += 3
            expression = []
            while True:
                value = body[position][1]
                if value == "(":
                    depth += 1
                elif value == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(body[position])
                position += 1
            self.pins[pin] = expression
            self.spans[pin] = (opening[3], body[position][2])
            position += 1


class Module:
    def __init__(self, text):
        self.text = text
        self.name = None
        self.ranges = {}
        self.cells = []
        self.assigns = []
        for body in statements(text):
            word = body[0][1]
            if word == "module":
                if self.name is not None:
                    raise Refused("more than one module: the script reads one flat module")
                self.name = body[1][1]
            elif word in DECLARATIONS:
                self.declare(body)
            elif word == "assign":
                split = [index for index, token in enumerate(body) if token[1] == "="][0]
                self.assigns.append((body[1:split], body[split + 1:]))
            else:
                self.cells.append(Cell(body))
        if self.name is None:
            raise Refused("no module found")

    def declare(self, body):
        index = 1
        if body[index][1] == "signed":
            index += 1
        bounds = None
        if body[index][1] == "[":
            bounds = (int(body[index + 1][1]), int(body[index + 3][1]))
            index += 5
        for token in body[index:]:
            if token[0] == "name" and (bounds is not None or token[1] not in self.ranges):
                self.ranges[token[1]] = bounds

    def indices(self, name):
        bounds = self.ranges.get(name)
        if bounds is None:
            return [None]
        low, high = sorted(bounds)
        return list(range(low, high + 1))

    # Bits of a connection made of whole nets, bit selects and slices
    def bits(self, expression):
        result = []
        position = 0
        while position < len(expression):
            kind, value = expression[position][0], expression[position][1]
            position += 1
            if kind != "name":
                continue
            if position < len(expression) and expression[position][1] == "[":
                first = int(expression[position + 1][1])
                if expression[position + 2][1] == ":":
                    second = int(expression[position + 3][1])
                    low, high = sorted((first, second))
                    result += [(value, index) for index in range(low, high + 1)]
                    position += 5
                else:
                    result.append((value, first))
                    position += 3
            else:
                result += [(value, index) for index in self.indices(value)]
        return result


def text_of(expression):
    spelled = []
    for kind, value, _, _ in expression:
        if kind == "name" and not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", value):
            value = f"\\{value} "
        spelled.append(value)
    return "".join(spelled)


# LIBERTY
# Flip-flops with their clock pin, and clock gates with their clock and output pins
def library_cells(paths):
    flops = {}
    gates = {}
    directions = {}
    for path in paths:
        text = open(path).read()
        heads = list(re.finditer(r'\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text))
        for number, head in enumerate(heads):
            body = text[head.end(): heads[number + 1].start() if number + 1 < len(heads) else len(text)]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body):
                rest = body[pin.end(): pin.end() + 4000]
                rest = rest[: re.search(r"\bpin\s*\(|$", rest).start()]
                direction = re.search(r'direction\s*:\s*"?(\w+)', rest)
                pins[pin.group(1)] = (direction.group(1) if direction else "internal", rest)
            directions[head.group(1)] = {name: value[0] for name, value in pins.items()}
            if "clock_gating_integrated_cell" in body:
                clock = [name for name, value in pins.items() if "clock_gate_clock_pin" in value[1] and value[0] == "input"]
                output = [name for name, value in pins.items() if "clock_gate_out_pin" in value[1]]
                gates[head.group(1)] = (clock[0], output[0])
            elif re.search(r"\bff\s*\(", body):
                clock = re.search(r'clocked_on\s*:\s*"\s*!?\s*([A-Za-z0-9_]+)', body)
                flops[head.group(1)] = clock.group(1)
    return flops, gates, directions


# LIST
def patterns(path):
    result = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if line:
            result.append((number, line))
    return result


def matches(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


# Each line gives a register's name in the netlist and in the golden, with * for the same text in both.
def renames(path):
    result = []
    for number, line in patterns(path):
        words = line.split()
        if len(words) != 2 or words[0].count("*") != words[1].count("*"):
            raise Refused(f"{path} line {number}: two names with as many * each are needed")
        result.append((re.compile(re.escape(words[0]).replace(r"\*", "(.*?)")), words[1]))
    return result


def renamed(base, rules):
    split = re.fullmatch(r"(.*)(\[-?\d+\])", base)
    for name, index in [(base, "")] + ([split.groups()] if split else []):
        for pattern, golden in rules:
            match = pattern.fullmatch(name)
            if match:
                parts = golden.split("*")
                return "".join(part + (match.group(number + 1) if number < len(parts) - 1 else "")
                               for number, part in enumerate(parts)) + index
    return base


# GOLDEN
# A pin of a cell that the libraries do not know, such as a black box, counts as both input and output.
def is_output(item, pin, directions):
    if item.kind.startswith("$"):
        return pin in WORD_CELL_OUTPUTS
    pins = directions.get(item.kind)
    if pins is None or pin not in pins:
        return True
    return pins[pin] in ("output", "inout")


def is_input(item, pin, directions):
    if item.kind.startswith("$"):
        return pin not in WORD_CELL_OUTPUTS
    pins = directions.get(item.kind)
    return pins is None or pins.get(pin, "inout") in ("input", "inout")


def golden_registers(golden, clocks, directions):
    drivers = {}
    sequential = set()
    for item in golden.cells:
        if item.kind.startswith("$") and re.search(r"dff|dlatch|\$sr$", item.kind):
            sequential.add(item.name)
        for pin, expression in item.pins.items():
            if is_output(item, pin, directions):
                for token in expression:
                    if token[0] == "name":
                        drivers.setdefault(token[1], []).append(item)
    for left, right in golden.assigns:
        for token in left:
            if token[0] == "name":
                drivers.setdefault(token[1], []).append([token[1] for token in right if token[0] == "name"])

    # Nets of registers that a register's next state reads, at the granularity of whole nets
    def read_registers(names):
        seen = set()
        reached = set()
        stack = list(names)
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            for source in drivers.get(name, []):
                if isinstance(source, list):
                    stack.extend(source)
                elif source.name in sequential:
                    reached.add(name)
                else:
                    for pin, expression in source.pins.items():
                        if is_input(source, pin, directions):
                            stack.extend(token[1] for token in expression if token[0] == "name")
        return reached

    registers = {}
    for item in golden.cells:
        if item.name not in sequential:
            continue
        outputs = {token[1] for token in item.pins.get("Q", []) if token[0] == "name"}
        if len(outputs) != 1:
            raise Refused(f"golden register cell {item.name} drives {len(outputs)} nets: {text_of(item.pins.get('Q', []))}")
        name = outputs.pop()
        reasons = []
        if item.kind not in ("$dff", "$adff"):
            reasons.append(f"it is a {item.kind} cell")
        clock = text_of(item.pins.get("CLK", []))
        if clock not in clocks:
            net = "".join(token[1] for token in item.pins.get("CLK", []))
            reasons.append(f"its clock {net} is no clock input, so it was gated already")
        data = [token[1] for token in item.pins.get("D", []) if token[0] == "name"]
        if name in read_registers(data):
            reasons.append("its next state reads its own value, so it held")
        registers.setdefault(name, []).append((item, reasons, golden.bits(item.pins["Q"])))
    return registers


# NETLIST
def netlist_registers(netlist, golden, flops, rules):
    found = {}
    names = {}
    for item in netlist.cells:
        if item.kind not in flops:
            continue
        base = renamed(NETLIST_SUFFIX.sub("", item.name), rules)
        if base in names:
            raise Refused(f"{item.name} and {names[base]} both stand for {base}")
        names[base] = item.name
        item.register = base
        split = re.fullmatch(r"(.*)\[(-?\d+)\]", base)
        if split is None or (base in golden.ranges and golden.ranges[base] is None):
            name, index = base, None
        else:
            name, index = split.group(1), int(split.group(2))
        found.setdefault(name, []).append((index, item))
    return found


def ungate(golden, netlist, listed, clocks, library, rules):
    flops, gates, directions = library
    golden_found = golden_registers(golden, clocks, directions)
    netlist_found = netlist_registers(netlist, golden, flops, rules)

    gate_of = {}
    loads = {}
    for item in netlist.cells:
        if item.kind in gates:
            clock, output = gates[item.kind]
            gate_of[text_of(item.pins[output])] = (item, text_of(item.pins[clock]))
    for entries in netlist_found.values():
        for index, item in entries:
            clock = text_of(item.pins.get(flops[item.kind], []))
            if clock in gate_of:
                loads.setdefault(gate_of[clock][0].name, []).append(item.name)

    problems = []
    rows = []
    chosen = {}
    for number, pattern in patterns(listed):
        in_golden = sorted(name for name in golden_found if matches(pattern, name))
        in_netlist = sorted(name for name in netlist_found if matches(pattern, name))
        if not in_golden and not in_netlist:
            problems.append(f"line {number}: {pattern} matches no register")
        for name in in_netlist:
            if name not in golden_found:
                problems.append(f"line {number}: {name} is a register of the netlist alone")
        for name in in_golden:
            chosen.setdefault(name, number)
        rows.append((pattern, len(in_golden), sum(len(netlist_found.get(name, [])) for name in in_golden)))

    edits = []
    ungated = set()
    for name, number in sorted(chosen.items()):
        for item, reasons, _ in golden_found[name]:
            for reason in reasons:
                problems.append(f"line {number}: {name} did not load in every cycle: {reason}")
        if name not in netlist_found:
            problems.append(f"line {number}: {name} has no flop in the netlist")
        for index, item in netlist_found.get(name, []):
            pin = flops[item.kind]
            clock = text_of(item.pins.get(pin, []))
            if clock not in gate_of:
                problems.append(f"line {number}: {name} does not hold in the netlist: {item.name} has no clock gate")
                continue
            gate, gate_clock = gate_of[clock]
            if gate_clock not in clocks:
                problems.append(f"line {number}: {item.name} is behind more than one clock gate ({gate.name})")
                continue
            edits.append((item.spans[pin], gate_clock))
            ungated.add(item.name)
    if problems:
        raise Refused("\n".join(problems))

    moved = 0
    for entries in netlist_found.values():
        for index, item in entries:
            if item.register != NETLIST_SUFFIX.sub("", item.name):
                suffix = item.name[len(NETLIST_SUFFIX.sub("", item.name)):]
                edits.append((item.name_span, f"\\{item.register}{suffix} "))
                moved += 1

    pieces = []
    position = 0
    for (start, end), replacement in sorted(edits):
        pieces += [netlist.text[position:start], replacement]
        position = end
    pieces.append(netlist.text[position:])

    golden_bits = {bit for entries in golden_found.values() for _, _, bits in entries for bit in bits}
    netlist_bits = {(name, index) for name, entries in netlist_found.items() for index, _ in entries}
    idle_gates = sorted(gate for gate, names in loads.items() if all(name in ungated for name in names))
    total = sum(len(entries) for entries in netlist_found.values())
    report = [
        f"flops of the netlist: {total}",
        f"compared in full: {total - len(ungated)}",
        f"listed, compared as loading in every cycle: {len(ungated)} flops in {len(chosen)} registers",
        f"clock gates of the netlist: {len(gate_of)}, of which {len(idle_gates)} clock listed flops alone",
        f"register bits of the golden without a flop of that name: {len(golden_bits - netlist_bits)}",
        f"flops of the netlist without a register bit of that name in the golden: {len(netlist_bits - golden_bits)}",
        f"flops renamed to the golden's names: {moved}",
        "",
        "pattern\tregisters\tflops",
    ]
    report += [f"{pattern}\t{count}\t{bits}" for pattern, count, bits in rows]
    report += ["", "clock gates left without a load:"] + [f"  {gate}" for gate in idle_gates]
    report += ["", "listed registers:"] + [f"  {name}" for name in sorted(chosen)]
    return "".join(pieces), report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("listed", help="one register pattern a line, * for any text, # for comments")
    parser.add_argument("golden", help="the golden reference, one flat module of word-level cells")
    parser.add_argument("netlist", help="the flat netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the cells")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--names", help="registers renamed since the golden, a netlist and a golden name a line")
    parser.add_argument("--out", required=True, help="the netlist with the listed flops ungated")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        library = library_cells(arguments.lib)
        golden = Module(open(arguments.golden).read())
        netlist = Module(open(arguments.netlist).read())
        rules = renames(arguments.names) if arguments.names else []
        text, report = ungate(golden, netlist, arguments.listed, arguments.clock, library, rules)
    except Refused as refusal:
        print(f"{arguments.listed} refused:\n{refusal}")
        sys.exit(1)

    open(arguments.out, "w").write(text)
    open(arguments.report, "w").write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
