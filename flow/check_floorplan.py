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
    # The top's floorplan is not settled: its pin sides, halo and utilization
    # band are left out until it is.
    "top": {
        "utilization_pct": None,
        "max_routing_layer": "M7",
        "min_routing_layers": ("M1", "M2"),
        "supply_top_layer": "M9",
        "sides": [],
        "north_share": {},
        "chains": [(f"scan_in[{n}]", f"scan_out[{n}]", "clk") for n in range(19)]
        + [("scan_in[19]", "scan_out[19]", "ring_clk")],
        # (master pattern, row, orientation); rows split at the core's middle
        "macros": [
            ("fakeram*", "bottom", "R0"),
            ("fakeram*", "top", "MX"),
            ("mlse_tile", "bottom", "R0"),
            ("mlse_tile", "top", "MX"),
        ],
        "macro_pins_face_core": ["fakeram*"],
        "halo_um": None,
        "synchronizers": ["*acknowledge_sync/*", "*request_sync/*", "*u_core_reset/*", "*_reset_*sync/*"],
    },
}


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
    for scan_in, scan_out, clock in target["chains"]:
        if scan_in not in ports or scan_out not in ports:
            failures.append(f"chain {scan_in} -> {scan_out}: port missing")
            continue
        out_port = ports[scan_out]
        end_nets = {out_port["net"]}
        if out_port["driver"] and re.match(r"(BUF|HB)", out_port["driver"]):
            end_nets.add(out_port["driver_input"])
        net = ports[scan_in]["net"]
        length = 0
        while net not in end_nets or loads.get(net):
            following = loads.get(net, [])
            if len(following) != 1:
                failures.append(f"chain {scan_in} -> {scan_out}: net {net} feeds {len(following)} scan inputs")
                break
            kind, name, *rest = following[0]
            if kind == "macro":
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
            if length == 0 and not any(kind == "macro" for kind, *_ in loads.get(ports[scan_in]["net"], [])):
                failures.append(f"chain {scan_in} -> {scan_out} holds no flop")
            notes.append(f"chain {scan_in} -> {scan_out} on {clock}: {length} flops")
            last = [name for name, chain in seen.items() if chain == scan_in]
            for pattern in target["synchronizers"]:
                if last and fnmatch.fnmatchcase(last[-1], pattern):
                    failures.append(f"chain {scan_in} ends on synchronizer stage {last[-1]}")
    unchained = sorted(set(scan) - set(seen))
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, such as {unescape(unchained[0])}")
    plain = [name for name, flop in flops.items() if not flop["scan"]
             and not any(fnmatch.fnmatchcase(name, pattern) for pattern in target["synchronizers"])]
    if plain:
        failures.append(f"{len(plain)} flops are not scan flops, such as {unescape(plain[0])}")

    return failures, notes


def report(label, failures, notes):
    for note in notes:
        print(f"  {note}")
    for failure in failures:
        print(f"  FAIL {failure}")
    print(f"{label}: {'pass' if not failures else 'fail'}")


def selftest(args):
    """Runs the check on the good input and on bad copies, each of which must fail."""
    scratch = args.scratch
    shutil.rmtree(scratch, ignore_errors=True)
    os.makedirs(scratch)
    odb = os.path.join(args.results, args.odb)

    wrong_layer = os.path.join(scratch, "config_wrong_layer.mk")
    with open(wrong_layer, "w") as handle:
        handle.write(f"include {os.path.abspath(args.config)}\nexport MAX_ROUTING_LAYER = M7\n")

    script = os.path.join(scratch, "moved_pin.tcl")
    with open(script, "w") as handle:
        handle.write(f"""read_db {odb}
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm {{feed_data[0]}}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {{[$box yMax] - [$box yMin]}}]
set width [expr {{[$box xMax] - [$box xMin]}}]
set y [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {{[$die xMax] - $width}}] $y [$die xMax] [expr {{$y + $height}}]
write_db {scratch}/moved_pin.odb
""")
    with open(os.path.join(scratch, "broken_chain.tcl"), "w") as handle:
        handle.write(f"""read_db {odb}
set block [ord::get_db_block]
foreach inst [$block getInsts] {{
    if {{[string match SDFH* [[$inst getMaster] getName]]}} {{
        [$inst findITerm SI] disconnect
        break
    }}
}}
write_db {scratch}/broken_chain.odb
""")
    for tcl in ("moved_pin.tcl", "broken_chain.tcl"):
        subprocess.run(["openroad", "-exit", "-no_init", os.path.join(scratch, tcl)],
                       check=False, capture_output=True, text=True)

    cases = [
        ("good input", args.config, args.results, args.odb, None),
        ("wrong top routing layer in a copy of the config", wrong_layer, args.results, args.odb,
         "MAX_ROUTING_LAYER is M7"),
        ("feed_data[0] moved to the east edge", args.config, scratch, "moved_pin.odb",
         "port feed_data[0] is on the east edge"),
        ("one scan input disconnected", args.config, scratch, "broken_chain.odb", "scan inputs"),
    ]
    passed = failed = 0
    for label, config, results, case_odb, expected in cases:
        if not os.path.exists(os.path.join(results, case_odb)):
            print(f"{label}: input {case_odb} was not written")
            failed += 1
            continue
        failures, notes = check(args.level, config, results, args.logs, case_odb, scratch)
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
