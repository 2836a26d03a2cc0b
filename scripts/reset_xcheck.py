#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"reset x-check: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["fit_engine", "segment_finder"])
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlists to simulate in place of the RTL; the top needs the engine's too")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, used without --netlist")
    parser.add_argument("--models", default="tb/models", help="folder of the memories' models")
    parser.add_argument("--bench", default="tb/reset_xcheck_tb.sv")
    parser.add_argument("--simulator", required=True, help="simulator command, taking -f, --top and --seed")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd"
    for path in [kit / "verilog/primitives.v", kit / "verilog/sky130_fd_sc_hd.v", Path(arguments.bench),
                 *map(Path, arguments.netlist)]:
        if not path.is_file():
            fail(f"missing {path}")

    lines = ["--timescale 1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY=",
             f"-v {kit}/verilog/primitives.v", f"-v {kit}/verilog/sky130_fd_sc_hd.v"]
    if arguments.level == "segment_finder":
        lines += [f"-y {Path(arguments.models).resolve()}"]
    if arguments.netlist:
        source = "netlist"
        lines += [str(Path(path).resolve()) for path in arguments.netlist]
    else:
        source = "RTL"
        if not Path(arguments.rtl).is_dir():
            fail(f"missing RTL folder {arguments.rtl}")
        lines += [f"-y {Path(arguments.rtl).resolve()}"]
    lines += ["+libext+.sv+.v", str(Path(arguments.bench).resolve())]

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "reset_xcheck.f"
    file_list.write_text("\n".join(lines) + "\n")

    command = shlex.split(arguments.simulator) + [
        "-f", str(file_list), "--top", "reset_xcheck_tb", "--seed", str(arguments.seed),
        f"-GTOP={int(arguments.level == 'segment_finder')}"]
    print("running", " ".join(command), flush=True)
    log_path = work / "reset_xcheck.log"
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            fail(f"simulation timed out after {arguments.timeout} s, see {log_path}")
    output = log_path.read_text(errors="replace")

    findings = [line.strip() for line in output.splitlines() if line.startswith("X on ")]
    cycles = re.search(r"^XCHECK CYCLES core (\d+) fabric (\d+) transfers (\d+)", output, re.M)
    for line in findings:
        print(line)
    if cycles:
        print(f"{arguments.level} {source}: {cycles.group(1)} core cycles, {cycles.group(2)} fabric cycles, "
              f"{cycles.group(3)} AHB transfers checked")
    if result.returncode != 0 or not cycles or "XCHECK PASS" not in output or "XCHECK FAIL" in output or findings:
        print("\n".join(output.splitlines()[-15:]))
        fail(f"{arguments.level} {source} (simulator exit {result.returncode}), see {log_path}")
    print(f"reset x-check: {arguments.level} {source} passes")


if __name__ == "__main__":
    main()
