#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_floorplan as plan

FEEDTHROUGH = re.compile(r"^(win|res)_(in|out)_(\w+?)(\[\d+\])?$")


def check_outline(design, settings, core, problems):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(width - settings["die_width"]) > 0.005 or abs(height - settings["die_height"]) > 0.005:
        problems.add("outline", f"die {width:.2f} x {height:.2f} um, the frozen outline is "
                     f"{settings['die_width']:.2f} x {settings['die_height']:.2f} um")
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    expected = (settings["core_margin_x"], settings["core_margin_y"]) * 2
    if any(abs(margin - target) > 0.005 for margin, target in zip(margins, expected)):
        problems.add("outline", "core margins " + ", ".join(f"{margin:.2f}" for margin in margins)
                     + " um, " + ", ".join(f"{target:.2f}" for target in expected) + " um expected")


def check_pins(design, settings, problems):
    die = design["die"]
    rows = {}
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        if pin["placed"] is None:
            problems.add("pins", f"{name} is not placed")
            continue
        match = FEEDTHROUGH.match(name)
        if match:
            side = "west" if match.group(2) == "in" else "east"
            layer = settings["pin_layer_feedthrough"]
            key = (match.group(1), match.group(3), match.group(4) or "")
            rows.setdefault(key, {})[match.group(2)] = pin["placed"][1]
        else:
            side = "north"
            layer = settings["pin_layer_north"]
        x, y = pin["placed"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        found = min(distances, key=distances.get)
        if found != side:
            problems.add("pins", f"{name} is on the {found} edge, {side} expected")
        if pin["layers"] != [layer]:
            problems.add("pins", f"{name} is on {', '.join(pin['layers']) or 'no layer'}, {layer} expected")
    for (bus, field, bit), sides in sorted(rows.items()):
        if set(sides) != {"in", "out"}:
            problems.add("pins", f"{bus}_{field}{bit} has no {'out' if 'in' in sides else 'in'} side")
        elif abs(sides["in"] - sides["out"]) > 0.005:
            problems.add("pins", f"{bus}_in_{field}{bit} and {bus}_out_{field}{bit} are not on one track")


def main():
    parser = argparse.ArgumentParser(description="Checks the engine's placed DEF against its floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True, help="locked limits, whose [routing] top_layer binds")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    settings = plan.read_settings(arguments.settings)
    masters = plan.read_lefs(arguments.lef)
    design = plan.read_def(arguments.def_file)
    with open(arguments.limits, "rb") as file:
        limit = tomllib.load(file)["routing"]["top_layer"]

    problems = plan.Problems()
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown:
        print(f"floorplan: no LEF for {', '.join(unknown)}")
        return 2
    if not design["rows"]:
        print("floorplan: the layout has no rows")
        return 2

    rows = design["rows"]
    core = (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(x + width for x, _, width in rows), max(y for _, y, _ in rows) + masters[settings["tap_cell"]]["height"])

    check_outline(design, settings, core, problems)
    utilization = plan.check_utilization(design, masters, settings, core, problems)
    check_pins(design, settings, problems)

    scan_settings = dict(settings, top_scan_chains=settings["scan_chains"], engine_scan_chains=0)
    lengths = plan.check_scan(design, masters, scan_settings, {}, problems)
    if lengths and max(lengths) - min(lengths) > 1:
        problems.add("scan", f"chains of {', '.join(str(length) for length in lengths)} flops differ by more than one")
    plan.check_rows(design, masters, settings, problems)
    plan.check_layers(design, settings, limit, problems)

    die = design["die"]
    print(f"floorplan: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, utilization {utilization:.1f}%, "
          f"scan chains of {', '.join(str(length) for length in lengths)} flops")
    for item in problems.items:
        print(f"floorplan: {item}")
    if problems.items:
        print(f"floorplan: FAIL, {len(problems.items)} violations")
        return 1
    print("floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
