#!/usr/bin/env python3
"""Power of one level by unit and by cell class, from sign-off's instance list and the final netlist.

A register belongs to the unit named by the first part of its hierarchical name. A cell without one
(logic, clock tree and repair buffers) is shared equally among the units of the registers and macros
that it drives, through any depth of logic. Registers that synthesis built with an enable, and that
therefore hold through a multiplexer, are counted by unit from their names.
"""
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT", "Z"}
CLASSES = ["clock tree buffers", "clock gates", "flops", "logic", "SRAMs", "engines"]
LABELS = {"clock tree buffers": "tree", "clock gates": "gates", "flops": "flops", "logic": "logic",
          "SRAMs": "SRAMs", "engines": "engines"}

# Register names as synthesis writes them: the cell's kind follows the register's name after '$'.
HOLDING = re.compile(r"\$_(S?DFF[A-Z]*E|DFFSRE|ALDFFE)_")
INSTANCE = re.compile(r"^\s*(sky130_\S+|fit_engine)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print(f"power split: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def cell_class(cell, clock_driver):
    if cell.startswith("sky130_sram"):
        return "SRAMs"
    if cell == "fit_engine":
        return "engines"
    kind = cell.split("__")[-1]
    if kind.startswith(("sdlclkp", "dlclkp")):
        return "clock gates"
    if re.match(r"(s?e?df|dlx|dlr|dll)", kind):
        return "flops"
    if clock_driver:
        return "clock tree buffers"
    return "logic"


def unit_of(name):
    if name.startswith("spare_"):
        return "spare cells"
    return re.split(r"[./]", name, maxsplit=1)[0] if "." in name else None


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name] = (cell, pins)
    if not cells:
        fail(f"no cell instances read from {path}")
    return cells


FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]


def read_report(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{path} has no power figure")
    return report, figures


def print_figures(paths):
    print(f"{'run':28s}" + "".join(f"{name.replace('_power_mw', '').replace('_mw', '').replace('_ns', ' ns'):>14s}"
                                    for name in FIGURES))
    for path in paths:
        report, figures = read_report(path)
        run = Path(path).parent.name
        print(f"{run:28s}" + "".join(f"{figures.get(name, float('nan')):14.3f}" for name in FIGURES))
        for note in report.get("checks", {}).get("power", {}).get("notes", []):
            if "counted from" in note:
                print(f"{'':28s}{note}")


def check_figure(report_path, config_path):
    _, figures = read_report(report_path)
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    stated = config.get("power", {}).get("macro_mw", {}).get("fit_engine")
    if stated is None:
        fail(f"{config_path} gives no power for fit_engine")
    if abs(stated - figures["power_mw"]) > 0.0005:
        fail(f"{config_path} gives fit_engine {stated} mW, but {report_path} measured {figures['power_mw']:.4f} mW")
    print(f"{config_path}: fit_engine at {stated} mW, as {report_path} measured")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", nargs="?", help="power/instances.tsv of a sign-off run")
    parser.add_argument("netlist", nargs="?", help="the final netlist that the run judged")
    parser.add_argument("--clocks", nargs="+", help="clock ports")
    parser.add_argument("--title", default="")
    parser.add_argument("--figures", nargs="+", metavar="REPORT", help="only print the power figures of these reports")
    parser.add_argument("--check-figure", nargs=2, metavar=("REPORT", "CONFIG"),
                        help="only check that CONFIG gives fit_engine the power that REPORT measured")
    arguments = parser.parse_args()
    if arguments.figures:
        print_figures(arguments.figures)
        return
    if arguments.check_figure:
        check_figure(*arguments.check_figure)
        return
    if not (arguments.instances and arguments.netlist and arguments.clocks):
        parser.error("the instance list, the netlist and --clocks are needed")

    cells = read_netlist(arguments.netlist)

    power = {}
    with open(arguments.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]), float(row["total_w"]))
    if not power:
        fail(f"{arguments.instances} lists no instance")
    missing = [name for name in power if name not in cells and power[name][0] not in ("",)]
    if len(missing) > 0.01 * len(power):
        fail(f"{len(missing)} of {len(power)} instances of the power list are not in the netlist, e.g. {missing[:3]}")

    # Loads of each net, and the nets that carry a clock
    loads = defaultdict(list)
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS and not cell.startswith(("sky130_sram", "fit_engine")):
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    clock_nets = set()
    frontier = list(arguments.clocks)
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name, pin in loads[net]:
            cell, pins = cells[name]
            if cell_class(cell, False) in ("flops", "SRAMs", "engines"):
                continue
            for out_pin, out_net in pins.items():
                if out_pin in OUTPUT_PINS and out_net:
                    frontier.append(out_net)
    clock_drivers = {drivers[net] for net in clock_nets if net in drivers}

    # Units reached from each cell through its loads
    sys.setrecursionlimit(1000000)
    reached = {}

    def units_of(name):
        if name in reached:
            return reached[name]
        cell, pins = cells[name]
        own = unit_of(name)
        if cell_class(cell, False) in ("flops", "SRAMs", "engines", "clock gates") and own:
            reached[name] = frozenset([own])
            return reached[name]
        reached[name] = frozenset()
        result = set()
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                for load, _ in loads[net]:
                    result |= units_of(load)
        if not result and own:
            result = {own}
        reached[name] = frozenset(result)
        return reached[name]

    by_class = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(lambda: defaultdict(int))
    holding = defaultdict(int)
    flops = defaultdict(int)
    total = 0.0
    for name, (cell, internal, switching, leakage, watts) in power.items():
        klass = cell_class(cell, name in clock_drivers)
        by_class[klass] += watts
        total += watts
        units = units_of(name) if name in cells else frozenset()
        units = units or frozenset(["(level itself)"])
        for unit in units:
            by_unit[unit][klass] += watts / len(units)
            counts[unit][klass] += 1
        if klass == "flops" and unit_of(name):
            flops[unit_of(name)] += 1
            if HOLDING.search(name):
                holding[unit_of(name)] += 1

    mw = 1000.0
    print(arguments.title or f"Power split of {arguments.netlist}")
    print()
    print(f"total {total * mw:.3f} mW over {len(power)} instances")
    print()
    print("By cell class (mW):")
    for klass in CLASSES:
        if by_class.get(klass):
            print(f"  {klass:22s} {by_class[klass] * mw:9.3f}  {100 * by_class[klass] / total:5.1f}%")
    print()
    header = "".join(f"{LABELS[klass]:>10s}" for klass in CLASSES)
    print(f"By unit (mW; shared cells split equally among the units that they drive):")
    print(f"  {'unit':28s}{'total':>10s}{header}{'count':>8s}{'holding':>9s}")
    for unit in sorted(by_unit, key=lambda item: -sum(by_unit[item].values())):
        row = "".join(f"{by_unit[unit].get(klass, 0.0) * mw:10.3f}" for klass in CLASSES)
        print(f"  {unit:28s}{sum(by_unit[unit].values()) * mw:10.3f}{row}{flops.get(unit, 0):8d}{holding.get(unit, 0):9d}")
    print()
    print(f"flops {sum(flops.values())}, of which {sum(holding.values())} hold through a multiplexer "
          f"(built with an enable by synthesis)")


if __name__ == "__main__":
    main()
