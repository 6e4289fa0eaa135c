==========================
Top clock tree and routing
==========================

The top is built with ``make -f flow/top.mk top-final TILE_VIEW_STAGE=6_final``
(the root Makefile's default) against the views of the routed tile
(tile-r1), with the tile's GDS merged into its own. The flow's own account,
with the trees compared corner by corner, is in the top's flow notes
(``flow/top/README.rst``). Timing below is from ``top-final-timing``, one
session per mode and corner on the flow's extraction. All runs use 6 threads.

Placement (top-p2 to top-p6)
============================

The segment grid's counters are placed at the east end, beside the ring, the
output buffer and the adaptation, which take most of their outputs, while
the input buffer and its four SRAMs are at the west end. The start decode
(``sample_sop`` to ``arm_next`` to the counters) then crosses the die inside
its 604 ps, and the slot counter's paths to the feed strobes cross it again.
Holding the grid in a region (top-p3, top-p4) or moving its cells west after
global placement (top-p5) made it worse (GPL-0305, -727.9 ps, -412.3 ps).
top-p2 and top-p6 had the same scripts and placed 107 ps apart (-43.2 and
-149.8 ps, placement parasitics); the cause was not found. The structure is
set by the RTL, so it is left to the RTL (see What is open).

Clock tree (top-c1)
===================

Views of the placed tile carry the whole clock net on their clock pin
(1,714 fF), and a tree built onto them added 1,362 delay buffers. The top's
tree is therefore built only against views of a tile with its own tree. The
SRAMs' clock pins are taken off the net before the tree and hung on the
nearest ungated leaf after it. With BUFx2 alone, hold repair stopped at the
buffer limit (RSZ-0060 at 3,411 buffers), because the ring clock's 400 ps of
hold uncertainty asks for that much delay on about 300 ring paths, so the
HB delay cells are freed for it.

Routing (top-r1 to top-r3)
==========================

=============================================  ================  ================
result                                         top-r1            top-r3
=============================================  ================  ================
tile clock pins                                moved by a step   builder's own
                                               of our own        insertion delay
global route overflow                          0                 0
detailed route violations (first pass)         0 (3,670)         0 (3,924)
setup, func, slow                              -113.6 ps         -188.1 ps
hold, func, fast                               -27.6 ps          -54.5 ps
setup, shift, slow                             -11.2 ps          -14.0 ps
hold, shift, fast                              -27.6 ps          -34.9 ps
static drop, flow's report at SS, VDD          3.01%             3.01%
total power, flow's report                     29.0 mW           29.2 mW
=============================================  ================  ================

top-r1's worst path, from ``final_timing_func_slow.log``::

   Startpoint: u_grid/slot[2]$_SDFFE_PP0P_
   Endpoint: u_input_buffer/feed_keep[12]$_SDFF_PN0_
                         503.6  503.6   clock network delay (propagated)
   ...
                         335.7 1389.7   clock network delay (propagated)
                               -113.6   slack (VIOLATED)
   Failing max endpoints, start -> end:
         25  u_grid -> u_input_buffer

The path has about 420 ps of repeated wire across the die, and its launch
clock is 168 ps later than its capture clock. top-r2 halved the M6 pitch
over the SRAMs for the drop and came out with -83 ps of hold after the tree;
it was stopped. top-r3 let the tree builder clock the tiles early by their
views' insertion delay, which gave a better tree at placement and a worse one
after routing: the tiles' registers are clocked 112 ps before the flops'
mean. top-r1's tile-pin step is not kept in the repository (its scripts were
replaced for top-r3), so top-r3 is the build that ``make`` reproduces and the
one signed off below.

top-s1: the whole sign-off run
==============================

