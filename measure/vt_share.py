#!/usr/bin/env python3
"""SLVT share of the cells of the tile, of the top's own cells and of the whole chip."""

import argparse
import os

from measure_lib import Verdict, heading, main_guard, odb_facts, physical_kind, vt_of

# Cell estimates of the plan's size table, reported beside the counts
PLAN_CELLS = {"tile": 25000, "top": 12000, "chip": 212000}


def count(facts, verdict, label):
    counted = {"LVT": 0, "RVT": 0, "SLVT": 0, "SRAM": 0}
    left_out = {}
    macros = {}
    for name, master in facts["masters"].items():
        number = master["count"]
        if master["block"]:
            macros[name] = macros.get(name, 0) + number
            continue
        kind = physical_kind(name, master)
        if kind:
            left_out[kind] = left_out.get(kind, 0) + number
            continue
        vt = vt_of(name)
        if vt is None:
            verdict.fail(f"{label}: master {name} ({number} cells) has no Vt suffix that is understood")
            continue
        counted[vt] += number
    return counted, left_out, macros


def row(label, counted, left_out):
    total = sum(counted.values())
    share = 100.0 * counted["SLVT"] / total if total else float("nan")
    physical = ", ".join(f"{kind} {number}" for kind, number in sorted(left_out.items())) or "none"
    print(f"{label:24} {total:>8} {counted['LVT']:>8} {counted['RVT']:>6} {counted['SLVT']:>8} "
          f"{share:>7.2f}%   {physical}")
    return total, share


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit-pct", type=float, default=25.0, help="largest SLVT share of cells")
    args = parser.parse_args()

    verdict = Verdict("vt-share")
    print(f"vt-share: SLVT cells over all counted cells, at most {args.limit_pct:g}% at each level and for the chip")
    print(f"  tile {os.path.relpath(args.tile_odb)}")
    print(f"  top  {os.path.relpath(args.top_odb)}")
    print("  counted: every standard-cell instance (logic, flops, clock gates, buffers, tie cells);")
    print("  left out: fill, taps, decaps and end caps (by LEF class or name), and the macros, listed apart")

    tile = odb_facts(args.tile_odb, os.path.join(args.work, "facts"))
    top = odb_facts(args.top_odb, os.path.join(args.work, "facts"))
    tile_counted, tile_out, tile_macros = count(tile, verdict, "tile")
    top_counted, top_out, top_macros = count(top, verdict, "top")
    if tile_macros:
        verdict.fail(f"tile database holds macros {tile_macros}, which the plan does not")
    copies = top_macros.get("mlse_tile", 0)
    if copies != 8:
        verdict.fail(f"top database holds {copies} mlse_tile instances, not 8")
    chip_counted = {vt: copies * tile_counted[vt] + top_counted[vt] for vt in tile_counted}
    chip_out = {kind: copies * tile_out.get(kind, 0) + top_out.get(kind, 0)
                for kind in set(tile_out) | set(top_out)}

    heading("Cells by Vt")
    print(f"{'level':24} {'cells':>8} {'LVT':>8} {'RVT':>6} {'SLVT':>8} {'SLVT':>8}   left out")
    shares = {}
    for label, key, counted, left_out in (("tile", "tile", tile_counted, tile_out),
                                          ("top, own cells", "top", top_counted, top_out),
                                          (f"chip, {copies} tiles and top", "chip", chip_counted, chip_out)):
        shares[key] = row(label, counted, left_out)
    if top_counted["SRAM"] or tile_counted["SRAM"]:
        print(f"  SRAM-Vt cells counted: tile {tile_counted['SRAM']}, top {top_counted['SRAM']}")
    print("  macros in the top: " + ", ".join(f"{name} {number}" for name, number in sorted(top_macros.items())))

    heading("Judged")
    for key, label in (("tile", "tile"), ("top", "top's own cells"), ("chip", "whole chip")):
        total, share = shares[key]
        if total == 0:
            verdict.fail(f"{label}: no cell counted")
            continue
        verdict.judge(share <= args.limit_pct, f"{label}: SLVT {share:.2f}% of {total} cells, "
                                               f"limit {args.limit_pct:g}%")

    heading("Cell counts against the plan's estimates (reported, not judged)")
    for key, label in (("tile", "tile"), ("top", "top's own cells"), ("chip", "whole chip")):
        total = shares[key][0]
        print(f"  {label:16} {total:>8} cells, estimate {PLAN_CELLS[key]:,} ({total / PLAN_CELLS[key]:.2f} times)")

    return verdict.finish()


if __name__ == "__main__":
    main_guard(main)
