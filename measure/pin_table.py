#!/usr/bin/env python3
"""Outline and pin tables of the integration notes, generated from the top's floorplan database."""

import argparse
import hashlib
import os
import re
import sys

MEASURE_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MEASURE_DIR)

EDGES = ("west", "east", "north", "south")
RECORD_FIELDS = {"dbu": 2, "die": 5, "core": 5, "routing": 5, "layer": 3, "master": 6, "inst": 8, "port": 4,
                 "box": 8, "supply": 6, "obstruction": 6}


# Reader, run inside openroad -python

def dump_facts(path, out):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"{path} holds no block")
    block = chip.getBlock()
    tech = db.getTech()
    lines = []

    def box_fields(box):
        return [str(box.xMin()), str(box.yMin()), str(box.xMax()), str(box.yMax())]

    def level_name(level):
        if level <= 0:
            return "none"
        layer = tech.findRoutingLayer(level)
        return layer.getName() if layer else "none"

    lines.append(["dbu", str(tech.getDbUnitsPerMicron())])
    lines.append(["die"] + box_fields(block.getDieArea()))
    lines.append(["core"] + box_fields(block.getCoreArea()))
    lines.append(["routing", level_name(block.getMinRoutingLayer()), level_name(block.getMaxRoutingLayer()),
                  level_name(block.getMinLayerForClock()), level_name(block.getMaxLayerForClock())])
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING":
            lines.append(["layer", layer.getName(), str(layer.getRoutingLevel())])

    # Macros and their abstracts
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        masters[master.getName()] = master
        lines.append(["inst", inst.getName().replace("\\", ""), master.getName(), inst.getOrient()]
                     + box_fields(inst.getBBox()))
    for name, master in sorted(masters.items()):
        blocked = sorted({box.getTechLayer().getName() for box in master.getObstructions()
                          if box.getTechLayer() and box.getTechLayer().getType() == "ROUTING"})
        signal, supply = set(), set()
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for shape in mpin.getGeometry():
                    if shape.getTechLayer():
                        kind = supply if mterm.getSigType() in ("POWER", "GROUND") else signal
                        kind.add(shape.getTechLayer().getName())
        lines.append(["master", name, str(master.getWidth()), str(master.getHeight()), ",".join(blocked),
                      ",".join(sorted(signal)) + ";" + ",".join(sorted(supply))])

    # Ports, one record for each shape of each pin
    for bterm in block.getBTerms():
        pins = bterm.getBPins()
        lines.append(["port", bterm.getName(), bterm.getSigType(), str(len(pins))])
        for index, pin in enumerate(pins):
            boxes = pin.getBoxes()
            if not boxes:
                lines.append(["box", bterm.getName(), str(index), "no box", "", "", "", ""])
            for box in boxes:
                layer = box.getTechLayer()
                lines.append(["box", bterm.getName(), str(index), layer.getName() if layer else "no layer"]
                             + box_fields(box))

    # Supply shapes by net and layer, vias left out
    for net in block.getNets():
        if not net.isSpecial():
            continue
        shapes = {}
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                width, length = sorted((wire.getDX(), wire.getDY()))
                shapes.setdefault(wire.getTechLayer().getName(), []).append((width, length))
        for layer, found in sorted(shapes.items()):
            widths = sorted({width for width, _ in found})
            lines.append(["supply", net.getName(), layer, str(len(found)), ",".join(map(str, widths)),
                          str(max(length for _, length in found))])

    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        lines.append(["obstruction", box.getTechLayer().getName()] + box_fields(box))

    lines.append(["end"])
    with open(out + ".tmp", "w") as handle:
        for fields in lines:
            handle.write("\t".join(fields) + "\n")
    os.replace(out + ".tmp", out)