``signoff run signoff/mlse_top.toml -j 10 --record`` on top-r3: 24 checks
passed, among them gate-level simulation, mutants (30 of 30, 19 of 20), LVS,
DRC (255 of 1,272 windows) and levels, against the signed-off tile. Five
failed::

   FAIL  slack   setup/func/SS: -0.18809 ns, u_input_buffer/feed_data[42]$_DFF_P_/QN to u_tile_7/feed_data[42]; 19 of 3831 endpoints miss
                 hold/func/FF: -0.034863 ns, u_tile_3/dec_word[30] to u_output_buffer/merge_word[30]$_DFF_P_/D; 18 of 3826 endpoints miss
                 output_setup/shift/SS: -0.014106 ns, u_ring/node/ring_out_valid$_SDFF_PN0_/QN to ring_out_valid
   FAIL  clocks  port_skew/func/SS/clk: 0.14414 ns (at most 0.0527), u_input_buffer/feed_mark[4]$_SDFF_PN0_/CLK
                 slew/func/TT: 66.52 ps (at most 60), u_input_buffer/feed_load[7]$_SDFF_PN0_/CLK
   FAIL  electrical  slew/func/SS: 69 pins over; worst u_ring/node/held_data[18]$_SDFFE_PP0P_/SE 0.4408 ns (at most 0.32)
   FAIL  ir      drop/VDD: 3.668 % (at most 2.5), 25.7 mV at u_adaptation/u_table/macro
   FAIL  crossings  unlisted/func: 72 crossings with no [[crossing]] entry

The ring handshake's crossings then got their entries in the sign-off
configuration (request and acknowledge as synchronizers, the held request and
reply fields as qualified), and ``--only crossings`` passed (top-cross, 6 of
6).

top-s2: the whole run again
===========================

``signoff run signoff/mlse_top.toml -j 8 --record --out build/signoff/mlse_top-s2``
on the same layout, with the crossing entries::

   SIGNOFF OPEN mlse_top (not signed off): 25 passed; open: ir, slack, clocks, electrical

Every remaining miss stands in signoff/pending with its figure. Power is
210.7 mW at TT on the workload, 204.9 mW of it in the tiles and SRAMs, and
the layout holds 345,614 logic cells at all levels.

flat-r1: flat timing of the whole hierarchy
===========================================

``make flat-timing`` on top-s1's netlist and SPEF with the tile's (tile-s3)
linked into all eight instances. The stitching of the tile's SPEF onto the
top's at each tile pin first left nets that sta could not find (Warning 1650,
13,712 lines), because the tile's flat names hold a '/'. Such nodes are now
renamed onto the port net, and coupling caps to the tile's inner nets are
grounded at the port net's end (``measure/stitch_spef.py``). The run then read
every net, and gave:

======  ======  =====  ========  ==========  ==========  ==========
mode    corner  check  flat      TNS flat    top alone   tile alone
======  ======  =====  ========  ==========  ==========  ==========
func    SS      setup  -459.2    -13,680     -188.1      +12.5
func    SS      hold   +5.4      0           +34.9       +20.7
func    FF      setup  -194.5    -1,085      +37.4       +135.2
func    FF      hold   -29.4     -1,259      -34.9       +4.6
shift   SS      setup  -14.1     -22.7       -14.1       +8,957
shift   FF      hold   -29.4     -539        -34.9       +4.6
======  ======  =====  ========  ==========  ==========  ==========

The worst flat paths go from the feed registers into the far tiles
(``u_input_buffer/feed_data[8]`` to ``u_tile_7/feed_data_q[8]``, -459.2 ps).
Flat timing is about 270 ps worse than the top alone on them, because the
tile's Liberty view gives each input one setup value whatever the slew,
while the top's long feed nets arrive with slow edges and the tile's input
buffers then take longer. Inside the tiles flat timing equals the tile alone
(+40.5 ps on the worst path read there).

measure-r1: clock trees, SLVT share and floorplan of the routed levels
======================================================================

