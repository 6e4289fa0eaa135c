#!/usr/bin/env python3
"""Sizes, utilization and channels of the tile and the top, measured in their databases."""

import argparse
import fnmatch
import os
import sys

from measure_lib import ROOT, Verdict, heading, main_guard, odb_facts, physical_kind

sys.path.insert(0, os.path.join(ROOT, "flow"))
from check_floorplan import LEVELS  # noqa: E402

# Die sizes that the plan gives (section Floorplan), reported beside the databases' and not judged
PLAN_TILE_DIE_UM = (103.68, 95.04)
PLAN_TOP_DIE_UM = (551.88, 217.08)

# The outline target of the top, width over height
TOP_ASPECT = (2.4, 2.6)


def um(value, facts):
    return value / facts["dbu"]


def size(box, facts):
    return um(box[2] - box[0], facts), um(box[3] - box[1], facts)


def areas(facts):
    """Cell area without physical-only cells, physical-only area and macro area, in um2."""
    cells = physical = macros = 0.0
    scale = facts["dbu"] ** 2
    for name, master in facts["masters"].items():
        area = master["count"] * master["width"] * master["height"] / scale
        if master["block"]:
            macros += area
        elif physical_kind(name, master):
            physical += area
        else:
            cells += area
    return cells, physical, macros


def outline(label, facts, verdict):
    die_w, die_h = size(facts["die"], facts)
    core_w, core_h = size(facts["core"], facts)
    print(f"  {label} die {die_w:.3f} x {die_h:.3f} um, core {core_w:.3f} x {core_h:.3f} um")
    if facts["unplaced"]:
        verdict.fail(f"{label}: {facts['unplaced']} instances are not placed")
    cells, physical, macros = areas(facts)
    core = core_w * core_h
    free = core - macros
    print(f"  {label} cells {cells:.1f} um2, fill, taps and decaps {physical:.1f} um2, macros {macros:.1f} um2, "
          f"rows {facts['row_area'] / facts['dbu'] ** 2:.1f} um2")
    print(f"  {label} utilization: cells over core {100 * cells / core:.1f}%, with fill {100 * (cells + physical) / core:.1f}%"
          + (f", cells and macros over core {100 * (cells + macros) / core:.1f}%, "
             f"cells over core less macros {100 * cells / free:.1f}%" if macros else ""))
    return die_w, die_h


def plan_match(plan, width, height):
    if abs(plan[0] - width) < 0.0005 and abs(plan[1] - height) < 0.0005:
        return "the database's size"
    return f"the database differs by {width - plan[0]:+.3f} x {height - plan[1]:+.3f} um"