def spoil(path, kind, out):
    """Writes a copy of the database with one fault, for the self-test."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    target = block.findBTerm("clk")
    if kind == "no_pins":
        for bterm in signals:
            for pin in list(bterm.getBPins()):
                odb.dbBPin.destroy(pin)
    elif kind == "no_box":
        for box in list(target.getBPins()[0].getBoxes()):
            odb.dbBox.destroy(box)
    elif kind == "inside":
        # clk leaves the south edge and moves 5 um into the die
        pin = target.getBPins()[0]
        box = pin.getBoxes()[0]
        layer, x0, y0, x1, y1 = box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()
        odb.dbBox.destroy(box)
        odb.dbBox.create(pin, layer, x0, y0 + 5000, x1, y1 + 5000)
    else:
        raise SystemExit(f"unknown fault {kind}")
    odb.write_db(db, out)
    print(f"integration-pins: wrote {out} with fault {kind}")


# Generator, run with the project's Python

def read_facts(path):
    from measure_lib import Unmeasured

    if not os.path.exists(path):
        raise Unmeasured(f"facts {path} were not written")
    records = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                ended = True
                continue
            if ended or fields[0] not in RECORD_FIELDS or len(fields) != RECORD_FIELDS[fields[0]]:
                raise Unmeasured(f"{path} line {number} is not understood: {line.strip()[:120]}")
            records.append(fields)
    if not ended:
        raise Unmeasured(f"{path} has no end record, so the reader stopped early")
    return records


class Facts:
    def __init__(self, records):
        self.layers = {}
        self.masters = {}
        self.insts = []
        self.ports = {}
        self.boxes = []
        self.supply = []
        self.obstructions = []
        self.routing = None
        for fields in records:
            key, values = fields[0], fields[1:]
            if key == "dbu":
                self.dbu = int(values[0])
            elif key in ("die", "core"):
                setattr(self, key, tuple(int(value) for value in values))
            elif key == "routing":
                self.routing = values
            elif key == "layer":
                self.layers[values[0]] = int(values[1])
            elif key == "master":
                name, width, height, blocked, pins = values
                signal, supply = pins.split(";")
                self.masters[name] = {"width": int(width), "height": int(height), "blocked": split(blocked),
                                      "signal": split(signal), "supply": split(supply)}
            elif key == "inst":
                name, master, orient = values[:3]
                self.insts.append({"name": name, "master": master, "orient": orient,
                                   "box": tuple(int(value) for value in values[3:])})
            elif key == "port":
                self.ports[values[0]] = {"type": values[1], "pins": int(values[2])}
            elif key == "box":
                name, index, layer = values[:3]
                box = None if layer == "no box" else tuple(int(value) for value in values[3:])
                self.boxes.append({"port": name, "pin": int(index), "layer": layer, "box": box})
            elif key == "supply":
                net, layer, count, widths, longest = values
                self.supply.append({"net": net, "layer": layer, "count": int(count),
                                    "widths": [int(width) for width in split(widths)], "longest": int(longest)})
            elif key == "obstruction":
                self.obstructions.append((values[0], tuple(int(value) for value in values[1:])))

    def um(self, value):
        """Microns with three decimals, four where a centre falls between grid points."""
        microns = value / self.dbu
        return f"{microns:.3f}" if abs(microns * 1000 - round(microns * 1000)) < 1e-6 else f"{microns:.4f}"

    def short(self, value):
        """Microns without trailing zeros, for sizes and positions in prose."""
        return f"{value / self.dbu:.4f}".rstrip("0").rstrip(".")

    def point(self, x, y):
        return f"({self.short(x)}, {self.short(y)})"

    def layer_range(self, names):
        names = sorted(set(names), key=lambda name: self.layers.get(name, 0))
        if not names:
            return "none"
        levels = [self.layers.get(name, 0) for name in names]
        if len(names) > 2 and levels == list(range(levels[0], levels[0] + len(levels))):
            return f"{names[0]} to {names[-1]}"
        return join_words(names)


def split(text):
    return [item for item in text.split(",") if item]


def join_words(items):
    items = list(items)
    if len(items) < 3:
        return " and ".join(items)
    return ", ".join(items[:-1]) + " and " + items[-1]


def edges_of(box, die):
    """The die edges that a pin shape touches, and whether it lies within the die."""
    x0, y0, x1, y1 = box
    touched = []
    if x0 == die[0]:
        touched.append("west")
    if x1 == die[2]:
        touched.append("east")
    if y1 == die[3]:
        touched.append("north")
    if y0 == die[1]:
        touched.append("south")
    return touched, within(box, die)


def bus_of(name):
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def bit_list(bits):
    """0, 1, 8, 9 or 16 to 18 for a run of three or more."""
    bits = sorted(bits)
    parts = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        if previous - start >= 2:
            parts.append(f"{start} to {previous}")
        else:
            parts.extend(str(value) for value in range(start, previous + 1))
        if bit is not None:
            start = previous = bit
    return ", ".join(parts)


def pin_rows(facts, verdict, gap):
    """Rows of port, bits, edge, layer and span; a bus is split by edge, layer and gaps along the edge."""
    signals = {name for name, port in facts.ports.items() if port["type"] not in ("POWER", "GROUND")}
    if not signals:
        verdict.fail("the database has no signal port")
        return []
    shapes = [entry for entry in facts.boxes if entry["port"] in signals]
    if not shapes:
        verdict.fail(f"the database has no pins on its {len(signals)} signal ports")
        return []
    without = sorted(name for name in signals if facts.ports[name]["pins"] == 0)
    for name in without:
        verdict.fail(f"port {name} has no pin")

    # Every shape on exactly one edge
    placed = []
    for entry in shapes:
        name = entry["port"]
        if entry["box"] is None:
            verdict.fail(f"port {name} has a pin with no box")
            continue
        if entry["layer"] == "no layer":
            verdict.fail(f"port {name} has a pin shape on no layer")
            continue
        x0, y0, x1, y1 = entry["box"]
        where = f"{facts.point(x0, y0)} to {facts.point(x1, y1)} um"
        touched, inside = edges_of(entry["box"], facts.die)
        if not inside:
            verdict.fail(f"port {name} has a pin reaching outside the die, {entry['layer']} at {where}")
            continue
        if not touched:
            verdict.fail(f"port {name} has a pin off every edge of the die, {entry['layer']} at {where}")
            continue
        if len(touched) > 1:
            verdict.fail(f"port {name} has a pin in a corner of the die, on the {join_words(touched)} edges, "
                         f"{entry['layer']} at {where}")
            continue
        edge = touched[0]
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        bus, bit = bus_of(name)
        placed.append({"bus": bus, "bit": bit, "edge": edge, "layer": entry["layer"], "along": along})

    widths = {}
    for name in signals:
        bus, _ = bus_of(name)
        widths[bus] = widths.get(bus, 0) + 1

    # Groups of one bus on one edge and layer, split where its pins lie apart
    groups = {}
    for pin in placed:
        groups.setdefault((pin["bus"], pin["edge"], pin["layer"]), []).append(pin)
    rows = []
    for (bus, edge, layer), pins in groups.items():
        pins.sort(key=lambda pin: pin["along"])
        runs = [[pins[0]]]
        for pin in pins[1:]:
            if pin["along"] - runs[-1][-1]["along"] > gap * facts.dbu:
                runs.append([])
            runs[-1].append(pin)
        for run in runs:
            bits = {pin["bit"] for pin in run}
            count = len(bits)
            text = str(count)
            if count != widths[bus] and None not in bits:
                text = f"{count} ({bit_list(bits)})"
            if len(run) != count:
                text += f", {len(run)} shapes"
            low, high = run[0]["along"], run[-1]["along"]
            span = facts.um(low) if low == high else f"{facts.um(low)} to {facts.um(high)}"
            rows.append((EDGES.index(edge), low, [f"``{bus}``", text, edge, layer, span]))
    return [row for _, _, row in sorted(rows, key=lambda item: (item[0], item[1]))]


def outline_rows(facts, verdict, pin_layers):
    die, core = facts.die, facts.core
    rows = [["die", f"{facts.short(die[2] - die[0])} x {facts.short(die[3] - die[1])} um, "
                    f"{facts.point(die[0], die[1])} to {facts.point(die[2], die[3])}"],
            ["core", f"{facts.point(core[0], core[1])} to {facts.point(core[2], core[3])} um"]]

    # Tiles by row and column
    tiles = [inst for inst in facts.insts if inst["master"] == "mlse_tile"]
    if not tiles:
        verdict.fail("the database has no instance of mlse_tile")
    else:
        master = facts.masters["mlse_tile"]
        rows.append(["tiles", f"{len(tiles)} instances of ``mlse_tile``, each {facts.short(master['width'])} x "
                              f"{facts.short(master['height'])} um"])
        by_row = {}
        for tile in tiles:
            by_row.setdefault((tile["box"][1], tile["orient"]), []).append(tile)
        for (y, orient), members in sorted(by_row.items()):
            names = [tile["name"] for tile in sorted(members, key=lambda tile: tile["box"][0])]
            rows.append([f"tile row, {orient}", f"south edge at y = {facts.short(y)} um, {join_words(names)}"])
        columns = sorted({tile["box"][0] for tile in tiles})
        rows.append(["tile columns", "west edges at x = " + ", ".join(facts.short(x) for x in columns) + " um"])

    # Layers
    if facts.routing is None or facts.routing[1] == "none":
        rows.append(["signal routing", "no routing layers recorded in the database"])
    else:
        low, high, clock_low, clock_high = facts.routing
        text = f"{low} to {high}"
        if clock_high != "none":
            text += f", clock nets {clock_low} to {clock_high}"
        rows.append(["signal routing", text])
    by_edge = {}
    for edge, layer in pin_layers:
        by_edge.setdefault(layer, []).append(edge)
    rows.append(["signal pins", ", ".join(f"{layer} on the {join_words(sorted(edges, key=EDGES.index))} "
                                          f"{'edge' if len(edges) == 1 else 'edges'}"
                                          for layer, edges in sorted(by_edge.items()))])
    supply_pins = []
    for name, port in sorted(facts.ports.items()):
        if port["type"] not in ("POWER", "GROUND"):
            continue
        shapes = [entry for entry in facts.boxes if entry["port"] == name and entry["box"]]
        layers = sorted({entry["layer"] for entry in shapes})
        widths = sorted({min(entry["box"][2] - entry["box"][0], entry["box"][3] - entry["box"][1])
                         for entry in shapes})
        supply_pins.append(f"``{name}`` {len(shapes)} on {join_words(layers) or 'no layer'}"
                           + (f", {' and '.join(facts.short(width) for width in widths)} um wide" if widths else ""))
    rows.append(["supply pins", "; ".join(supply_pins) if supply_pins else "none"])
    layers = {}
    for entry in facts.supply:
        found = layers.setdefault(entry["layer"], {"widths": set(), "longest": 0})
        found["widths"].update(entry["widths"])
        found["longest"] = max(found["longest"], entry["longest"])
    if layers:
        parts = []
        for layer in sorted(layers, key=lambda name: facts.layers.get(name, 0)):
            widths = " and ".join(facts.short(width) for width in sorted(layers[layer]["widths"]))
            # A layer whose shapes are all shorter than 1 um carries only the pads of via stacks
            note = " (via pads only)" if layers[layer]["longest"] < facts.dbu else ""
            parts.append(f"{layer} {widths}{note}")
        rows.append(["supply shapes, um wide", ", ".join(parts)])
    else:
        rows.append(["supply shapes, um wide", "none in the database"])

    # Abstracts and the top's own obstructions
    for name, master in sorted(facts.masters.items()):
        rows.append([f"``{name}`` abstract", f"blocks {facts.layer_range(master['blocked'])}, signal pins on "
                                             f"{facts.layer_range(master['signal'])}, supply pins on "
                                             f"{facts.layer_range(master['supply'])}"])
    if facts.obstructions:
        counts = {}
        for layer, _ in facts.obstructions:
            counts[layer] = counts.get(layer, 0) + 1
        inside = sum(1 for _, box in facts.obstructions
                     if any(within(box, tile["box"]) for tile in tiles))
        where = "every one inside a tile" if inside == len(facts.obstructions) else \
            f"{inside} inside a tile, {len(facts.obstructions) - inside} elsewhere"
        text = ", ".join(f"{count} on {layer}" for layer, count in
                         sorted(counts.items(), key=lambda item: facts.layers.get(item[0], 0)))
        if len(set(counts.values())) == 1 and len(counts) > 2:
            text = f"{next(iter(counts.values()))} on each of {facts.layer_range(counts)}"
        rows.append(["routing obstructions", f"{text}, {where}"])
    else:
        rows.append(["routing obstructions", "none"])
    return rows


def within(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


def macro_rows(facts):
    rows = []
    for inst in sorted(facts.insts, key=lambda inst: (inst["box"][0], inst["box"][1])):
        if inst["master"] == "mlse_tile":
            continue
        x0, y0, x1, y1 = inst["box"]
        rows.append([f"``{inst['name']}``", inst["master"], inst["orient"], facts.point(x0, y0),
                     facts.point(x1, y1)])
    return rows


def simple_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths))).rstrip()

    return [f".. table:: {title}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def shown_path(path):
    """The database's path from the build folder on, so that the fragment does not name one work tree."""
    absolute = os.path.abspath(path)
    marker = f"{os.sep}build{os.sep}"
    return "build" + os.sep + absolute.split(marker, 1)[1] if marker in absolute else absolute


