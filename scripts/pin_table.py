#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_floorplan as plan


def group_of(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description="The signal pins of a DEF by edge, as a table for the integration notes.")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    design = plan.read_def(arguments.def_file)
    supplies = {tokens[1] for tokens in plan.statements(pathlib.Path(arguments.def_file).read_text(), "SPECIALNETS")}
    die = design["die"]
    groups = {}
    for name, pin in design["pins"].items():
        if pin["net"] in supplies or name in supplies:
            continue
        if pin["placed"] is None:
            sys.exit(f"pin table: {name} is not placed")
        x, y = pin["placed"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        along = x if edge in ("north", "south") else y
        key = (edge, group_of(name), ", ".join(sorted(set(pin["layers"]))) or "-")
        groups.setdefault(key, []).append(along)

    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows = []
    for (edge, group, layers), positions in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1]))):
        span = f"{min(positions):.2f}" if len(positions) == 1 else f"{min(positions):.2f} to {max(positions):.2f}"
        rows.append((edge, group, str(len(positions)), layers, span))

    headers = ("Edge", "Pins", "Count", "Layer", "Position along the edge (um)")
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
