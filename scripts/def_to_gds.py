import pya


# KLayout hands def, lefs, gds, map and out over as global variables (-rd NAME=VALUE).
def main():
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = map
    config.lef_files = lefs.split()
    config.read_lef_with_def = False

    # Cells come from their own GDS, not from the abstract geometry of their LEF.
    libraries = []
    for name in gds.split():
        library = pya.Layout()
        library.read(name)
        libraries.append(library)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2

    layout = pya.Layout()
    layout.read(globals()["def"], options)

    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.is_top()]
    if empty:
        raise RuntimeError(f"cells without layout: {' '.join(sorted(empty)[:10])}")
    layout.write(out)
    top = layout.top_cell()
    print(f"gds: {top.name} {top.dbbox()} with {layout.cells()} cells written to {out}")


main()