def generate(args):
    from measure_lib import Unmeasured, Verdict, run_tool

    verdict = Verdict("integration-pins")
    if not args.run.strip():
        raise Unmeasured("no run name given (--run NAME, or MEASURE_PINS_RUN=NAME to make)")
    if not os.path.isfile(args.odb):
        raise Unmeasured(f"database {args.odb} is missing")
    print(f"integration-pins: outline and pins of {args.odb}, run {args.run}")

    os.makedirs(args.work, exist_ok=True)
    facts_path = os.path.join(args.work, "pin_facts.tsv")
    if os.path.exists(facts_path):
        os.remove(facts_path)
    run_tool(["openroad", "-python", "-no_init", "-threads", "1", os.path.abspath(__file__),
              "--read", os.path.abspath(args.odb), "--facts", facts_path], {},
             os.path.join(args.work, "pin_facts.log"), timeout=600)
    facts = Facts(read_facts(facts_path))
    for what in ("dbu", "die", "core"):
        if not hasattr(facts, what):
            raise Unmeasured(f"{facts_path} has no {what} record")

    pins = pin_rows(facts, verdict, args.group_gap_um)
    pin_layers = {(row[2], row[3]) for row in pins}
    outline = outline_rows(facts, verdict, pin_layers)
    macros = macro_rows(facts)
    if verdict.failures:
        return verdict.finish(f"{args.out} not written")

    with open(args.odb, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:12]
    lines = [f".. Generated by measure/pin_table.py (make integration-pins) from {shown_path(args.odb)} "
             f"of run {args.run}, sha256 {digest}. Do not edit.",
             "",
             ".. begin outline",
             ""]
    lines += simple_table(f"Outline of run {args.run}, um from the die's origin", ["item", "value"], outline)
    lines += simple_table(f"SRAMs of run {args.run}, box in um", ["instance", "master", "orient", "lower left",
                                                                  "upper right"], macros)
    lines += [".. end outline", "", ".. begin pins", ""]
    lines += simple_table(f"Signal pins of run {args.run}, span in um along the edge",
                          ["port", "bits", "edge", "layer", "span"], pins)
    lines += [".. end pins"]
    with open(args.out + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".tmp", args.out)

    # Summary for the log
    for row in outline:
        print(f"  {row[0]:24} {row[1]}")
    for row in macros:
        print(f"  {row[0]:52} {row[1]:16} {row[2]:3} {row[3]} {row[4]}")
    for row in pins:
        print(f"  {row[0]:20} {row[1]:28} {row[2]:6} {row[3]:3} {row[4]}")
    shapes = sum(1 for entry in facts.boxes if facts.ports[entry["port"]]["type"] not in ("POWER", "GROUND"))
    print(f"  {len(pins)} rows from {shapes} pin shapes of "
          f"{sum(1 for port in facts.ports.values() if port['type'] not in ('POWER', 'GROUND'))} signal ports")
    return verdict.finish(f"wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", help="the top's floorplan database")
    parser.add_argument("--run", help="name of the run that wrote the database")
    parser.add_argument("--out", help="reStructuredText fragment to write")
    parser.add_argument("--work", help="folder for the facts and the reader's log")
    parser.add_argument("--group-gap-um", type=float, default=10.0,
                        help="pins of one bus further apart than this along an edge get rows of their own")
    parser.add_argument("--read", help=argparse.SUPPRESS)
    parser.add_argument("--facts", help=argparse.SUPPRESS)
    parser.add_argument("--spoil", choices=("no_pins", "no_box", "inside"), help="write a bad copy of --odb")
    parser.add_argument("--copy", help="where --spoil writes its copy")
    args = parser.parse_args()

    # The reader roles run inside openroad, which takes any SystemExit as a failure
    if args.read:
        dump_facts(args.read, args.facts)
        return
    if args.spoil:
        if not args.odb or not args.copy:
            parser.error("--spoil needs --odb and --copy")
        spoil(args.odb, args.spoil, args.copy)
        return
    missing = [name for name in ("odb", "run", "out", "work") if getattr(args, name) is None]
    if missing:
        parser.error("needs " + ", ".join(f"--{name}" for name in missing))

    from measure_lib import Unmeasured
    try:
        status = generate(args)
    except Unmeasured as error:
        print(f"  FAIL {error}")
        print("integration-pins: FAIL, not measured")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
