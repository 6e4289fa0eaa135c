===========
Release 1.2
===========

Release 1.2 of Biskra-MLSE is commit 4eec6ae, tagged ``v1.2``. Its run,
rel-1.2, is one uninterrupted ``make signoff`` from a clean clone of that
commit, with an empty build folder, an empty HOME and the locked limits
beside the clone, followed by the release bars of both levels and the
hand-off views on the same build:

::

    git clone <repository> main && cd main && git checkout 4eec6ae
    ln -s <empty folder> build
    env -i PATH=$PATH HOME=<empty folder> bash -c 'make signoff'
    # once both sign-off runs had ended, beside the own checks
    env -i PATH=$PATH HOME=<empty folder> bash -c \
        'signoff run signoff/mlse_top.toml --release -j 6 --out build/signoff/mlse_top-rel'
    env -i PATH=$PATH HOME=<empty folder> bash -c \
        'signoff run signoff/mlse_tile.toml --release -j 3 --out build/signoff/mlse_tile-rel'
    env -i PATH=$PATH HOME=<empty folder> bash -c 'make handoff'
    # after make signoff
    env -i PATH=$PATH HOME=<empty folder> bash -c 'make tile-acs-report ACS_RUN=rel-1.2'
    env -i PATH=$PATH HOME=<empty folder> bash -c 'make tile-final top-final'

Attempts
========

Attempt rel-1.2a (20:30 to 21:06) ran the same procedure from a clean clone
of d004054 and was stopped by hand in the tile's detailed route. The own
checks of top-sw7b's build (measure-w7), which ran beside it, had found
the four-state run of the RTL failing: Icarus stopped on the engine's
``active_q``, ``active`` and ``datapath_clk``, used before their
declarations, so that ``make signoff`` could not have passed. 4eec6ae
declares them first; Yosys gives the tile the same netlist to the byte,
the four-state run of the RTL and its self-test pass, and rel-1.2 ran on
that commit.

``make signoff`` exited 0. Both levels are ``SIGNOFF PASS`` (tile 28
checks, top 30), the lock check compared the locked limits (the bench and
its cases among them), and every own check passed. The release bars pass on
both levels. ``make handoff`` wrote the 24 views. The tile's synthesized
netlist, routed DEF and netlist are tile-w6's to the byte, and the top's are
top-w7c's, so every recorded figure equals the record's.

Time
====

==============================================  ==========  ===========
step                                            ended       from start
==============================================  ==========  ===========
start, 50 GB free                               21:08:51    0
tile, placed                                    21:16       7 min
tile, routed and streamed to GDS                21:59       51 min
tile views for the top (three corners)          22:03       54 min
top, clock tree and repair on the trial route   22:15       1 h 07 min
top, global route                               22:19       1 h 11 min
top, detailed route (no violation, no fix)      22:50       1 h 41 min
top, ECO and GDS                                22:54       1 h 45 min
tile sign-off                                   23:04:10    1 h 55 min
top sign-off                                    23:36:30    2 h 28 min
tile, ``--release``                             00:04:14    2 h 55 min
``make handoff``                                00:11:50    3 h 03 min
top, ``--release``                              00:18:55    3 h 10 min
own checks; ``make signoff`` ends (exit 0)      00:26:29    3 h 18 min
``make tile-acs-report``                        00:27:19    3 h 18 min
second ``make tile-final top-final``            00:27:19    3 h 18 min
==============================================  ==========  ===========

Times are the machine's clock (UTC) on 2026-12-26 and 2026-12-27, from the
run's timestamped log (minutes only where the step's end is read from the
flow's log lines). The project's CI ran on the same machine from 21:14 to
21:32, during the tile's flow, and the release runs and the hand-off
overlapped the own checks, which slowed them. 34 GB were free at the end.
The second ``make tile-final top-final`` printed nothing and exited 0: no
stage ran.

Sign-off
========

=====================  ==========================  ==========================
check                  mlse_tile                   mlse_top
=====================  ==========================  ==========================
verdict                SIGNOFF PASS, 28 passed     SIGNOFF PASS, 30 passed
lock                   pass                        pass
setup at SS            +18.3 ps                    +1.5 ps
hold at FF             +3.0 ps                     +12.3 ps
electrical             pass, worst slew 309.0 ps   pass, 0 pins over
                       (limit 320)