``make clock-tree`` on the routed levels fails: the clock varies by 171.2 ps
across the levels (top registers on tile paths 230.1 to 434.9 ps, tile edge
registers 263.8 to 351.8 ps at SS, limit 74 ps), and 26 of 1,960 registers
between the levels lie more than 52.7 ps from the flat mean (the latest are
``feed_mark[4]`` and ``feed_keep[7]`` at +134 ps, the earliest the
adaptation's table registers at -70.9 ps). ``make floorplan-metrics``
passes, with no top wire over a tile. ``make vt-share`` first stopped (``odb_facts.tcl``, line 137), because it
ran beside ``floorplan-metrics`` and the two wrote the same facts file; run
alone it passes: SLVT is 21.52% of the tile's 47,085 cells, 10.74% of the
top's own 12,668 and 21.17% of the chip's 389,348 (limit 25%).

Cross-die relays and the designed clock tree (top-a1 to top-a7)
===============================================================

The top was rebuilt on the reshaped tile (tile-r2) and the cross-die RTL:
the port register ahead of the grid, the grid's counters at both ends, and
relays on the feed, decision and broadcast buses (Biskra-MLSE design plan,
section Cross-die relays). The die is 546.48 x 219.24 um (2.49:1, 119,810
um2). Each trial was judged at the clock tree, on its own timing of the
placed database, and stopped there when a cause showed.

===========  ==================  ====================================================  =======================================
run          worst setup after   worst path and its cause                              fix for the next run
             the tree's repair
===========  ==================  ====================================================  =======================================
top-a1       -150.4 ps           ``rearm_q`` to ``arm_relay``: synthesis merged the    the west copy's register holds the
                                 two re-arm registers, so one flop drove both copies   inverse and cannot be merged
top-a2       -166.5 ps           ``arm_relay`` through the east copy back to           each end's decision reads the copies'
                                 ``rearm_west_n``: an arriving event fed the other     registered state only; the ring hands
                                 end's decision combinationally                        over its pending flag
top-a3       -6,145 ps           every ``ring_clk`` path: ``write_sdc`` in the flow's  the held-field bound is set only once
                                 hierarchical stages wrote the held-field bound        the tree is built
                                 back without its pins
top-a4       -215.3 ps           the synchronous core reset from its synchronizer at   synchronizer and tile reset register
                                 the east end to the relays and the west strobes       placed mid-die
top-a5       -349.6 ps           the reset's inverter and test-mode select stayed at   they move with the synchronizer
                                 the east end and sent it back across the die
top-a6       -39.6 ps            ``arm_relay``'s reset gate left at the east end;      a relay's single-load input gate moves
                                 the rest within -6.2 ps                               with it
===========  ==================  ====================================================  =======================================

top-a2's figure is from a session of its own that read the constraints
fresh; the flow's session of that run already carried the pin-less bound of
top-a3 and read -6,145 ps, and its hold repair stopped at -408.8 ps behind
it. Two further findings came from the same runs. The ring's 400 ps of hold in
``func`` puts about ten hold cells on the request fields' nets, which the
crossing bound of one clk period then missed by 71.8 ps (top-a1, and 72.0 ps
in top-s2); the fields are captured on the synchronized request, two clk
edges after the synchronizer's first stage, so they now take two periods.
And ``write_sdc`` drops a pin list in the hierarchical netlist of the early
stages, which is why that bound is set only once the tree is built.

The clock tree (``flow/top/clock_tree.tcl``) is built as follows. The tree
builder clocks the top's flops only, with gated and ungated leaves to the
same depth (``-balance_levels``) and clusters of at most 16 sinks within
40 um. Leaves more than 20 ps ahead of the flops' mean get delay buffers. The
tiles hang on a trunk of their own along the middle channel (root beside the
clk pin, a riser, a centre buffer, a branch west and east, a buffer between
the two tiles of each column), and the side that is early gets padding
buffers until the tiles' registers (pin latency plus the view's insertion
delay, 162.7 ps at SS) meet the flops' mean within 10 ps. In top-a6 this
gave 494.1 ps against 500.3 ps, with one trunk and two register-tree
buffers; the tiles' pins then see the clock at 330.8 to 332.1 ps.

top-a7: the middle channel overflows
------------------------------------

