#!/usr/bin/env python3
"""Scan shift simulation of a gate-level mlse_tile or mlse_top.

We trace every chain in the netlist from its scan_out back to its scan_in,
through the SI and QN pins of the scan flops, buffers, inverters and, in the
top, the chains of the tile instances. The trace gives each chain's length
and polarity. Icarus then shifts a pseudo-random stream into every scan_in
with scan_en and test_mode at 1, and each scan_out must give the stream back,
inverted when the chain inverts, after exactly the traced number of cycles,
with no X or Z. Anything that stops either step is a failure.
"""

import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")


class Segment:
    """The scan path from a module input port to one bit inside the module."""

    def __init__(self):
        self.port = None
        self.flops = []
        self.inverters = 0
        self.buffers = 0
        self.blocks = []
        self.error = None

    @property
    def length(self):
        return len(self.flops) + sum(block.length for _, block in self.blocks)

    @property
    def inversions(self):
        return len(self.flops) + self.inverters + sum(block.inversions for _, block in self.blocks)

    @property
    def buffer_count(self):
        return self.buffers + sum(block.buffer_count for _, block in self.blocks)

    @property
    def inverter_count(self):
        return self.inverters + sum(block.inverter_count for _, block in self.blocks)


def trace_back(design, module, bit, memo):
    key = (module.name, bit)
    if key in memo:
        return memo[key]
    drivers = design.drivers(module)
    segment = Segment()
    seen = set()
    while True:
        if bit in seen:
            segment.error = f"loop at net {bit} in {module.name}"
            break
        seen.add(bit)
        if bit.startswith("const:"):
            segment.error = f"tied to constant {bit[6:]} in {module.name}"
            break
        if bit in module.conflicts:
            segment.error = f"net {bit} in {module.name} has several drivers"
            break
        driver = drivers.get(bit)
        if driver is None:
            segment.error = f"net {bit} in {module.name} has no driver"
            break
        if driver[0] == "port":
            segment.port = bit
            break
        if driver[0] == "assign":
            bit = driver[1]
            continue
        instance, pin_bit = driver[1], driver[2]
        cell = instance.cell
        if cell in design.modules:
            inner = trace_back(design, design.modules[cell], pin_bit, memo)
            if inner.error:
                segment.error = f"inside {instance.name} ({cell}): {inner.error}"
                break
            segment.blocks.append((instance.name, inner))
            bit = design.instance_pin_net(instance, inner.port)
        elif SCAN_FLOP.match(cell) and pin_bit == "QN":
            segment.flops.append(instance)
            bit = design.instance_pin_net(instance, "SI")
        elif BUFFER.match(cell) and pin_bit == "Y":
            segment.buffers += 1
            bit = design.instance_pin_net(instance, "A")
        elif INVERTER.match(cell) and pin_bit == "Y":
            segment.inverters += 1
            bit = design.instance_pin_net(instance, "A")
        else:
            segment.error = f"net driven by {cell} {instance.name} pin {pin_bit} in {module.name}"
            break
        if bit is None:
            segment.error = f"unconnected input on {cell} {instance.name} in {module.name}"
            break
    memo[key] = segment
    return segment


def scan_flop_count(design, name):
    module = design.modules[name]
    return sum(1 for instance in module.instances if SCAN_FLOP.match(instance.cell)) + \
        sum(scan_flop_count(design, instance.cell) for instance in module.instances
            if instance.cell in design.modules)


def trace_chains(design, top):
    """Chains of the top module and the problems found, chain k from scan_in[k] to scan_out[k]."""
    module = design.modules[top]
    problems = []
    memo = {}
    outputs = {int(bit.split("[")[1].rstrip("]")): bit for bit in module.bits("scan_out")}
    chains = []
    for index in range(len(outputs)):
        if index not in outputs:
            problems.append(f"chain {index}: no scan_out[{index}]")
            chains.append(Segment())
            continue
        segment = trace_back(design, module, outputs[index], memo)
        if segment.error is None and segment.port != f"scan_in[{index}]":
            segment.error = f"reaches {segment.port}, not scan_in[{index}]"
        if segment.error is None and segment.length == 0:
            segment.error = "no scan flop on it"
        if segment.error:
            problems.append(f"chain {index}: broken, {segment.error}")
        chains.append(segment)
    if problems:
        return chains, problems

    # every scan flop of every module on exactly one chain, and every block
    # instance with all of its scan flops on the top's chains
    on_chain = {}
    collected = set()
    through = {}

    def collect(module_name, segment):
        for instance in segment.flops:
            on_chain.setdefault(module_name, []).append(instance.name)
        for instance_name, block in segment.blocks:
            cell = next(item.cell for item in design.modules[module_name].instances
                        if item.name == instance_name)
            if module_name == top:
                through[instance_name] = through.get(instance_name, 0) + block.length
            if id(block) not in collected:
                collected.add(id(block))
                collect(cell, block)

    for segment in chains:
        collect(top, segment)
    for name, item in design.modules.items():
        flops = {instance.name for instance in item.instances if SCAN_FLOP.match(instance.cell)}
        chained = on_chain.get(name, [])
        if len(chained) != len(set(chained)):
            problems.append(f"{name}: a scan flop is on two chains")
        missing = flops - set(chained)
        if missing:
            sample = ", ".join(sorted(missing)[:3])
            problems.append(f"{name}: {len(missing)} of {len(flops)} scan flops are on no chain ({sample})")
    for instance in module.instances:
        if instance.cell in design.modules:
            expected = scan_flop_count(design, instance.cell)
            if through.get(instance.name, 0) != expected:
                problems.append(f"{instance.name}: {through.get(instance.name, 0)} of its {expected} "
                                f"scan flops are on the chains of {top}")
    return chains, problems


