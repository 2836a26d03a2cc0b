#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_floorplan as plan

NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
TIE = "sky130_fd_sc_hd__conb_1"
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(df|edf)")
CLOCK_DRIVER = re.compile(r"^sky130_fd_sc_hd__(clkbuf|clkinv|buf|inv)_")
STEP = 10.0


# READERS

def read_classes(paths):
    classes, uses = {}, {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            found = re.search(r"^\s*CLASS\s+([A-Z ]+?)\s*;", body, re.M)
            classes[name] = found.group(1) if found else ""
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                uses[(name, pin.group(1))] = use.group(1) if use else "SIGNAL"
    return classes, uses


def read_spare_settings(path):
    text = open(path).read()
    mix = re.search(r"^\s*set\s+spare_mix\s+\{([^}]*)\}", text, re.M)
    reach = re.search(r"^\s*set\s+spare_reach\s+(\S+)", text, re.M)
    if not mix or not reach:
        return None
    tokens = mix.group(1).split()
    return {"mix": {tokens[index]: int(tokens[index + 1]) for index in range(0, len(tokens), 2)},
            "reach": float(reach.group(1))}


def kind_of(master):
    return re.sub(r"_\d+$", "", master.replace("sky130_fd_sc_hd__", ""))


# CHECKS

def free_samples(design, masters, classes):
    keepouts = []
    for component in design["components"].values():
        if component["placed"] and classes.get(component["master"], "").startswith("BLOCK"):
            box = plan.box_of(component, masters)
            halo = component["halo"] or (0.0, 0.0, 0.0, 0.0)
            keepouts.append((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]))
    keepouts += [blockage["box"] for blockage in design["blockages"]]
    height = min(masters[component["master"]]["height"] for component in design["components"].values()
                 if classes.get(component["master"], "").startswith("CORE"))
    samples = []
    for x0, y0, width in design["rows"]:
        y = y0 + height / 2
        x = x0 + STEP / 2
        while x < x0 + width:
            if not any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in keepouts):
                samples.append((x, y))
            x += STEP
    return samples