With the relay's input gates moved as well, top-a7 reached the clock tree at
-11.5 ps of setup (the feed and broadcast relays into the far tiles' pins) and
+10.0 ps of hold, and the tiles' registers came within 9.6 ps of the flops'
mean. Global routing then ran its 30 extra iterations (about 35 minutes at 6
threads) without clearing the overflow, and began to drop the clock nets'
non-default rules one by one; it was stopped there. The congestion report
after 25 iterations lists its cap of 20,000 gcells (half horizontal, half
vertical), and they lie in the west half and the middle rows:

=============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
x from, um     50      100     150     200     250     300     350     400     450     500
gcells         3,686   5,887   2,609   3,220   2,525   34      62      1,396   445     136
=============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

Every top net that meets a tile ends at the middle channel, since all the
tiles' pins face it, and the top may cross a tile only on M7, which runs
north and south. Between the input buffer and the feed relay (x 57 to
about 230) the feed bus now runs twice, once to the relay and once back west
to the first two columns (176 nets each way), beside the broadcast (46) and
the decision outputs of the first column on their way to their relay (94).
That is about 450 horizontal nets in a channel of 10 um, against roughly 430
tracks on M2, M4 and M6 before the supply straps take their share.

Next, in this order: relay the feed in two stages along its direction (a
first bank near the first columns feeding a second bank for the east columns
and a delay bank for the west ones, one more cycle of latency, 259), so that
no stretch carries the bus twice; OR each column's two tiles ahead of their
decision relay, which halves those nets. The tree's padding loop alternated
between its two sides in top-a7 and took 19 buffers and 712 ps of insertion
where two buffers would have served; it now pads only the side that was
early at the start (on top-r3's tree, 4 buffers, ending 15 ps past), which
no run of the new top has used yet.

top-a8: relays in two stages, the channel still overflows
---------------------------------------------------------

The RTL change that top-a7 called for (commit "Top: feed and broadcast in
one stage to the west columns and two to the east ...", plan section
Relays): the feed's first stage at the channel's west end over the first
column, its second in the gap between the second and third column, the
broadcast's stages halfway along and in the gap between the third and fourth
column, each column's two tiles joined by an OR, and a decision relay for the
two west columns only. The relay script placed the groups as planned:

===============  =========  ========  ========
group            registers  x, um     y, um
===============  =========  ========  ========
feed             176        69.0      107.1
feed_east        144        283.6     107.1
broadcast        46         292.0     112.1
broadcast_east   46         399.4     112.1
decision_0       47         344.9     107.1
decision_1       47         402.8     107.1
events, reset    3, 18      288.9     109.6
===============  =========  ========  ========

At the clock tree (flow's own timing, placement parasitics, after its
repair): setup -6.05 ps (+0.3 ps before the hold cells were legalized),
hold +9.7 ps. The worst path was not read. The tree took 34 delay buffers on
early leaves, and the tiles' registers came to 451.0 ps against the flops'
447.9 ps with no trunk or padding buffers (FLW-1109), so the one-sided
padding loop ended in one step where top-a7's alternated to 19 buffers. Hold
repair in ``func`` added 4,103 buffers, nearly all on the ring node's
``input_data`` and ``ring_out_data`` scan inputs (-402.7 ps before repair),
which is the ring's 400 ps of hold uncertainty in ``func``.

Global routing ran its 30 extra iterations and began a second round,
dropping the clock nets' non-default rules (GRT-0273), and was stopped after
about three hours. The congestion report after 25 iterations again lists its
cap of 20,000 gcells. 18,600 of them are gcells with no capacity at all, over
the tiles (9,985 vertical, 8,615 horizontal), where 869 nets were pushed
because the channel was full; the rest are the channel's own gcells (rows at
y 104 to 114 um), with this overflow by x:

=============  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
x from, um     50    100   125   150   175   250   275   375   400   475   500
overflow       787   11    176   592   682   203   261   71    331   144   126
=============  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The worst stretches are around the first feed stage (x 50 to 75, where 176
registers and their 352 nets sit in a 4 um band of the 9.72 um channel), the
gap between the first and second column, the second feed and first broadcast
stage (x 250 to 300) and the second broadcast stage with the second column's
decision relay (x 400). The nets most often pushed over the tiles are the
second feed stage's outputs (``relay_east_data``) and repair buffers' nets.

Diagnosis: the change removed the doubled stretch, but the channel's count
of about 408 wires at its heaviest is still within a few per cent of its
derated capacity (M2, M4 and M6 lose 26 to 32% to the supply grid and the
blockages, about 430 tracks in 9.72 um), and the relay blocks, their repair
buffers and the hold cells add local wiring on the same layers. Moving
registers cannot make room; the channel needs more horizontal layers or
fewer wires. The tiles leave M7 free (their abstract obstructs M1 to M6
only), but M7 runs north and south. The top's signals stop at M7, and M8 (horizontal, and
the lower layer of the supply mesh, 1.6 um straps at 10.8 um pitch) is left
to power. Opening M8 to signals over the tiles is the lever that this record
points to next, after checking that the sign-off and the integration notes
allow signals there; the bus would then cross the tiles on M8 instead of
sharing the channel.

A trial after top-a8, not a flow change: the same clock-tree database
globally routed with M8 open to signals (``set_routing_layers -signal
M2-M8``, adjustment 0.25 on M2 to M8, clock nets on M4 to M7, 6 threads).
The router reported M8's 1,829,341 resources with no reduction, yet it still
had overflow after its first pass and after 27 extra iterations (about 55
minutes), when it was stopped; no congestion report was written. So the
extra horizontal layer alone has not been shown to cure the overflow, and
its cause needs the gcell map of a converged trial before the next run.

top-a9: the placer's choices, not the channel, filled it
---------------------------------------------------------