def source_port(design, module, bit):
    """The input port that drives a bit through buffers only, or what stops the walk."""
    drivers = design.drivers(module)
    for _ in range(10000):
        if bit is None or bit.startswith("const:"):
            return f"constant {bit[6:]}" if bit else "nothing"
        driver = drivers.get(bit)
        if driver is None:
            return f"undriven net {bit}"
        if driver[0] == "port":
            return bit
        if driver[0] == "assign":
            bit = driver[1]
            continue
        instance, pin_bit = driver[1], driver[2]
        if not (BUFFER.match(instance.cell) and pin_bit == "Y"):
            return f"{instance.cell} {instance.name}"
        bit = design.instance_pin_net(instance, "A")
    return "a loop of buffers"


def check_controls(design, top):
    """Every scan flop's SE comes from scan_en and every clock gate's SE from test_mode."""
    problems = []
    wanted = {"scan_en": [], "test_mode": []}
    for name, module in design.modules.items():
        for instance in module.instances:
            if SCAN_FLOP.match(instance.cell):
                wanted["scan_en"].append((module, instance, "SE"))
            elif instance.cell.startswith("ICG"):
                wanted["test_mode"].append((module, instance, "SE"))
            elif instance.cell in design.modules:
                wanted["scan_en"].append((module, instance, "scan_en"))
                wanted["test_mode"].append((module, instance, "test_mode"))
    for port, pins in wanted.items():
        wrong = []
        for module, instance, pin in pins:
            source = source_port(design, module, design.instance_pin_net(instance, pin))
            if source != port:
                wrong.append(f"{instance.name}.{pin} in {module.name} from {source}")
        if wrong:
            problems.append(f"{len(wrong)} of {len(pins)} pins that want {port} are not driven by it: "
                            + "; ".join(wrong[:3]))
    return problems


def run_stream(index, length):
    """A 0110 preamble, then runs of 1 to 24 equal bits of chain-seeded random length.

    Runs rather than a bit-wise random stream keep the flops quiet most of the
    cycles, which makes Icarus about 2.5 times faster, and the random run
    lengths still let only one shift match.
    """
    draw = random.Random(1000 + index)
    bits = [0, 1, 1, 0]
    value = 1
    while len(bits) < length:
        bits += [value] * draw.randint(1, 24)
        value ^= 1
    return bits[:length]


def compare(chains, streams, trace_lines):
    problems = []
    report = []
    cycles = len(trace_lines)
    count = len(chains)
    for index, segment in enumerate(chains):
        length = segment.length
        inverting = segment.inversions % 2
        stream = streams[index]
        seen = [line[count - 1 - index] for line in trace_lines]
        unknown = [p + 1 for p in range(length - 1, cycles) if seen[p] not in "01"]
        wrong = [p + 1 for p in range(length - 1, cycles)
                 if seen[p] in "01" and int(seen[p]) != stream[p + 1 - length] ^ inverting]
        observed = None
        for shift in range(1, cycles - 31):
            for polarity in (0, 1):
                if all(seen[p] in "01" and int(seen[p]) == stream[p + 1 - shift] ^ polarity
                       for p in range(shift - 1, cycles)):
                    observed = (shift, polarity)
                    break
            if observed:
                break
        line = (f"chain {index}: traced {length} flops, {'inverting' if inverting else 'non-inverting'}"
                f" ({segment.buffer_count} buffers, {segment.inverter_count} inverters")
        if segment.blocks:
            line += ", through " + " ".join(f"{name}({block.length})" for name, block in segment.blocks)
        line += "), "
        if observed:
            line += (f"seen {observed[0]} cycles, "
                     f"{'inverting' if observed[1] else 'non-inverting'}")
        else:
            line += "no consistent length seen"
        report.append(line)
        checked = cycles - length + 1
        if checked < 32:
            problems.append(f"chain {index}: only {checked} bits compared")
        if unknown:
            problems.append(f"chain {index}: X or Z on scan_out in {len(unknown)} cycles, first after edge {unknown[0]}")
        if wrong:
            problems.append(f"chain {index}: {len(wrong)} wrong bits, first after edge {wrong[0]}")
    return report, problems


