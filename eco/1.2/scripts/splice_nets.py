#!/usr/bin/env python3
import argparse
import re
import sys


def net_entries(lines):
    start = next((i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        sys.exit("splice: no NETS section")
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            sys.exit(f"splice: unexpected line {index + 1}: {lines[index].strip()[:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1)] = (first, index + 1)
        index += 1
    return entries


def pins(lines):
    return sorted(re.findall(r"\( (\S+ \S+) \)", " ".join(line for line in lines if "ROUTED" not in line and not line.lstrip().startswith("NEW"))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()

    patched = open(arguments.patched).read().splitlines()
    routed = open(arguments.routed).read().splitlines()
    names = open(arguments.nets).read().split()
    if not names:
        sys.exit("splice: no nets to splice")
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    # Each net keeps its patched connections and takes its wiring from the routing session.
    replacements = {}
    for name in names:
        if name not in patched_entries or name not in routed_entries:
            sys.exit(f"splice: {name} is missing from a DEF")
        first, last = patched_entries[name]
        old = patched[first:last]
        new = routed[slice(*routed_entries[name])]
        if pins(old) != pins(new):
            sys.exit(f"splice: {name} connects other pins in the routed DEF")
        if any("ROUTED" in line for line in old):
            sys.exit(f"splice: {name} still has wires in the patched DEF")
        replacements[first] = (last, new)
        wired = sum(1 for line in new if "ROUTED" in line or line.lstrip().startswith("NEW"))
        print(f"splice: {name}, {wired} wire paths")

    out = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, new = replacements[index]
            out.extend(new)
            index = last
        else:
            out.append(patched[index])
            index += 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out) + "\n")


main()
