============================================
Clean build clean-r3: closure of both levels
============================================

Run clean-r3 is ``make signoff`` from a clean clone with an empty build
folder and an empty HOME, in two parts:

::

    git clone <repository> main && cd main          # at 40f34bf
    ln -s <empty folder> build
    env -i PATH=$PATH HOME=<empty folder> bash -c 'make signoff'
    # stopped during the top's sign-off, then
    git pull --ff-only <repository> main             # to 39330c7
    env -i PATH=$PATH HOME=<empty folder> bash -c 'make signoff'

The first part built both levels from nothing and signed off the tile
(``SIGNOFF PASS``, 27 checks). It was stopped 1 min 24 s into the top's
sign-off run, because the committed ``runs/signoff.csv`` still held
top-s11's figures, and the record check would have failed on the new top's
wire length (415,450 um against 445,497, outside 2%) and its excepted
endpoints (1,958 against 1,960). Commit 39330c7 changes only that file and
the documents. The second part found every flow stage up to date by content
but the top's final stage, whose stamp listed the tile's GDS as changed
(the file was not rewritten in between, see below), and reran that stage,
both sign-off runs and the own checks.

The top's routed DEF and netlist are top-a22's to the byte, before and
after the rerun of the final stage, and the sign-off figures of both levels
are those of the working build's runs tile-s9 and top-s12.

Time
====

==============================================  ==========  ===========
step                                            ended       from start
==============================================  ==========  ===========
start                                           21:21:35    0
tile, synthesis                                 21:23:10    2 min
tile, routed and streamed to GDS                22:03:19    42 min
tile views for the top (three corners)          22:06:43    45 min
top, placed                                     22:10:34    49 min
top, clock tree and repair on the trial route   22:17:26    56 min
top, global route                               22:19:49    58 min
top, detailed route (no violation, no fix)      22:47:55    1 h 26 min
top, GDS                                        22:51:16    1 h 30 min
tile sign-off                                   23:02:10    1 h 41 min
first part stopped                              23:03:40    1 h 42 min
second part: top final stage again              23:07:04    1 h 46 min
tile sign-off again                             23:17:56    1 h 56 min
top sign-off                                    23:45:04    2 h 24 min
own checks; make signoff ends (exit 0)          00:27:01    3 h 06 min
==============================================  ==========  ===========

Times are the machine's clock (UTC) on 2026-12-25 and 26, read from the run's log
and from the times its files were written. Other work ran on the machine at
the same time (sign-off runs of the working build, including two release
runs, and CI on a clone), so the steps took longer than they would alone.

Sign-off
========

=====================  ==========================  ==========================
check                  mlse_tile                   mlse_top
=====================  ==========================  ==========================
verdict                SIGNOFF PASS, 27 passed     SIGNOFF PASS, 29 passed
setup at SS            +2.4 ps                     +18.6 ps
hold at FF             +6.7 ps                     +10.5 ps
electrical             pass                        pass, no pin over a limit
clocks                 port skew 21.3 ps at SS     slew 54.4 ps at TT, port
                                                   skew 32.6 ps at SS
routing                clean                       clean, 415,448 um
DRC                    clean in 36 of 110 windows  clean in 251 of 1,254
                                                   windows
LVS                    clean                       clean (tiles and SRAMs as
                                                   their pins)
static drop            0.31%                       1.99%
power, workload, TT    23.1 mW                     214.2 mW
coverage               100% / 100%                 100% / 100%
mutants                29 of 30, 19 of 20          30 of 30, 19 of 20
record                 pass                        pass (against top-s12)
lock                   not applicable              not applicable
=====================  ==========================  ==========================

As in clean-r2, the clone had no locked-limits folder beside it, so the
lock check compared nothing and read "not applicable"; in the working
checkout it passes. The bench's runs now include the drop flood at the end
of ``framing``; the top's mutation check drew the same 50 mutants as
before, with the keep flag of the output words as the one survivor.

Own checks
==========

=====================================  ==================================
check                                  result
=====================================  ==================================
flat timing, setup at SS               +18.6 ps func, +393.1 ps shift: met
flat timing, hold at FF                +6.7 ps func, +7.5 ps shift: met
flat against each level alone          at most 8.3 ps apart on the
                                       tile-edge paths (limit 15 ps): pass
clock variation across the levels      71.9 ps at SS, 46.3 ps at FF
                                       (limit 74 ps): pass
SLVT share, tile / top / chip          21.42 / 15.06 / 21.16%: pass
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

* the run is in two parts (above). The first part's build was kept, so the
  second part's sign-off and own checks read databases made at 40f34bf,
  whose flow files are those of 39330c7;
* the clock variation passes at 71.9 ps, 2.1 ps inside its limit;
* the lock check, not applicable in the clone (above);
* the second ``make signoff`` reran the top's final stage, whose content
  stamp listed the tile's GDS as changed although its file was not written
  again after 22:03:19. The cause was not traced. The rerun's DEF and
  netlist equal the first part's and top-a22's byte for byte;

Release runs
============

On the working build, at the files of 39330c7, ``signoff run --release``
gave ``SIGNOFF PASS`` for the tile (tile-rel1, 28 checks) and for the top
(top-rel1, 30 checks, the record check passing against top-s12's figures
and the levels check reading the tile's run).

Hand-off views
==============

``make handoff`` ran once afterwards in the same clone (6 min 39 s, exit 0)
and wrote the 24 views of both levels with their manifest. It took longer
than in clean-r2 (1 min 12 s). The tile's views are now written by the
corrected writer, which also reads its SPEF back and recomputes the check
arcs and output tables; the split of the time was not measured.