def run_check(args):
    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    for path in args.netlist + [args.cells] + args.models:
        if not os.path.isfile(path):
            return [f"missing file {path}"], []

    try:
        modules = netlist.read_netlists(args.netlist)
    except (netlist.NetlistError, OSError, ValueError, IndexError) as error:
        return [f"netlist not read: {error}"], []
    if args.top not in modules:
        return [f"module {args.top} is not in {' '.join(args.netlist)}"], []
    leaves = netlist.read_cell_directions(args.cells)
    for model in args.models:
        leaves.update(netlist.read_cell_directions(model))
    design = netlist.Design(modules, leaves)

    unknown = sorted({instance.cell for module in modules.values() for instance in module.instances
                      if instance.cell not in modules and instance.cell not in leaves})
    if unknown:
        return [f"no model for cell {', '.join(unknown[:5])}"], []

    try:
        chains, problems = trace_chains(design, args.top)
    except netlist.NetlistError as error:
        return [f"trace failed: {error}"], []
    if len(chains) != args.chains:
        problems.append(f"{len(chains)} scan_out bits, {args.chains} chains expected")
    for index, segment in enumerate(chains):
        if segment.error is None:
            print(f"scan_shift: chain {index} traced, {segment.length} flops, "
                  f"{'inverting' if segment.inversions % 2 else 'non-inverting'}")
    if problems:
        return problems, []
    # Miswired enables are reported after the simulation, which still runs.
    wiring = check_controls(design, args.top)
    print(f"scan_shift: netlist read and traced in {time.time() - start:.0f} s")

    longest = max(segment.length for segment in chains)
    cycles = longest + args.pattern_bits
    streams = [run_stream(index, cycles) for index in range(len(chains))]
    pattern_file = os.path.join(args.work, "scan_in.mem")
    trace_file = os.path.join(args.work, "scan_out.txt")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[index][cycle]) for index in reversed(range(len(chains)))) + "\n")
    if os.path.exists(trace_file):
        os.remove(trace_file)

    binary = os.path.join(args.work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb",
               f"-Pscan_shift_tb.CHAINS={len(chains)}", f"-Pscan_shift_tb.CYCLES={cycles}"]
    if args.top == "mlse_top":
        command.append("-DSCAN_TOP")
    command += [os.path.join(HERE, "scan_shift_tb.sv"), args.cells] + args.models + args.netlist
    log = os.path.join(args.work, "simulation.log")
    with open(log, "w") as handle:
        try:
            built = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
            if built.returncode != 0:
                return [f"iverilog failed (exit {built.returncode}), see {log}"], []
            ran = subprocess.run(["vvp", "-n", binary, f"+patterns={pattern_file}", f"+trace={trace_file}"],
                                 stdout=handle, stderr=subprocess.STDOUT,
                                 timeout=max(1, args.timeout - (time.time() - start)))
        except subprocess.TimeoutExpired:
            return [f"simulation timed out after {args.timeout} s, see {log}"], []
    with open(log) as handle:
        text = handle.read()
    if ran.returncode != 0 or f"scan_shift_tb: shifted {cycles} cycles" not in text:
        return [f"simulation did not finish (exit {ran.returncode}), see {log}"], []
    if not os.path.isfile(trace_file):
        return [f"no trace written, see {log}"], []
    with open(trace_file) as handle:
        lines = [line.strip() for line in handle]
    if len(lines) != cycles or any(not re.fullmatch(rf"[01xzXZ]{{{len(chains)}}}", line) for line in lines):
        return [f"trace {trace_file} has {len(lines)} lines or an unreadable line, {cycles} expected"], []

    report, problems = compare(chains, streams, [line.lower() for line in lines])
    problems += wiring
    report.append(f"{cycles} cycles shifted, {args.pattern_bits} bits beyond the longest chain, "
                  f"{time.time() - start:.0f} s in all")
    return problems, report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, choices=["mlse_tile", "mlse_top"])
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--pattern-bits", type=int, default=128)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    try:
        problems, report = run_check(args)
    except Exception as error:  # a crash of the check is a failure too
        problems, report = [f"check crashed: {type(error).__name__}: {error}"], []
    for line in report:
        print(f"scan_shift: {line}")
    for line in problems:
        print(f"scan_shift: {line}")
    if problems:
        print(f"scan_shift {args.top}: FAIL")
        sys.exit(1)
    print(f"scan_shift {args.top}: PASS")


if __name__ == "__main__":
    main()