A cut count of top-a8's clock-tree database (every net whose pins lie on
both sides of a vertical line, buffers traced back to their driver) found
about 700 nets crossing x = 130 um, where the buses account for about 300.
Two placement faults made the rest:

- Each column's OR was placed by the global placer before the relays were
  moved, wherever the relay registers then were. Some of column 0's went to
  x 5 um, so both tiles' outputs ran 160 um west and the joined bus ran back
  east (``tile_word[137]`` from the tile at x 163 to an ``OR2x2`` at x 5).
- The timing-driven placer kept the buffers of its first repair pass (GPL
  "keep resizer changes at: 1", 2,289 buffers at overflow 0.63, while the
  cells were still clumped). One bit of the second feed stage,
  ``relay_east_data[5]``, wandered through 17 buffers from x 283 to x 535
  and back before it reached its four tiles.

The fixes, in ``flow/top/relays.tcl``, ``pre_global_place.tcl`` and the
top's configuration: the relay groups and the column joins are placed and
held (FIRM) before global placement and placed again after it; each join
(only the gates whose every input comes from a tile) sits in the gap east of
its column, just south of the channel; a relay register's output inverter
moves with it; the placer's buffering stays virtual (``GPL_KEEP_OVERFLOW =
0``), so that resize buffers the placed design; and the first feed stage is
a 30 um tall block in the strip between the input buffer and the first
column, beside that column's feed pins. A first try that also moved the
valid bits' reset gates into the gap sent the core reset to the gap and back
(-441.8 ps on ``u_join_0/word_valid``); those gates now stay with their
register.

The router's first pass (``global_route -congestion_iterations 0`` on the
clock-tree database, same layers and adjustment as the flow) compares the
placements directly:

=============  ==========  ==========  ===========  =========================
run            demand      overflow    setup, CTS   hold cells at CTS
=============  ==========  ==========  ===========  =========================
top-a8         817,106     171,404     -6.05 ps     4,103
top-a9         698,141     22,246      -0.05 ps     3,553
=============  ==========  ==========  ===========  =========================

The flow's global route of top-a9 then fell from 6,478 overflowing gcells
after 5 extra iterations to 520 after 25, all but a few in one place: the
channel at x 285 to 305 um, the mouth of the gap between the second and
third column, where the second feed stage, the first broadcast stage, the
events and the reset synchronizer sat together in the channel beside the
third column's feed pins. The nets there are ``relay_east_data`` and the
second column's joined bus. The router began a second and a third round,
dropping the clock nets' rules, and was stopped.

top-a10 moved the second feed stage out of the channel into a tall block in
the gap north of it (first pass 32,099, since the block's 144 registers
crowd M2 in the gap; 730 gcells after 20 iterations, with 407 of the
overflow still at x 285 to 305). top-a11 moves the first broadcast stage
from x 292 to 318.5 um, halfway between the adaptation unit and the first
column's broadcast pins in the middle of its north edge, which clears the
gap's mouth of all but the small event and reset groups.

top-a11 reached the clock tree at -6.19 ps of setup and +7.1 ps of hold
(3,626 hold cells), and its global route fell every step:

=============  ======  ======  ======  ======  ======  ======  ======
iterations     5       10      15      20      25      30      37
gcells over    4,857   3,180   1,057   163     39      16 tr.  0
=============  ======  ======  ======  ======  ======  ======  ======

After 30 iterations, the flow's default, 16 tracks were still over (GRT-0116
stopped the flow), at the second broadcast stage and in the east logic
between the fourth column and the output banks. With 60 allowed
(``flow/top/config_route.mk``) the overflow was 0 after 37, and the route
stage went on to repair and detailed routing.

The flow's repair after global route then found 214 setup misses on global
route parasitics, worst -1,175.0 ps at ``u_grid_east/u_counter/drain_count_q[0]``,
where the clock tree's estimate had read -6.19 ps overall. Its repair ended
at -905.4 ps (57 endpoints) and hold at -77.8 ps on
``u_adaptation/tbl_entry[4]`` (RSZ-0062, RSZ-0064), and the incremental
global route after it overflowed again (GRT-0116), which stopped the flow
before detailed routing.

