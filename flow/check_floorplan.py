#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# Targets by level
LEVELS = {
    "tile": {
        "utilization_pct": (58.0, 3.0),
        "max_routing_layer": "M6",
        "min_routing_layers": ("M1", "M2"),
        "supply_top_layer": "M6",
        "sides": [
            ("feed_*", "west"),
            ("dec_*", "east"),
            ("tbl_*", "north"),
            ("clk", "north"),
            ("rst_n", "north"),
            ("scan_en", "north"),
            ("test_mode", "north"),
            ("scan_in*", "north"),
            ("scan_out*", "north"),
        ],
        # west and east pins lie in this northern share of their edge
        "north_share": {"west": 1 / 3, "east": 1 / 3},
        "chains": [
            ("scan_in[0]", "scan_out[0]", "clk"),
            ("scan_in[1]", "scan_out[1]", "clk"),
        ],
        "macros": [],
        "halo_um": None,
        "synchronizers": [],
    },
    # The macros take about 71.6% of the top's core, so its band is set
    # around that and moves only with the outline or the macro set.
    "top": {
        "utilization_pct": (72.0, 3.0),
        "max_routing_layer": "M7",
        "min_routing_layers": ("M1", "M2"),
        "supply_top_layer": "M9",
        "supply_reaches_top": True,
        "sides": [
            ("sample_*", "west"),
            ("decision_*", "east"),
            ("ring_*", "north"),
            ("clk", "south"),
            ("rst_n", "south"),
            ("scan_en", "south"),
            ("test_mode", "south"),
            ("scan_in*", "south"),
            ("scan_out*", "south"),
        ],
        "north_share": {},
        "edge_layers": {"west": "M4", "east": "M4", "north": "M5", "south": "M5"},
        "mid_height": ["sample_*", "decision_*"],
        "mid_height_um": 1.0,
        "east_of_tiles": ["ring_*"],
        "chains": [(f"scan_in[{n}]", f"scan_out[{n}]", "clk") for n in range(19)]
        + [("scan_in[19]", "scan_out[19]", "ring_clk")],
        # Chains 16 to 19 hold the top's own flops, which are stitched only
        # after global placement.
        "tile_chains": range(16),
        "macros": None,
        "tile": {"master": "mlse_tile", "rows": ("R0", "MX"), "columns": 4, "channel_max_um": 10.0},
        # Strip beyond an SRAM's pin edge that must stay clear of the die edge
        # and other macros, for the hold buffers on its pins
        "srams": {"masters": "fakeram*", "orients": ("R0", "MY"), "pin_clearance_um": 5.0},
        "targets_file": os.path.join(FLOW_DIR, "top", "floorplan_targets.json"),
        "halo_um": None,
        # the core reset's third stage (core_rst_west_q and the others) is
        # cleared asynchronously like the synchronizer, so it has no scan twin
        "synchronizers": ["*acknowledge_sync/*", "*request_sync/*", "*u_core_reset/*", "*_reset_*sync/*",
                          "core_rst_*_q*"],
    },
}

# Tracks, grid and macro pin layers for the top's rules
LAYOUT_TCL = r"""read_db $::env(FACTS_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set out [open $::env(FACTS_OUT) w]
puts $out "\{\"grid\": [$tech getManufacturingGrid],"
set m4 [$block findTrackGrid [$tech findLayer M4]]
set m5 [$block findTrackGrid [$tech findLayer M5]]
puts $out "\"tracks\": \{\"M4\": \[[join [$m4 getGridY] {, }]\], \"M5\": \[[join [$m5 getGridX] {, }]\]\},"
set entries {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ \\\\} [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set mterm [$iterm getMTerm]
        set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        lappend entries "\[\"$name\", \"[$mterm getName]\", \"[[$shape getTechLayer] getName]\", $x, $y\]"
    }
}
puts $out "\"macro_pins\": \[[join $entries {, }]\],"

# Buffers that placement puts on the ports, by input and output net
set entries {}
foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set names {}
    foreach net [list $input $output] {
        lappend names "\"[string map {\\ \\\\} [$net getName]]\""
    }
    lappend entries "\[[join $names {, }]\]"
}
puts $out "\"buffers\": \[[join $entries {, }]\]\}"
close $out
"""


