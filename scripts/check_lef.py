#!/usr/bin/env python3
import argparse
import re
import sys

from check_floorplan import LAYERS, PIN_SIDES, read_settings

# DEF orientation of a pin's shapes about its placement point.
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


# READERS

def read_def(path):
    units = None
    die = None
    pins = {}
    supplies = set()
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = tuple(numbers[:4])
            elif words[0] in ("PINS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1] == section:
            if section == "SPECIALNETS":
                break
            section = None
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        if section == "PINS":
            name, pin = read_def_pin(statement)
            pins[name] = pin
        elif statement[0] == "-":
            supplies.add(statement[1])
        statement = []
    if units is None or die is None or not pins:
        raise Unreadable(f"{path} has no UNITS, DIEAREA or PINS")
    return {"units": units, "die": die, "pins": pins, "supplies": supplies}


def read_def_pin(words):
    pin = {"direction": "INOUT", "use": "SIGNAL", "shapes": []}
    ports = []
    current = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT" or (word == "LAYER" and current is None):
            current = {"rects": [], "at": None}
            ports.append(current)
        if word == "LAYER":
            layer = words[index + 1]
            start = words.index("(", index)
            numbers = [int(value) for value in words[start:start + 8] if re.fullmatch(r"-?\d+", value)]
            current["rects"].append((layer, numbers))
            index = start + 8
            continue
        if word in ("PLACED", "FIXED", "COVER"):
            current["at"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 6
            continue
        if word == "POLYGON":
            raise Unreadable(f"pin {words[1]} has a polygon")
        index += 1
    for port in ports:
        if port["at"] is None:
            raise Unreadable(f"pin {words[1]} has a port without placement")
        x, y, orient = port["at"]
        for layer, (x1, y1, x2, y2) in port["rects"]:
            corners = [ORIENT[orient](x1, y1), ORIENT[orient](x2, y2)]
            xs = [x + cx for cx, _ in corners]
            ys = [y + cy for _, cy in corners]
            pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return words[1], pin


def read_lef(path, design, units):
    text = open(path).read()
    match = re.search(rf"^\s*MACRO\s+{re.escape(design)}\s*$(.*?)^\s*END\s+{re.escape(design)}\s*$", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path} has no macro {design}")
    body = match.group(1)

    def rects(block):
        shapes = []
        layer = None
        for line in block.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                if layer is None or len(values) != 4:
                    raise Unreadable(f"cannot read '{line.strip()}'")
                shapes.append((layer, tuple(round(value * units) for value in values)))
            elif words[0] == "POLYGON":
                raise Unreadable(f"cannot read '{line.strip()}'")
        return shapes

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
    if not size:
        raise Unreadable(f"{design} has no SIZE")
    macro = {
        "class": (re.search(r"^\s*CLASS\s+(\w+)", body, re.M) or [None, None])[1],
        "size": (round(float(size.group(1)) * units), round(float(size.group(2)) * units)),
        "pins": {},
        "obstructions": [],
    }
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, block = pin.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", block)
        use = re.search(r"\bUSE\s+(\w+)", block)
        ports = "\n".join(re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", block, re.M | re.S))
        macro["pins"][name] = {
            "direction": direction.group(1) if direction else "INOUT",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": rects(ports),
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obstruction:
        macro["obstructions"] = rects(obstruction.group(1))
    return macro


# GEOMETRY

def covered_area(rects, box):
    # Area of the union of rects within box, slab by slab along y.
    clipped = []
    for x1, y1, x2, y2 in rects:
        x1, y1, x2, y2 = max(x1, box[0]), max(y1, box[1]), min(x2, box[2]), min(y2, box[3])
        if x1 < x2 and y1 < y2:
            clipped.append((x1, y1, x2, y2))
    ys = sorted({y for rect in clipped for y in (rect[1], rect[3])})
    area = 0
    for low, high in zip(ys, ys[1:]):
        spans = sorted((x1, x2) for x1, y1, x2, y2 in clipped if y1 <= low and y2 >= high)
        end = None
        width = 0
        for x1, x2 in spans:
            if end is None or x1 > end:
                width += x2 - x1
                end = x2
            elif x2 > end:
                width += x2 - end
                end = x2
        area += width * (high - low)
    return area


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def edges_touched(rect, outline):
    touched = []
    if rect[0] <= outline[0]:
        touched.append("west")
    if rect[2] >= outline[2]:
        touched.append("east")
    if rect[1] <= outline[1]:
        touched.append("south")
    if rect[3] >= outline[3]:
        touched.append("north")
    return touched


# CHECKS

def check(lef, layout, settings, faults):
    units = layout["units"]
    die = layout["die"]
    outline = (0, 0, die[2] - die[0], die[3] - die[1])
    microns = lambda value: f"{value / units:.3f}"

    if lef["class"] != "BLOCK":
        faults.append(f"macro: class {lef['class']}, BLOCK expected")
    if lef["size"] != outline[2:]:
        faults.append(f"macro: size {microns(lef['size'][0])} x {microns(lef['size'][1])} um, "
                      f"the outline is {microns(outline[2])} x {microns(outline[3])} um")

    # Obstructions
    top = settings["top_routing_layer"]
    for layer in LAYERS[LAYERS.index("met1"):LAYERS.index(top) + 1]:
        rects = [rect for name, rect in lef["obstructions"] if name == layer]
        if not rects:
            faults.append(f"obstruction: {layer} has none")
            continue
        share = covered_area(rects, outline) / (outline[2] * outline[3])
        if share < 1.0:
            faults.append(f"obstruction: {layer} covers {100 * share:.1f}% of the outline")

    # Pins against the layout
    offset = lambda rect: (rect[0] - die[0], rect[1] - die[1], rect[2] - die[0], rect[3] - die[1])
    for name in sorted(set(layout["pins"]) - set(lef["pins"])):
        faults.append(f"pins: {name} is missing")
    for name in sorted(set(lef["pins"]) - set(layout["pins"])):
        faults.append(f"pins: {name} is not in the layout")

    for name in sorted(set(lef["pins"]) & set(layout["pins"])):
        pin = lef["pins"][name]
        placed = layout["pins"][name]
        if pin["direction"] != placed["direction"]:
            faults.append(f"pins: {name} is {pin['direction']}, {placed['direction']} in the layout")
        if pin["use"] != placed["use"]:
            faults.append(f"pins: {name} has use {pin['use']}, {placed['use']} in the layout")
        if not pin["shapes"]:
            faults.append(f"pins: {name} has no shape")
            continue
        if sorted(pin["shapes"]) != sorted((layer, offset(rect)) for layer, rect in placed["shapes"]):
            faults.append(f"pins: {name} differs from the layout's pin")
        for layer, rect in pin["shapes"]:
            if rect[0] < outline[0] or rect[1] < outline[1] or rect[2] > outline[2] or rect[3] > outline[3]:
                faults.append(f"pins: {name} reaches outside the outline")
                break

        if pin["use"] in ("POWER", "GROUND"):
            for layer, rect in pin["shapes"]:
                if any(obstruction == layer and overlap(rect, box) for obstruction, box in lef["obstructions"]):
                    faults.append(f"supply: {name} lies under an obstruction on {layer}")
                    break
            continue

        side = next((side for pattern, side in PIN_SIDES if pattern.search(name)), None)
        if side is None:
            faults.append(f"pins: {name} has no side in the plan")
            continue
        layer, rect = pin["shapes"][0]
        touched = edges_touched(rect, outline)
        if not touched:
            faults.append(f"pins: {name} is not on the outline's edge")
        elif side not in touched:
            faults.append(f"pins: {name} is on the {' and '.join(touched)} edge, {side} expected")
        expected = settings["pin_layer_vertical"] if side in ("north", "south") else settings["pin_layer_horizontal"]
        if layer != expected:
            faults.append(f"pins: {name} is on {layer}, {expected} expected on the {side} edge")

    # Supplies
    uses = {pin["use"] for pin in lef["pins"].values()}
    for use in ("POWER", "GROUND"):
        if use not in uses:
            faults.append(f"supply: no {use.lower()} pin")
    for net in sorted(layout["supplies"]):
        if net not in lef["pins"]:
            faults.append(f"supply: {net} has no pin")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--design", default="segment_finder")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        for name in ("top_routing_layer", "pin_layer_horizontal", "pin_layer_vertical"):
            if name not in settings:
                raise Unreadable(f"{arguments.settings} has no {name}")
        layout = read_def(arguments.layout)
        lef = read_lef(arguments.lef, arguments.design, layout["units"])
    except (OSError, Unreadable, ValueError, IndexError, KeyError) as error:
        print(f"lef: cannot check: {error}")
        return 2

    faults = []
    check(lef, layout, settings, faults)
    supplies = sorted(name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    print(f"lef: {arguments.design} {len(lef['pins'])} pins, supplies {', '.join(supplies) or 'none'}, "
          f"obstructions on {', '.join(sorted({layer for layer, _ in lef['obstructions']})) or 'no layer'}")
    for fault in faults:
        print(f"lef: {fault}")
    if faults:
        print(f"lef: FAIL, {len(faults)} faults")
        return 1
    print("lef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
