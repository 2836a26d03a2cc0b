#!/usr/bin/env python3
"""Worst setup slack of the flat timing at one corner against the margin that release 2.0 keeps."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", help="the flat timing check's results folder")
    parser.add_argument("--corner", default="ss_100C_1v60")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--min-setup", type=float, required=True, help="ns")
    arguments = parser.parse_args()

    failed = False
    for mode in arguments.modes:
        path = Path(arguments.results) / f"flat_{mode}_{arguments.corner}.txt"
        if not path.is_file():
            print(f"flat margin: no result {path}")
            failed = True
            continue
        match = re.search(r"^setup (-?[0-9.]+)$", path.read_text(), re.M)
        if not match:
            print(f"flat margin: no setup slack in {path}")
            failed = True
            continue
        setup = float(match.group(1))
        verdict = "meets" if setup >= arguments.min_setup else "misses"
        print(f"flat margin: {mode} at {arguments.corner} setup {setup:.3f} ns {verdict} {arguments.min_setup:.3f} ns")
        failed |= setup < arguments.min_setup
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
