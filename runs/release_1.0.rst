=============
Release 1.0
=============

Release 1.0 of Biskra-MLSE is commit 9358fca. Its run, release-1.0, is one
``make signoff`` from a clean clone of that commit, with an empty build
folder and an empty HOME:

::

    git clone <repository> main && cd main
    ln -s <empty folder> build
    env -i PATH=$PATH HOME=<empty folder> bash -c 'make signoff'

``make signoff`` exited with status 2, as the target does when any of its
parts fails; the parts that failed were flat timing and the clock-tree
measurement (below). The target builds both levels to GDS from the committed files (the tile's
flow at 8 threads, the top's at 6), runs ``signoff run`` on the tile and
then on the top (``-j 8``), and then the project's own checks: flat timing,
the clock trees across the levels, the SLVT share, the floorplan metrics
and the sustained run (``make measure``, each with its bad-input self-test,
``make measure-selftest``), and the scan shift simulation of both levels and
the four-state check (``checks/``), with their self-tests.

Verdict: **not signed off**. The tile is ``SIGNOFF PASS``; the top is
``SIGNOFF OPEN`` with setup and pin slew open on the pending list. No
``signoff run --release`` was made, since the top is not signed off.

Time
====

==============================================  ==========  ===========
step                                            ended       from start
==============================================  ==========  ===========
start                                           10:23:03    0
tile, synthesis                                 10:25:12    2 min
tile, routed and streamed to GDS                11:19:36    57 min
tile views for the top (three corners)          11:20:13    57 min
top, placed                                     11:25:29    1 h 02 min
top, clock tree and repair on the trial route   11:35:51    1 h 13 min
top, global route                               11:40:05    1 h 17 min
top, detailed route (no violation, no fix)      12:20:44    1 h 58 min
top, GDS                                        12:24:07    2 h 01 min
tile sign-off                                   12:39:03    2 h 16 min
top sign-off                                    13:07:24    2 h 44 min
own checks; make signoff ends (exit 2)          13:52:53    3 h 29 min 50 s
==============================================  ==========  ===========

Times are the machine's clock (UTC) on 2026-12-25, read from the run's log
and from the times its files were written. Other work ran on the machine at
the same time (a top flow at 6 threads and one sign-off run), so the steps
took longer than they would alone.

Sign-off
========

=====================  ==========================  ==========================
check                  mlse_tile                   mlse_top
=====================  ==========================  ==========================
verdict                SIGNOFF PASS, 27 passed     SIGNOFF OPEN, 27 passed
setup at SS            +2.4 ps                     -36.2 ps, 30 of 5,130
                                                   endpoints (open, pending)
hold at FF             +6.7 ps                     +12.9 ps
electrical             pass                        72 pins over the slew
                                                   limit at SS, 2 at TT and
                                                   FF (open, pending)
clocks                 port skew 21.3 ps at SS     slew 49.7 ps at TT, port
                                                   skew 32.9 ps at SS
routing                clean                       clean, 445,308 um
DRC                    clean in its windows        clean in 251 of 1,254
                                                   windows
LVS                    clean                       clean (tiles and SRAMs as
                                                   their pins)
static drop            0.31%                       1.99%
power, workload, TT    23.1 mW                     214.4 mW
coverage               100% / 100%                 100% / 100%
mutants                29 of 30, 19 of 20          30 of 30, 19 of 20
record                 pass                        pass
lock                   not applicable              not applicable
=====================  ==========================  ==========================

The lock check compares the locked limits with the folder that holds them
beside the project's checkout; the release's clone had no such folder
beside it, and the check compared nothing and read "not applicable". The
limits files in the commit are the locked ones; in the working checkout,
where the folder is, the check passes.

The tile's figures are tile-s9's to the last digit. The top's routed nets
are top-a16's to the byte (the DEF's NETS section), and its sign-off figures
are top-q7's.

Own checks
==========

=====================================  ==================================
check                                  result
=====================================  ==================================
flat timing, setup at SS               FAIL: -36.2 ps (the top's own miss)
flat timing, hold at FF                +6.7 ps func, +7.5 ps shift: met
flat against each level alone          FAIL: up to 57.8 ps apart on the
                                       tile-edge paths (limit 15 ps)
clock variation across the levels      FAIL: 84.8 ps at SS (limit 74 ps)
SLVT share, tile / top / chip          21.42 / 14.03 / 21.13%: pass
floorplan metrics                      channels 9.936 um, 2.56:1: pass
sustained run                          14 decisions a cycle at 258 cycles,
                                       spread 0, RTL and both netlists of
                                       both levels: pass
scan shift, tile                       pass (2,411 cycles shifted)
scan shift, top, 20 chains             pass
four-state check, RTL and gates        pass
self-tests of these checks             pass (measure, scan shift, four-state)
=====================================  ==================================

What failed or went unchecked
=============================

* the top's setup at SS and pin slew (pending list);
* flat timing: the top's setup miss, and the tile-edge agreement, 57.8 ps
  against 15 ps (pending list, flat_timing);
* the clock variation across the levels, 84.8 ps against 74 ps (pending
  list, clock_variation);
* the lock check, not applicable in the clone (above);
* ``signoff run --release`` was not run.

Hand-off views
==============

``make handoff`` is not part of ``make signoff``; it ran once afterwards in
the same clone (1 min 20 s, exit 0), from the two levels' routed databases
and their sign-off runs, and wrote 24 files to ``build/handoff/``. Its
manifest says that each level's sign-off run read the database and GDS
handed off (tile PASS, top OPEN) and that the top's run read the tile's
GDS, LEF and three views handed off. The SPEF of each corner is the same
extraction under the corner's name (the kit has one set of rules).

===============================  ============
file                                    bytes
===============================  ============
mlse_tile/mlse_tile.gds            69,770,948
mlse_tile/mlse_tile.lef                36,040
mlse_tile/mlse_tile_slow.lib          158,703
mlse_tile/mlse_tile_typical.lib       158,710
mlse_tile/mlse_tile_fast.lib          158,762
mlse_tile/mlse_tile.v              13,013,648
mlse_tile/mlse_tile.pg.v           17,446,647
mlse_tile/mlse_tile_SS.spef        70,315,354
mlse_tile/mlse_tile_TT.spef        70,315,354
mlse_tile/mlse_tile_FF.spef        70,315,354
mlse_tile/mlse_tile_func.sdc          113,563
mlse_tile/mlse_tile_shift.sdc         113,564
mlse_top/mlse_top.gds             111,971,084
mlse_top/mlse_top.lef                  50,260
mlse_top/mlse_top_slow.lib            219,305
mlse_top/mlse_top_typical.lib         218,282
mlse_top/mlse_top_fast.lib            218,135
mlse_top/mlse_top.v                 2,174,972
mlse_top/mlse_top.pg.v             10,882,921
mlse_top/mlse_top_SS.spef          35,650,481
mlse_top/mlse_top_TT.spef          35,650,481
mlse_top/mlse_top_FF.spef          35,650,481
mlse_top/mlse_top_func.sdc            137,600
mlse_top/mlse_top_shift.sdc           137,620
===============================  ============

Changes after the release are in the run records (Top clock tree and
routing, from section top-a17) and in the README.
