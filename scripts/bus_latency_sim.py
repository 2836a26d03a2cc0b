#!/usr/bin/env python3
import argparse
import collections
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import Graph, NetlistError, read_lef_directions, read_netlists  # noqa: E402

ENGINES = 4
WINDOW_LATENCY = 85                 # window station to result station
FRONT_END = 6                       # last hit on the ports to the dispatcher's output register
DISPATCH_TO_SEGMENT = WINDOW_LATENCY + 5
BUS_LIMIT = 4
RESULT_LIMIT = 5

SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(s?e?df|dl[xr]|s?dlclkp)")


# REGISTER STAGES
# A 0-1 search over the two levels: a node is a net in the top ("") or in one engine
# instance, and entering a register through D costs one stage.

class Levels:
    def __init__(self, top, engine):
        self.top = top
        self.engine = engine

    def graph(self, scope):
        return self.top if scope == "" else self.engine

    def find_flop(self, scope, prefix):
        graph = self.graph(scope)
        found = [name for name, (cell, _) in graph.cells.items()
                 if name.startswith(prefix) and SEQUENTIAL.match(cell)]
        if len(found) != 1:
            raise NetlistError(f"{len(found)} registers named {prefix}* in {scope or 'the top'}")
        return found[0]

    def steps(self, scope, net):
        graph = self.graph(scope)
        for instance, pin in graph.loads.get(net, []):
            if instance == "port":
                if scope:
                    yield ("", self.top.cell_pin(scope, pin), 0, None)
                else:
                    yield ("", None, 0, ("port", pin))
                continue
            if instance == "assign":
                yield (scope, pin, 0, None)
                continue
            cell, _ = graph.cells[instance]
            if cell == "fit_engine":
                yield (instance, pin, 0, None)
            elif SEQUENTIAL.match(cell):
                if pin == "D":
                    for output in ("Q", "Q_N"):
                        bit = graph.cell_pin(instance, output)
                        if bit is not None:
                            yield (scope, bit, 1, ("flop", scope, instance))
            elif cell.startswith("sky130_fd_sc_hd__"):
                for bit in graph.outputs.get(instance, []):
                    yield (scope, bit, 0, None)

    def stages(self, start_scope, start_flop, target, limit=8):
        """Fewest registers entered from start_flop's output to target, the target register counted."""
        graph = self.graph(start_scope)
        start = graph.cell_pin(start_flop, "Q")
        if start is None:
            raise NetlistError(f"{start_flop} has no Q connection")
        best = {(start_scope, start): 0}
        queue = collections.deque([(start_scope, start, 0)])
        while queue:
            scope, net, distance = queue.popleft()
            if best.get((scope, net), limit + 1) < distance:
                continue
            for next_scope, next_net, cost, reached in self.steps(scope, net):
                total = distance + cost
                if reached == target:
                    return total
                if next_net is None or total > limit or str(next_net).startswith("1'b"):
                    continue
                if best.get((next_scope, next_net), limit + 1) <= total:
                    continue
                best[(next_scope, next_net)] = total
                if cost:
                    queue.append((next_scope, next_net, total))
                else:
                    queue.appendleft((next_scope, next_net, total))
        raise NetlistError(f"no path of {limit} registers or fewer from {start_scope}/{start_flop} to {target}")


def structure(arguments):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd"
    directions = read_lef_directions([kit / "lef/sky130_fd_sc_hd.lef"] + [Path(path) for path in arguments.lef])
    engine_modules = read_netlists([arguments.engine])
    top_modules = read_netlists([arguments.top])
    if "fit_engine" not in engine_modules or "segment_finder" not in top_modules:
        raise NetlistError("the netlists lack fit_engine or segment_finder")
    levels = Levels(Graph(top_modules["segment_finder"], engine_modules, directions),
                    Graph(engine_modules["fit_engine"], {}, directions))

    dispatcher = levels.find_flop("", "u_dispatcher.win_valid")
    station = levels.find_flop("u_engine0", "u_window_station.out_valid")
    result = levels.find_flop("u_engine0", "u_result_station.out_valid")

    figures = []
    for engine in range(ENGINES):
        scope = f"u_engine{engine}"
        if scope not in levels.top.cells:
            raise NetlistError(f"the top has no instance {scope}")
        to_station = levels.stages("", dispatcher, ("flop", scope, station))
        to_pins = levels.stages(scope, result, ("port", "seg_valid"))
        figures.append((engine, to_station, to_pins))
    return figures