def main():
    parser = argparse.ArgumentParser(description="Checks the spare cells of a final DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True, help="the level's settings, with spare_mix and spare_reach")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--share", nargs=2, type=float, default=(1.5, 2.5), help="least and most spare gates, in %% of the logic cells")
    arguments = parser.parse_args()

    settings = read_spare_settings(arguments.settings)
    if settings is None:
        print(f"spares: {arguments.settings} sets no spare_mix or spare_reach")
        return 2
    masters = plan.read_lefs(arguments.lef)
    classes, uses = read_classes(arguments.lef)
    design = plan.read_def(arguments.def_file)
    components = design["components"]
    unknown = sorted({component["master"] for component in components.values()} - set(masters))
    if unknown:
        print(f"spares: no LEF for {', '.join(unknown)}")
        return 2

    problems = plan.Problems()
    net_of = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            net_of[terminal] = net

    def direction(instance, pin):
        return masters[components[instance]["master"]]["directions"].get(pin, "INOUT")

    def drivers(net):
        return [(instance, pin) for instance, pin in design["nets"].get(net, [])
                if instance != "PIN" and direction(instance, pin) == "OUTPUT"]

    # NAMES AND CLUSTERS
    spares = sorted(name for name in components if name.startswith("spare_"))
    clusters = {}
    for name in spares:
        master = components[name]["master"]
        match = NAME.match(name)
        if not match:
            problems.add("names", f"{name} does not follow spare_CLUSTER_KIND_INDEX")
            continue
        if match.group(2) != kind_of(master):
            problems.add("names", f"{name} is a {master}, its name says {match.group(2)}")
        if components[name]["placed"] is None:
            problems.add("names", f"{name} is not placed")
            continue
        clusters.setdefault(int(match.group(1)), []).append(name)

    for cluster, names in sorted(clusters.items()):
        found = {}
        for name in names:
            found[components[name]["master"]] = found.get(components[name]["master"], 0) + 1
        for master, count in settings["mix"].items():
            if found.get(master, 0) != count:
                problems.add("mix", f"spare_{cluster} has {found.get(master, 0)} {kind_of(master)}, {count} expected")
        for master in sorted(set(found) - set(settings["mix"]) - {TIE}):
            problems.add("mix", f"spare_{cluster} has {found[master]} {kind_of(master)}, which the mix leaves out")
        if TIE not in found:
            problems.add("mix", f"spare_{cluster} has no tie cell")

    # PINS
    # A spare's inputs hang on its own tie nets, its flop's clock on a net of the tree, and its
    # outputs on nothing, so that a later change can take any of them with metal alone.
    tie_nets = set()
    for name in spares:
        if components[name]["master"] == TIE:
            for pin in ("LO", "HI"):
                if (name, pin) in net_of:
                    tie_nets.add(net_of[(name, pin)])
    for name in spares:
        master = components[name]["master"]
        for pin, pin_direction in sorted(masters[master]["directions"].items()):
            use = uses.get((master, pin), "SIGNAL")
            if use in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if master == TIE:
                continue
            if pin_direction == "OUTPUT":
                if net is not None and len(design["nets"][net]) > 1:
                    problems.add("outputs", f"{name}/{pin} is connected to {net}")
            elif use == "CLOCK":
                driver = drivers(net) if net else []
                if not driver or not CLOCK_DRIVER.search(components[driver[0][0]]["master"]):
                    problems.add("clocks", f"{name}/{pin} is on no net of the clock tree")
            elif net is None or net not in tie_nets:
                problems.add("inputs", f"{name}/{pin} is not tied by a spare tie cell")
    for net in sorted(tie_nets):
        for instance, pin in design["nets"][net]:
            if instance == "PIN" or not instance.startswith("spare_"):
                problems.add("inputs", f"the spare tie net {net} reaches {instance}/{pin}, which is no spare")

    # SCAN
    scan_nets = set()
    for net, terminals in design["nets"].items():
        if any(pin == "SCD" or (instance == "PIN" and pin.startswith("scan_")) for instance, pin in terminals):
            scan_nets.add(net)
    for name in spares:
        if SCAN_FLOP.search(components[name]["master"]):
            problems.add("scan", f"{name} is a scan flop")
        for pin in masters[components[name]["master"]]["directions"]:
            if net_of.get((name, pin)) in scan_nets:
                problems.add("scan", f"{name}/{pin} is on a scan chain")

    # COVERAGE
    # Each cluster stands at the mean of its cells' centres.
    centres = []
    for cluster, names in sorted(clusters.items()):
        boxes = [plan.box_of(components[name], masters) for name in names]
        centres.append((sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes),
                        sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)))
    worst, where = 0.0, None
    if centres:
        for x, y in free_samples(design, masters, classes):
            distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
            if distance > worst:
                worst, where = distance, (x, y)
        if worst > settings["reach"]:
            problems.add("coverage", f"free area at ({where[0]:.1f}, {where[1]:.1f}) um lies {worst:.1f} um "
                         f"from the nearest cluster, over {settings['reach']:g} um")
    else:
        problems.add("coverage", "the layout has no spare cluster")

    # COUNT
    # Tie cells are not counted as spares, and spares are not counted as logic.
    logic = sum(1 for name, component in components.items()
                if classes.get(component["master"]) == "CORE" and not name.startswith("spare_"))
    gates = sum(1 for name in spares if components[name]["master"] != TIE)
    ties = len(spares) - gates
    share = 100.0 * gates / logic if logic else 0.0
    least, most = arguments.share
    if not least <= share <= most:
        problems.add("count", f"{gates} spare gates are {share:.2f}% of {logic} logic cells, {least:g} to {most:g}% expected")

    print(f"spares: {len(clusters)} clusters, {gates} gates ({share:.2f}% of {logic} logic cells) and {ties} ties, "
          f"free area at most {worst:.1f} um from a cluster")
    for item in problems.items:
        print(f"spares: {item}")
    if problems.items:
        print(f"spares: FAIL, {len(problems.items)} faults")
        return 1
    print("spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
