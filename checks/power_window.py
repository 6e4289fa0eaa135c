#!/usr/bin/env python3
"""Power window check (checks/README.rst, Power window).

Sign-off measures power and static drop of both levels on a window of the
workload run, set by [power] from_ns and to_ns in signoff/mlse_tile.toml and
signoff/mlse_top.toml. The window is meant to be the steady part of the
workload's burst, where every cycle has a sample entering and a decision
leaving. This check shows it:

  trace    builds the testbench with checks/workload_trace.sv bound in, runs
           the workload, and reads the cycle trace of sample_valid and
           decision_valid. It fails unless both configurations hold the same
           window, the window starts and ends on rising edges of clk,
           sample_valid and decision_valid are high in every clk cycle of it,
           and it is the whole steady part of the burst: from the rising edge
           after the burst's first decision to the edge at which the burst's
           last sample is taken away.
  signoff  reads sign-off runs: each run's workload_ns must equal the
           window's length, and the top's run must have measured
           sample_valid and decision_valid high for the whole window with no
           transition in it (activity/activity.tcl).
  selftest runs both parts on bad inputs, which must fail: a window moved
           into the idle part of the run, and a sign-off run whose
           activity and workload length do not fit the window.

Every failure prints a line starting with FAIL and exits non-zero; a missing
file, an unparsed line or a missing figure is a failure.
"""
import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIGS = {"mlse_tile": ROOT / "signoff/mlse_tile.toml", "mlse_top": ROOT / "signoff/mlse_top.toml"}
PERIOD_NS = 1.054
EDGE_TOLERANCE_NS = 0.0005


class Failure(Exception):
    pass


def window_of(configs):
    """The (from_ns, to_ns) that every configuration holds; they must agree."""
    windows = {}
    for name, path in configs.items():
        if not path.is_file():
            raise Failure(f"{path} is missing")
        power = tomllib.loads(path.read_text()).get("power", {})
        values = (power.get("from_ns"), power.get("to_ns"))
        if not all(isinstance(v, (int, float)) and not isinstance(v, bool) for v in values):
            raise Failure(f"{path}: [power] from_ns and to_ns must be numbers, found {values}")
        if values[1] <= values[0]:
            raise Failure(f"{path}: [power] to_ns {values[1]} is not after from_ns {values[0]}")
        windows[name] = (float(values[0]), float(values[1]))
    if len(set(windows.values())) != 1:
        raise Failure(f"the levels' windows differ: {windows}")
    return next(iter(windows.values()))


def read_trace(path):
    """Cycle trace: list of (cycle, edge_ns, sample_valid, decision_valid) at each change, and the last cycle."""
    if not path.is_file():
        raise Failure(f"trace {path} is missing")
    changes, last = [], None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        if m := re.fullmatch(r"(\d+) (\d+\.\d+) ([01]) ([01])", line):
            changes.append((int(m[1]), float(m[2]), m[3] == "1", m[4] == "1"))
        elif m := re.fullmatch(r"end (\d+) (\d+\.\d+)", line):
            last = int(m[1])
        else:
            raise Failure(f"{path}:{number}: unparsed line {line!r}")
    if last is None:
        raise Failure(f"{path}: no end line; the run did not finish")
    if not changes or changes[0][0] > 1:
        raise Failure(f"{path}: the trace does not start at the first cycle")
    return changes, last


def edge_ns(cycle):
    """Time of the rising edge of clk that starts cycle N (the first edge is cycle 1)."""
    return round(PERIOD_NS / 2 + (cycle - 1) * PERIOD_NS, 3)


def cycle_at_edge(time_ns, what):
    cycle = (time_ns - PERIOD_NS / 2) / PERIOD_NS + 1
    if abs(cycle - round(cycle)) * PERIOD_NS > EDGE_TOLERANCE_NS:
        raise Failure(f"the window's {what} {time_ns} ns is not on a rising edge of clk "
                      f"(edges at {PERIOD_NS / 2} + k x {PERIOD_NS} ns)")
    return int(round(cycle))


def values_by_cycle(changes, last):
    """Expand the change list into one (sample_valid, decision_valid) per cycle 1..last."""
    values, index = {}, 0
    current = (False, False)
    for cycle in range(1, last + 1):
        while index < len(changes) and changes[index][0] == cycle:
            current = (changes[index][2], changes[index][3])
            if abs(changes[index][1] - edge_ns(cycle)) > EDGE_TOLERANCE_NS:
                raise Failure(f"trace: cycle {cycle} has its edge at {changes[index][1]} ns, expected {edge_ns(cycle)}")
            index += 1
        values[cycle] = current
    return values


