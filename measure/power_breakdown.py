#!/usr/bin/env python3
"""Power of a sign-off run by unit and cell role, from the run's own instance table."""

import argparse
import gzip
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

from measure_lib import Unmeasured, Verdict, main_guard

TOLERANCE = 0.001
SLEW_PS = 20.0
ENGINE_SEGMENT_CYCLES = 256
PORT_SEGMENT_CYCLES = 16
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
REPAIR = ("place", "load_slew", "wire", "rebuffer", "max_cap", "split", "input", "output", "scan_out")
TILE_CLOCK = ("clkbuf", "delaybuf", "clk_gate_delay")
TOP_CLOCK = ("clkbuf", "delaybuf", "clk_")

# Group key, label and the class that the summary adds it to
ENGINE_GROUPS = [
    ("bm_regs", "branch-metric units (16), registers", "engine registers"),
    ("bm_logic", "branch-metric units (16), logic", "engine logic"),
    ("acs_operands", "add-compare-select, operand registers (op_a)", "engine registers"),
    ("acs_metrics", "add-compare-select, path-metric registers (pm, pm_q)", "engine registers"),
    ("acs_regs", "add-compare-select, other registers (dec)", "engine registers"),
    ("acs_logic", "add-compare-select, logic", "engine logic"),
    ("survivors", "survivor registers (surv_q)", "engine registers"),
    ("engine_regs", "engine's other registers", "engine registers"),
    ("engine_logic", "engine's other logic", "engine logic"),
]
TILE_GROUPS = [
    (f"e{engine}_{key}", f"engine {engine}: {label}", kind)
    for engine in (0, 1) for key, label, kind in ENGINE_GROUPS
] + [
    ("file_regs", "statistics file (u_file), registers", "other registers"),
    ("file_gates", "statistics file (u_file), clock gates", "clock tree and gates"),
    ("file_logic", "statistics file (u_file), logic", "other logic"),
    ("slicer_regs", "slicers (u_slicer, both engines), registers", "other registers"),
    ("slicer_logic", "slicers (u_slicer, both engines), logic", "other logic"),
    ("tile_regs", "tile registers (feed_data_q, dec_word and others)", "other registers"),
    ("tile_logic", "remaining logic at the tile level", "other logic"),
    ("clock_buffers", "clock-tree buffers (clkbuf*, delaybuf*, clk_gate_delay*)", "clock tree and gates"),
    ("clock_loads", "clock dummy loads (clkload*)", "clock tree and gates"),
    ("clock_gates", "clock gates (ICG) outside u_file", "clock tree and gates"),
    ("hold_scan", "hold buffers on scan links", "hold buffers"),
    ("hold_shared", "hold buffers on nets shared by both", "hold buffers"),
    ("hold_functional", "hold buffers on functional paths", "hold buffers"),
    ("repair", "placement, repair and port buffers", "placement and repair buffers"),
]
TOP_GROUPS = [
    ("tiles", "tiles (mlse_tile), each at its own run's figure", "tiles"),
    ("sram:fakeram_256x64", "input buffer SRAMs (fakeram_256x64)", "SRAMs"),
    ("sram:fakeram7_256x32", "output buffer SRAMs (fakeram7_256x32)", "SRAMs"),
    ("sram:fakeram7_64x28", "adaptation SRAM (fakeram7_64x28)", "SRAMs"),
    ("relays", "feed and arm relays (relay_*, arm_relay)", "top logic"),
    ("input_buffer", "input buffer (u_input_buffer), without SRAMs", "top logic"),
    ("output_buffer", "output buffer (u_output_buffer), without SRAMs", "top logic"),
    ("adaptation", "adaptation unit (u_adaptation), without SRAM", "top logic"),
    ("ring", "ring (u_ring)", "top logic"),
    ("grid", "grid and joins (u_grid, u_grid_east, u_join_*)", "top logic"),
    ("other_regs", "other registers", "top logic"),
    ("other_logic", "other logic", "top logic"),
    ("clock_buffers", "clock tree (clkbuf*, delaybuf*, clk_*)", "top clock tree and gates"),
    ("clock_loads", "clock dummy loads (clkload*)", "top clock tree and gates"),
    ("clock_gates", "clock gates (ICG)", "top clock tree and gates"),
    ("hold_scan", "hold buffers on scan links", "top buffers"),
    ("hold_shared", "hold buffers on nets shared by both", "top buffers"),
    ("hold_functional", "hold buffers on functional paths", "top buffers"),
    ("detour", "detour buffers (detour*)", "top buffers"),
    ("repair", "placement, repair and port buffers", "top buffers"),
    ("test_buffers", "scan_en and test_mode buffers", "top buffers"),
]
TOP_UNITS = {"u_input_buffer": "input_buffer", "u_output_buffer": "output_buffer",
             "u_adaptation": "adaptation", "u_ring": "ring", "u_grid": "grid", "u_grid_east": "grid"}


