============================================
Clean build clean-r2: both levels signed off
============================================

Run clean-r2 is one ``make signoff`` from a clean clone of commit 154f6b6,
with an empty build folder and an empty HOME, as release 1.0 was built:

::

    git clone <repository> main && cd main
    ln -s <empty folder> build
    env -i PATH=$PATH HOME=<empty folder> bash -c 'make signoff'

Both levels are ``SIGNOFF PASS``: the tile with 27 checks passed, the top
with 29. Of the project's own checks, flat timing failed on the tile-edge
agreement alone; the others passed (below). ``make signoff`` exited with
status 2, as it does when any of its parts fails. The flow at this commit is the
one of release 1.0 with four changes, all judged first on the working build
(run records Top clock tree and routing, sections top-a19 to top-s11): the
trial route's repair with a 35% slew margin, the threshold-voltage ECO, the
ECO's swap of launching flip-flops once no logic twin is left, and the
pending list without its slew row.

The top's routed database and netlist are top-a19e's to the byte (the whole
DEF and the Verilog), and every sign-off figure of both levels is that of
the working build's runs, tile-s9 and top-s11, but for the simulators' run
times.

Time
====

==============================================  ==========  ===========
step                                            ended       from start
==============================================  ==========  ===========
start                                           15:52:27    0
tile, synthesis                                 15:53:59    2 min
tile, routed and streamed to GDS                16:37:52    45 min
tile views for the top (three corners)          16:38:18    46 min
top, placed                                     16:42:16    50 min
top, clock tree and repair on the trial route   16:50:24    58 min
top, global route                               16:53:51    1 h 01 min
top, detailed route (no violation, no fix)      17:22:11    1 h 30 min
top, GDS                                        17:25:19    1 h 33 min
tile sign-off                                   17:36:16    1 h 44 min
top sign-off                                    18:04:38    2 h 12 min
own checks; make signoff ends (exit 2)          18:44:13    2 h 51 min 46 s
==============================================  ==========  ===========

Times are the machine's clock (UTC) on 2026-12-25, read from the run's log
and from the times its files were written. Other work ran on the machine at
the same time (one top flow at 6 threads, sign-off runs and measurements),
so the steps took longer than they would alone.

Sign-off
========

=====================  ==========================  ==========================
check                  mlse_tile                   mlse_top
=====================  ==========================  ==========================
verdict                SIGNOFF PASS, 27 passed     SIGNOFF PASS, 29 passed
setup at SS            +2.4 ps                     +16.4 ps
hold at FF             +6.7 ps                     +7.7 ps
electrical             pass                        pass, no pin over a limit
clocks                 port skew 21.3 ps at SS     slew 52.6 ps at TT, port
                                                   skew 41.6 ps at SS
routing                clean                       clean, 445,497 um
DRC                    clean in 36 of 110 windows  clean in 251 of 1,254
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
beside the project's checkout. The clone had no such folder beside it, so
the check compared nothing and read "not applicable"; in the working
checkout, where the folder is, it passes. The top's record check compared
the run with ``runs/signoff.csv`` as committed at 154f6b6 (top-s10's
figures), and every figure was within its 2%.

Own checks
==========

=====================================  ==================================
check                                  result
=====================================  ==================================
flat timing, setup at SS               +16.4 ps func, +432.3 ps shift: met
flat timing, hold at FF                +6.8 ps func, +7.5 ps shift: met
flat against each level alone          FAIL: up to 54.4 ps apart on the
                                       tile-edge paths (limit 15 ps)
clock variation across the levels      74.0 ps at SS, 52.8 ps at FF
                                       (limit 74 ps): pass
SLVT share, tile / top / chip          21.42 / 14.91 / 21.16%: pass
floorplan metrics                      channels 9.936 um, 2.56:1: pass
sustained run                          14 decisions a cycle at 258 cycles,
                                       spread 0, RTL and both netlists of
                                       both levels: pass
scan shift, tile                       pass
scan shift, top, 20 chains             pass
four-state check, RTL and gates        pass
self-tests of these checks             pass (measure, scan shift, four-state)
=====================================  ==================================

What failed or went unchecked
=============================

* flat timing: flat timing and the top alone on the tile's views are up to
  54.4 ps apart on the tile-edge paths, against 15 ps (pending list,
  flat_timing). The cause is in the tile's views, which have no wires,
  leave the derates out of their constraints and carry the late
  clock-to-output only. A corrected view writer closed the agreement to
  8.8 ps (measure-r8), but the top rebuilt on those views missed setup by
  69.7 ps (top-a20), so it is not in this flow;
* the clock variation passes at 74.0 ps, exactly at the limit;
* the lock check, not applicable in the clone (above);
* ``signoff run --release`` was not run, since an own check fails.

Hand-off views
==============

``make handoff`` ran once afterwards in the same clone (1 min 12 s, exit 0)
and wrote the same 24 views as in release 1.0. Its manifest says that each
level's sign-off run (both PASS) read the database and GDS handed off, and
that the top's run read the tile's GDS, LEF and three views handed off. At
154f6b6 the top's views were still written without their wires (the fix
came after, see the README); the tile's are the flow's, with the faults
described above.