def derived_window(values, last):
    """Steady part of the burst: from the edge after the first decision to the edge after the last sample."""
    first_decision = next((c for c in range(1, last + 1) if values[c][1]), None)
    if first_decision is None:
        raise Failure("trace: decision_valid is never high")
    last_sample = first_decision
    while last_sample + 1 <= last and values[last_sample + 1][0] and values[last_sample + 1][1]:
        last_sample += 1
    first_sample = first_decision
    while first_sample - 1 >= 1 and values[first_sample - 1][0]:
        first_sample -= 1
    return first_sample, first_decision, last_sample


def check_trace(trace, window):
    changes, last = read_trace(trace)
    values = values_by_cycle(changes, last)
    start, end = window
    first_cycle = cycle_at_edge(start, "start")
    end_cycle = cycle_at_edge(end, "end")
    # The window holds the periods that begin at the edges of cycles first_cycle .. end_cycle - 1.
    cycles = range(first_cycle, end_cycle)
    if end_cycle - 1 > last:
        raise Failure(f"the window ends at cycle {end_cycle}, after the run's last cycle {last}")
    low = [c for c in cycles if not (values[c][0] and values[c][1])]
    first_sample, first_decision, last_sample = derived_window(values, last)
    print(f"trace: {last} cycles; burst samples from cycle {first_sample}, first decision in cycle "
          f"{first_decision} ({first_decision - first_sample} cycles later), both valids high through cycle {last_sample}")
    print(f"trace: steady window from the edge of cycle {first_decision + 1} ({edge_ns(first_decision + 1):.3f} ns) "
          f"to the edge of cycle {last_sample + 1} ({edge_ns(last_sample + 1):.3f} ns), "
          f"{last_sample - first_decision} cycles, {edge_ns(last_sample + 1) - edge_ns(first_decision + 1):.3f} ns")
    print(f"window: {start:.3f} to {end:.3f} ns, cycles {first_cycle} to {end_cycle - 1}, {len(cycles)} cycles")
    if low:
        shown = ", ".join(f"{c} (sample_valid {int(values[c][0])}, decision_valid {int(values[c][1])})" for c in low[:5])
        raise Failure(f"{len(low)} of the window's {len(cycles)} cycles do not have both valids high, first: {shown}")
    if (first_cycle, end_cycle) != (first_decision + 1, last_sample + 1):
        raise Failure(f"the window (cycles {first_cycle} to {end_cycle - 1}) is not the burst's whole steady part "
                      f"(cycles {first_decision + 1} to {last_sample})")
    print(f"trace: sample_valid and decision_valid are high in all {len(cycles)} cycles of the window")


def build_and_run(out, rtl_dir="rtl"):
    """Build the bench with the trace probe and run the workload; returns the trace's path."""
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [str(ROOT / f.replace("rtl/", f"{rtl_dir}/", 1)) for f in design["files"]]
    bench = [str(ROOT / f) for f in design["bench"]["files"]]
    models = sorted(str(p) for p in (ROOT / "tb/models").glob("*.sv"))
    for path in rtl + bench + models:
        if not Path(path).is_file():
            raise Failure(f"source {path} is missing")
    out.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-DFUNCTIONAL", "--top-module", "mlse_tb", "-Mdir", str(out / "obj"),
               "-o", "bench", "-j", os.environ.get("JOBS", "4"), f"-I{ROOT / 'tb'}", f"-I{ROOT / rtl_dir}",
               *rtl, *models, *bench, str(ROOT / "checks/workload_trace.sv")]
    with open(out / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600).returncode:
            raise Failure(f"the bench did not build; see {out / 'build.log'}")
    trace = out / "trace.txt"
    trace.unlink(missing_ok=True)
    with open(out / "run.log", "w") as log:
        result = subprocess.run([str(out / "obj/bench"), "+test=workload", f"+period_ns={PERIOD_NS}",
                                 f"+trace_file={trace}"], stdout=log, stderr=subprocess.STDOUT, timeout=600)
    lines = [l for l in (out / "run.log").read_text().splitlines() if not l.startswith("- ")]
    if result.returncode or not lines or lines[-1] != "BENCH PASS":
        raise Failure(f"the workload run did not pass; see {out / 'run.log'}")
    return trace


def activity_of(path, nets):
    """{net: (transitions per second, probability of high)} from a sign-off activity script."""
    if not path.is_file():
        raise Failure(f"{path} is missing")
    found = {}
    for line in path.read_text().splitlines():
        if m := re.fullmatch(r'set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}', line):
            if m[1] in nets:
                found[m[1]] = (float(m[2]), float(m[3]))
    if missing := [n for n in nets if n not in found]:
        raise Failure(f"{path}: no activity for {', '.join(missing)}")
    return found