A global route of the same clock-tree database in a session of its own
(60 iterations, the flow's layers and adjustment, guides written out) showed
the cause. Its worst path, inside the output buffer, has two nets of about
107 fF, each a wire of several hundred microns between cells a few microns
apart:

.. code-block:: text

     3  106.5 1363.7  264.0  845.7 ^ u_output_buffer/record[2]$_SDFFE_PP0P_/QN
              3095.6 1007.7 1853.5 ^ u_output_buffer/_1623_/A (INVx1_ASAP7_75t_L)

Comparing each net's guides with its pins: 411 nets have a guide box more
than 50 um larger than their pins' box, 131 more than 200 um. Nearly all are
local nets of the east logic (output buffer, adaptation, ring registers, the
east grid, the fourth column's join), with pins inside x 510 to 537 um, whose
guides go round the fourth column through the gap west of it and the strips
at the die's south and north edges (for example ``u_output_buffer/_0313_``,
34 um of pins, guides from x 398 to 536 and y 4 to 216). The east logic's
20 um between the fourth column and the output banks held about 2,200 cells
in its middle rows, and the router cleared the vertical overflow there,
which top-a9 and top-a10 showed too, by detours that no timing sees.

top-a12 widens the east logic from 20 to 34 um (``flow/top/geometry.tcl``).
The die becomes 560.52 x 219.24 um, 2.56:1 and 122,888 um2, inside both the
outline's 2.4 to 2.6:1 and the die-area goal of 123,000 um2.

top-a12: the east logic widened, global route converges
-------------------------------------------------------

With the east column at 34 um, top-a12 reached the clock tree at -30.21 ps
of setup and +9.57 ps of hold, and its global route had no overflow after 25
extra iterations, with 793,554 units of demand against top-a11's 898,519.
The flow's repair after global route began at -273.8 ps (282 endpoints) and
ended at -156.4 ps (182 endpoints, TNS -2,103.1 ps), and hold at +4.7 ps
after 187 hold cells. The incremental route after the repairs kept no
overflow, and detailed routing started.

The worst path (read again on placement parasitics from ``5_1_grt.odb``,
-170.8 ps) is the core reset, from its synchronizer in the middle of the
channel to the adaptation unit's broadcast clock gate at the east end:

.. code-block:: text

    542.2 ^ u_core_reset/reset_n$_DFF_PN0_/CLK
   1429.8 v u_adaptation/_1814_/Y (OA211x2_ASAP7_75t_SL)
   1644.5 ^ clone_1_u_adaptation/u_broadcast_gate/u_icg/u_cell/ENA
                -170.8 slack (VIOLATED)

The synchronous core reset reaches registers at both ends of the die in one
cycle (about 1,100 ps of repeaters and fan-out for 250 um). Placement cannot
shorten it further, since the synchronizer already sits halfway. The fix
belongs in the RTL: a registered copy of the core reset at each end, with
the same number of stages to every register, so that the reset still
leaves every register in the same cycle. It is not made yet.

Detailed routing of top-a12 took 34 minutes at 6 threads and ended with one
violation, an M2 spacing of 13 nm between ``net9847`` and the edge of
``u_tile_0`` at (57.01, 96.70) um, and 456,649 um of wire. The picture
(``runs/pictures/mlse_top_routed_a12.png``, from ``5_2_route.odb`` before
fill) shows a band of wires that runs round the south tile of the third
column, down the gaps on both sides and along the die's south edge. Which
nets make it has not been read.

The hold ECO stage then ran in the fill step. On extracted parasitics, with
both corners loaded in one session, it read:

======  ================  ===============
mode    worst setup, SS   worst hold, FF
======  ================  ===============
func    -119.0 ps         -21.5 ps
shift   +476.4 ps         +2.4 ps
======  ================  ===============

It added 54 hold buffers (61 new or resized cells) and rerouted their 122
nets, but its ``detailed_route`` in that fresh session started over on every
net, with the old wires still in place, and stood at 879,129 violations at
70% of its first pass. It was stopped, and the stage is out of the flow
until its routing keeps to the changed nets (``signoff help closing``,
section ECOs, describes two ways). The routed database
``5_2_route.odb`` of top-a12 is kept. No fill, extraction for sign-off or
sign-off run was made from it.

top-a13: the core reset in three copies, resistance-aware global route
----------------------------------------------------------------------

Timed on top-a12's routed database with its extraction (both corners, func),
145 of the 161 failing endpoints started at the core reset's synchronizer.
Between the test-mode select at the synchronizer and the output buffer's
reset gates, the reset ran through about 860 ps of repeaters strung along
the channel, and the record bits' own enable logic came after that. The core
reset now passes a third stage in three copies, one for each third of the
die, each cleared asynchronously by ``rst_n`` like the synchronizer, so that
the core enters reset as before and leaves it one cycle later, at the third
rising edge of ``clk`` (commit 387e0c5, with the model, the case files, the
bench and the plan). The bench passed 16 of 16 items and the bound checks
passed, and sign-off's crossings check passed on the new netlist.

With the same placement scripts, top-a13's clock tree stage ended at
+3.31 ps of setup and +9.19 ps of hold (top-a12: -30.21 and +9.57 ps).

Its first global route converged in 25 extra iterations, but the repair
after it began at -335.5 ps (178 endpoints). On the guides, written by a
separate global route of the clock tree database (``-536.7`` ps before any
repair), the worst path is the east copy's arm event from its relay in the
middle of the channel:

.. code-block:: text

     1   68.6   16.8   30.7  656.6 v wire9239/Y (BUFx16f_ASAP7_75t_SL)
     2   20.2   85.5  548.9 1205.5 v wire9238/Y (BUFx16f_ASAP7_75t_SL)

The net between those two buffers (x 314 to 433 um, both on the channel's
axis) has guides from x 314 west to the gap at x 285, down that gap to the
strip at the die's south edge (y 4 um), east along it on M2 to the next gap
at x 397, up that gap and on to x 433: about 360 um of M2 and M3 for 120 um
of pins. This is the band of wires round the south tile of the third column
that top-a12's routed picture shows; there the nets were not critical.

A trial on top-a13's clock tree database, and the flow itself, timed on
global-route parasitics before any repair:

================================================  ==========  ==========================
global route                                      wire        worst setup
================================================  ==========  ==========================
the flow's (60 extra iterations), trial           506,573 um  -536.7 ps
the same in the flow                              506,573 um  -335.5 ps after repair_design
critical tenth of the nets first, in the flow     506,573 um  -335.5 ps after repair_design
critical nets first, resistance-aware, trial      498,145 um  -8.8 ps
================================================  ==========  ==========================

Routing the critical nets first gave the very same route. With
resistance-aware routing, the flow's repair after global route stopped in
its first incremental route (GRT-0183, heap underflow in 3D maze routing on
a net that the repair had just split), so that repair is now skipped and the
routed top is repaired on extracted parasitics in the ECO stage instead
(setup in func, then hold in func and shift).

The ECO stage, with every signal net's wires removed before its detailed
route, was first run on top-a12's routed database. It added 89 cells (178
nets split or changed), and its detailed route took 37 minutes at 6 threads
and ended with the same one violation:

