#!/usr/bin/env python3
"""Repeaters along global-route detours (called by detour_buffers.tcl)

Only three horizontal bands of the top are free of tiles: the row channel
and the north and south margins. Where the row channel is full, the global
router takes a net down a column channel, along a margin and back up, and a
net whose placement estimate is 100 um long is routed over 300 to 400 um of
wire. Repair sizes and buffers such a net on its placement estimate, so the
detour stays unbuffered (top-s7: 232 pins over the slew limit, up to 1.39 ns
at SS, on nets routed that way).

This script reads the router's guides and the nets' pins, finds each net whose
routed length from its driver to a load exceeds the straight distance by more
than --extra um, and places repeaters along the routed path, one every --step
um of path, so that each new segment follows the detour on its own.

Input, --nets: one net a line, 'net driver_x driver_y load x y [load x y ...]'
(um; a load is an instance pin name). Output, --plan: one repeater a line,
'net buffer_name x y load [load ...]', in the order in which detour_buffers.tcl
inserts them (deepest first, so that every load named is still on the net).
--selftest checks the path search and the placement rule on two made-up nets
and fails on a bad input.
"""
import argparse
import collections
import sys


def read_guides(path):
    nets = {}
    name = None
    rects = []
    with open(path) as f:
        for raw in f:
            line = raw.strip()
            if not line:
                continue
            if line == "(":
                rects = []
            elif line == ")":
                nets[name] = rects
            else:
                parts = line.split()
                if len(parts) == 5:
                    rects.append(tuple(int(v) for v in parts[:4]) + (parts[4],))
                elif len(parts) == 1:
                    name = parts[0]
                else:
                    raise SystemExit(f"detour_plan: unparsed guide line: {line}")
    return nets


def gcell_size(nets):
    """The router's gcell edge (database units): the smallest guide box edge."""
    sizes = collections.Counter()
    for rects in nets.values():
        for x0, y0, x1, y1, _ in rects:
            sizes[x1 - x0] += 1
            sizes[y1 - y0] += 1
            if sum(sizes.values()) > 20000:
                break
    if not sizes:
        raise SystemExit("detour_plan: no guides")
    return min(s for s in sizes if s > 0)


