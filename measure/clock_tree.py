#!/usr/bin/env python3
"""Clock insertion delay and skew of clk at each level and across the levels, at each corner."""

import argparse
import statistics

from measure_lib import (PERIOD_PS, Design, Unmeasured, Verdict, add_design_arguments, heading, level_of,
                         load_session, main_guard, number)


def midpoints(entries, what):
    """{pin: latency}, each midway between the early and the late arrival, as the port rule takes it."""
    found = {}
    for kind, pin, early, late in entries:
        if kind == what:
            found[pin] = (number(early, f"early arrival at {pin}") + number(late, f"late arrival at {pin}")) / 2
    return found


def summary(values):
    values = list(values)
    if not values:
        raise Unmeasured("no clock arrival to summarize")
    low, high = min(values), max(values)
    return {"count": len(values), "min": low, "max": high, "mean": statistics.fmean(values), "skew": high - low}


def line(label, stats):
    print(f"  {label:34} {stats['count']:>7} {stats['min']:>8.1f} {stats['max']:>8.1f} {stats['mean']:>8.1f} "
          f"{stats['skew']:>8.1f}")


def table_head():
    print(f"  {'':34} {'pins':>7} {'min':>8} {'max':>8} {'mean':>8} {'skew':>8}")


def instance(pin):
    return pin.rsplit("/", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_design_arguments(parser)
    parser.add_argument("--cross-limit-ps", type=float, default=74.0,
                        help="clock variation across the levels")
    parser.add_argument("--port-pct", type=float, default=5.0, help="port rule, share of the period")
    parser.add_argument("--port-ps", type=float, default=30.0, help="port rule, absolute")
    args = parser.parse_args()

    verdict = Verdict("clock-tree")
    design = Design(args)
    tolerance = max(args.port_pct / 100 * PERIOD_PS, args.port_ps)
    print(f"clock-tree: clk latency in func mode, {design.describe()}")
    print("  a register's latency is its clock arrival midway between the early and the late analysis")
    print(f"  judged: the clock variation across the levels on the paths between them, at most "
          f"{args.cross_limit_ps:g} ps (plan, Timing budgets)")
    print(f"  judged: registers on those paths, and each tile's mean, within {tolerance:.1f} ps of the flat mean "
          f"(port rule: {args.port_pct:g}% of {PERIOD_PS:g} ps or {args.port_ps:g} ps, the larger)")
    if args.stage == "placed":
        verdict.fail("the placed databases have no clock tree, so the figures below come from unbuffered clock "
                     "nets and mean nothing")

    missing = design.missing_inputs()
    if missing:
        for path in missing:
            verdict.fail(f"input missing: {path}")
        return verdict.finish("inputs missing, nothing timed")

    wanted = [(kind, "func", corner, True, True) for corner in args.corners for kind in ("tile", "top", "flat")]
    results = design.run_sessions(wanted)
    for corner in args.corners:
        try:
            sessions = {}
            for kind in ("tile", "top", "flat"):
                result = results[(kind, "func", corner, True, True)]
                if not result.endswith(".records"):
                    raise Unmeasured(f"{kind} session: {result}")
                sessions[kind] = load_session(result)
            judge_corner(corner, sessions, args, tolerance, verdict)
        except Unmeasured as error:
            verdict.fail(f"{corner}: {error}")

    return verdict.finish(f"{args.stage} stage")


def judge_corner(corner, sessions, args, tolerance, verdict):
    tile, top, flat = sessions["tile"], sessions["top"], sessions["flat"]
    tiles = flat["tiles"]
    if len(tiles) != 8:
        verdict.fail(f"{corner}: {len(tiles)} mlse_tile instances linked in the flat session, not 8")
    for kind, session in sessions.items():
        if session.get("falling"):
            print(f"  note: {session['falling']} registers of the {kind} session take the falling edge "
                  f"and are left out")

    heading(f"{corner}: each level alone, ps")
    table_head()
    tile_registers = midpoints(tile["latency"], "register")
    tile_stats = summary(tile_registers.values())
    line("tile registers (from tile clk)", tile_stats)
    top_registers = midpoints(top["latency"], "register")
    top_stats = summary(top_registers.values())
    line("top registers", top_stats)
    top_srams = midpoints(top["latency"], "sram")
    line("top SRAM clock pins", summary(top_srams.values()))
    top_tiles = midpoints(top["latency"], "tile")
    line("top tile clock pins", summary(top_tiles.values()))
    print("  reported, not judged: skew inside a level is judged by sign-off at that level")
    for pin, value in sorted(top_srams.items()):
        print(f"    SRAM {pin:60} {value:8.1f}  ({value - top_stats['mean']:+.1f} from the top registers' mean)")
    print(f"  each tile pin plus the tile's own mean latency ({tile_stats['mean']:.1f}):")
    for pin, value in sorted(top_tiles.items()):
        print(f"    {pin:40} {value:8.1f} + {tile_stats['mean']:.1f} = {value + tile_stats['mean']:8.1f}  "
              f"({value + tile_stats['mean'] - top_stats['mean']:+.1f} from the top registers' mean)")

    heading(f"{corner}: flat, from the top's clk port, ps")
    table_head()
    flat_registers = midpoints(flat["latency"], "register")
    by_level = {}
    for pin, value in flat_registers.items():
        by_level.setdefault(level_of(pin, tiles), {})[pin] = value
    if "top" not in by_level:
        raise Unmeasured("no top register in the flat session")
    all_stats = summary(flat_registers.values())
    line("every register", all_stats)
    top_flat = summary(by_level["top"].values())
    line("top registers", top_flat)
    for name in tiles:
        if name not in by_level:
            verdict.fail(f"{corner}: no register of {name} in the flat session")
            continue
        line(f"{name} registers", summary(by_level[name].values()))
    flat_srams = midpoints(flat["latency"], "sram")
    line("SRAM clock pins", summary(flat_srams.values()))
    entries = midpoints(flat["latency"], "tile")
    if flat["mean"] is not None:
        print(f"  mean arrival that the SDC's at_mean_arrival saw in the flat session: {flat['mean']:.1f}")
    print("  tile clock entry, flat, against the top alone (arrival at the first cells inside each tile):")
    for name in tiles:
        inside = [value for pin, value in entries.items() if pin.startswith(name + "/")]
        alone = [value for pin, value in top_tiles.items() if pin.startswith(name + "/")]
        if not inside:
            verdict.fail(f"{corner}: no clock entry of {name} in the flat session")
            continue
        combined = tile_stats["mean"] + (alone[0] if alone else float("nan"))
        flat_mean = statistics.fmean(by_level[name].values()) if name in by_level else float("nan")
        print(f"    {name:10} entry {min(inside):8.1f}, top alone {alone[0] if alone else float('nan'):8.1f}; "
              f"registers: flat mean {flat_mean:8.1f}, top pin plus tile alone {combined:8.1f}")

    heading(f"{corner}: judged")
    for name in tiles:
        if name in by_level:
            offset = statistics.fmean(by_level[name].values()) - top_flat["mean"]
            verdict.judge(abs(offset) <= tolerance, f"{name} mean latency {offset:+.1f} ps from the top "
                                                    f"registers' mean, limit {tolerance:.1f}")

    # Registers on the paths between the levels
    ends = {"top": {}, "tile": {}}
    for direction, cell, ref in flat["edges"]:
        level = level_of(cell, tiles)
        side = "top" if direction in ("drives_tile", "from_tile") else "tile"
        if level == "port" or (side == "top") != (level == "top"):
            continue
        pins = [pin for pin in flat_registers if instance(pin) == cell]
        pins += [pin for pin in flat_srams if instance(pin) == cell]
        if not pins:
            if ref.startswith("fakeram") or ref.startswith(("SDF", "DFF", "ICG")):
                verdict.fail(f"{corner}: no clock arrival for {cell} ({ref}) on a path between the levels")
            continue
        for pin in pins:
            ends[side][pin] = flat_registers.get(pin, flat_srams.get(pin))
    if not ends["top"] or not ends["tile"]:
        raise Unmeasured(f"registers between the levels not found (top {len(ends['top'])}, "
                         f"tile {len(ends['tile'])})")
    top_ends, tile_ends = summary(ends["top"].values()), summary(ends["tile"].values())
    table_head()
    line("top registers on tile paths", top_ends)
    line("tile registers on the tile edge", tile_ends)
    cross = max(top_ends["max"] - tile_ends["min"], tile_ends["max"] - top_ends["min"])
    verdict.judge(cross <= args.cross_limit_ps, f"clock variation across the levels {cross:.1f} ps "
                                                f"(top {top_ends['min']:.1f} to {top_ends['max']:.1f}, tile edge "
                                                f"{tile_ends['min']:.1f} to {tile_ends['max']:.1f}), limit "
                                                f"{args.cross_limit_ps:g}")
    outside = {pin: value for side in ends.values() for pin, value in side.items()
               if abs(value - all_stats["mean"]) > tolerance}
    verdict.judge(not outside, f"{len(outside)} of {len(ends['top']) + len(ends['tile'])} registers between the "
                               f"levels lie over {tolerance:.1f} ps from the flat mean {all_stats['mean']:.1f}")
    for pin, value in sorted(outside.items(), key=lambda item: -abs(item[1] - all_stats["mean"]))[:5]:
        print(f"       {pin} {value:.1f} ({value - all_stats['mean']:+.1f})")


if __name__ == "__main__":
    main_guard(main)