======  =====================  =====================
mode    before, setup / hold   after, setup / hold
======  =====================  =====================
func    -119.0 / -21.5 ps      -114.1 / +3.4 ps
shift   +476.4 / +2.4 ps       +447.9 / +5.0 ps
======  =====================  =====================

The clock trunk's nets had taken their buffers' names, which a Verilog
netlist cannot hold, so the project's scan shift check could not compile the
new top (eight names); they are now named apart. On top-a13's clock tree
database the scan shift check then passed through all 20 chains, and the
four-state check passed on the RTL and the gates.

The recorded top-a13 then ran from its clock tree database with the trunk's
nets renamed and the route settings above (commit f468f32). Its global route
had no overflow after 25 extra iterations (811,694 units of demand, 500,125
um) and, with the repair after it skipped, detailed routing took 31 minutes
54 seconds at 6 threads and ended with no violation (464,629 um). The ECO
stage then read the routed top on its own extraction:

======  =====================  =====================
mode    before, setup / hold   after, setup / hold
======  =====================  =====================
func    -67.0 / -28.7 ps       -11.0 / +4.4 ps
shift   +469.7 / -8.5 ps       +456.3 / +6.5 ps
======  =====================  =====================

It resized or added 198 cells (426 nets split or changed), and its detailed
route of every signal net took 30 minutes 42 seconds and again reported no
violation. But the database that the stage wrote is not routed cleanly.
Sign-off's routing check on it (top-s3) found thousands of markers (11,103
of minimum area on M2, 1,118 corner spacings on M3 and more), and OpenROAD's
``check_drc`` over a 40 x 30 um box at (380, 95) um reads:

==========================================  =======
database                                    markers
==========================================  =======
top-a13 ``5_2_route.odb``, before the ECO   1
top-a13 after the ECO stage                 33,579
top-a12 after the ECO stage's trial         37,764
==========================================  =======