def gap(a, b):
    """Clear distance between two boxes along x and along y (negative where they overlap)."""
    return max(a[0], b[0]) - min(a[2], b[2]), max(a[1], b[1]) - min(a[3], b[3])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--stage", choices=("placed", "routed"), required=True)
    parser.add_argument("--channel-max-um", type=float, default=LEVELS["top"]["tile"]["channel_max_um"],
                        help="widest channel between tiles")
    parser.add_argument("--aspect", type=float, nargs=2, default=TOP_ASPECT, metavar=("MIN", "MAX"),
                        help="the top's width over height")
    args = parser.parse_args()

    verdict = Verdict("floorplan-metrics")
    rule = LEVELS["top"]["tile"]
    print(f"floorplan-metrics: {args.stage} databases")
    print(f"  tile {os.path.relpath(args.tile_odb)}")
    print(f"  top  {os.path.relpath(args.top_odb)}")
    print(f"  limits: channels between tiles above 0 and at most {args.channel_max_um:g} um; "
          f"no top signal wire on M1 to M6 over a tile (routed only)")

    scratch = os.path.join(args.work, "facts")
    tile = odb_facts(args.tile_odb, scratch)
    top = odb_facts(args.top_odb, scratch, over=rule["master"])

    heading("Tile")
    tile_w, tile_h = outline("tile", tile, verdict)
    centre, width = LEVELS["tile"]["utilization_pct"]
    print(f"  the plan gives the tile a die of {PLAN_TILE_DIE_UM[0]:g} x {PLAN_TILE_DIE_UM[1]:g} um at a start of "
          f"{centre:g}% ({plan_match(PLAN_TILE_DIE_UM, tile_w, tile_h)}); the start is judged at the floorplan "
          f"by flow/check_floorplan.py")

    heading("Top")
    die_w, die_h = outline("top", top, verdict)
    verdict.judge(args.aspect[0] <= die_w / die_h <= args.aspect[1],
                  f"aspect {die_w / die_h:.2f}:1, target {args.aspect[0]:g} to {args.aspect[1]:g}:1 (about 2.5:1); "
                  f"the plan gives {PLAN_TOP_DIE_UM[0]:g} x {PLAN_TOP_DIE_UM[1]:g} um "
                  f"({plan_match(PLAN_TOP_DIE_UM, die_w, die_h)})")

    # Tiles in rows and columns
    tiles = [block for block in top["blocks"] if block["master"] == rule["master"]]
    srams = [block for block in top["blocks"]
             if fnmatch.fnmatchcase(block["master"], LEVELS["top"]["srams"]["masters"])]
    rows = {}
    for block in tiles:
        rows.setdefault(block["box"][1], []).append(block)
    ordered = [sorted(rows[y], key=lambda block: block["box"][0]) for y in sorted(rows)]
    shape = [len(row) for row in ordered]
    verdict.judge(shape == [rule["columns"]] * 2, f"tiles stand in rows of {shape}, the plan's two rows of "
                                                  f"{rule['columns']}")

    heading("Channels, um")
    channels = []
    for number, row in enumerate(ordered):
        for west, east in zip(row, row[1:]):
            channels.append((f"row {number}: {west['name']} | {east['name']}", um(east["box"][0] - west["box"][2], top)))
    for low, high in zip(ordered, ordered[1:]):
        for a, b in zip(low, high):
            channels.append((f"rows: {a['name']} / {b['name']}", um(b["box"][1] - a["box"][3], top)))
    for label, value in channels:
        verdict.judge(0 < value <= args.channel_max_um, f"{label:40} {value:8.3f}")
    if not channels:
        verdict.fail("no channel between tiles was found")

    print("  tiles to SRAMs and to the edges (the plan gives no limit for these; reported):")
    for sram in sorted(srams, key=lambda block: block["box"][0]):
        nearest = min(tiles, key=lambda block: max(gap(block["box"], sram["box"])), default=None)
        if nearest is None:
            continue
        dx, dy = gap(nearest["box"], sram["box"])
        print(f"    {sram['name']:52} {sram['master']:16} to {nearest['name']}: "
              f"{um(max(dx, dy), top):8.3f}")
        if max(dx, dy) <= 0:
            verdict.fail(f"SRAM {sram['name']} overlaps {nearest['name']}")
    if tiles:
        die, core = top["die"], top["core"]
        edges = {
            "south die edge": min(block["box"][1] for block in tiles) - die[1],
            "north die edge": die[3] - max(block["box"][3] for block in tiles),
            "south core edge": min(block["box"][1] for block in tiles) - core[1],
            "north core edge": core[3] - max(block["box"][3] for block in tiles),
        }
        for label, value in edges.items():
            print(f"    tiles to the {label:42} {um(value, top):8.3f}")

    heading("Top signal wires over the tiles")
    if top["wired_nets"] == 0:
        if args.stage == "routed":
            verdict.fail("the routed top database has no signal wire")
        else:
            print("  not measured: the placed database has no wires; this runs on the routed database")
    else:
        depths = ", ".join(f"{um(depth, top):.3f}" for _, depth in top["pin_depth"][:1])
        print(f"  {top['wired_nets']} wired signal nets read; each tile's box less its pin depth ({depths} um)")
        if not verdict.judge(top["over_count"] == 0, f"{top['over_count']} wire segments or vias on M1 to M6 "
                                                      f"over a tile"):
            for name, net, layer, *box in top["over"][:10]:
                print(f"       {name} {layer} {net} at ({um(box[0], top):.3f}, {um(box[1], top):.3f}) to "
                      f"({um(box[2], top):.3f}, {um(box[3], top):.3f})")

    return verdict.finish(f"{args.stage} stage")


if __name__ == "__main__":
    main_guard(main)