def is_flop(cell):
    return cell.startswith(("SDF", "DFF"))


def leaf_of(name):
    return name.rsplit("/", 1)[-1]


# Buffers and clock cells go by name, wherever they stand
def role_by_name(name, cell, clock_prefixes):
    leaf = leaf_of(name)
    if is_flop(cell):
        return None
    if name.startswith(clock_prefixes) or leaf.startswith(clock_prefixes):
        return "clock_buffers"
    if leaf.startswith("clkload"):
        return "clock_loads"
    if re.fullmatch(r"hold\d+", leaf):
        return "hold"
    if leaf.startswith(REPAIR):
        return "repair"
    return None


def tile_group(name, cell):
    role = role_by_name(name, cell, TILE_CLOCK)
    if role:
        return role
    flop = is_flop(cell)
    if cell.startswith("ICG") and not name.startswith("u_file/"):
        return "clock_gates"
    found = re.match(r"g_engine\[(\d+)\]\.(u_engine|u_slicer)/(.*)$", name)
    if found:
        engine, unit, rest = found.groups()
        if unit == "u_slicer":
            return "slicer_regs" if flop else "slicer_logic"
        if re.match(r"g_bm_p\[\d+\]\.g_bm_c\[\d+\]\.u_bm/[^/]+$", rest):
            return f"e{engine}_bm_regs" if flop else f"e{engine}_bm_logic"
        if re.match(r"u_acs/[^/]+$", rest):
            leaf = rest[len("u_acs/"):]
            if not flop:
                return f"e{engine}_acs_logic"
            if re.match(r"g_state\[\d+\]\.g_cmp\[\d+\]\.op_a\[", leaf):
                return f"e{engine}_acs_operands"
            if re.match(r"pm(_q)?\[", leaf):
                return f"e{engine}_acs_metrics"
            return f"e{engine}_acs_regs"
        if "/" not in rest:
            if not flop:
                return f"e{engine}_engine_logic"
            return f"e{engine}_survivors" if rest.startswith("surv_q") else f"e{engine}_engine_regs"
        return None
    if name.startswith("u_file/"):
        if cell.startswith("ICG"):
            return "file_gates"
        return "file_regs" if flop else "file_logic"
    if "/" not in name:
        if cell.startswith("ICG"):
            return "clock_gates"
        return "tile_regs" if flop else "tile_logic"
    return None


def top_group(name, cell):
    if cell == "mlse_tile":
        return "tiles"
    if cell.startswith("fakeram"):
        return f"sram:{cell}"
    role = role_by_name(name, cell, TOP_CLOCK)
    if role:
        return role
    leaf = leaf_of(name)
    flop = is_flop(cell)
    if cell.startswith("ICG"):
        return "clock_gates"
    if not flop and leaf.startswith("detour"):
        return "detour"
    if not flop and leaf.startswith(("scan_en", "test_mode")):
        return "test_buffers"
    if leaf.startswith(("relay_", "arm_relay")):
        return "relays"
    if "/" not in name:
        return "other_regs" if flop else "other_logic"
    unit = name.split("/", 1)[0]
    if unit in TOP_UNITS:
        return TOP_UNITS[unit]
    if re.fullmatch(r"u_join_\d+", unit):
        return "grid"
    if unit == "u_core_reset":
        return "other_regs" if flop else "other_logic"
    return None


# Inputs

def read_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise Unmeasured(f"input missing: {path}")
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
    missing = [key for key in needed if key not in figures]
    if missing:
        raise Unmeasured(f"{path} has no figure {', '.join(missing)}")
    notes = report.get("checks", {}).get("power", {}).get("notes")
    if notes is None:
        raise Unmeasured(f"{path} has no power check")
    return figures, notes


