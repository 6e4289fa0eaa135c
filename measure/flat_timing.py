#!/usr/bin/env python3
"""Flat static timing of the top with all eight tiles, against each level timed alone."""

import argparse
import os

from measure_lib import (Design, Unmeasured, Verdict, add_design_arguments, heading, level_of, load_session,
                         main_guard, number, signoff_figures)

CATEGORIES = ["inside a tile", "top only", "top to tile", "tile to top", "tile to tile", "from a port",
              "to a port"]


def category(start, end, tiles):
    first, last = level_of(start, tiles), level_of(end, tiles)
    if first == "port":
        return "from a port"
    if last == "port":
        return "to a port"
    if first == "top" and last == "top":
        return "top only"
    if first == "top":
        return "top to tile"
    if last == "top":
        return "tile to top"
    return "inside a tile" if first == last else "tile to tile"


def worst_by_category(paths, tiles):
    worst = {}
    for slack, start, end in paths:
        if slack == "none":
            continue
        name = category(start, end, tiles)
        value = float(slack)
        if name not in worst or value < worst[name][0]:
            worst[name] = (value, start, end)
    return worst


def show(value):
    return "n/a" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_design_arguments(parser)
    parser.add_argument("--modes", nargs="*", default=["func", "shift"])
    parser.add_argument("--agree-ps", type=float, default=15.0,
                        help="largest difference between flat timing and the top alone on paths across the tile edge")
    parser.add_argument("--setup-margin-ps", type=float, default=0.0, help="least setup slack that passes")
    parser.add_argument("--hold-margin-ps", type=float, default=0.0, help="least hold slack that passes")
    parser.add_argument("--paths", type=int, default=5, help="worst paths listed per session and check")
    parser.add_argument("--tile-report", help="the tile's sign-off report.json")
    parser.add_argument("--top-report", help="the top's sign-off report.json")
    args = parser.parse_args()

    verdict = Verdict("flat-timing")
    design = Design(args)
    print(f"flat-timing: mlse_top with every mlse_tile linked from its netlist, {design.describe()}")
    propagated = args.stage == "routed"
    print(f"clocks {'propagated' if propagated else 'ideal (no clock tree at this stage)'}, "
          f"constraints {os.path.relpath(args.top_sdc)} and, alone, {os.path.relpath(args.tile_sdc)}")
    print(f"limits: setup slack >= {args.setup_margin_ps:+.1f} ps, hold slack >= {args.hold_margin_ps:+.1f} ps "
          f"in every mode at every corner")

    missing = design.missing_inputs()
    if missing:
        for path in missing:
            verdict.fail(f"input missing: {path}")
        return verdict.finish("inputs missing, nothing timed")

    # Func sessions also dump clock arrivals, so that clock-tree can reuse them
    wanted = []
    for mode in args.modes:
        for corner in args.corners:
            for kind in ("flat", "tile", "top"):
                wanted.append((kind, mode, corner, propagated, propagated and mode == "func"))
    results = design.run_sessions(wanted)

    sessions = {}
    for key, result in results.items():
        if not result.endswith(".records"):
            verdict.fail(f"{key[0]} {key[1]} {key[2]}: {result}")
            continue
        try:
            sessions[key] = load_session(result)
        except Unmeasured as error:
            verdict.fail(f"{key[0]} {key[1]} {key[2]}: {error}")

    tile_figures = signoff_figures(args.tile_report)
    top_figures = signoff_figures(args.top_report)

    heading("Worst slack, ps (flat against each level alone)")
    print(f"{'mode':6} {'corner':6} {'check':6} {'flat WNS':>9} {'flat TNS':>10} {'tile alone':>10} "
          f"{'top alone':>10} {'tile signoff':>12} {'top signoff':>11}")
    for mode in args.modes:
        for corner in args.corners:
            flat = sessions.get(("flat", mode, corner, propagated, propagated and mode == "func"))
            tile = sessions.get(("tile", mode, corner, propagated, propagated and mode == "func"))
            top = sessions.get(("top", mode, corner, propagated, propagated and mode == "func"))
            for side, margin in (("setup", args.setup_margin_ps), ("hold", args.hold_margin_ps)):
                values = []
                for session in (flat, tile, top):
                    try:
                        values.append(number(session["slack"][side][0], f"{side} slack") if session else None)
                    except (Unmeasured, KeyError) as error:
                        verdict.fail(f"{mode} {corner} {side}: {error}")
                        values.append(None)
                tns = "n/a"
                if flat and side in flat["slack"]:
                    tns = flat["slack"][side][1]
                signoff = []
                for figures in (tile_figures, top_figures):
                    key = f"{side}_slack_{mode}_{corner}_ns"
                    signoff.append(f"{1000 * figures[key]:+.1f}" if figures and key in figures else "not read")
                print(f"{mode:6} {corner:6} {side:6} {show(values[0]):>9} {tns:>10} {show(values[1]):>10} "
                      f"{show(values[2]):>10} {signoff[0]:>12} {signoff[1]:>11}")
                if values[0] is not None:
                    verdict.judge(values[0] >= margin,
                                  f"flat {side} slack {values[0]:+.1f} ps at {mode} {corner}, limit {margin:+.1f} ps")
                elif flat is not None:
                    verdict.fail(f"flat {side} slack at {mode} {corner} not read")
    for label, figures, report in (("tile", tile_figures, args.tile_report), ("top", top_figures, args.top_report)):
        if figures is None:
            print(f"  note: no sign-off report of the {label} at {report}, so its columns say 'not read'")

    # Parasitic annotation of the flat sessions
    heading("Parasitics")
    for key, session in sorted(sessions.items()):
        unannotated, partial, loaded = session["annotation"]
        label = f"{key[0]} {key[1]} {key[2]}"
        if key[0] == "tile" or key[0] == "top":
            if design.parasitics == "estimate":
                print(f"  {label}: estimated from placement in the session")
                continue
        if not verdict.judge(loaded == "0" and unannotated != "unread",
                             f"{label}: {loaded} unannotated drivers with loads ({unannotated} in all, the rest "
                             f"drive no load)"):
            for name in session["unannotated"][:5]:
                print(f"       unannotated: {name}")
        if not verdict.judge(partial == "0", f"{label}: {partial} partially annotated drivers"):
            for name in session["partial"][:10]:
                print(f"       partially annotated: {name}")

    # Worst paths, and the worst of each kind against the level alone
    for mode in args.modes:
        for corner in args.corners:
            key = ("flat", mode, corner, propagated, propagated and mode == "func")
            flat = sessions.get(key)
            if not flat:
                continue
            tiles = flat["tiles"]
            if len(tiles) != 8:
                verdict.fail(f"{mode} {corner}: {len(tiles)} mlse_tile instances linked, not 8")
            for side in ("setup", "hold"):
                paths = flat["paths"][side]
                heading(f"{mode} {corner} {side}: worst {args.paths} of {len(paths)} flat paths read")
                if not paths:
                    verdict.fail(f"{mode} {corner} {side}: no path reported")
                    continue
                for slack, start, end in paths[:args.paths]:
                    print(f"  {slack:>9}  {start}  ->  {end}")
                worst = worst_by_category(paths, tiles)
                # The tile alone has no tile prefix, so its internal paths come out as "top only"
                alone = {}
                tile_alone = sessions.get(("tile",) + key[1:])
                top_alone = sessions.get(("top",) + key[1:])
                if tile_alone:
                    found = worst_by_category(tile_alone["paths"][side], [])
                    if "top only" in found:
                        alone["inside a tile"] = found["top only"][0]
                if top_alone:
                    found = worst_by_category(top_alone["paths"][side], tiles)
                    for name in ("top only", "top to tile", "tile to top"):
                        if name in found:
                            alone[name] = found[name][0]
                print(f"  worst by kind, among the {len(paths)} worst endpoints:")
                for name in CATEGORIES:
                    if name not in worst:
                        print(f"    {name:14} none among them")
                        continue
                    value, start, end = worst[name]
                    compare = ""
                    if name in alone:
                        compare = f", alone {alone[name]:+.1f} ps (flat {value - alone[name]:+.1f})"
                    print(f"    {name:14} {value:+.1f} ps{compare}: {start} -> {end}")

    # Paths across the tile edge, flat and in each level alone
    heading("Paths across the tile edge, worst slack in ps")
    print("  flat: through a tile pin; top alone: to or from the tile's timing view; tile alone: from its inputs "
          "or to its outputs, with the 754 ps budgets")
    print(f"  {'mode':6} {'corner':6} {'check':6} {'direction':10} {'flat':>9} {'top alone':>10} {'tile alone':>10}")
    for mode in args.modes:
        for corner in args.corners:
            key = (mode, corner, propagated, propagated and mode == "func")
            for side in ("setup", "hold"):
                for label, name in (("into", "into tiles"), ("out", "out of tiles")):
                    values = []
                    for kind in ("flat", "top", "tile"):
                        session = sessions.get((kind,) + key)
                        found = session["crossings"].get((label, side)) if session else None
                        values.append(found[0] if found else None)
                    flat = values[0]
                    if sessions.get(("flat",) + key) and flat is None:
                        verdict.fail(f"{mode} {corner} {side}: no flat path {name}")
                    print(f"  {mode:6} {corner:6} {side:6} {name:10} "
                          + " ".join(f"{value[0] if value else 'none':>9}" if index == 0 else
                                     f"{value[0] if value else 'none':>10}" for index, value in enumerate(values)))
                    if flat:
                        print(f"         flat worst: {flat[1]} -> {flat[2]}")
                    if flat and values[1]:
                        apart = float(flat[0]) - float(values[1][0])
                        verdict.judge(abs(apart) <= args.agree_ps,
                                      f"{mode} {corner} {side} {name}: flat and top alone {apart:+.1f} ps apart, "
                                      f"limit {args.agree_ps:g} ps")

    scope = "placed stage, estimated parasitics, ideal clocks" if args.stage == "placed" else "routed stage"
    return verdict.finish(scope)


if __name__ == "__main__":
    main_guard(main)