# SIMULATION
def simulate(arguments):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd"
    for path in [arguments.table, arguments.bench, arguments.top, arguments.engine]:
        if not Path(path).is_file():
            raise NetlistError(f"missing {path}")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "bus_latency.f"
    file_list.write_text("\n".join([
        "--timescale 1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY=",
        f"-v {kit}/verilog/primitives.v", f"-v {kit}/verilog/sky130_fd_sc_hd.v",
        *[f"-v {Path(path).resolve()}" for path in arguments.model],
        str(Path(arguments.top).resolve()), str(Path(arguments.engine).resolve()),
        str(Path(arguments.bench).resolve()),
    ]) + "\n")
    command = shlex.split(arguments.simulator) + ["-f", str(file_list), "--top", "bus_latency_tb", "--seed",
                                                   str(arguments.seed), f"+table={Path(arguments.table).resolve()}"]
    print("running", " ".join(command), flush=True)
    log_path = work / "bus_latency.log"
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise NetlistError(f"simulation timed out after {arguments.timeout} s, see {log_path}")
    output = log_path.read_text(errors="replace")
    latencies = {}
    for line in output.splitlines():
        match = re.match(r"LATENCY engine (\d+) hit (\d+) segment (\d+) cycles (\d+)$", line.strip())
        if match:
            latencies[int(match.group(1))] = int(match.group(4))
    if result.returncode != 0 or "LATENCY DONE" not in output or sorted(latencies) != list(range(ENGINES)):
        print("\n".join(output.splitlines()[-15:]))
        raise NetlistError(f"simulation failed (exit {result.returncode}), see {log_path}")
    return latencies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's netlist")
    parser.add_argument("--engine", required=True, help="the engine's netlist")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the memories")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a memory")
    parser.add_argument("--table", default="tests/cases/rt_table.hex")
    parser.add_argument("--bench", default="tb/bus_latency_tb.sv")
    parser.add_argument("--simulator", required=True, help="simulator command, taking -f, --top and --seed")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    problems = []
    try:
        figures = structure(arguments)
    except NetlistError as error:
        print(f"bus latency: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
    print("engine  dispatcher to station  station to seg pins")
    for engine, to_station, to_pins in figures:
        print(f"{engine:6}  {to_station:21}  {to_pins:19}")
        if to_station != engine + 1 or to_station > BUS_LIMIT:
            problems.append(f"engine {engine}: {to_station} register stages from the dispatcher, expected "
                            f"{engine + 1} (limit {BUS_LIMIT})")
        if to_pins != ENGINES - engine or to_pins > RESULT_LIMIT:
            problems.append(f"engine {engine}: {to_pins} register stages to seg_valid, expected "
                            f"{ENGINES - engine} (limit {RESULT_LIMIT})")

    try:
        latencies = simulate(arguments)
    except NetlistError as error:
        latencies = None
        problems.append(str(error))
    if latencies is not None:
        print("engine  last hit to seg_valid  window issue to seg_valid")
        for engine in range(ENGINES):
            print(f"{engine:6}  {latencies[engine]:21}  {latencies[engine] - FRONT_END:25}")
            if latencies[engine] - FRONT_END != DISPATCH_TO_SEGMENT:
                problems.append(f"engine {engine}: window issue to segment takes {latencies[engine] - FRONT_END} "
                                f"cycles, expected {DISPATCH_TO_SEGMENT}")
        if len(set(latencies.values())) != 1:
            problems.append(f"latencies differ between engines: {latencies}")

    for problem in problems:
        print(f"bus latency: {problem}", file=sys.stderr)
    if problems:
        print("bus latency: FAIL", file=sys.stderr)
        sys.exit(1)
    print("bus latency: pass")


if __name__ == "__main__":
    main()
