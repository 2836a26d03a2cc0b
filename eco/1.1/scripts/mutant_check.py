#!/usr/bin/env python3
import argparse
import concurrent.futures
import shlex
import shutil
import subprocess
import sys
from pathlib import Path


def description(script):
    first = script.read_text().splitlines()[0]
    if not first.startswith("# deliberate test bug: "):
        sys.exit(f"mutant check: {script} does not start with '# deliberate test bug: '")
    return first[len("# deliberate test bug: "):]


# A copy of the RTL with the script applied to every file, which must change exactly one line.
def plant(script, rtl, folder):
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(rtl, folder / "rtl")
    changed = []
    for source in sorted((folder / "rtl").glob("*.sv")):
        before = source.read_text().splitlines()
        subprocess.run(["sed", "-i", "-f", str(script.resolve()), str(source)], check=True)
        after = source.read_text().splitlines()
        if before != after:
            lines = sum(old != new for old, new in zip(before, after)) + abs(len(before) - len(after))
            changed.append(f"{source.name}, {lines} lines")
    if len(changed) != 1 or not changed[0].endswith(", 1 lines"):
        sys.exit(f"mutant check: {script.name} must change one line of one file, it changed {changed or 'nothing'}")
    return changed[0].split(",")[0]


def file_list(bench_list, folder):
    lines = []
    for line in Path(bench_list).read_text().splitlines():
        lines.append(f"-y {(folder / 'rtl').resolve()}" if line.strip() == "-y rtl" else line)
    (folder / "bench.f").write_text("\n".join(lines) + "\n")
    return folder / "bench.f"


# Runs each bench run in turn until one fails. Gives the failing run, or None when all pass.
def first_failure(simulator, bench, runs, period, folder, timeout):
    for index, run in enumerate(runs):
        log = folder / f"run{index}.log"
        command = shlex.split(simulator) + [str(bench)] + shlex.split(run) + [f"+period_ns={period}"]
        with open(log, "w") as handle:
            try:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
                code = result.returncode
            except subprocess.TimeoutExpired:
                code = "time-out"
        lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
        passed = code == 0 and any(line == "BENCH PASS" for line in lines[-3:]) \
            and not any("BENCH FAIL" in line for line in lines)
        if not passed:
            return run, code
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="simulator command that takes the file list next")
    parser.add_argument("--bench-list", default="tb/segment_finder.f")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--mutants", required=True, help="folder of sed scripts, one mutant each")
    parser.add_argument("--run", action="append", required=True, help="plusargs of a bench run, tried in order")
    parser.add_argument("--period", default="12.5")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    scripts = sorted(Path(arguments.mutants).glob("*.sed"))
    if not scripts:
        sys.exit(f"mutant check: no mutants in {arguments.mutants}")

    # UNMUTATED COPY
    clean = work / "unmutated"
    shutil.rmtree(clean, ignore_errors=True)
    shutil.copytree(arguments.rtl, clean / "rtl")
    failure = first_failure(arguments.simulator, file_list(arguments.bench_list, clean), arguments.run,
                            arguments.period, clean, arguments.timeout)
    if failure:
        sys.exit(f"mutant check: run {failure[0]} fails without a mutant (exit {failure[1]}), see {clean}")

    # MUTANTS
    def judge(script):
        folder = work / script.stem
        target = plant(script, arguments.rtl, folder)
        failure = first_failure(arguments.simulator, file_list(arguments.bench_list, folder), arguments.run,
                                arguments.period, folder, arguments.timeout)
        return script, target, failure

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        verdicts = list(pool.map(judge, scripts))

    survivors = []
    for script, target, failure in verdicts:
        if failure:
            print(f"caught    {script.stem:26} {target:18} by {failure[0]} (exit {failure[1]}): {description(script)}")
        else:
            survivors.append(script.stem)
            print(f"SURVIVED  {script.stem:26} {target:18} {description(script)}")
    print(f"mutant check: {len(verdicts) - len(survivors)} of {len(verdicts)} mutants caught, "
          f"the unmutated copy passes every run")
    if survivors:
        sys.exit(f"mutant check: FAIL, survivors: {', '.join(survivors)}")


if __name__ == "__main__":
    main()
