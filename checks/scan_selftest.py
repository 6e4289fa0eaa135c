#!/usr/bin/env python3
"""Shows that the scan shift check fails on broken chains and passes on the good netlist."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import scan_shift  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
REASON = re.compile(r"scan_shift: (chain \d+: (broken|\d+ wrong|X or Z)|\d+ of \d+ pins)")


def instance_block(text, instance):
    """Start and end of an instance statement, found by its name as written."""
    match = re.search(r"\n\s*\S+\s+" + re.escape(instance.raw_name) + r"\s*\(", text)
    if not match:
        raise RuntimeError(f"instance {instance.name} not found in the netlist text")
    end = text.index(");", match.end()) + 2
    return match.start(), end


def set_pin(text, instance, pin, connection):
    start, end = instance_block(text, instance)
    block = text[start:end]
    new_block, count = re.subn(r"\." + pin + r"\(([^()]*)\)", lambda _: f".{pin}({connection})", block)
    if count != 1:
        raise RuntimeError(f"pin {pin} of {instance.name} found {count} times")
    return text[:start] + new_block + text[end:]


def pin_text(text, instance, pin):
    start, end = instance_block(text, instance)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise RuntimeError(f"pin {pin} of {instance.name} not found")
    return match.group(1)


def give_up(top, reason):
    print(f"scan_selftest: {reason}")
    print(f"scan_shift selftest {top}: FAIL")
    sys.exit(1)


def main():
    try:
        selftest()
    except Exception as error:  # a crash of the selftest is a failure too
        print(f"scan_selftest: crashed, {type(error).__name__}: {error}")
        print("scan_shift selftest: FAIL")
        sys.exit(1)


def selftest():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, choices=["mlse_tile", "mlse_top"])
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--mutate", type=int, nargs=2, required=True, metavar=("FIRST", "SECOND"),
                        help="two chains whose flops lie in the first netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    missing = [path for path in args.netlist + [args.cells] if not os.path.isfile(path)]
    if missing:
        give_up(args.top, f"missing {' '.join(missing)}")

    # the flops in the middle of the two chosen chains
    modules = netlist.read_netlists(args.netlist)
    leaves = netlist.read_cell_directions(args.cells)
    for model in args.models:
        leaves.update(netlist.read_cell_directions(model))
    design = netlist.Design(modules, leaves)
    chains, problems = scan_shift.trace_chains(design, args.top)
    if problems:
        give_up(args.top, "the good netlist does not trace: " + "; ".join(problems))
    first, second = args.mutate
    flops = []
    for chain in (first, second):
        own = chains[chain].flops
        if len(own) < 3:
            give_up(args.top, f"chain {chain} has {len(own)} flops in {args.netlist[0]}")
        flops.append(own[len(own) // 2])

    # a clock gate that test_mode no longer opens
    gates = sorted((instance for instance in modules[args.top].instances if instance.cell.startswith("ICG")),
                   key=lambda instance: instance.name)
    if not gates:
        give_up(args.top, f"no clock gate in {args.netlist[0]}")

    # each mutant with the report lines that must all appear
    with open(args.netlist[0]) as handle:
        good = handle.read()
    broken = r"scan_shift: chain {}: broken, "
    shifted = r"scan_shift: chain {}: (\d+ wrong bits|X or Z on scan_out)"
    mutants = {
        "si_constant": (set_pin(good, flops[0], "SI", "1'b0"), [broken.format(first)]),
        "si_swap": (set_pin(set_pin(good, flops[0], "SI", pin_text(good, flops[1], "SI")),
                            flops[1], "SI", pin_text(good, flops[0], "SI")), [broken.format(first)]),
        "se_constant": (set_pin(good, flops[1], "SE", "1'b0"),
                        [shifted.format(second), r"scan_shift: 1 of \d+ pins that want scan_en"]),
        "clock_stopped": (set_pin(good, flops[1], "CLK", "1'b0"), [shifted.format(second)]),
        "gate_closed": (set_pin(good, gates[0], "SE", "1'b0"),
                        [shifted.format(r"\d+"), r"scan_shift: 1 of \d+ pins that want test_mode"]),
    }
    print(f"scan_selftest: si_constant and si_swap at {flops[0].name} (chain {first}), "
          f"si_swap, se_constant and clock_stopped at {flops[1].name} (chain {second}), "
          f"gate_closed at {gates[0].name}")

    runs = {"good": (args.netlist, [])}
    for name, (text, expected_lines) in mutants.items():
        folder = os.path.join(args.work, name)
        os.makedirs(folder, exist_ok=True)
        path = os.path.join(folder, os.path.basename(args.netlist[0]))
        with open(path, "w") as handle:
            handle.write(text)
        runs[name] = ([path] + args.netlist[1:], expected_lines)

    def run(name):
        files = runs[name][0]
        command = [sys.executable, os.path.join(HERE, "scan_shift.py"), "--top", args.top,
                   "--cells", args.cells, "--chains", str(args.chains),
                   "--work", os.path.join(args.work, name, "run"), "--timeout", str(args.timeout)]
        for path in files:
            command += ["--netlist", path]
        if args.models:
            command += ["--models"] + args.models
        result = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(args.work, f"{name}.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        return result

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(runs, pool.map(run, runs)))

    failed = False
    for name, result in results.items():
        lines = result.stdout.splitlines()
        verdict = lines[-1] if lines else "(no output)"
        if name == "good":
            expected = result.returncode == 0 and verdict.endswith(": PASS")
            missing = []
        else:
            missing = [pattern for pattern in runs[name][1]
                       if not any(re.match(pattern, line) for line in lines)]
            expected = result.returncode != 0 and verdict.endswith(": FAIL") and not missing
        print(f"scan_selftest: {name}: {verdict} (exit {result.returncode}), "
              f"expected {'PASS' if name == 'good' else 'FAIL'}: {'ok' if expected else 'NOT MET'}")
        for line in lines:
            if REASON.match(line):
                print(f"    {line[:160]}")
        for pattern in missing:
            print(f"    no line matches {pattern}")
        failed |= not expected

    print(f"scan_shift selftest {args.top}: {'FAIL' if failed else 'PASS'}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
