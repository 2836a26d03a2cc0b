import re
import sys

import pya


# KLayout hands gds, def and cells over as global variables (-rd NAME=VALUE). Each cell named in cells
# must be in the GDS with a layout of its own, placed in the top as often as the DEF places it.
def placed_in_def(path, names):
    counts = dict.fromkeys(names, 0)
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match and match.group(1) in counts:
                counts[match.group(1)] += 1
    return counts


def main():
    layout = pya.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    faults = []
    if len(tops) != 1:
        faults.append(f"{len(tops)} top cells")
    top = tops[0]

    expected = placed_in_def(globals()["def"], cells.split())
    for name, count in expected.items():
        cell = layout.cell(name)
        if count == 0:
            faults.append(f"the DEF places no {name}")
        if cell is None:
            faults.append(f"{name} is not in the GDS")
            continue
        # A macro that the merge took from its LEF keeps the abstract's shapes but no cells.
        if cell.bbox().empty():
            faults.append(f"{name} has no layout")
        elif cell.child_cells() == 0:
            faults.append(f"{name} holds no cells, only shapes")
        placed = sum(instance.size() for instance in top.each_inst() if instance.cell.name == name)
        if placed != count:
            faults.append(f"{name} is placed {placed} times in {top.name}, {count} in the DEF")

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if empty:
        faults.append(f"{len(empty)} empty cells, such as {', '.join(empty[:5])}")

    summary = ", ".join(f"{count} {name}" for name, count in expected.items())
    print(f"gds: {top.name} {top.dbbox()} with {layout.cells()} cells, {summary}")
    for fault in faults:
        print(f"gds: {fault}")
    if faults:
        print(f"gds: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("gds: PASS")


main()
