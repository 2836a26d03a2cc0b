#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import worst_paths

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
VIEWS = [("flat", "flat"), ("level", "top, engine views"), ("engine", "engine alone")]
TABLES = [("setup", "ss_100C_1v60"), ("setup", "tt_025C_1v80"), ("hold", "ff_n40C_1v95"), ("hold", "tt_025C_1v80")]


def read_result(path):
    values = {}
    for line in path.read_text().splitlines():
        if line.strip():
            key, value = line.split(" ", 1)
            values[key] = value
    for key in ("setup", "hold", "parasitics", "clocks"):
        if key not in values:
            sys.exit(f"flat timing doc: {path} has no {key}")
    return values


def simple_table(headers, rows):
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Writes the flat timing notes from the flat timing check's results.")
    parser.add_argument("results", help="the check's results folder")
    parser.add_argument("--run", required=True, help="the run that made the results, as the notes name it")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.results)

    rows = []
    for mode in ("func", "shift"):
        for corner in CORNERS:
            results = {view: read_result(folder / f"{view}_{mode}_{corner}.txt") for view, _ in VIEWS}
            flat = results["flat"]
            if flat["parasitics"] != "routed" or flat["clocks"] != "propagated":
                sys.exit(f"flat timing doc: {mode} {corner} was timed with {flat['parasitics']} parasitics and {flat['clocks']} clocks")
            rows.append([mode, corner] + [results[view]["setup"] for view, _ in VIEWS] + [results[view]["hold"] for view, _ in VIEWS])
    headers = ["Mode", "Corner"] + [f"Setup, {label}" for _, label in VIEWS] + [f"Hold, {label}" for _, label in VIEWS]

    text = [
        "Flat timing",
        "===========",
        "",
        f"This file is written by ``scripts/flat_timing_doc.py`` from the flat timing check of run {arguments.run}",
        "(``make check-flat-timing``). Do not edit it by hand.",
        "",
        "The flat view reads both routed netlists, the top's routed parasitics and the engine's once for each",
        "of the four instances, with the top's constraints of the mode, propagated clocks and the 5% derates.",
        "The level view times the top with the engine's Liberty views, as the top's sign-off does, and the",
        "engine alone is timed with its own constraints and parasitics. Parasitics are the flow's extraction,",
        "so the figures differ from sign-off's, which extracts afresh. Slack is in ns.",
        "",
        simple_table(headers, rows),
        "",
        "Worst paths",
        "-----------",
        "",
        "The five worst paths of the flat view, setup at ss and tt and hold at ff and tt, for each mode.",
        "",
    ]
    for mode in ("func", "shift"):
        for kind, corner in TABLES:
            report = folder / f"flat_{mode}_{corner}_{kind}_paths.txt"
            if not report.is_file():
                sys.exit(f"flat timing doc: missing {report}")
            paths = worst_paths.read_paths(report)
            if len(paths) < 5:
                sys.exit(f"flat timing doc: {report} has {len(paths)} paths, 5 needed")
            title = f"{kind.capitalize()} at {corner.split('_')[0]}, mode {mode}"
            text += [title, "~" * len(title), "", worst_paths.table(paths, 5), ""]
    pathlib.Path(arguments.output).write_text("\n".join(text))


if __name__ == "__main__":
    main()
