===============
Tile placement
===============

The tile is taken through detailed placement with ``make tile-place`` and
timed at SS by ``make -f flow/flow.mk tile-place-timing``
(``flow/tile/place_timing.tcl``: the placed database, the SS LVT and SLVT
libraries, ``constraints/mlse_tile.sdc`` in ``func``, placement parasitics).

tile-p1: scan enable on a port budget
=====================================

The first placed run missed by 25.8 ps, and before that ``scan_en`` failed at
-93 ps through its buffer tree, because it had the 754 ps input budget of the
functional ports. ``scan_en`` only changes at the 10 ns shift clock, so the
flow setting of the SDC gives it no input delay. ABC also mapped about 30% of
the cells to SLVT (25.7% after placement, over the limit of a quarter), since
it sees both flavours at the same area.

tile-p2 and tile-p3: Vt recovery
================================

A hook after detailed placement (``flow/tile/post_detail_place.tcl``) returns
every cell on a path with positive slack to LVT without changing footprints.

=========================  ===========  ===========  ===========
figure                     tile-p1      tile-p2      tile-p3
=========================  ===========  ===========  ===========
survivor depth             16           16           12
worst setup slack, ps      -25.8        +15.8        +34.1
TNS, ps                    not kept     0.0          0.0
hold, ideal clocks, ps     not kept     +5.1         +5.1
SLVT share                 25.7%        22.6%        22.9%
core, um                   99.36        99.36        99.36
=========================  ===========  ===========  ===========

In tile-p2 every worst path is in branch-metric stage 1, from
``g_engine[1].u_engine/y1_q[4]`` to ``g_bm_p[0].g_bm_c[2].u_bm/square_q[13]``
(19 gates after an inverter and a buffer). The worst add-compare-select paths
of tile-p3, from ``make tile-acs-report`` (``flow/tile/acs_report.tcl``, the
worst path into the path-metric registers of each engine):

======  ========  ======  ====  =====  ===========================================
engine  slack ps  depth   LVT   SLVT   startpoint
======  ========  ======  ====  =====  ===========================================
0       +115.6    13      13    0      branch metric ``g_bm_p[2].g_bm_c[0]``
1       +35.7     10      9     1      symbol-0 clear ``first3_q``
======  ========  ======  ====  =====  ===========================================

The placer keeps each engine's add-compare-select on the east side and
spreads the branch metrics of both engines over the west half. Regions that
split the core into a north and a south engine stopped global placement
(GPL-0301), because they left the statistics file and the repair buffers no
room, so the engines are not stacked as the plan shows.

tile-c1: first clock tree (not converged)
=========================================

One clock-tree run on an earlier RTL snapshot gave -62.8 ps on input ports
after hold repair had inserted 5,030 buffers, 1,601 of them ending at scan
inputs and 563 at functional D pins. ``feed_load[1]`` had nine hold buffers and
still 57 ps of hold slack at the fast corner, so the repair overshoots on port
paths once the SDC is sourced again with a reference pin. This run is not
taken further; the hold repair of port paths is the first work at the clock
tree.