clocks                 slew 28.3 ps at TT, port    slew 50.7 ps at TT, port
                       skew 14.9 ps at SS          skew 32.9 ps at SS
routing                clean, 171,752 um           clean, 466,707 um
DRC                    clean in 36 of 110 windows  clean in 251 of 1,254
                                                   windows
LVS                    clean                       clean (tiles and SRAMs as
                                                   their pins)
static drop            0.23%                       0.92%
power, workload, TT    6.57 mW                     70.47 mW (goal <= 182)
bench                  six runs, 9.2 s             twelve runs, 21.9 s
coverage               100% / 100%                 100% / 100%
mutants                28 of 30, 18 of 20          29 of 30, 19 of 20
record                 pass (tile-sw6)             pass (top-sw7b)
=====================  ==========================  ==========================

Every recorded figure equals the record's of the release commit
(``runs/signoff.csv`` from tile-sw6 and top-sw7b). After the run the file was
written again from rel-1.2's two ``report.json`` by ``measure/signoff_csv.py``:
the values are the same, and the run named in each row is rel-1.2.

Power against release 1.1
=========================

By class, from ``measure/power_breakdown.py`` on rel-1.2's sign-off runs
and on rel-1.1's (run record Power breakdown, sections Release 1.1 and
Release 1.2):

=====================================  =========  ==========  =======
class                                  rel-1.1    rel-1.2     mW
=====================================  =========  ==========  =======
tile: engines' logic                   11.339     2.659       -8.68
tile: engines' registers               5.251      1.293       -3.96
tile: clock tree and gates             3.913      1.279       -2.63
tile: placement and repair buffers     1.334      0.419       -0.92
tile: other registers                  0.428      0.427       -0.00
tile: other logic                      0.531      0.205       -0.33
tile: hold buffers                     0.328      0.292       -0.04
tile, total                            23.124     6.573       -16.55
top: 8 tiles                           184.993    52.585      -132.41
top: SRAMs                             20.156     8.675       -11.48
top: buffers                           3.567      3.778       +0.21
top: logic                             3.406      3.466       +0.06
top: clock tree and gates              1.964      1.970       +0.01
top, total (sign-off)                  214.087    70.475      -143.61
=====================================  =========  ==========  =======

The top falls by 143.6 mW (67.1%), against the 15% that the goal asks
(at most 182 mW, from 214.1 mW).

Release bars
============

``signoff run --release`` judges the same checks with the release bars,
and nothing may be open. On rel-1.2's build:

======================  ==============================  ==========================
level                   verdict                         ran
======================  ==============================  ==========================
mlse_tile               SIGNOFF PASS, 28 passed         23:36 to 00:04, ``-j 3``
mlse_top                SIGNOFF PASS, 30 passed         23:36 to 00:19, ``-j 6``
======================  ==============================  ==========================

The top's levels check read the tile's run of ``make signoff``
(``build/signoff/mlse_tile``), and its record check passed against
top-sw7b's figures.

Own checks
==========

=====================================  ==================================
check                                  result
=====================================  ==================================
flat timing, setup at SS               +1.5 ps func, +434.6 ps shift: met
flat timing, hold at FF                +3.2 ps func, +10.3 ps shift: met
flat against each level alone          at most 10.6 ps apart on the
                                       tile-edge paths (limit 15 ps): pass
clock variation across the levels      50.8 ps at SS, 33.1 ps at FF
                                       (limit 74 ps): pass
SLVT share, tile / top / chip          20.83 / 16.27 / 20.64%: pass
cells, tile / top / chip               48,223 / 16,857 / 402,641
floorplan metrics                      pass
sustained run                          14 decisions a cycle at 258 cycles
                                       in every run: pass
scan shift, tile                       pass
scan shift, top, 20 chains             pass
four-state check, RTL and gates        pass
engine gate, twelve runs               pass
self-tests of these checks             pass (measure, power breakdown,
                                       scan shift, four-state, engine
                                       gate)
