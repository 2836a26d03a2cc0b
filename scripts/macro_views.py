#!/usr/bin/env python3
import pathlib
import re
import sys


def main():
    kit, macro, folder = sys.argv[1:]
    kit = pathlib.Path(kit)
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    # The pins' 0.04 ns slew limit is met by no cell of the kit; the SDC sets the limit instead.
    liberty = (kit / "lib" / f"{macro}_TT_1p8V_25C.lib").read_text()
    liberty = re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\n", "", liberty, flags=re.M)
    (folder / f"{macro}.lib").write_text(liberty)

    # Each input gets a gate area, so that the router protects the nets into it from antenna damage.
    lef = (kit / "lef" / f"{macro}.lef").read_text()
    lef = re.sub(
        r"^(\s*)DIRECTION INPUT ;\n",
        r"\1DIRECTION INPUT ;\n\1ANTENNAGATEAREA 0.06 ;\n",
        lef,
        flags=re.M,
    )
    (folder / f"{macro}.lef").write_text(lef)


if __name__ == "__main__":
    main()