def check_signoff(runs, window):
    length = round(window[1] - window[0], 3)
    for name, run in runs.items():
        report = run / "report.json"
        if not report.is_file():
            raise Failure(f"{report} is missing")
        figures = json.loads(report.read_text()).get("figures", {})
        if "workload_ns" not in figures:
            raise Failure(f"{report}: no workload_ns figure")
        if abs(figures["workload_ns"] - length) > 0.001:
            raise Failure(f"{name}: sign-off's workload_ns {figures['workload_ns']:.3f} is not the window's {length:.3f} ns")
        print(f"{name}: workload_ns {figures['workload_ns']:.3f} equals the window ({length:.3f} ns); "
              f"power_mw {figures.get('power_mw', float('nan')):.3f}")
    if "top" in runs:
        nets = ("sample_valid", "decision_valid")
        activity = activity_of(runs["top"] / "activity/activity.tcl", nets)
        for net, (rate, high) in activity.items():
            if rate != 0.0 or not math.isclose(high, 1.0, abs_tol=1e-6):
                raise Failure(f"top: sign-off's activity of {net} in the window is {rate:g} transitions/s, "
                              f"high {high:g} of the time; it must be high throughout")
            print(f"top: sign-off measured {net} high for the whole window, with no transition")


def selftest(out, runs, window):
    """Bad inputs that must fail."""
    failures = 0
    out.mkdir(parents=True, exist_ok=True)
    trace = build_and_run(out / "bench")
    cases = []
    start, end = window
    idle = (edge_ns(cycle_at_edge(start, "start") + 6000), edge_ns(cycle_at_edge(end, "end") + 6000))
    cases.append((f"a window moved into the idle part of the run ({idle[0]:.3f} to {idle[1]:.3f} ns)",
                   lambda: check_trace(trace, idle), "do not have both valids high"))
    # decision_valid rises just after the edge of the first decision's cycle
    early = (edge_ns(cycle_at_edge(start, "start") - 1), end)
    cases.append(("a window that starts at the edge of the first decision's cycle",
                  lambda: check_trace(trace, early), "not the burst's whole steady part"))
    late = (start, edge_ns(cycle_at_edge(end, "end") + 1))
    cases.append(("a window that ends one cycle after the last sample",
                  lambda: check_trace(trace, late), "do not have both valids high"))
    inner = (edge_ns(cycle_at_edge(start, "start") + 1), end)
    cases.append(("a window one cycle shorter than the steady part",
                  lambda: check_trace(trace, inner), "not the burst's whole steady part"))
    off = (start + 0.2, end)
    cases.append(("a window off the clock edges", lambda: check_trace(trace, off), "not on a rising edge"))
    if "top" in runs:
        bad = out / "run-top"
        shutil.rmtree(bad, ignore_errors=True)
        (bad / "activity").mkdir(parents=True)
        shutil.copy(runs["top"] / "report.json", bad / "report.json")
        text = (runs["top"] / "activity/activity.tcl").read_text()
        text = re.sub(r'(set "::so::activity\(sample_valid\)") \{\S+ \S+\}', r"\1 {645200 0.68}", text)
        (bad / "activity/activity.tcl").write_text(text)
        cases.append(("a sign-off run with sample_valid high 68% of the window",
                      lambda: check_signoff({"top": bad}, window), "it must be high throughout"))
        cases.append(("a sign-off run measured on another window",
                      lambda: check_signoff({"top": runs["top"]}, (start, end + PERIOD_NS)), "is not the window's"))
    for name, case, expected in cases:
        try:
            case()
        except Failure as failure:
            if expected in str(failure):
                print(f"selftest: PASS, {name} fails: {failure}")
                continue
            print(f"selftest: FAIL, {name} failed for another reason: {failure}")
        else:
            print(f"selftest: FAIL, {name} passed")
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("part", choices=("trace", "signoff", "selftest"))
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/power-window")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=DIR",
                        help="a sign-off run folder: top=build/signoff/mlse_top, tile=build/signoff/mlse_tile")
    args = parser.parse_args()
    runs = {}
    for item in args.run:
        level, _, folder = item.partition("=")
        if level not in ("top", "tile") or not folder:
            parser.error(f"--run {item}: expected top=DIR or tile=DIR")
        runs[level] = Path(folder)
    try:
        window = window_of(CONFIGS)
        print(f"window: [power] from_ns {window[0]:.3f}, to_ns {window[1]:.3f} in both configurations")
        if args.part == "trace":
            check_trace(build_and_run(args.out), window)
            print("POWER WINDOW TRACE PASS")
        elif args.part == "signoff":
            if not runs:
                raise Failure("no sign-off run given (--run)")
            check_signoff(runs, window)
            print("POWER WINDOW SIGNOFF PASS")
        else:
            failures = selftest(args.out / "selftest", runs, window)
            if failures:
                raise Failure(f"{failures} bad inputs were not caught")
            print("POWER WINDOW SELFTEST PASS")
    except (Failure, subprocess.TimeoutExpired, OSError, tomllib.TOMLDecodeError) as failure:
        print(f"FAIL power window: {failure}")
        print(f"POWER WINDOW {args.part.upper()} FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