add-compare-select report              engines 0 and 1 close with +140.5
                                       and +146.5 ps, sign-off agrees:
                                       met (``runs/acs_report.rst``)
=====================================  ==================================

Changes since release 1.1
=========================

Power (run record Power breakdown, with each change's run):

* the engine's datapath behind a clock gate open for 24 cycles from a start
  and 272 from a keep, and the engine's word, next-word and report
  registers behind gates of their own; the gate's assertions are an own
  check (``make engine-gate``, in ``make signoff`` and CI);
* a clock gate on each SRAM, enabled by its chip enable, joined to the top's
  tree after it is built (``flow/top/clock_sinks.tcl``);
* the tile's clock tree with BUFx4f leaves under a BUFx12 trunk, and its
  gated trees balanced by delay buffers (``flow/tile/gated_trees.tcl``);
* power recovery after the tile's repair on global route
  (``flow/common/recover_power.tcl``);
* the top's power goal, at most 182 mW, in ``signoff/mlse_top.toml``.

What the power changes asked of the rest of the flow:

* the tile's timing views hold the middle of the early and late
  clock-to-output arrivals, with a late derate of 1.10 and an early one of
  0.905 on them in the top's SDC, since the tile's larger insertion delay
  put the old views 16 ps apart from flat timing (flow notes of the top,
  Tile views); ``make tile-views-selftest`` shows the view writer's derate
  checks failing on SDC copies with too small a late and too large an
  early derate;
* the top's leaf balancing hands ``insert_buffer`` the timer's net object
  (a cloned clock net has a slash in its name);
* the top's final ECO also swaps the capturing flip-flops of paths still
  under its margin to SLVT, and undoes a swap that costs hold;
* the engine's datapath-gate signals are declared before their first use,
  for Icarus (no logic changed; the tile's netlist is the same to the
  byte).

``runs/signoff.csv`` was renewed before the release from tile-sw6 and
top-sw7b, both ``SIGNOFF PASS``, whose builds the release run rebuilt to
the byte: the tile's synthesized netlist, routed DEF and netlist are
tile-w6's, and the top's are top-w7c's.

Hand-off views
==============

``make handoff`` ran on rel-1.2's build after the tile's release run
(00:04 to 00:12, exit 0) and wrote the 24 views of both levels with their
manifest. The SPEF of each corner is the same extraction under the
corner's name, since the kit has one set of rules.

===============================  ============
file                                    bytes
===============================  ============
mlse_tile/mlse_tile.gds            71,005,762
mlse_tile/mlse_tile.lef                36,040
mlse_tile/mlse_tile_slow.lib          248,536
mlse_tile/mlse_tile_typical.lib       247,780
mlse_tile/mlse_tile_fast.lib          247,306
mlse_tile/mlse_tile.v              13,239,538
mlse_tile/mlse_tile.pg.v           17,720,814
mlse_tile/mlse_tile_SS.spef        71,628,092
mlse_tile/mlse_tile_TT.spef        71,628,092
mlse_tile/mlse_tile_FF.spef        71,628,092
mlse_tile/mlse_tile_func.sdc          101,243
mlse_tile/mlse_tile_shift.sdc         101,244
mlse_top/mlse_top.gds             115,024,258
mlse_top/mlse_top.lef                  50,260
mlse_top/mlse_top_slow.lib            220,138
mlse_top/mlse_top_typical.lib         219,356
mlse_top/mlse_top_fast.lib            218,995
mlse_top/mlse_top.v                 2,325,703
mlse_top/mlse_top.pg.v             11,071,157
mlse_top/mlse_top_SS.spef          38,222,935
mlse_top/mlse_top_TT.spef          38,222,935
mlse_top/mlse_top_FF.spef          38,222,935
mlse_top/mlse_top_func.sdc            130,960
mlse_top/mlse_top_shift.sdc           130,980
===============================  ============

The pictures ``runs/pictures/mlse_top_routed_rel12.png`` and
``runs/pictures/mlse_tile_routed_rel12.png`` are drawn from rel-1.2's GDS
by ``flow/common/gds_picture.py``.
