#!/usr/bin/env python3
"""Four-state reset check of mlse_top in Icarus, on the RTL or on the gate-level netlists.

With --selftest the check also runs on a copy in which a control flop of
the output buffer no longer resets, and that copy must fail on a control
output.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
import netlist  # noqa: E402
import scan_selftest  # noqa: E402

CONTROL = re.compile(r"four_state_tb: (decision_valid|decision_sop|ring_out_valid) is ")


def rtl_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return [os.path.join(ROOT, path) for path in json.load(handle)["files"]]


def mutate_rtl(files, folder):
    """The output buffer's kept record is cleared only by arming, not by reset."""
    source = next(path for path in files if path.endswith("/mlse_output_buffer.sv"))
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(r"if \(!rst_n \|\| arm_event\) begin(\s+record <= '0;)", r"if (arm_event) begin\1", text)
    if count != 1:
        raise RuntimeError(f"the reset of record was found {count} times in {source}")
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, "mlse_output_buffer.sv")
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"four_state: mutant RTL, reset of record removed in {copy}")
    return [copy if path == source else path for path in files]


def mutate_gates(netlists, folder):
    """The flop of the output buffer's window_valid takes its own QN, so no reset reaches it."""
    modules = netlist.read_netlists(netlists[:1])
    top = modules.get("mlse_top")
    if top is None:
        raise RuntimeError(f"no mlse_top in {netlists[0]}")
    flops = [instance for instance in top.instances
             if re.search(r"u_output_buffer\W+window_valid\b", instance.name)
             and re.match(r"(SDF|DFF)", instance.cell)]
    if len(flops) != 1:
        raise RuntimeError(f"{len(flops)} flops of u_output_buffer window_valid in {netlists[0]}")
    with open(netlists[0]) as handle:
        text = handle.read()
    feedback = scan_selftest.pin_text(text, flops[0], "QN")
    text = scan_selftest.set_pin(text, flops[0], "D", feedback)
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(netlists[0]))
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"four_state: mutant netlist, D of {flops[0].name} tied to its QN in {copy}")
    return [copy] + netlists[1:]


def simulate(name, sources, work, timeout):
    os.makedirs(work, exist_ok=True)
    binary = os.path.join(work, "four_state.vvp")
    log = os.path.join(work, "simulation.log")
    start = time.time()
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", binary, "-s", "four_state_tb",
               os.path.join(HERE, "four_state_tb.sv")] + sources
    with open(log, "w") as handle:
        try:
            built = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
            if built.returncode != 0:
                return False, [f"{name}: iverilog failed (exit {built.returncode}), see {log}"]
            ran = subprocess.run(["vvp", "-n", binary], stdout=handle, stderr=subprocess.STDOUT,
                                 timeout=max(1, timeout - (time.time() - start)))
        except subprocess.TimeoutExpired:
            return False, [f"{name}: timed out after {timeout} s, see {log}"]
    with open(log) as handle:
        lines = [line.rstrip() for line in handle if line.startswith("four_state_tb: ")]
    lines.append(f"four_state_tb: {time.time() - start:.0f} s to build and run")
    verdicts = [line for line in lines if line in ("four_state_tb: PASS", "four_state_tb: FAIL")]
    if ran.returncode != 0 or len(verdicts) != 1:
        return False, lines + [f"{name}: the run ended without a verdict (exit {ran.returncode}), see {log}"]
    return verdicts[0].endswith("PASS"), lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["rtl", "gates"])
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    label = f"four_state {args.level}" + (" selftest" if args.selftest else "")

    try:
        if args.level == "rtl":
            design = rtl_files()
        else:
            if len(args.netlist) != 2:
                raise RuntimeError("the top and the tile netlist are needed")
            design = args.netlist
        missing = [path for path in design + [args.cells] + args.models if not os.path.isfile(path)]
        if missing:
            raise RuntimeError(f"missing {' '.join(missing)}")

        runs = {"good": design}
        if args.selftest:
            folder = os.path.join(args.work, "mutant")
            if args.level == "rtl":
                runs["mutant"] = mutate_rtl(design, folder)
            else:
                runs["mutant"] = mutate_gates(design, folder)

        def run(name):
            return simulate(name, [args.cells] + args.models + runs[name],
                            os.path.join(args.work, name), args.timeout)

        with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, len(runs)))) as pool:
            results = dict(zip(runs, pool.map(run, runs)))
    except Exception as error:  # a crash of the check is a failure too
        print(f"four_state: {type(error).__name__}: {error}")
        print(f"{label}: FAIL")
        sys.exit(1)

    failed = False
    for name, (passed, lines) in results.items():
        for line in lines:
            print(f"four_state {name}: {line}")
        if name == "good":
            failed |= not passed
        else:
            control = any(CONTROL.match(line) for line in lines)
            verdict = any(line == "four_state_tb: FAIL" for line in lines)
            expected = verdict and control
            print(f"four_state mutant: {'fails on a control output as expected' if expected else 'NOT caught on a control output'}")
            failed |= not expected
    print(f"{label}: {'FAIL' if failed else 'PASS'}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
