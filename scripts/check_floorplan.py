#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
import tomllib

ENGINE = "fit_engine"
BANK = "sky130_sram_1kbyte_1rw1r_32x256_8"
TABLE = "sky130_sram_1kbyte_1rw1r_8x1024_8"
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdf")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_")
PASS_THROUGH = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)")
LOCKUP = re.compile(r"^sky130_fd_sc_hd__dlxtn_")
FIRST_STAGE = re.compile(r"first_stage|u_reset_sync\.stages\\?\[0\\?\]")
TAP_REACH = 15.0
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]

PIN_SIDES = [
    (re.compile(r"^hit_"), "west"),
    (re.compile(r"^seg_"), "east"),
    (re.compile(r"^(ahb_|scan_|test_mode$|clk$|rst_n$|fabric_clk$)"), "north"),
]

ORIENTATIONS = {"engine": "N", "bank": "FS", "table_a": "FS", "table_b": "S"}


class Problems:
    def __init__(self):
        self.items = []

    def add(self, check, text):
        self.items.append(f"{check}: {text}")


# READERS

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            name, value = match.groups()
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            directions = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                directions[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "directions": directions,
            }
    return masters


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.M | re.S)
    if not match:
        return []
    body = match.group(1)
    return [part.split() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {"units": 1000.0}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if units:
        design["units"] = float(units.group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    design["rows"] = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, count * step / scale))

    design["components"] = {}
    for tokens in statements(text, "COMPONENTS"):
        component = {"master": tokens[2], "placed": None, "orient": None, "halo": None}
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                component["placed"] = (int(tokens[index + 2]) / scale, int(tokens[index + 3]) / scale)
                component["orient"] = tokens[index + 5]
            elif token == "HALO":
                values = tokens[index + 1:index + 5]
                if values[0] == "SOFT":
                    values = tokens[index + 2:index + 6]
                component["halo"] = tuple(int(value) / scale for value in values)
        design["components"][tokens[1]] = component

    design["pins"] = {}
    for tokens in statements(text, "PINS"):
        pin = {"special": "SPECIAL" in tokens, "layers": [], "placed": None, "net": None}
        for index, token in enumerate(tokens):
            if token == "NET":
                pin["net"] = tokens[index + 1]
            elif token == "LAYER":
                pin["layers"].append(tokens[index + 1])
            elif token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                pin["placed"] = (int(tokens[index + 2]) / scale, int(tokens[index + 3]) / scale)
        design["pins"][tokens[1]] = pin

    design["blockages"] = []
    for tokens in statements(text, "BLOCKAGES"):
        if "PLACEMENT" not in tokens:
            continue
        index = tokens.index("RECT")
        box = tuple(int(tokens[index + offset]) / scale for offset in (2, 3, 6, 7))
        design["blockages"].append({"soft": "SOFT" in tokens, "box": box})

    design["nets"] = {}
    design["wire_layers"] = {}
    for tokens in statements(text, "NETS"):
        name = tokens[1]
        terminals = []
        index = 2
        while index + 3 < len(tokens) and tokens[index] == "(":
            terminals.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        design["nets"][name] = terminals
        layers = {tokens[position + 1] for position, token in enumerate(tokens[:-1])
                  if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD")}
        design["wire_layers"][name] = layers & set(LAYERS)
    return design


# GEOMETRY

def box_of(component, masters):
    master = masters[component["master"]]
    x, y = component["placed"]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def layer_above(layer, limit):
    return layer in LAYERS and LAYERS.index(layer) > LAYERS.index(limit)


# CHECKS

def find_macros(design, problems):
    engines, banks, tables = {}, {}, {}
    for name, component in design["components"].items():
        master = component["master"]
        if master == ENGINE and re.search(r"u_engine(\d)", name):
            engines[int(re.search(r"u_engine(\d)", name).group(1))] = name
        elif master == BANK and re.search(r"u_vote(\d)", name):
            banks[int(re.search(r"u_vote(\d)", name).group(1))] = name
        elif master == TABLE and re.search(r"u_table_([ab])", name):
            tables[re.search(r"u_table_([ab])", name).group(1)] = name
    if sorted(engines) != [0, 1, 2, 3] or sorted(banks) != [0, 1, 2, 3] or sorted(tables) != ["a", "b"]:
        problems.add("macros", f"4 engines, 4 banks and 2 tables expected, found {len(engines)}, {len(banks)} and {len(tables)}")
        return None
    for name in list(engines.values()) + list(banks.values()) + list(tables.values()):
        if design["components"][name]["placed"] is None:
            problems.add("macros", f"{name} is not placed")
            return None
    return engines, banks, tables


def check_macros(design, masters, settings, macros, core, problems):
    engines, banks, tables = macros
    components = design["components"]
    boxes = {name: box_of(components[name], masters) for name in components if components[name]["master"] in (ENGINE, BANK, TABLE)}

    expected = [(name, "engine") for name in engines.values()]
    expected += [(name, "bank") for name in banks.values()]
    expected += [(tables["a"], "table_a"), (tables["b"], "table_b")]
    for name, kind in expected:
        orient = components[name]["orient"]
        if orient != ORIENTATIONS[kind]:
            problems.add("orientation", f"{name} is {orient}, {ORIENTATIONS[kind]} expected")

    halo = settings["macro_halo"]
    for name, box in boxes.items():
        given = components[name]["halo"]
        if given is None or min(given) < halo - 1e-6:
            problems.add("halo", f"{name} has halo {given}, {halo:g} um on every side expected")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            problems.add("macros", f"{name} leaves the core")

    row = [boxes[engines[index]] for index in range(4)]
    for index, box in enumerate(row):
        if abs(box[1] - core[1]) > 1e-6:
            problems.add("engines", f"{engines[index]} is not on the south edge of the core")
    for index in range(3):
        channel = row[index + 1][0] - row[index][2]
        if channel < settings["engine_channel"] - 1e-6 or channel > settings["engine_channel_max"] + 1e-6:
            problems.add("engines", f"channel east of {engines[index]} is {channel:.2f} um, "
                         f"{settings['engine_channel']:g} to {settings['engine_channel_max']:g} um expected")

    for index in range(4):
        bank = boxes[banks[index]]
        engine = row[index]
        middle = (bank[0] + bank[2]) / 2
        if not (engine[0] <= middle <= engine[2] and bank[1] > engine[3]):
            problems.add("banks", f"{banks[index]} is not above {engines[index]}")
        if core[3] - bank[3] < settings["north_channel"] - 1e-6:
            problems.add("banks", f"{banks[index]} leaves {core[3] - bank[3]:.2f} um to the north edge, "
                         f"{settings['north_channel']:g} um expected")

    table_a, table_b = boxes[tables["a"]], boxes[tables["b"]]
    if not table_a[2] <= table_b[0]:
        problems.add("tables", f"{tables['a']} is not west of {tables['b']}")
    if max(table_a[2], table_b[2]) > row[0][0]:
        problems.add("tables", "the tables reach past the west section")

    grid = settings["sram_grid"]
    for name, box in boxes.items():
        if components[name]["master"] == ENGINE:
            continue
        offset = box[3] - grid * int(box[3] / grid)
        if not settings["sram_offset"] - 1e-6 <= offset <= settings["sram_offset_max"] + 1e-6:
            problems.add("sram grid", f"{name} has its top edge {offset:.3f} um above the {grid:g} um grid, "
                         f"{settings['sram_offset']:g} to {settings['sram_offset_max']:g} um expected")
    return boxes, row


def check_keepouts(design, masters, settings, boxes, row, core, problems):
    halo = settings["macro_halo"]
    keepouts = [(f"halo of {name}", grown(box, halo - 1e-6)) for name, box in boxes.items()]
    channels = []
    for index in range(3):
        channel = (row[index][2], core[1], row[index + 1][0], row[index][3])
        channels.append(channel)
        keepouts.append((f"channel east of engine {index}", channel))
        covered = any(not blockage["soft"] and blockage["box"][0] <= channel[0] + 1e-6 and blockage["box"][2] >= channel[2] - 1e-6
                      and blockage["box"][1] <= channel[1] + 1e-6 and blockage["box"][3] >= channel[3] - 1e-6
                      for blockage in design["blockages"])
        if not covered:
            problems.add("channels", f"channel east of engine {index} has no hard placement blockage")

    intruders = {}
    for name, component in design["components"].items():
        if component["master"] in (ENGINE, BANK, TABLE) or component["placed"] is None:
            continue
        box = box_of(component, masters)
        for label, keepout in keepouts:
            if overlaps(box, keepout):
                intruders.setdefault(label, []).append(name)
    for label, names in intruders.items():
        problems.add("keep-out", f"{len(names)} cells in the {label}, such as {names[0]}")


def check_rows(design, masters, settings, problems):
    short = sum(1 for _, _, width in design["rows"] if width < settings["tap_distance"] - 1e-6)
    if short:
        problems.add("rows", f"{short} row pieces are shorter than the tap distance of {settings['tap_distance']:g} um")

    # A cell's n-well is shared with one neighbouring row and its p-well with
    # the other, so a cell is tapped by a tap in its own row or by taps in both.
    taps = {}
    height = masters[settings["tap_cell"]]["height"]
    for component in design["components"].values():
        if component["master"] == settings["tap_cell"] and component["placed"]:
            x, y = component["placed"]
            taps.setdefault(round(y / height), []).append(x)
    for positions in taps.values():
        positions.sort()

    def near(row, x):
        positions = taps.get(row, [])
        index = bisect.bisect_left(positions, x)
        return any(abs(positions[position] - x) <= TAP_REACH for position in (index - 1, index) if 0 <= position < len(positions))

    untapped = []
    for name, component in design["components"].items():
        master = component["master"]
        if master in (ENGINE, BANK, TABLE) or master == settings["tap_cell"] or component["placed"] is None:
            continue
        x, y = component["placed"]
        row = round(y / height)
        middle = x + masters[master]["width"] / 2
        if not (near(row, middle) or (near(row - 1, middle) and near(row + 1, middle))):
            untapped.append(name)
    if untapped:
        problems.add("rows", f"{len(untapped)} cells lie over {TAP_REACH:g} um from a tap, such as {untapped[0]}")


def check_utilization(design, masters, settings, core, problems):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"].values():
        if component["placed"] is None:
            continue
        box = box_of(component, masters)
        used += (box[2] - box[0]) * (box[3] - box[1])
    utilization = 100.0 * used / core_area
    if not settings["utilization_min"] <= utilization <= settings["utilization_max"]:
        problems.add("utilization", f"{utilization:.1f}% of the core, "
                     f"{settings['utilization_min']:g} to {settings['utilization_max']:g}% expected")
    return utilization


def check_pins(design, settings, row, problems):
    die = design["die"]
    west_end = row[0][0]
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        rule = next((side for pattern, side in PIN_SIDES if pattern.search(name)), None)
        if rule is None:
            problems.add("pins", f"{name} has no side in the plan")
            continue
        if pin["placed"] is None:
            problems.add("pins", f"{name} is not placed")
            continue
        x, y = pin["placed"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        if side != rule:
            problems.add("pins", f"{name} is on the {side} edge, {rule} expected")
        elif side == "north" and name == "clk":
            middle = (die[0] + die[2]) / 2
            if abs(x - middle) > settings["clock_pin_window"] + 1e-6:
                problems.add("pins", f"clk is {x - middle:+.2f} um from the middle of the north edge, "
                             f"{settings['clock_pin_window']:g} um at most expected")
        elif side == "north" and x > west_end:
            problems.add("pins", f"{name} is east of the west section")


def check_layers(design, settings, limit, problems):
    top = settings["top_routing_layer"]
    if layer_above(top, limit):
        problems.add("layers", f"signals may be routed up to {top}, the limit is {limit}")
    for name, pin in design["pins"].items():
        if not pin["special"]:
            for layer in pin["layers"]:
                if layer_above(layer, limit):
                    problems.add("layers", f"pin {name} is on {layer}, above {limit}")
    high = sorted(name for name, layers in design["wire_layers"].items() if any(layer_above(layer, limit) for layer in layers))
    if high:
        problems.add("layers", f"{len(high)} signal nets are routed above {limit}, such as {high[0]}")


def check_scan(design, masters, settings, engines, problems):
    components = design["components"]
    net_of = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            net_of[terminal] = net

    def output_of(instance):
        master = masters.get(components[instance]["master"], {"directions": {}})
        for pin, direction in master["directions"].items():
            if direction == "OUTPUT" and (instance, pin) in net_of:
                return net_of[(instance, pin)]
        return None

    def next_links(net, seen):
        found = []
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin))
                continue
            master = components[instance]["master"]
            if SCAN_FLOP.search(master) and pin == "SCD":
                found.append(("flop", instance))
            elif master == ENGINE and pin.startswith("scan_in"):
                found.append(("engine", (instance, pin)))
            elif (PASS_THROUGH.search(master) and pin == "A") or (LOCKUP.search(master) and pin == "D"):
                following = output_of(instance)
                if following and following not in seen:
                    seen.add(following)
                    found += next_links(following, seen)
        return found

    chains = settings["top_scan_chains"]
    ports_in = sorted(name for name in design["pins"] if name.startswith("scan_in"))
    ports_out = sorted(name for name in design["pins"] if name.startswith("scan_out"))
    if len(ports_in) != chains or len(ports_out) != chains:
        problems.add("scan", f"{len(ports_in)} scan inputs and {len(ports_out)} scan outputs, {chains:g} chains expected")

    on_chain = set()
    engine_chains = set()
    ends = set()
    lengths = []
    for port in ports_in:
        net = design["pins"][port]["net"]
        length = 0
        last = None
        while True:
            links = next_links(net, {net})
            if len(links) != 1:
                problems.add("scan", f"chain from {port} {'ends' if not links else 'forks'} after {length} flops")
                break
            kind, target = links[0]
            if kind == "port":
                ends.add(target)
                if last and FIRST_STAGE.search(last):
                    problems.add("scan", f"chain from {port} ends on the synchronizer stage {last}")
                break
            if kind == "flop":
                if target in on_chain:
                    problems.add("scan", f"chain from {port} meets {target} twice")
                    break
                on_chain.add(target)
                length += 1
                last = target
                net = net_of.get((target, "Q"))
            else:
                instance, pin = target
                engine_chains.add(target)
                last = None
                net = net_of.get((instance, pin.replace("scan_in", "scan_out")))
            if net is None:
                problems.add("scan", f"chain from {port} stops at {target}")
                break
        lengths.append(length)
    if len(ends) != len(ports_out):
        problems.add("scan", f"{len(ends)} of {len(ports_out)} scan outputs end a chain")

    flops = [name for name, component in components.items() if SCAN_FLOP.search(component["master"])]
    plain = [name for name, component in components.items() if re.search(r"^sky130_fd_sc_hd__df", component["master"])]
    if plain:
        problems.add("scan", f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    missing = [name for name in flops if name not in on_chain]
    if missing:
        problems.add("scan", f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    expected = {(name, f"scan_in[{index}]") for name in engines.values() for index in range(int(settings["engine_scan_chains"]))}
    if expected - engine_chains:
        instance, pin = sorted(expected - engine_chains)[0]
        problems.add("scan", f"{len(expected - engine_chains)} engine chains are not stitched, such as {instance}/{pin}")

    enable = design["pins"].get("scan_en", {}).get("net")
    driven_by = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            if instance != "PIN" and masters.get(components[instance]["master"], {"directions": {}})["directions"].get(pin) == "OUTPUT":
                driven_by[net] = instance

    def from_enable(net):
        for _ in range(64):
            if net == enable:
                return True
            driver = driven_by.get(net)
            if driver is None or not PASS_THROUGH.search(components[driver]["master"]):
                return False
            net = net_of.get((driver, "A"))
        return False

    gates = [name for name, component in components.items() if CLOCK_GATE.search(component["master"])]
    for name in gates:
        if not components[name]["master"].startswith("sky130_fd_sc_hd__sdlclkp"):
            problems.add("scan", f"clock gate {name} has no test enable")
    loose = [name for name in flops + gates if components[name]["master"].startswith("sky130_fd_sc_hd__sd")
             and not from_enable(net_of.get((name, "SCE")))]
    if loose:
        problems.add("scan", f"{len(loose)} scan flops or clock gates take SCE from elsewhere than scan_en, such as {loose[0]}")
    return lengths


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Checks the top's placed DEF against its floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", help="locked limits, whose [routing] top_layer binds")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    limit = settings["top_routing_layer"]
    if arguments.limits:
        with open(arguments.limits, "rb") as file:
            limit = tomllib.load(file).get("routing", {}).get("top_layer", limit)

    problems = Problems()
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown:
        print(f"floorplan: no LEF for {', '.join(unknown)}")
        return 2

    rows = design["rows"]
    core = (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(x + width for x, _, width in rows), max(y for _, y, _ in rows) + masters[settings["tap_cell"]]["height"])

    utilization = check_utilization(design, masters, settings, core, problems)
    macros = find_macros(design, problems)
    lengths = []
    if macros:
        boxes, row = check_macros(design, masters, settings, macros, core, problems)
        check_keepouts(design, masters, settings, boxes, row, core, problems)
        check_pins(design, settings, row, problems)
        lengths = check_scan(design, masters, settings, macros[0], problems)
    check_rows(design, masters, settings, problems)
    check_layers(design, settings, limit, problems)

    die = design["die"]
    print(f"floorplan: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, utilization {utilization:.1f}%, "
          f"scan chains of {', '.join(str(length) for length in lengths)} top flops")
    for item in problems.items:
        print(f"floorplan: {item}")
    if problems.items:
        print(f"floorplan: FAIL, {len(problems.items)} violations")
        return 1
    print("floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
