===========================
Tile clock tree and routing
===========================

The tile is taken from its placement (tile-p3) through the clock tree,
routing and the GDS with ``make -f flow/flow.mk tile-final``. The stages from
the clock tree on read ``flow/tile/config_route.mk``. All runs use 8 threads.

tile-c2: clock tree and hold repair
===================================

The first tree (tile-c1) missed by 62.8 ps after 5,030 hold buffers. Two
things were changed for tile-c2. The platform estimates clock wires at
51 ohm/um, which is the M1 and M2 figure, while the tree is routed on M4 and
M5, so ``flow/common/set_rc.tcl`` estimates clock wires on M5. The tree is
built of ``BUFx12`` only. The tree then has three or four buffers on every
path, and the repair after it needed far less::

   [INFO CTS-0018]     Created 341 clock buffers.
   [INFO RSZ-0032] Inserted 2410 hold buffers.
   worst slack max 13.12
   worst slack min 9.94

Most hold buffers sit in front of scan inputs, where a chain link joins two
flops that are neighbours on the die but not on the tree. The rest are on
the input ports (``feed_data_q``, ``tbl_index_q``), whose hold budget is 0 ps
from the mean arrival.

tile-r1: routing and GDS
========================

Global routing had no overflow (M2 at 43.6%, M3 at 36.2%, M4 at 12.7% of
their capacity). The repair at global routing resized two cells for setup
(-10.1 ps to +5.2 ps) and added 101 hold buffers. Detailed routing ended with
no violation after 31 minutes in up to 15 GB::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

tile-s1: the whole sign-off run
===============================

``signoff run signoff/mlse_tile.toml -j 8`` on the routed tile: 24 checks
passed. Three failed:

* ``gatesim``: from the all-ones start, the adaptation's assertion
  ``one_report_per_frame`` fired at the first clock edge. The bench held both
  resets low from time 0, which gives no falling edge, so a core reset
  synchronizer whose flops start at 1 stayed released until the first clock
  edge and the assertion was judged before the reset had acted. The bench now
  drops both resets 100 ps in.
* ``mutants``: 25 of 30 (bar 26) with the single run ``workload``. The tile's
  bench now takes five runs (``workload``, ``settings``, ``extremes``,
  ``start_state``, ``core_reset``).
* ``record``: the run was not recorded.

With both fixes, tile-gm (``--only lock,design,bench,gatesim,mutants``)
passed gate-level simulation in all ten runs (five runs on the synthesized and
on the routed netlist, from three random starts and all ones) and mutants at
27 of 30 and 19 of 20. A new case (``ties``, inside ``start_state``) then
caught two of the four survivors, and the other two are argued in the
testbench's Known survivors.

tile-s3: signed off
===================

``signoff run signoff/mlse_tile.toml -j 4 --record`` on the same routed tile,
with the bench fixes and the ``ties`` case::

   SIGNOFF PASS mlse_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv``. (tile-s2, between the two, failed
only in ``gatesim``, because the cases folder was being regenerated during
the run.)

==========================  ==============  ==============  =============
figure                      tile-c2         tile-r1         tile-s1, s3
==========================  ==============  ==============  =============
setup slack, SS, ps         +13.1 (est.)    +14.8 (RCX)     +12.5
hold slack, FF, ps          +9.9 (est.)     not read        +4.6
clock latency, SS, ps       215 (est.)      not read        197
clock skew, ps              not read        not read        21
cells                       46,823          47,085          47,085
SLVT share                  not read        21.5%           not judged
utilization                 60%             not read        62.8%
wire length                 not read        166 mm          166 mm
IR drop                     not run         not run         0.30%
power, workload             not run         not run         23.1 mW
DRC                         not run         0               0 (36 windows)
==========================  ==============  ==============  =============

"est." is placement parasitics with a propagated tree. tile-r1's slack is
the flow's own final report, in flow mode with ``scan_en`` free. The SLVT
share of tile-r1 was counted from ``6_final.v`` (10,134 of 47,085 cells).
The sign-off DRC ran on 36 of the die's 121 windows and left 9,855 markers of
14 rules that stock blocks break too.

The worst add-compare-select paths of the routed tile, from
``make tile-acs-report`` (extracted parasitics, SS, ``func``):

======  ========  ======  ====  =====  ===========================================
engine  slack ps  depth   LVT   SLVT   startpoint
======  ========  ======  ====  =====  ===========================================
0       +84.2     13      13    0      branch metric ``g_bm_p[2].g_bm_c[0]``
1       +113.1    13      7     6      branch metric ``g_bm_p[2].g_bm_c[0]``
======  ========  ======  ====  =====  ===========================================

The symbol-0 clear is no longer on engine 1's worst path, as it was at
placement (+35.7 ps).

Reshaped tile (tile-r2, tile-s4, tile-s5)
=========================================

The top came out at 2.30:1 with a square tile, against an outline target of
about 2.5:1. The tile keeps its area and starting utilization and is shaped
1.11:1 (``MLSE_ASPECT`` in ``flow/tile/config.mk``), which the floorplan log
gives as::

   [INFO FLW-0900] Synthesized cell area 5616.8 um2, core 103.68 x 93.96 um (57.7%), die 105.84 x 96.12 um (10173 um2)

The same flow then ran to GDS in about 50 minutes at 8 threads (tile-r2):
no global-route overflow, +7 ps at global route, 0 detailed-route
violations, +3.6 ps in the flow's final report. The views for the top are now
timed with 60 ps on the data inputs and 40 ps on ``clk``, and each input pin
carries ``max_transition : 60`` (``flow/top/tile_views.tcl``), so the top's
repair and sign-off keep the slew at the tile's pins within what the view
assumes.

tile-s4 ran while the bench's cases were being regenerated and failed
``bench``, ``coverage`` and ``gatesim`` on a missing case file; every layout
and timing check passed. tile-s5, with the final bench, ends::

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

==========================  =============  =============
figure                      tile-s3        tile-s5
==========================  =============  =============
die, um                     101.52 square  105.84 x 96.12
die area, um2               10,306         10,173
setup slack, SS, ps         +12.5          +2.4
hold slack, FF, ps          +4.6           +6.7
clock latency, SS, ps       197            208
clock skew, ps              21             42
IR drop                     0.30%          0.31%
power, workload             23.1 mW        23.1 mW
utilization                 62.8%          63.8%
placed cells                47,085         47,262
mutants caught, all         29 of 30       29 of 30
mutants caught, control     19 of 20       19 of 20
DRC                         0              0 (36 windows)
==========================  =============  =============

The tile's synthesis stamp saw ``rtl/mlse_pkg.sv`` change after tile-r2,
because the top's latency and phase constants live there. No tile module
reads them, so the routed tile was kept (its results were re-dated rather
than rebuilt), and a clean build makes the same netlist.

The add-compare-select report of tile-r2 (``make tile-acs-report``,
``runs/acs_report.rst``) gives loop slacks of +168.1 and +167.0 ps for
engines 0 and 1 (depth 12 and 13), equal to the sign-off's endpoint slacks of
tile-s4 to 0.01 ps.
