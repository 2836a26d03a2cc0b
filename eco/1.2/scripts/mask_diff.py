import sys

import pya


# KLayout hands old, new, map, held and threads over as global variables (-rd NAME=VALUE). Labels
# are not compared, only shapes.
def layer_names(path):
    names = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 4 or not fields[2].isdigit():
            continue
        name = fields[1].split("/")[0] if fields[0] == "NAME" else fields[0]
        names.setdefault((int(fields[2]), int(fields[3])), name)
    return names


def shapes(layout, store):
    top = layout.top_cell()
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        regions[(info.layer, info.datatype)] = pya.Region(top.begin_shapes_rec(index), store)
    return regions


def main():
    names = layer_names(map)
    held_names = set(held.split())
    unknown = held_names - set(names.values())
    if unknown:
        print(f"held layers not in the layer map: {' '.join(sorted(unknown))}")
        sys.exit(2)

    store = pya.DeepShapeStore()
    store.threads = int(threads)
    layouts = []
    for path in (old, new):
        layout = pya.Layout()
        layout.read(path)
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        print("the two layouts have different database units")
        sys.exit(2)
    before = shapes(layouts[0], store)
    after = shapes(layouts[1], store)

    changed = []
    for key in sorted(set(before) | set(after)):
        name = names.get(key, "unmapped")
        difference = before.get(key, pya.Region()) ^ after.get(key, pya.Region())
        if difference.is_empty():
            continue
        changed.append(name)
        area = difference.merged().area() * layouts[1].dbu ** 2
        print(f"changed: {name} ({key[0]}/{key[1]}), {area:.3f} um2 of XOR")

    held_changed = sorted(held_names & set(changed))
    print(f"layers changed: {', '.join(sorted(set(changed))) or 'none'}")
    for name in held_changed:
        print(f"held layer changed: {name}")
    sys.exit(1 if held_changed else 0)


main()