In the ECO's database, nets such as ``net11419`` hold a fifth of their
former wire entries (13 against 75) and short to their neighbours on M3.
Why the router's own count and the database disagree has not been found.
top-s3 was stopped, the stage is out of the flow again, and fill and the
final stage were rerun from the routed database without it. The recorded
top-a13 is therefore routed with no repair after the clock tree, and its
timing on the stage's extraction is the "before" column above: func
-67.0 ps of setup and -28.7 ps of hold, shift -8.5 ps of hold.

The setup repair in the ECO session stopped at -11.9 ps on
``u_adaptation/f3_var_sum[14]``. Before it, the worst path was:

.. code-block:: text

    464.6  u_adaptation/f2_error_magnitude[3]$_DFF_P_/CLK   (launch clock)
   1514.3  ^ u_adaptation/f3_var_sum[14]$_DFF_P_/D
    410.5  capture clock at u_adaptation/f3_var_sum[14]$_DFF_P_/CLK
            -67.0 slack (VIOLATED)

The logic takes 984 ps, but the capture register's clock comes 54 ps before
the launch register's, both inside the adaptation unit: the tree's leaves
there are not balanced against each other. A useful-skew or leaf-balancing
fix for those leaves is the next step; it is not made.

top-s4: the first whole sign-off run of the new top
----------------------------------------------------

top-s4 ran every check on top-a13's final database (-j 8, about an hour).
It ends ``SIGNOFF FAIL``: 25 checks pass, among them routing, LVS, DRC (251
of 1,254 windows), gatesim, equivalence, crossings, coverage (100% of lines
and branches) and mutants (30 of 30, 19 of 20). Open, and on the pending
list:

==========  ==============================================================
check       miss
==========  ==============================================================
slack       setup -67.0 ps at SS in func (16 of 5,130 endpoints, all
            f2 to f3 sums in the adaptation unit); hold -25.0 ps at FF in
            func and shift (46 endpoints in func, scan inputs in the
            adaptation unit)
clocks      clock slew 63.6 ps at TT on two output-buffer registers
            (limit 60 ps)
electrical  485 pins over the slew limit at SS, the worst 6.1 ns on the
            relay strobes' reset gates (net ``_0599_``, one NAND2 driving
            243 fF); two outputs over 92.16 fF in shift
==========  ==============================================================

Two checks failed on the run's records rather than on the design: ``ir``
because the pending row from top-s2 was still listed while the drop now
passes (1.99% against 2.5%, with the SRAM grids and the bump rows at the
east end), and ``record`` because ``runs/signoff.csv`` still held top-s2's
figures. The row is gone and the file now holds tile-s9's and top-s4's
figures.

The slew and hold misses come from skipping the flow's repair after global
route: the nets that it would have buffered (``_0599_`` among them) and the
hold paths that it would have padded go to detailed routing as they were
after the clock tree. Each of the three ways tried in this pass to repair
after global route failed for a reason of the tools (GRT-0183 in the
resistance-aware incremental route, the ECO stage's misrouted database),
and none of them was a design limit.

The project's own checks on the same run:

=====================================  ==========================================
check                                  result
=====================================  ==========================================
scan shift, 20 chains                  pass (checks-r2, ``6_final.odb``)
four-state, gates                      pass (checks-r2); RTL pass on top-a13's
                                       clock tree run
SLVT share                             21.42% tile, 14.33% top, 21.16% chip
                                       (measure-r2)
floorplan metrics                      pass: channels 9.936 and 9.720 um, no
                                       top wire on M1 to M6 over a tile
clock variation across the levels      fails to run: the SPEF of top-s4 names
                                       ``clone_1_u_adaptation/u_broadcast_gate/
                                       u_icg/u_cell`` with unescaped slashes,
                                       and 28 lines do not match the netlist
flat timing                            fails to run: besides the clone's name,
                                       80 lines of the tiles' boundary SPEF
                                       (``u_tile_0/g_engine\[0\].u_engine/
                                       _4144_`` and others) find no net; the
                                       levels alone read tile +2.4 / +6.7 ps
                                       and top -67.0 / -25.0 ps
hand-off views of the top              stop on the same name (FLW-1214, one
                                       net without parasitics); the tile's
                                       views were written from tile-s9
=====================================  ==========================================

The name comes from a clone that the flow's timing repair made of a cell
inside a hierarchical name. Renaming such clones in the flow, or leaving
clone moves out of the repair, would let these run; neither is done.