def read_instances(path):
    if not os.path.isfile(path):
        raise Unmeasured(f"input missing: {path}")
    rows = []
    bad = []
    total = 0.0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Unmeasured(f"{path}: header is {header}, not {HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                    raise ValueError(f"{len(fields)} fields")
                internal, switching, leakage, power = (float(field) for field in fields[2:])
                if not all(math.isfinite(value) for value in (internal, switching, leakage, power)):
                    raise ValueError("a value that is not finite")
            except ValueError as error:
                bad.append(f"line {number} cannot be parsed ({error}): {line.strip()[:120]}")
                continue
            # The timer's figures are single precision, so a row adds up only to about 1e-7.
            if abs(internal + switching + leakage - power) > 1e-5 * abs(power) + 1e-18:
                bad.append(f"line {number}: internal, switching and leakage do not add up to the total: "
                           f"{line.strip()[:120]}")
                continue
            rows.append((fields[0], fields[1], internal, switching, leakage, power))
            total += power
    if bad:
        for line in bad[:10]:
            print(f"  {line}")
        raise Unmeasured(f"{len(bad)} line(s) of {path} cannot be parsed")
    if not rows:
        raise Unmeasured(f"{path} has no instance")
    return rows, total


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    if not os.path.isfile(path):
        raise Unmeasured(f"input missing: {path}")
    activity = {}
    bad = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            found = ACTIVITY_LINE.match(line.rstrip("\n"))
            try:
                if not found:
                    raise ValueError("not a pin, rate and duty")
                activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (float(found.group(2)), float(found.group(3)))
            except ValueError as error:
                bad.append(f"line {number} cannot be parsed ({error}): {line.strip()[:120]}")
    if bad:
        for line in bad[:10]:
            print(f"  {line}")
        raise Unmeasured(f"{len(bad)} line(s) of {path} cannot be parsed")
    if not activity:
        raise Unmeasured(f"{path} sets no activity")
    return activity


def pin_activity(activity, name, what):
    if name not in activity:
        raise Unmeasured(f"no activity for {name} ({what})")
    return activity[name]


def activity_key(instance, pin):
    return f"{instance.replace('/', '.')}.{pin}"


# Liberty: the clock pin of each flop master

def liberty_block(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise ValueError("unbalanced braces")


def liberty_numbers(text):
    return [float(value) for value in re.split(r"[,\s\\]+", " ".join(re.findall(r'"([^"]*)"', text))) if value]


def table_value(group, templates, slew):
    values = liberty_numbers(re.search(r"values\s*\((.*?)\)\s*;", group, re.S).group(1))
    if len(values) == 1:
        return values[0]
    index = re.search(r"index_1\s*\((.*?)\)\s*;", group, re.S)
    template = re.match(r"\w+\s*\(\s*(\w+)\s*\)", group).group(1)
    index = liberty_numbers(index.group(1)) if index else templates.get(template)
    if not index or len(index) != len(values):
        raise ValueError(f"table of template {template} has no matching index_1")
    if slew <= index[0]:
        return values[0]
    for low, high, below, above in zip(index, index[1:], values, values[1:]):
        if slew <= high:
            return below + (above - below) * (slew - low) / (high - low)
    return values[-1]


def read_clock_pins(libraries, cells):
    """Clock-pin capacitance (fF) and internal energy per transition (fJ) of each flop master."""
    found = {}
    voltage = None
    for path in libraries:
        if not os.path.isfile(path):
            raise Unmeasured(f"input missing: {path}")
        try:
            voltage = read_library(path, cells, found) or voltage
        except (ValueError, AttributeError) as error:
            raise Unmeasured(f"{path} is not understood: {error}")
    missing = sorted(set(cells) - set(found))
    if missing:
        raise Unmeasured(f"no Liberty cell {', '.join(missing)} in the sequential libraries")
    if voltage is None:
        raise Unmeasured("the sequential libraries give no nom_voltage")
    return found, voltage


def read_library(path, cells, found):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    templates = {}
    for match in re.finditer(r"power_lut_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        block = liberty_block(text, match.start())
        index = re.search(r"index_1\s*\((.*?)\)\s*;", block, re.S)
        if index:
            templates[match.group(1)] = liberty_numbers(index.group(1))
    for cell in cells:
        match = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
        if not match:
            continue
        block = liberty_block(text, match.start())
        pin = re.search(r"pin\s*\(\s*\"?CLK\"?\s*\)\s*\{", block)
        if not pin:
            raise Unmeasured(f"{path}: cell {cell} has no pin CLK")
        pin = liberty_block(block, pin.start())
        capacitance = re.search(r"(?m)^\s*capacitance\s*:\s*([\d.eE+-]+)\s*;", pin)
        rise = {}
        fall = {}
        for group in re.finditer(r"internal_power\s*\(\s*\)\s*\{", pin):
            group = liberty_block(pin, group.start())
            when = re.search(r'when\s*:\s*"([^"]*)"', group)
            when = when.group(1) if when else ""
            for edge, energies in (("rise_power", rise), ("fall_power", fall)):
                table = re.search(edge + r"\s*\(\s*\w+\s*\)\s*\{", group)
                if table:
                    value = table_value(liberty_block(group, table.start()), templates, SLEW_PS)
                    # Both rails' tables of a condition are added, as sign-off's power adds them.
                    energies[when] = energies.get(when, 0.0) + value
        if not capacitance or not rise or not fall:
            raise Unmeasured(f"{path}: pin CLK of {cell} lacks capacitance or internal power")
        found[cell] = {
            "capacitance_ff": float(capacitance.group(1)),
            "energy_fj": (sum(rise.values()) / len(rise) + sum(fall.values()) / len(fall)) / 2,
        }
    nominal = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    return float(nominal.group(1)) if nominal else None


def read_libraries(run):
    path = os.path.join(run, "power", "power.tcl")
    if not os.path.isfile(path):
        raise Unmeasured(f"input missing: {path}")
    with open(path) as handle:
        found = re.search(r"set ::so::libs \[list (.*)\]", handle.read())
    if not found:
        raise Unmeasured(f"{path} sets no ::so::libs")
    libraries = [name for name in re.findall(r'"([^"]+)"', found.group(1)) if "_SEQ_" in os.path.basename(name)]
    if not libraries:
        raise Unmeasured(f"{path} names no sequential library")
    return libraries


# Netlist: where each chain of hold buffers ends

def read_netlist(path):
    if not os.path.isfile(path):
        raise Unmeasured(f"input missing: {path}")
    on_net = {}
    pins_of = {}
    outputs = set()
    statement = []
    with open(path) as handle:
        for line in handle:
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(part.strip() for part in statement).strip()
            statement = []
            if text.startswith(("module ", "input ", "inout ", "wire ", "endmodule")):
                continue
            if text.startswith("output "):
                found = re.match(r"output\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", text)
                if not found:
                    raise Unmeasured(f"{path}: output not understood: {text[:120]}")
                if found.group(1) is None:
                    outputs.add(found.group(3).lstrip("\\"))
                else:
                    low, high = sorted((int(found.group(1)), int(found.group(2))))
                    outputs.update(f"{found.group(3)}[{bit}]" for bit in range(low, high + 1))
                continue
            if text.startswith("assign "):
                found = re.match(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text)
                if not found:
                    raise Unmeasured(f"{path}: assignment not understood: {text[:120]}")
                port, net = (name.lstrip("\\") for name in found.groups())
                on_net.setdefault(net, []).append(("port", port))
                continue
            found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;$", text)
            if not found:
                raise Unmeasured(f"{path}: statement not understood: {text[:120]}")
            instance = found.group(2).lstrip("\\")
            pins = {}
            for pin, body in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", found.group(3)):
                nets = re.findall(r"\\\S+|[^\s,{}]+", body)
                if body.startswith("{"):
                    named = [(f"{pin}[{len(nets) - 1 - bit}]", net) for bit, net in enumerate(nets)]
                else:
                    named = [(pin, net) for net in nets]
                for name, net in named:
                    net = net.lstrip("\\")
                    pins[name] = net
                    on_net.setdefault(net, []).append((instance, name))
            pins_of[instance] = pins
    return on_net, pins_of, outputs


def trace_holds(holds, cells, on_net, pins_of, outputs):
    """Scan, functional or shared for each hold buffer, by the pins where its chain ends."""
    kinds = {}
    tally = {"scan": 0, "functional": 0, "shared": 0}
    problems = []
    for start in sorted(holds):
        if "Y" not in pins_of.get(start, {}):
            problems.append(f"hold buffer {start} has no output Y in the netlist")
            continue
        ends = []
        stack = [start]
        seen = {start}
        while stack:
            buffer = stack.pop()
            net = pins_of[buffer]["Y"]
            if net in outputs:
                ends.append(("port", net))
            for instance, pin in on_net.get(net, []):
                if instance == buffer:
                    continue
                # Port and repair buffers can follow a hold buffer, so the chain goes on through them.
                if pin == "A" and cells.get(instance, "").startswith(("BUF", "HB")) and "Y" in pins_of[instance]:
                    if instance not in seen:
                        seen.add(instance)
                        stack.append(instance)
                else:
                    ends.append((instance, pin))
        scan = [(pin == "SI" and cells.get(instance, "").startswith("SDFH"))
                or (cells.get(instance) == "mlse_tile" and pin.startswith("scan_in"))
                or (instance == "port" and pin.startswith("scan_out"))
                for instance, pin in ends]
        if not ends:
            problems.append(f"hold buffer {start} drives nothing")
            continue
        kind = "scan" if all(scan) else "shared" if any(scan) else "functional"
        tally[kind] += 1
        kinds[start] = f"hold_{kind}"
    return kinds, tally, problems


# Tables

def table(header, rows):
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "n/a"


def count(number):
    return f"{number:,}"


class Output:
    def __init__(self):
        self.lines = []

    def add(self, text=""):
        self.lines.append(text)
        print(text)

    def heading(self, text, mark):
        self.add()
        self.add(text)
        self.add(mark * len(text))
        self.add()


# One level

def breakdown(level, run, out, verdict, tile_run=None, macro_limits=None):
    figures, notes = read_report(run)
    rows, listed_total = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    groups = TILE_GROUPS if level == "tile" else TOP_GROUPS
    classify = tile_group if level == "tile" else top_group
    cells = {row[0]: row[1] for row in rows}
    if len(cells) != len(rows):
        verdict.fail(f"{level}: instances.tsv names {len(rows) - len(cells)} instance(s) twice")

    # hold buffers by where their chains end
    holds = {name for name, cell, *_ in rows if role_by_name(name, cell, ()) == "hold"}
    on_net, pins_of, outputs = read_netlist(os.path.join(run, "layout", "final.v"))
    hold_kinds, _, problems = trace_holds(holds, cells, on_net, pins_of, outputs)
    for problem in problems:
        verdict.fail(f"{level}: {problem}")
    missing = set(cells) - set(pins_of)
    physical_missing = {name for name in missing if cells[name].startswith(PHYSICAL)}
    if missing - physical_missing:
        verdict.fail(f"{level}: {len(missing - physical_missing)} instance(s) of instances.tsv are not in final.v, "
                     f"e.g. {sorted(missing - physical_missing)[0]}")

    # groups
    keys = [key for key, _, _ in groups]
    sums = {key: [0.0, 0.0, 0.0, 0.0, 0] for key in keys}
    physical = [0, 0.0]
    members = {key: [] for key in keys}
    unplaced = []
    for name, cell, internal, switching, leakage, power in rows:
        if cell.startswith(PHYSICAL):
            physical[0] += 1
            physical[1] += power
            continue
        key = classify(name, cell)
        if key == "hold":
            key = hold_kinds.get(name, "hold_functional")
        if key not in sums:
            unplaced.append(name)
            continue
        entry = sums[key]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        entry[3] += power
        entry[4] += 1
        if is_flop(cell):
            members[key].append((name, cell, internal, power))
    if unplaced:
        verdict.fail(f"{level}: {len(unplaced)} instance(s) fall in no group, e.g. {', '.join(unplaced[:3])}")
    grouped = sum(entry[3] for entry in sums.values()) + physical[1]
    signoff_listed = (figures["internal_power_mw"] + figures["switching_power_mw"]
                      + figures["leakage_power_mw"]) * 1e-3
    verdict.judge(abs(grouped - listed_total) <= TOLERANCE * abs(listed_total),
                  f"{level}: the groups add up to {mw(grouped)} mW, instances.tsv to {mw(listed_total)} mW")
    verdict.judge(abs(listed_total - signoff_listed) <= TOLERANCE * abs(signoff_listed),
                  f"{level}: instances.tsv adds up to {mw(listed_total)} mW, sign-off's internal, switching "
                  f"and leakage to {mw(signoff_listed)} mW")
    if physical[1]:
        verdict.fail(f"{level}: physical cells draw {mw(physical[1])} mW")

    # what stands outside instances.tsv at the top
    extra = {}
    if level == "top":
        note = next((text for text in notes if re.search(r"each mlse_tile counts with the ([\d.]+) mW", text)), None)
        if note is None:
            raise Unmeasured(f"{run}/report.json: no power note on the tile's figure")
        tile_mw = float(re.search(r"with the ([\d.]+) mW", note).group(1))
        if tile_run:
            exact = read_report(tile_run)[0]["power_mw"]
            verdict.judge(abs(exact - tile_mw) <= 0.006,
                          f"top: the tile run's {exact:.3f} mW rounds to the note's {tile_mw:.2f} mW")
            tile_mw = exact
        extra["tiles"] = sums["tiles"][4] * tile_mw * 1e-3
        additions = {}
        for path in macro_limits or []:
            if not os.path.isfile(path):
                raise Unmeasured(f"input missing: {path}")
            with open(path, "rb") as handle:
                for macro, value in tomllib.load(handle).get("power", {}).get("macro_mw", {}).items():
                    if macro in additions:
                        raise Unmeasured(f"{path}: [power.macro_mw] {macro} is set twice")
                    additions[macro] = value
        for key in keys:
            if key.startswith("sram:"):
                extra[key] = sums[key][4] * additions.get(key[len("sram:"):], 0.0) * 1e-3
        level_total = listed_total + sum(extra.values())
        verdict.judge(abs(level_total - figures["power_mw"] * 1e-3) <= TOLERANCE * figures["power_mw"] * 1e-3,
                      f"top: instances.tsv, {sums['tiles'][4]} tiles at {tile_mw:.3f} mW and the SRAM "
                      f"additions add up to {mw(level_total)} mW, sign-off's figure is "
                      f"{figures['power_mw']:.3f} mW")
    else:
        level_total = listed_total

    # flops' clock pins
    libraries = read_libraries(run)
    flop_cells = sorted({cell for cell in cells.values() if is_flop(cell)})
    clock_pins, voltage = read_clock_pins(libraries, flop_cells)
    clocked = {}
    samples = []
    over = []
    idle = {}
    for key in keys:
        internal_sum = switching_sum = 0.0
        for name, cell, internal, power in members[key]:
            rate = pin_activity(activity, activity_key(name, "CLK"), "clock pin")[0]
            pin = clock_pins[cell]
            clock_internal = pin["energy_fj"] * 1e-15 * rate
            internal_sum += clock_internal
            switching_sum += pin["capacitance_ff"] * 1e-15 * voltage ** 2 * rate / 2
            if clock_internal > power:
                over.append(name)
            others = [activity.get(activity_key(name, other), (None,))[0]
                      for other in pins_of.get(name, {}) if other != "CLK"]
            if rate and others and all(other == 0 for other in others):
                idle.setdefault(cell, []).append(internal / clock_internal)
        if members[key]:
            clocked[key] = (len(members[key]), internal_sum, switching_sum)
            name, cell, internal, power = min(members[key])
            rate = activity[activity_key(name, "CLK")][0]
            samples.append((name, cell, rate, internal, clock_pins[cell]["energy_fj"] * 1e-15 * rate, power))

    # tables
    name = "mlse_tile" if level == "tile" else "mlse_top"
    out.heading(f"{'Tile' if level == 'tile' else 'Top'} ({name})", "-")
    out.add(f"Sign-off run ``{run}``, corner TT, on the workload run of {figures['workload_ns']:,.1f} ns.")
    out.heading("Sign-off's figures", "~")
    signoff_rows = [
        ("total", f"{figures['power_mw']:.3f}"),
        ("internal", f"{figures['internal_power_mw']:.3f}"),
        ("switching", f"{figures['switching_power_mw']:.3f}"),
        ("leakage", f"{figures['leakage_power_mw']:.3f}"),
        ("clock", f"{figures['clock_power_mw']:.3f}"),
        ("sequential", f"{figures['sequential_power_mw']:.3f}"),
        ("combinational", f"{figures['combinational_power_mw']:.3f}"),
        ("macro", f"{figures['macro_power_mw']:.3f}"),
    ]
    out.add(table(["figure", "mW"], signoff_rows))
    out.add()
    if level == "top":
        out.add("Internal, switching and leakage cover the top's own cells and the SRAMs' Liberty power. "
                "The macro figure adds the tiles at their own run's figure and the SRAM additions of "
                "``[power.macro_mw]``.")
    else:
        out.add("Internal, switching and leakage split the total by kind, and clock, sequential and "
                "combinational split it by cell.")

    out.heading("By unit and cell role", "~")
    result = []
    for key, label, _ in groups:
        internal, switching, leakage, power, number = sums[key]
        power += extra.get(key, 0.0)
        result.append((label, mw(power), count(number), share(power, level_total)))
    result.append(("total", mw(level_total), count(sum(entry[4] for entry in sums.values())), "100.0%"))
    result.append(("physical cells (FILLER, DECAP, TAPCELL)", mw(physical[1]), count(physical[0]), "0.0%"))
    out.add(table(["group", "mW", "cells", "share"], result))
    out.add()
    out.add("Buffers, clock cells and hold buffers are grouped by instance name wherever they stand, "
            "and each unit holds the rest of its cells. The chains of hold buffers are traced in "
            "``layout/final.v``, on through any port or repair buffer that follows them. A hold buffer is on "
            "a scan link when every chain through it ends on an SI pin of a scan flop (SDFH*), a tile's "
            "scan_in or a scan_out port, on a functional path when none does, and on a shared net when its "
            "chain reaches both. Placement, repair and port buffers are the cells named "
            f"{', '.join(prefix + '*' for prefix in REPAIR)}.")
    if level == "top":
        tiles = sums["tiles"][4]
        out.add(f"The {tiles} tiles count {tiles} x {extra['tiles'] * 1e3 / max(tiles, 1):.3f} mW, "
                "their rows in instances.tsv being 0. The SRAMs count their Liberty power and the addition "
                "of ``[power.macro_mw]``.")
        out.heading("SRAMs", "~")
        sram_rows = []
        for key, label, _ in groups:
            if key.startswith("sram:"):
                internal, switching, leakage, power, number = sums[key]
                sram_rows.append((key[len("sram:"):], number, mw(internal), mw(switching), mw(leakage),
                                  mw(extra[key]), mw(power + extra[key])))
        out.add(table(["type", "count", "internal mW", "switching mW", "leakage mW", "addition mW", "total mW"],
                      sram_rows))

    out.heading("Flops' clock pins", "~")
    flop_rows = []
    totals = [0, 0.0, 0.0, 0.0]
    for key, label, _ in groups:
        if key not in clocked:
            continue
        number, clock_internal, clock_switching = clocked[key]
        power = sum(member[3] for member in members[key])
        flop_rows.append((label, count(number), mw(power), mw(clock_internal), mw(power - clock_internal),
                          mw(clock_switching)))
        totals = [totals[0] + number, totals[1] + power, totals[2] + clock_internal, totals[3] + clock_switching]
    flop_rows.append(("all flops", count(totals[0]), mw(totals[1]), mw(totals[2]), mw(totals[1] - totals[2]),
                      mw(totals[3])))
    out.add(table(["group", "flops", "flops mW", "clock pin internal mW", "rest mW", "clock pin load mW"],
                  flop_rows))
    out.add()
    energies = ", ".join(f"{cell} {pin['energy_fj']:.3f} fJ and {pin['capacitance_ff']:.3f} fF"
                         for cell, pin in clock_pins.items())
    out.add(f"The clock pin's internal power is the CLK pin's internal energy of the master in the TT "
            f"sequential libraries of ``power/power.tcl`` (the mean of rise and fall, each averaged over the "
            f"pin's when conditions at {SLEW_PS:.0f} ps, the VDD and VSS tables of a condition added) times "
            f"the pin's transitions per second in ``activity/activity.tcl``. The rest is the flops' other "
            f"internal power, their output switching and leakage. The clock pin load is the pin capacitance "
            f"x {voltage:.2f} V squared x transitions / 2, which sign-off counts in the power of the clock "
            f"buffer that drives the pin, not in the flop. Per transition: {energies}.")
    out.add()
    out.add(f"{len(over)} of {count(totals[0])} flops show a clock-pin estimate above their whole power "
            f"in instances.tsv. A flop whose other pins never toggle draws internal power only through its "
            f"clock pin, so sign-off's figure for it shows how far the estimate is off:")
    out.add()
    out.add(table(["cell", "flops with only CLK toggling", "sign-off internal / estimate"],
                  [(cell, count(len(ratios)), f"{min(ratios):.3f} to {max(ratios):.3f}, mean "
                    f"{sum(ratios) / len(ratios):.3f}") for cell, ratios in sorted(idle.items())]
                  or [("none", "0", "n/a")]))
    out.add()
    out.add("One flop of each group:")
    out.add()
    out.add(table(["flop", "cell", "CLK transitions/s", "internal uW", "clock pin uW", "total uW"],
                  [(f"``{name}``", cell, f"{rate:.4g}", f"{internal * 1e6:.3f}", f"{clock * 1e6:.3f}",
                    f"{power * 1e6:.3f}") for name, cell, rate, internal, clock, power in samples]))

    out.heading("By class", "~")
    classes = {}
    for key, _, kind in groups:
        classes[kind] = classes.get(kind, 0.0) + sums[key][3] + extra.get(key, 0.0)
    out.add(table(["class", "mW", "share"],
                  [(kind, mw(power), share(power, level_total))
                   for kind, power in sorted(classes.items(), key=lambda item: -item[1])]))

    out.heading("Workload", "~")
    period = figures.get("period_clk_ns", figures.get("period_ns"))
    if period is None:
        # a power-only run (--only power,ir) has no timing figures: take clk's period from design.json
        period = next(c["period_ns"] for c in json.loads((Path(__file__).resolve().parent.parent
                                                           / "design.json").read_text())["clocks"]
                      if c["port"] == "clk")
    seconds = figures["workload_ns"] * 1e-9
    cycles = figures["workload_ns"] / period
    clock = pin_activity(activity, "clk", "port")[0] / 2
    work = [("workload run", f"{figures['workload_ns']:,.1f} ns"),
            ("clk cycles", f"{cycles:,.0f} at {period} ns ({clock / 1e6:.2f} MHz in the activity)")]
    if level == "tile":
        for engine in (0, 1):
            starts = pin_activity(activity, f"feed_start[{engine}]", "port")[0] / 2 * seconds
            loading = pin_activity(activity, f"feed_load[{engine}]", "port")[1]
            work.append((f"engine {engine}: segments started (feed_start)", f"{starts:.0f}"))
            work.append((f"engine {engine}: busy at {ENGINE_SEGMENT_CYCLES} cycles a segment",
                         f"{100 * starts * ENGINE_SEGMENT_CYCLES / cycles:.1f}% of cycles"))
            work.append((f"engine {engine}: feed_load high", f"{100 * loading:.1f}% of cycles"))
        work.append(("dec_word_valid high", f"{100 * pin_activity(activity, 'dec_word_valid', 'port')[1]:.1f}% "
                                            "of cycles"))
    else:
        valid = pin_activity(activity, "sample_valid", "port")[1]
        sent = pin_activity(activity, "sample_sop", "port")[0] / 2 * seconds
        work.append(("sample_valid high", f"{100 * valid:.1f}% of cycles ({valid * cycles:,.0f})"))
        work.append(("segments sent (sample_sop rises)",
                     f"{sent:.0f}, {sent * PORT_SEGMENT_CYCLES:,.0f} cycles of samples"))
        work.append(("decision_valid high", f"{100 * pin_activity(activity, 'decision_valid', 'port')[1]:.1f}% "
                                            "of cycles"))
        starts = [pin_activity(activity, f"{tile}.feed_start[{engine}]", "tile pin")[0] / 2 * seconds
                  for tile in sorted({row[0] for row in rows if row[1] == "mlse_tile"}) for engine in (0, 1)]
        if starts:
            work.append((f"engine starts (feed_start), {len(starts)} engines",
                         f"{min(starts):.0f} to {max(starts):.0f} each, busy "
                         f"{100 * min(starts) * ENGINE_SEGMENT_CYCLES / cycles:.1f}% to "
                         f"{100 * max(starts) * ENGINE_SEGMENT_CYCLES / cycles:.1f}% of cycles"))
        for name, cell, *_ in sorted(rows):
            if cell.startswith("fakeram"):
                enable = pin_activity(activity, activity_key(name, "ce_in"), "SRAM pin")[1]
                write = pin_activity(activity, activity_key(name, "we_in"), "SRAM pin")[1]
                work.append((f"``{name}`` ({cell})", f"ce_in {100 * enable:.1f}%, we_in {100 * write:.1f}%"))
    out.add(table(["item", "value"], work))
    out.add()
    out.add("A duty is the share of the run with the pin high, and a count of starts is half the pin's "
            "transitions.")
    return level_total


# Self-test: broken copies of one run must fail

def selftest(args):
    level, run = args.run[0].split("=", 1)
    work = os.path.abspath(args.selftest)
    shutil.rmtree(work, ignore_errors=True)
    with open(os.path.join(run, "power", "instances.tsv")) as handle:
        lines = handle.readlines()
    target = next(number for number, line in enumerate(lines) if "\tSDF" in line)

    def spoil_field(rows):
        fields = rows[target].rstrip("\n").split("\t")
        fields[5] = "n/a"
        rows[target] = "\t".join(fields) + "\n"

    def spoil_sum(rows):
        fields = rows[target].rstrip("\n").split("\t")
        fields[2:] = [repr(float(value) * 100) for value in fields[2:]]
        rows[target] = "\t".join(fields) + "\n"

    def spoil_name(rows):
        fields = rows[target].split("\t", 1)
        rows[target] = "u_unknown/" + fields[0].rsplit("/", 1)[-1] + "\t" + fields[1]

    cases = [
        ("a power field that is not a number", spoil_field, "cannot be parsed"),
        ("a flop's row raised a hundredfold, so the table's sum is off", spoil_sum, "sign-off's internal, switching"),
        ("an instance under an unknown unit", spoil_name, "fall in no group"),
    ]
    failures = 0
    for number, (case, spoil, expect) in enumerate(cases):
        copy = os.path.join(work, f"case{number}")
        os.makedirs(os.path.join(copy, "power"))
        for item in ("report.json", "activity", "layout"):
            os.symlink(os.path.abspath(os.path.join(run, item)), os.path.join(copy, item))
        os.symlink(os.path.abspath(os.path.join(run, "power", "power.tcl")), os.path.join(copy, "power", "power.tcl"))
        rows = list(lines)
        spoil(rows)
        with open(os.path.join(copy, "power", "instances.tsv"), "w") as handle:
            handle.writelines(rows)
        result = subprocess.run([sys.executable, "-B", os.path.abspath(__file__), "--run", f"{level}={copy}"],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        lines_out = [line for line in result.stdout.splitlines() if line.strip()]
        last = lines_out[-1] if lines_out else "(no output)"
        good = result.returncode != 0 and ": FAIL" in last and expect in output
        print(f"case: {case}")
        print(f"  exit {result.returncode}, last line '{last}', expected text '{expect}' "
              f"{'found' if expect in output else 'NOT FOUND'}")
        if not good:
            failures += 1
            print("  NOT AS EXPECTED")
            for line in output.splitlines()[-10:]:
                print(f"  | {line}")
    if failures:
        print(f"power-breakdown selftest: FAIL, {failures} of {len(cases)} bad inputs not caught")
        return 1
    print(f"power-breakdown selftest: PASS, {len(cases)} bad inputs failed as expected")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs="+", required=True,
                        help="LEVEL=DIR of a sign-off run, LEVEL tile or top (e.g. tile=build/signoff/mlse_tile)")
    parser.add_argument("--macro-limits", nargs="+", help="limits and configuration files whose [power.macro_mw] sign-off added to the SRAMs")
    parser.add_argument("--out", help="reStructuredText file, written when every check passes")
    parser.add_argument("--selftest", metavar="WORK", help="run broken copies of the first run in WORK")
    args = parser.parse_args()
    runs = {}
    for item in args.run:
        level, _, folder = item.partition("=")
        if level not in ("tile", "top") or not folder:
            raise Unmeasured(f"'{item}' is not tile=DIR or top=DIR")
        runs[level] = folder
    if args.selftest:
        return selftest(args)

    if args.out and os.path.exists(args.out):
        os.remove(args.out)
    verdict = Verdict("power-breakdown")
    out = Output()
    checks = []
    for level in ("tile", "top"):
        if level in runs:
            breakdown(level, runs[level], out, verdict, tile_run=runs.get("tile"), macro_limits=args.macro_limits)
            checks.append(level)
    print()
    code = verdict.finish(" and ".join(checks))
    if code == 0 and args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(out.lines).lstrip("\n") + "\n")
    return code


if __name__ == "__main__":
    main_guard(main)
