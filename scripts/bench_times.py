#!/usr/bin/env python3
# ============================================================================
# bench_times.py  Time each run of a sign-off bench folder on its own
# ============================================================================
"""Time the runs that the sign-off command's bench check left in a folder.

The bench check writes the command line of each run beside its log
(run.test=NAME.log.cmd). This script runs each command on its own, one
after the other, REPEAT times, and prints the median wall time of each run
and their sum. A run whose output does not end with the verdict line BENCH
PASS, or that exits with another status than 0, fails the script, so a
folder without runs, a bench that was not built or a run that stops early
never gives a time.

    bench_times.py FOLDER [--repeat 3] [--csv OUT]
"""

import argparse
import glob
import os
import statistics
import subprocess
import sys
import time


def runs_of(folder):
    cmds = sorted(glob.glob(os.path.join(folder, "run.*.log.cmd")))
    runs = []
    for path in cmds:
        name = os.path.basename(path)[len("run."):-len(".log.cmd")]
        with open(path) as handle:
            command = handle.read().strip()
        if not command:
            raise SystemExit(f"FAIL  {path} holds no command")
        runs.append((name, command))
    return runs


def time_run(name, command):
    begin = time.monotonic()
    done = subprocess.run(command, shell=True, stdout=subprocess.PIPE,
                          stderr=subprocess.STDOUT, text=True)
    seconds = time.monotonic() - begin
    lines = [line for line in done.stdout.splitlines() if line.strip()]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if done.returncode != 0 or not verdicts or verdicts[-1] != "BENCH PASS" \
            or any(line.startswith("BENCH FAIL") for line in verdicts):
        tail = "\n".join(lines[-5:])
        raise SystemExit(f"FAIL  {name}: exit {done.returncode}, last lines:\n{tail}")
    return seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--repeat", type=int, default=3)
    parser.add_argument("--csv")
    args = parser.parse_args()
    if args.repeat < 1:
        raise SystemExit("FAIL  --repeat must be at least 1")

    runs = runs_of(args.folder)
    if not runs:
        raise SystemExit(f"FAIL  no run.*.log.cmd in {args.folder}")
    medians = {}
    for name, command in runs:
        times = [time_run(name, command) for _ in range(args.repeat)]
        medians[name] = statistics.median(times)
        print(f"{name:28s} {medians[name]:7.2f} s  ({', '.join(f'{t:.2f}' for t in times)})",
              flush=True)
    total = sum(medians.values())
    print(f"{'sum of medians':28s} {total:7.2f} s, {len(runs)} runs")
    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("run,median_s\n")
            for name, value in medians.items():
                handle.write(f"{name},{value:.2f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