def cells_of(rects, g):
    cells = set()
    for x0, y0, x1, y1, _ in rects:
        for gx in range(x0 // g, (x1 - 1) // g + 1):
            for gy in range(y0 // g, (y1 - 1) // g + 1):
                cells.add((gx, gy))
    return cells


def nearest(cells, x, y, g):
    c = (int(x // g), int(y // g))
    if c in cells:
        return c
    return min(cells, key=lambda k: abs(k[0] - c[0]) + abs(k[1] - c[1]))


def bfs(cells, start):
    parent = {start: None}
    dist = {start: 0}
    queue = collections.deque([start])
    while queue:
        c = queue.popleft()
        for n in ((c[0] + 1, c[1]), (c[0] - 1, c[1]), (c[0], c[1] + 1), (c[0], c[1] - 1)):
            if n in cells and n not in parent:
                parent[n] = c
                dist[n] = dist[c] + 1
                queue.append(n)
    return parent, dist


def plan_net(name, drv, loads, rects, g, dbu, step_um, extra_um, min_um):
    """Repeaters for one net: list of (cell, [loads]) deepest first, or []."""
    cells = cells_of(rects, g)
    if not cells:
        return []
    root = nearest(cells, drv[0] * dbu, drv[1] * dbu, g)
    parent, dist = bfs(cells, root)
    gum = g / dbu
    load_cell = {}
    detoured = False
    for pin, x, y in loads:
        c = nearest(cells, x * dbu, y * dbu, g)
        if c not in dist:
            return []          # guides not connected: leave the net alone
        load_cell[pin] = c
        path = dist[c] * gum
        straight = abs(x - drv[0]) + abs(y - drv[1])
        if path >= min_um and path - straight >= extra_um:
            detoured = True
    if not detoured:
        return []
    # The tree of paths from the driver to every load
    children = collections.defaultdict(list)
    on_tree = set()
    for c in load_cell.values():
        while c is not None and c not in on_tree:
            on_tree.add(c)
            p = parent[c]
            if p is not None:
                children[p].append(c)
            c = p
    loads_at = collections.defaultdict(list)
    for pin, c in load_cell.items():
        loads_at[c].append(pin)
    # Longest distance from each tree cell down to a load
    reach = {}
    order = sorted(on_tree, key=lambda c: -dist[c])
    for c in order:
        reach[c] = max([0] + [reach[k] + 1 for k in children[c]])
    step = max(1, int(round(step_um / gum)))
    tail = max(1, int(round(0.3 * step_um / gum)))
    # Walk down from the driver, a repeater where the distance from the last
    # one reaches the step, unless the rest to the farthest load is short
    repeaters = []          # (cell, depth)
    stack = [(root, 0)]
    while stack:
        c, since = stack.pop()
        if c != root and since >= step and reach[c] >= tail:
            repeaters.append(c)
            since = 0
        for k in children[c]:
            stack.append((k, since + 1))
    if not repeaters:
        return []
    marked = set(repeaters)
    # Each repeater drives the loads below it down to the next repeaters
    plan = []
    for r in sorted(repeaters, key=lambda c: -dist[c]):
        pins = []
        stack = [r]
        while stack:
            c = stack.pop()
            pins.extend(loads_at.get(c, []))
            for k in children[c]:
                if k in marked:
                    pins.append(("REPEATER", k))
                else:
                    stack.append(k)
        plan.append((r, pins))
    return plan


def run(guides, nets_file, out, step_um, extra_um, min_um, dbu, prefix):
    gnets = read_guides(guides)
    g = gcell_size(gnets)
    lines = []
    count_nets = 0
    with open(nets_file) as f:
        for raw in f:
            parts = raw.split()
            if not parts:
                continue
            if len(parts) < 6 or (len(parts) - 3) % 3:
                raise SystemExit(f"detour_plan: unparsed net line: {raw.strip()}")
            name = parts[0]
            drv = (float(parts[1]), float(parts[2]))
            loads = [(parts[i], float(parts[i + 1]), float(parts[i + 2])) for i in range(3, len(parts), 3)]
            if name not in gnets:
                continue
            plan = plan_net(name, drv, loads, gnets[name], g, dbu, step_um, extra_um, min_um)
            if not plan:
                continue
            count_nets += 1
            names = {}
            for i, (cell, _) in enumerate(plan):
                names[cell] = f"{prefix}{count_nets}_{i}"
            for cell, pins in plan:
                x = (cell[0] + 0.5) * g / dbu
                y = (cell[1] + 0.5) * g / dbu
                pin_names = [names[p[1]] + "/A" if isinstance(p, tuple) else p for p in pins]
                lines.append(f"{name} {names[cell]} {x:.3f} {y:.3f} " + " ".join(pin_names))
    with open(out, "w") as f:
        f.write("\n".join(lines) + ("\n" if lines else ""))
    print(f"detour_plan: {count_nets} nets, {len(lines)} repeaters, gcell {g / dbu:.3f} um")
    return count_nets, len(lines)


def selftest():
    import os
    import tempfile
    dbu = 1000
    d = tempfile.mkdtemp()
    # net a: driver at (0.2, 50), load at (101.2, 50), routed down to the
    # bottom, east and back up: 101 um straight, about 200 um routed
    # net b: the same pins routed straight
    g = 570
    guides = os.path.join(d, "g.guide")
    with open(guides, "w") as f:
        f.write("a\n(\n")
        f.write(f"0 0 {g} {88 * g} M3\n")
        f.write(f"0 0 {178 * g} {g} M2\n")
        f.write(f"{177 * g} 0 {178 * g} {88 * g} M3\n")
        f.write(")\nb\n(\n")
        f.write(f"0 {87 * g} {178 * g} {88 * g} M2\n")
        f.write(")\n")
    nets = os.path.join(d, "n.txt")
    with open(nets, "w") as f:
        f.write("a 0.2 50.0 u_load/D 101.2 50.0\n")
        f.write("b 0.2 50.0 u_load2/D 101.2 50.0\n")
    out = os.path.join(d, "p.txt")
    n, r = run(guides, nets, out, 80, 50, 100, dbu, "t")
    text = open(out).read().split("\n")
    ok = n == 1 and r >= 2 and all(line.startswith("a ") for line in text if line)
    # the deepest repeater drives the load, the first one drives the second
    ok = ok and "u_load/D" in text[0] and text[-2].endswith("/A")
    # a bad input: an unparsed net line must stop the script
    with open(nets, "w") as f:
        f.write("a 0.2 50.0 u_load/D 101.2\n")
    try:
        run(guides, nets, out, 80, 50, 100, dbu, "t")
        ok = False
        print("selftest: an unparsed net line was accepted")
    except SystemExit as e:
        print(f"selftest: bad input refused ({e})")
    print("detour_plan selftest:", "PASS" if ok else "FAIL")
    return 0 if ok else 1


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--guides")
    ap.add_argument("--nets")
    ap.add_argument("--plan")
    ap.add_argument("--step", type=float, default=80.0, help="um of routed path between repeaters")
    ap.add_argument("--extra", type=float, default=50.0, help="um of detour that marks a net")
    ap.add_argument("--min", type=float, default=100.0, help="um of routed path below which a net is left")
    ap.add_argument("--dbu", type=int, default=1000)
    ap.add_argument("--prefix", default="detour")
    ap.add_argument("--selftest", action="store_true")
    a = ap.parse_args()
    if a.selftest:
        return selftest()
    if not (a.guides and a.nets and a.plan):
        ap.error("--guides, --nets and --plan are needed")
    run(a.guides, a.nets, a.plan, a.step, a.extra, a.min, a.dbu, a.prefix)
    return 0


if __name__ == "__main__":
    sys.exit(main())
