#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# A Tcl script brings in the scripts that it sources, so a stage's key holds exactly what it runs.
def sourced(name, seen):
    if name in seen:
        return
    seen.add(name)
    if not name.endswith(".tcl"):
        return
    for line in pathlib.Path(name).read_text().splitlines():
        match = re.match(r"\s*source\s+(flow/\S+\.tcl)\s*$", line)
        if match:
            sourced(match.group(1), seen)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--value", action="append", default=[])
    arguments = parser.parse_args()

    inputs = set()
    for name in arguments.inputs:
        if not pathlib.Path(name).is_file():
            sys.exit(f"stamp: {name} is missing")
        sourced(name, inputs)

    lines = []
    for value in arguments.value:
        lines.append(f"value {value}")
    for name in sorted(inputs):
        lines.append(f"{digest(name)} {name}")
    text = "\n".join(lines) + "\n"

    key = pathlib.Path(arguments.key)
    old = key.read_text() if key.is_file() else ""
    if old == text:
        return

    changed = sorted(set(text.splitlines()) ^ set(old.splitlines()))
    names = sorted({line.split(" ", 1)[1] for line in changed})
    print(f"stamp: {key.parent.name} is stale: {', '.join(names)[:300]}")
    key.parent.mkdir(parents=True, exist_ok=True)
    key.write_text(text)


if __name__ == "__main__":
    main()
