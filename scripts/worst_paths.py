#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

STAGE = re.compile(r"^\s*(?:[-\d.]+\s+)*?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack\s+\((MET|VIOLATED)\)")


def read_paths(path):
    paths = []
    block = []
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("Startpoint:") and block:
            paths.append(parse(block, path))
            block = []
        block.append(line)
    if block:
        paths.append(parse(block, path))
    return paths


def parse(lines, path):
    start = end = group = None
    slack = None
    stages = []
    in_data = False
    arrived = False
    for line in lines:
        if line.startswith("Startpoint:"):
            start = line.split()[1]
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
        elif line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
        elif "data arrival time" in line:
            arrived = True
            in_data = False
        elif not arrived and ("input external delay" in line or (start and re.search(re.escape(start) + r"/\S+ \(", line))):
            in_data = True
            continue
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
        if in_data:
            stage = STAGE.match(line)
            if stage:
                stages.append((float(stage.group(1)), stage.group(3), stage.group(4)))
    if start is None or end is None or slack is None or not stages:
        sys.exit(f"worst paths: cannot read a path in {path} (start {start}, end {end}, slack {slack}, {len(stages)} stages)")
    return {"start": start, "end": end, "group": group, "slack": slack, "stages": stages}


def short(name, width):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def table(paths, count):
    rows = []
    for path in sorted(paths, key=lambda item: item["slack"])[:count]:
        cells = [stage for stage in path["stages"] if stage[2] not in ("in", "out")]
        largest = sorted(cells, key=lambda stage: -stage[0])[:3]
        stages = ", ".join(f"{cell.replace('sky130_fd_sc_hd__', '')} {delay:.2f}" for delay, _, cell in largest)
        rows.append((f"{path['slack']:.3f}", short(path["start"], 48), short(path["end"], 48), stages))
    headers = ("Slack", "Startpoint", "Endpoint", "Largest stages (ns)")
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="The worst paths of timing reports, as tables for a run record.")
    parser.add_argument("reports", nargs="+", help="LABEL=REPORT, each a report of full paths")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()
    for item in arguments.reports:
        label, _, report = item.partition("=")
        if not report or not pathlib.Path(report).is_file():
            sys.exit(f"worst paths: missing report for {label}: {report}")
        paths = read_paths(report)
        if len(paths) < arguments.count:
            sys.exit(f"worst paths: {report} has {len(paths)} paths, {arguments.count} needed")
        print(label)
        print()
        print(table(paths, arguments.count))
        print()


if __name__ == "__main__":
    main()
