#!/usr/bin/env python3
"""The sustained run: decisions per cycle and latency of the workload run, on
the RTL and on the synthesized and final netlists of each level, read from a
sign-off run's own logs.

Sign-off's bench runs the workload case on the RTL (bench/), and its gate
simulation runs it on the netlists (gatesim/synth, gatesim/final) from four
starting states. The bench prints its figures (FIGURE lines) and BENCH PASS.
This script reads those logs and nothing else: a log that is missing, that
lacks BENCH PASS or a figure, or a figure off the requirement (14 decisions
a cycle, one latency of at most 280 cycles in every run) fails it.
"""

import argparse
import glob
import os
import re
import sys

DECISIONS = 14.0
LATENCY_LIMIT = 280
FIGURES = ("decisions_per_cycle", "latency_cycles", "latency_spread_cycles")
VIEWS = (("rtl", "bench", "run.test=workload.log"),
         ("synth", os.path.join("gatesim", "synth"), "run.test=workload.*.log"),
         ("final", os.path.join("gatesim", "final"), "run.test=workload.*.log"))


def read_log(path):
    figures = {}
    passed = False
    with open(path, errors="replace") as handle:
        for line in handle:
            found = re.match(r"FIGURE (\S+) (\S+)\s*$", line)
            if found:
                figures[found.group(1)] = float(found.group(2))
            elif line.strip() == "BENCH PASS":
                passed = True
    return passed, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs="+", required=True,
                        help="LABEL=DIR of a sign-off run (e.g. mlse_top=build/signoff/mlse_top)")
    args = parser.parse_args()

    problems = []
    latencies = set()
    print(f"{'level':10} {'view':6} {'run':28} {'decisions/cycle':>15} {'latency':>8} {'spread':>7}")
    for item in args.run:
        label, _, folder = item.partition("=")
        if not folder:
            problems.append(f"'{item}' is not LABEL=DIR")
            continue
        for view, sub, pattern in VIEWS:
            logs = sorted(glob.glob(os.path.join(folder, sub, pattern)))
            if not logs:
                problems.append(f"{label} {view}: no {pattern} in {os.path.join(folder, sub)}")
                continue
            for path in logs:
                passed, figures = read_log(path)
                name = os.path.basename(path)[len("run.test="):-len(".log")]
                missing = [figure for figure in FIGURES if figure not in figures]
                if missing:
                    problems.append(f"{label} {view} {name}: no figure {', '.join(missing)} in {path}")
                    continue
                if not passed:
                    problems.append(f"{label} {view} {name}: no BENCH PASS in {path}")
                decisions = figures["decisions_per_cycle"]
                latency = int(figures["latency_cycles"])
                spread = int(figures["latency_spread_cycles"])
                print(f"{label:10} {view:6} {name:28} {decisions:15.3f} {latency:8d} {spread:7d}")
                latencies.add(latency)
                if abs(decisions - DECISIONS) > 1e-9:
                    problems.append(f"{label} {view} {name}: {decisions:.3f} decisions a cycle, not {DECISIONS:.0f}")
                if spread != 0:
                    problems.append(f"{label} {view} {name}: latency varies by {spread} cycles")
                if latency > LATENCY_LIMIT:
                    problems.append(f"{label} {view} {name}: latency {latency} cycles, above {LATENCY_LIMIT}")
    if len(latencies) > 1:
        problems.append(f"the runs differ in latency: {sorted(latencies)} cycles")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"sustained: FAIL, {len(problems)} item(s)")
        return 1
    print(f"sustained: PASS, {DECISIONS:.0f} decisions a cycle at {latencies.pop()} cycles in every run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