def flow_settings(config, names):
    command = ["make", "-s", "--no-print-directory", "-f", os.path.join(FLOW_HOME, "Makefile"),
               f"DESIGN_CONFIG={config}"] + [f"print-{name}" for name in names]
    env = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MAKELEVEL")}
    result = subprocess.run(command, capture_output=True, text=True, env=env, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            settings[name] = value.strip()
    missing = [name for name in names if name not in settings]
    if missing:
        raise RuntimeError(f"make printed no value for {missing}")
    return settings


def read_facts(odb, scratch):
    os.makedirs(scratch, exist_ok=True)
    out = os.path.join(scratch, os.path.basename(odb) + ".facts.json")
    env = dict(os.environ, FACTS_ODB=odb, FACTS_OUT=out)
    subprocess.run(["openroad", "-exit", "-no_init", os.path.join(FLOW_DIR, "common", "floorplan_facts.tcl")],
                   env=env, check=True, capture_output=True, text=True)
    with open(out) as handle:
        return json.load(handle)


def side_of(box, die):
    distances = {
        "west": box[0] - die[0],
        "east": die[2] - box[2],
        "south": box[1] - die[1],
        "north": die[3] - box[3],
    }
    return min(distances, key=distances.get)


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_layout(odb, scratch):
    script = os.path.join(scratch, "layout_facts.tcl")
    with open(script, "w") as handle:
        handle.write(LAYOUT_TCL)
    out = os.path.join(scratch, os.path.basename(odb) + ".layout.json")
    env = dict(os.environ, FACTS_ODB=odb, FACTS_OUT=out)
    subprocess.run(["openroad", "-exit", "-no_init", script], env=env, check=True, capture_output=True, text=True)
    with open(out) as handle:
        return json.load(handle)


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def inside(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def um(dbu, facts):
    return dbu / facts["dbu"]


def pin_edge(box, pins):
    """The edge of a macro's box that its signal pins lie along."""
    x = sum(pin[0] for pin in pins) / len(pins)
    y = sum(pin[1] for pin in pins) / len(pins)
    distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    return min(distances, key=distances.get)


def strip_beyond(box, edge, depth):
    if edge == "west":
        return [box[0] - depth, box[1], box[0], box[3]]
    if edge == "east":
        return [box[2], box[1], box[2] + depth, box[3]]
    if edge == "south":
        return [box[0], box[1] - depth, box[2], box[1]]
    return [box[0], box[3], box[2], box[3] + depth]


def check_top_macros(target, facts, layout, failures, notes):
    core = facts["core"]
    tile_rule = target["tile"]
    macros = facts["macros"]
    pins = {}
    for inst, pin, layer, x, y in layout["macro_pins"]:
        pins.setdefault(inst, []).append((x, y, layer, pin))

    # Every macro: core, grid, overlap, tracks
    tracks = {layer: set(coords) for layer, coords in layout["tracks"].items()}
    grid = layout["grid"]
    for macro in macros:
        name = unescape(macro["name"])
        box = macro["box"]
        if not inside(box, core):
            failures.append(f"macro {name} is not inside the core")
        if any(coord % grid for coord in box):
            failures.append(f"macro {name} at {box} is off the {grid} dbu manufacturing grid")
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            failures.append(f"macro {name} is {macro['status']}, not fixed")
        off = [pin for x, y, layer, pin in pins.get(macro["name"], [])
               if (layer == "M4" and y not in tracks["M4"]) or (layer == "M5" and x not in tracks["M5"])]
        if off:
            failures.append(f"macro {name} has {len(off)} pins off the M4 and M5 tracks, such as {off[0]}")
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            if overlap(macros[first]["box"], macros[second]["box"]):
                failures.append(f"macros {unescape(macros[first]['name'])} and "
                                f"{unescape(macros[second]['name'])} overlap")

    # Tiles: two rows of four, bottom R0 and top MX
    tiles = [macro for macro in macros if macro["master"] == tile_rule["master"]]
    rows = {}
    for tile in tiles:
        rows.setdefault(tile["box"][1], []).append(tile)
    columns = tile_rule["columns"]
    if len(rows) != 2 or any(len(row) != columns for row in rows.values()):
        failures.append(f"tiles stand in rows of {sorted(len(row) for row in rows.values())}, not two rows of {columns}")
        return check_srams(target, facts, pins, tiles, failures, notes)
    bottom, top = (sorted(rows[y], key=lambda tile: tile["box"][0]) for y in sorted(rows))
    limit = tile_rule["channel_max_um"]
    widest = 0.0
    for row_name, row, orient in (("bottom", bottom, tile_rule["rows"][0]), ("top", top, tile_rule["rows"][1])):
        for column, tile in enumerate(row):
            if tile["orient"] != orient:
                failures.append(f"tile {tile['name']} in the {row_name} row is {tile['orient']}, not {orient}")
            number = re.fullmatch(r"u_tile_(\d+)", tile["name"])
            want = column + (columns if row_name == "top" else 0)
            if not number or int(number.group(1)) != want:
                failures.append(f"tile {tile['name']} stands where u_tile_{want} belongs")
        for west, east in zip(row, row[1:]):
            gap = um(east["box"][0] - west["box"][2], facts)
            widest = max(widest, gap)
            if not 0 < gap <= limit:
                failures.append(f"channel between {west['name']} and {east['name']} is {gap:.3f} um, "
                                f"not above 0 and at most {limit} um")
    for low, high in zip(bottom, top):
        if low["box"][0] != high["box"][0]:
            failures.append(f"tiles {low['name']} and {high['name']} are not in one column")
    row_gap = um(top[0]["box"][1] - bottom[0]["box"][3], facts)
    widest = max(widest, row_gap)
    if not 0 < row_gap <= limit:
        failures.append(f"channel between the rows is {row_gap:.3f} um, not above 0 and at most {limit} um")
    notes.append(f"tiles: two rows of {columns}, row channel {row_gap:.3f} um, widest channel {widest:.3f} um")

    # Tile pins towards the channel between the rows
    channel_y = (bottom[0]["box"][3] + top[0]["box"][1]) / 2
    for tile in tiles:
        tile_pins = pins.get(tile["name"], [])
        if not tile_pins:
            failures.append(f"tile {tile['name']} has no signal pins")
            continue
        mean_y = sum(y for x, y, *_ in tile_pins) / len(tile_pins)
        centre_y = (tile["box"][1] + tile["box"][3]) / 2
        if (mean_y - centre_y) * (channel_y - centre_y) <= 0:
            failures.append(f"tile {tile['name']} turns its pins away from the channel between the rows")
    return check_srams(target, facts, pins, tiles, failures, notes)


def check_srams(target, facts, pins, tiles, failures, notes):
    core = facts["core"]
    sram_rule = target["srams"]
    macros = facts["macros"]

    # SRAMs: never mirrored in y, pin edge onto logic
    depth = sram_rule["pin_clearance_um"] * facts["dbu"]
    srams = [macro for macro in macros if fnmatch.fnmatchcase(macro["master"], sram_rule["masters"])]
    others = [macro for macro in macros if macro not in tiles and macro not in srams]
    for macro in others:
        failures.append(f"macro {unescape(macro['name'])} ({macro['master']}) has no rule")
    faces = {}
    for sram in srams:
        name = unescape(sram["name"])
        if sram["orient"] not in sram_rule["orients"]:
            failures.append(f"SRAM {name} is {sram['orient']}, not one of {', '.join(sram_rule['orients'])}")
        sram_pins = pins.get(sram["name"], [])
        if not sram_pins:
            failures.append(f"SRAM {name} has no signal pins")
            continue
        edge = pin_edge(sram["box"], sram_pins)
        faces[name] = edge
        strip = strip_beyond(sram["box"], edge, depth)
        if not inside(strip, core):
            failures.append(f"SRAM {name} has its pins on its {edge} edge, facing the die edge")
        blocking = [unescape(other["name"]) for other in macros if other is not sram and overlap(strip, other["box"])]
        if blocking:
            failures.append(f"SRAM {name} has its pins on its {edge} edge, facing macro {blocking[0]}")
    notes.append(f"SRAMs: {len(srams)}, pin edges " + ", ".join(f"{edge} {sum(face == edge for face in faces.values())}"
                                                             for edge in ("west", "east") if edge in faces.values()))
    return {"tiles": tiles, "faces": faces}


def check_top_ports(target, facts, layout_summary, failures, notes):
    die = facts["die"]
    middle = (die[1] + die[3]) / 2
    tiles_east = max(tile["box"][2] for tile in layout_summary["tiles"]) if layout_summary else None
    groups = {}
    for port in facts["ports"]:
        if port["sig"] in ("POWER", "GROUND") or not port["pins"]:
            continue
        pin = port["pins"][0]
        side = side_of(pin["box"], die)
        want = target["edge_layers"][side]
        if pin["layer"] != want:
            failures.append(f"port {port['name']} on the {side} edge is on {pin['layer']}, not {want}")
        box = pin["box"]
        for pattern in target["mid_height"]:
            if fnmatch.fnmatchcase(port["name"], pattern):
                groups.setdefault(pattern, []).append((box[1] + box[3]) / 2)
        for pattern in target["east_of_tiles"]:
            if fnmatch.fnmatchcase(port["name"], pattern) and tiles_east is not None and box[0] < tiles_east:
                failures.append(f"port {port['name']} lies west of the tiles' east edge")
    tolerance = target["mid_height_um"] * facts["dbu"]
    for pattern in target["mid_height"]:
        if pattern not in groups:
            failures.append(f"no port matches {pattern}")
            continue
        centre = (min(groups[pattern]) + max(groups[pattern])) / 2
        if abs(centre - middle) > tolerance:
            failures.append(f"ports {pattern} are centred {um(centre - middle, facts):+.3f} um from mid-height")
        else:
            notes.append(f"ports {pattern}: {len(groups[pattern])} pins centred "
                         f"{um(centre - middle, facts):+.3f} um from mid-height")


def cross_check_targets(target, facts, layout_summary, failures, notes):
    path = target["targets_file"]
    with open(path) as handle:
        recorded = json.load(handle)
    tolerance = recorded["tolerance_um"]
    count = 0

    def differs(ours_dbu, theirs_um):
        return any(abs(um(a, facts) - b) > tolerance for a, b in zip(ours_dbu, theirs_um))

    for key, ours in (("die_um", facts["die"]), ("core_um", facts["core"])):
        count += 1
        if differs(ours, recorded[key]):
            failures.append(f"{key[:-3]} differs from {os.path.basename(path)}")
    if recorded["tile_channel_max_um"] != target["tile"]["channel_max_um"]:
        failures.append(f"{os.path.basename(path)} gives a channel limit of {recorded['tile_channel_max_um']} um")
    macros = {unescape(macro["name"]): macro for macro in facts["macros"]}
    faces = layout_summary["faces"] if layout_summary else {}
    for entry in recorded["tiles"] + recorded["srams"]:
        count += 1
        macro = macros.get(entry["name"])
        if macro is None:
            failures.append(f"macro {entry['name']} of {os.path.basename(path)} is missing")
            continue
        if macro["orient"] != entry["orient"] or differs(macro["box"], entry["box_um"]):
            failures.append(f"macro {entry['name']} differs from {os.path.basename(path)}")
        if "pins_face" in entry and faces.get(entry["name"]) != entry["pins_face"]:
            failures.append(f"SRAM {entry['name']} faces {faces.get(entry['name'])}, "
                            f"{os.path.basename(path)} says {entry['pins_face']}")
    sides = {}
    for port in facts["ports"]:
        if port["pins"] and port["sig"] not in ("POWER", "GROUND"):
            sides.setdefault(re.sub(r"\[\d+\]$", "", port["name"]), set()).add(side_of(port["pins"][0]["box"], facts["die"]))
    for entry in recorded["ports"]:
        count += 1
        if sides.get(entry["port"]) != {entry["side"]}:
            failures.append(f"ports {entry['port']} lie on {sorted(sides.get(entry['port'], []))}, "
                            f"{os.path.basename(path)} says {entry['side']}")
    notes.append(f"cross-check with {os.path.basename(path)}: {count} entries, tolerance {tolerance} um")


def check(level, config, results, logs, odb, scratch):
    target = LEVELS[level]
    failures = []
    notes = []

    # Flow settings
    settings = flow_settings(config, ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"])
    if settings["MAX_ROUTING_LAYER"] != target["max_routing_layer"]:
        failures.append(f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, not {target['max_routing_layer']}")
    if settings["MIN_ROUTING_LAYER"] not in target["min_routing_layers"]:
        failures.append(f"MIN_ROUTING_LAYER is {settings['MIN_ROUTING_LAYER']}")

    # Utilization at the floorplan, before scan and repair
    band = target["utilization_pct"]
    if band is None:
        notes.append("utilization: no band set for this level")
    else:
        metrics_file = os.path.join(logs, "2_1_floorplan.json")
        with open(metrics_file) as handle:
            metrics = json.load(handle)
        key = "floorplan__design__instance__utilization"
        if key not in metrics:
            raise RuntimeError(f"{metrics_file} has no {key}")
        utilization = 100.0 * float(metrics[key])
        centre, width = band
        if abs(utilization - centre) > width:
            failures.append(f"floorplan utilization {utilization:.1f}% is outside {centre} +/- {width}%")
        else:
            notes.append(f"floorplan utilization {utilization:.1f}%")

    facts = read_facts(os.path.join(results, odb), scratch)
    die = facts["die"]
    levels = facts["layers"]

    # Pins: layers, sides and the north end of the west and east edges
    top_level = levels[target["max_routing_layer"]]
    ports = {port["name"]: port for port in facts["ports"]}
    for port in facts["ports"]:
        if port["sig"] in ("POWER", "GROUND"):
            continue
        if not port["pins"]:
            failures.append(f"port {port['name']} has no pin")
            continue
        for pin in port["pins"]:
            if levels[pin["layer"]] > top_level:
                failures.append(f"port {port['name']} is on {pin['layer']}")
        sides = [rule_side for pattern, rule_side in target["sides"] if fnmatch.fnmatchcase(port["name"], pattern)]
        if not sides:
            if target["sides"]:
                failures.append(f"port {port['name']} has no side rule")
            continue
        box = port["pins"][0]["box"]
        side = side_of(box, die)
        if side != sides[0]:
            failures.append(f"port {port['name']} is on the {side} edge, not the {sides[0]}")
        share = target["north_share"].get(side)
        if share is not None and box[1] < die[3] - share * (die[3] - die[1]):
            failures.append(f"port {port['name']} lies below the northern {share:.0%} of the {side} edge")
    if facts["supply_top_level"] > levels[target["supply_top_layer"]]:
        failures.append("supply wires above " + target["supply_top_layer"])
    if target.get("supply_reaches_top") and facts["supply_top_level"] < levels[target["supply_top_layer"]]:
        failures.append(f"supply grid stops below {target['supply_top_layer']}")

    if target["macros"] is None:
        layout = read_layout(os.path.join(results, odb), scratch)
        summary = check_top_macros(target, facts, layout, failures, notes)
        check_top_ports(target, facts, summary, failures, notes)
        cross_check_targets(target, facts, summary, failures, notes)
        buffers = dict(layout["buffers"])
    else:
        check_macros(target, facts, failures, notes)
        buffers = {}
    check_chains(target, facts, ports, buffers, failures, notes)
    return failures, notes


def check_macros(target, facts, failures, notes):
    # Macros: rows, orientation, pins towards the core, halos
    core = facts["core"]
    middle = (core[1] + core[3]) / 2
    for macro in facts["macros"]:
        box = macro["box"]
        row = "bottom" if (box[1] + box[3]) / 2 < middle else "top"
        rules = [orient for pattern, rule_row, orient in target["macros"]
                 if fnmatch.fnmatchcase(macro["master"], pattern) and rule_row == row]
        if not rules:
            failures.append(f"macro {macro['name']} ({macro['master']}) has no rule for the {row} row")
        elif macro["orient"] != rules[0]:
            failures.append(f"macro {macro['name']} in the {row} row is {macro['orient']}, not {rules[0]}")
        if any(fnmatch.fnmatchcase(macro["master"], pattern) for pattern in target.get("macro_pins_face_core", [])):
            pins = [pin["box"] for pin in macro["pins"]]
            if pins:
                pin_x = sum((pin[0] + pin[2]) / 2 for pin in pins) / len(pins)
                pin_y = sum((pin[1] + pin[3]) / 2 for pin in pins) / len(pins)
                centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                core_x, core_y = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2
                if (pin_x - centre_x) * (core_x - centre_x) + (pin_y - centre_y) * (core_y - centre_y) < 0:
                    failures.append(f"macro {macro['name']} turns its pins away from the core")
        if target["halo_um"] is not None:
            halo = macro["halo"]
            need = target["halo_um"] * facts["dbu"]
            if halo is None or min(halo) < need:
                failures.append(f"macro {macro['name']} has no halo of {target['halo_um']} um")
    if not facts["macros"] and not target["macros"]:
        notes.append("macros: none, as planned")


def check_chains(target, facts, ports, buffers, failures, notes):
    # Scan chains: each scan flop on exactly one chain of its own clock
    flops = {flop["name"]: flop for flop in facts["flops"]}
    scan = {name: flop for name, flop in flops.items() if flop["scan"]}
    loads = {}
    for flop in scan.values():
        loads.setdefault(flop["si"], []).append(("flop", flop["name"]))
    for macro in facts["macros"]:
        for pin in macro["pins"]:
            if re.fullmatch(r"scan_in\[\d+\]", pin["name"]):
                loads.setdefault(pin["net"], []).append(("macro", macro["name"], pin["name"]))
    macro_pins = {(macro["name"], pin["name"]): pin["net"] for macro in facts["macros"] for pin in macro["pins"]}

    seen = {}
    stitched = any(flop["si"] for flop in scan.values())
    tile_chains = {f"scan_in[{n}]" for n in target.get("tile_chains", [])}
    waiting = []
    for scan_in, scan_out, clock in target["chains"]:
        if "tile_chains" in target and not stitched and scan_in not in tile_chains:
            waiting.append(scan_in)
            continue
        if scan_in not in ports or scan_out not in ports:
            failures.append(f"chain {scan_in} -> {scan_out}: port missing")
            continue
        out_port = ports[scan_out]
        end_nets = {out_port["net"]}
        if out_port["driver"] and re.match(r"(BUF|HB)", out_port["driver"]):
            end_nets.add(out_port["driver_input"])
        net = ports[scan_in]["net"]
        length = 0
        through = []
        while net not in end_nets or loads.get(net):
            following = loads.get(net, [])
            if not following and net in buffers:
                net = buffers[net]
                continue
            if len(following) != 1:
                failures.append(f"chain {scan_in} -> {scan_out}: net {net} feeds {len(following)} scan inputs")
                break
            kind, name, *rest = following[0]
            if kind == "macro":
                through.append(name)
                net = macro_pins.get((name, rest[0].replace("scan_in", "scan_out")))
                continue
            if name in seen:
                failures.append(f"scan flop {unescape(name)} is on chains {seen[name]} and {scan_in}")
                break
            seen[name] = scan_in
            length += 1
            if scan[name]["clock"] != clock:
                failures.append(f"scan flop {unescape(name)} on chain {scan_in} is clocked by {scan[name]['clock']}, not {clock}")
            net = scan[name]["qn"]
        else:
            if length == 0 and not through:
                failures.append(f"chain {scan_in} -> {scan_out} holds no flop")
            passes = f", through {', '.join(through)}" if through else ""
            notes.append(f"chain {scan_in} -> {scan_out} on {clock}: {length} flops{passes}")
            last = [name for name, chain in seen.items() if chain == scan_in]
            for pattern in target["synchronizers"]:
                if last and fnmatch.fnmatchcase(last[-1], pattern):
                    failures.append(f"chain {scan_in} ends on synchronizer stage {last[-1]}")
    unchained = sorted(set(scan) - set(seen))
    if waiting:
        notes.append(f"chains {waiting[0]} to {waiting[-1]} not checked: no scan flop is stitched yet, "
                     f"{len(scan)} scan flops wait for the stitch after global placement")
        if any(flop["se"] is None for flop in scan.values()):
            failures.append("scan flops with no scan enable")
    elif unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, such as {unescape(unchained[0])}")
    plain = [name for name, flop in flops.items() if not flop["scan"]
             and not any(fnmatch.fnmatchcase(name, pattern) for pattern in target["synchronizers"])]
    if plain:
        failures.append(f"{len(plain)} flops are not scan flops, such as {unescape(plain[0])}")


def report(label, failures, notes):
    for note in notes:
        print(f"  {note}")
    for failure in failures:
        print(f"  FAIL {failure}")
    print(f"{label}: {'pass' if not failures else 'fail'}")


def edit_copy(odb, scratch, name, body):
    """Writes scratch/name.odb from odb after the Tcl edit in body."""
    script = os.path.join(scratch, name + ".tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nset block [ord::get_db_block]\n{body}\nwrite_db {scratch}/{name}.odb\n")
    subprocess.run(["openroad", "-exit", "-no_init", script], check=False, capture_output=True, text=True)
    return name + ".odb"


def move_pin_tcl(port, edge):
    x = "[$die xMax] - $width" if edge == "east" else "[$die xMin]"
    return f"""set die [$block getDieArea]
set bpin [lindex [[$block findBTerm {{{port}}}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {{[$box yMax] - [$box yMin]}}]
set width [expr {{[$box xMax] - [$box xMin]}}]
set x [expr {{{x}}}]
set y [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x $y [expr {{$x + $width}}] [expr {{$y + $height}}]"""


def redraw_pin_tcl(port, x, layer):
    return f"""set tech [[ord::get_db] getTech]
set bpin [lindex [[$block findBTerm {{{port}}}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set height [expr {{[$box yMax] - [$box yMin]}}]
set width [expr {{[$box xMax] - [$box xMin]}}]
set x {x}
set y [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin [$tech findLayer {layer}] $x $y [expr {{$x + $width}}] [expr {{$y + $height}}]"""


def turn_tcl(inst, orient, dx=0, dy=0):
    # The location is the origin, not the lower left of the box, so the box
    # is brought back to its corner after the turn.
    return f"""set inst [$block findInst {{{inst}}}]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient {orient}
set box [$inst getBBox]
lassign [$inst getLocation] origin_x origin_y
$inst setLocation [expr {{$origin_x + $x - [$box xMin] + {dx}}}] [expr {{$origin_y + $y - [$box yMin] + {dy}}}]
$inst setPlacementStatus FIRM"""


def wrong_layer_config(args, scratch, layer):
    path = os.path.join(scratch, "config_wrong_layer.mk")
    with open(path, "w") as handle:
        handle.write(f"include {os.path.abspath(args.config)}\nexport MAX_ROUTING_LAYER = {layer}\n")
    return path


def tile_cases(args, scratch, odb):
    wrong_layer = wrong_layer_config(args, scratch, "M7")
    moved = edit_copy(odb, scratch, "moved_pin", move_pin_tcl("feed_data[0]", "east"))
    broken = edit_copy(odb, scratch, "broken_chain", """foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}""")
    return [
        ("wrong top routing layer in a copy of the config", wrong_layer, args.results, args.odb, args.logs,
         "MAX_ROUTING_LAYER is M7"),
        ("feed_data[0] moved to the east edge", args.config, scratch, moved, args.logs,
         "port feed_data[0] is on the east edge"),
        ("one scan input disconnected", args.config, scratch, broken, args.logs, "scan inputs"),
    ]


def top_cases(args, scratch, odb):
    wrong_layer = wrong_layer_config(args, scratch, "M8")

    # Utilization outside the band in a copy of the floorplan metrics
    logs = os.path.join(scratch, "logs_high_utilization")
    os.makedirs(logs)
    with open(os.path.join(args.logs, "2_1_floorplan.json")) as handle:
        metrics = json.load(handle)
    metrics["floorplan__design__instance__utilization"] = 0.80
    with open(os.path.join(logs, "2_1_floorplan.json"), "w") as handle:
        json.dump(metrics, handle)

    # The row channel grows from 9.72 to 12 um when the top row moves up 2.28 um.
    raised = "\n".join(turn_tcl(f"u_tile_{n}", "MX", dy=2280) for n in range(4, 8))
    input_sram = "u_input_buffer/g_bank\\[0\\].g_half\\[0\\].u_ram/macro"
    mirrored_sram = "u_input_buffer/g_bank\\[1\\].g_half\\[1\\].u_ram/macro"
    table = "u_adaptation/u_table/macro"
    return [
        ("MAX_ROUTING_LAYER M8 in a copy of the config", wrong_layer, args.results, args.odb, args.logs,
         "MAX_ROUTING_LAYER is M8"),
        ("utilization of 80% in a copy of the metrics", args.config, args.results, args.odb, logs,
         "floorplan utilization 80.0% is outside"),
        ("u_tile_4 turned to R0 in the top row", args.config, scratch,
         edit_copy(odb, scratch, "tile_r0", turn_tcl("u_tile_4", "R0")), args.logs,
         "tile u_tile_4 in the top row is R0"),
        ("top row raised to a 12 um channel", args.config, scratch,
         edit_copy(odb, scratch, "wide_channel", raised), args.logs,
         "channel between the rows is 12.000 um"),
        ("west input SRAM turned to R0, pins on the die edge", args.config, scratch,
         edit_copy(odb, scratch, "sram_die_edge", turn_tcl(input_sram, "R0")), args.logs,
         "facing the die edge"),
        ("input SRAM mirrored to MX", args.config, scratch,
         edit_copy(odb, scratch, "sram_mx", turn_tcl(mirrored_sram, "MX")), args.logs,
         "pins off the M4 and M5 tracks"),
        ("adaptation table moved onto the south output SRAM", args.config, scratch,
         edit_copy(odb, scratch, "sram_overlap", turn_tcl(table, "R0", dy=9000)), args.logs,
         "overlap"),
        ("sample_data[0] moved to the east edge", args.config, scratch,
         edit_copy(odb, scratch, "moved_pin", move_pin_tcl("sample_data[0]", "east")), args.logs,
         "port sample_data[0] is on the east edge"),
        ("sample_data[1] redrawn on M5", args.config, scratch,
         edit_copy(odb, scratch, "pin_layer", redraw_pin_tcl("sample_data[1]", "[$box xMin]", "M5")), args.logs,
         "port sample_data[1] on the west edge is on M5, not M4"),
        ("ring_clk moved west over u_tile_1", args.config, scratch,
         edit_copy(odb, scratch, "ring_west", redraw_pin_tcl("ring_clk", 200016, "M5")), args.logs,
         "port ring_clk lies west of the tiles' east edge"),
        ("u_tile_0 and u_tile_1 swapped", args.config, scratch,
         edit_copy(odb, scratch, "tiles_swapped", turn_tcl("u_tile_0", "R0", dx=111456) + "\n"
                   + turn_tcl("u_tile_1", "R0", dx=-111456)), args.logs,
         "tile u_tile_1 stands where u_tile_0 belongs"),
        ("output SRAM left PLACED", args.config, scratch,
         edit_copy(odb, scratch, "sram_placed",
                   "[$block findInst {u_output_buffer/g_bank\\[1\\].u_ram/macro}] setPlacementStatus PLACED"),
         args.logs, "is PLACED, not fixed"),
        ("scan enable of one scan flop disconnected", args.config, scratch,
         edit_copy(odb, scratch, "no_scan_enable", """foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] disconnect
        break
    }
}"""), args.logs, "scan flops with no scan enable"),
        ("scan_in[0] of u_tile_1 disconnected", args.config, scratch,
         edit_copy(odb, scratch, "broken_chain", "[[$block findInst u_tile_1] findITerm {scan_in[0]}] disconnect"),
         args.logs, "feeds 0 scan inputs"),
    ]


def selftest(args):
    """Runs the check on the good input and on bad copies, each of which must fail."""
    scratch = os.path.abspath(args.scratch)
    shutil.rmtree(scratch, ignore_errors=True)
    os.makedirs(scratch)
    odb = os.path.abspath(os.path.join(args.results, args.odb))
    bad = tile_cases(args, scratch, odb) if args.level == "tile" else top_cases(args, scratch, odb)
    cases = [("good input", args.config, args.results, args.odb, args.logs, None)] + bad

    passed = failed = 0
    for label, config, results, case_odb, logs, expected in cases:
        if not os.path.exists(os.path.join(results, case_odb)):
            print(f"{label}: input {case_odb} was not written")
            failed += 1
            continue
        failures, notes = check(args.level, config, results, logs, case_odb, scratch)
        if expected is None:
            good = not failures
        else:
            good = any(expected in failure for failure in failures)
        report(f"{label}: check {'fails' if failures else 'passes'}", failures, [])
        print(f"  {'as expected' if good else 'NOT AS EXPECTED'}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--config", required=True, help="the level's ORFS config.mk")
    parser.add_argument("--results", required=True, help="ORFS results folder")
    parser.add_argument("--logs", required=True, help="ORFS logs folder (floorplan metrics)")
    parser.add_argument("--odb", default="3_place.odb", help="database in the results folder")
    parser.add_argument("--scratch", default=None, help="folder for facts and self-test inputs")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.scratch is None:
        args.scratch = os.path.join(args.results, "check_floorplan")

    if args.selftest:
        return 0 if selftest(args) else 1
    failures, notes = check(args.level, args.config, args.results, args.logs, args.odb, args.scratch)
    report(f"check_floorplan {args.level}", failures, notes)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
