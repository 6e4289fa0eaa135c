===========
Release 1.1
===========

Release 1.1 of Biskra-MLSE is commit d5d16da, tagged ``v1.1``. Its run,
rel-1.1, is one uninterrupted ``make signoff`` from a clean clone of that
commit, with an empty build folder, an empty HOME and the locked limits
beside the clone, followed by the release bars of both levels and the
hand-off views on the same build:

::

    git clone <repository> main && cd main && git checkout d5d16da
    ln -s <empty folder> build
    env -i PATH=$PATH HOME=<empty folder> bash -c 'make signoff'
    # once both sign-off runs had ended, beside the own checks
    env -i PATH=$PATH HOME=<empty folder> bash -c \
        'signoff run signoff/mlse_top.toml --release -j 6 --out build/signoff/mlse_top-rel'
    env -i PATH=$PATH HOME=<empty folder> bash -c \
        'signoff run signoff/mlse_tile.toml --release -j 3 --out build/signoff/mlse_tile-rel'
    env -i PATH=$PATH HOME=<empty folder> bash -c 'make handoff'
    # after make signoff
    env -i PATH=$PATH HOME=<empty folder> bash -c 'make tile-acs-report ACS_RUN=rel-1.1'
    env -i PATH=$PATH HOME=<empty folder> bash -c 'make tile-final top-final'

``make signoff`` exited 0. Both levels are ``SIGNOFF PASS`` (tile 28 checks,
top 30), the lock check compared the locked limits, and every own check
passed. The release bars pass on both levels. ``make handoff`` wrote the 24
views. The figures are within the record's 2% of ``runs/signoff.csv``
(tile-s9 and top-s12), so the record was not renewed. The top's routed DEF
and netlist are top-a22's and clean-r3's to the byte, and so are the tile's
to tile-s9's database.

The release bars were started once ``make signoff`` had printed both
levels' verdicts, while its own checks ran, since they read only the flow's
results and write to folders of their own.

Attempts
========

Attempt rel-1.1a (06:05 to 08:24) ran the same ``make signoff`` from
another clean clone of d5d16da and was lost to the machine. Both sign-off
runs had passed (tile ``SIGNOFF PASS`` with 28 checks at 07:47, top with 30
at 08:16), and release runs of both levels had been started by hand beside
the own checks, when the disk filled at 08:24::

   Error: timing_session.tcl, 137 error writing "file4": no space left on device
   OSError: [Errno 28] No space left on device

The log writer of ``make signoff`` failed on the same error, and ``make``
exited 2. The space had been taken by the working build's sign-off folders
from earlier runs (about 40 GB, 3.5 GB for each old top run), not by the
release run, whose build came to 11 GB. Those folders were removed, which
left 68 GB free, and the run was repeated from a new clone as rel-1.1, which
records the free space at its start and end. Up to the failure, rel-1.1a's
sign-off verdicts and figures equal rel-1.1's, apart from the simulators'
times.

Time
====

==============================================  ==========  ===========
step                                            ended       from start
==============================================  ==========  ===========
start, 68 GB free                               08:30:14    0
tile, synthesis                                 08:31:47    2 min
tile, placed                                    08:38:04    8 min
tile, routed and streamed to GDS                09:12:33    42 min
tile views for the top (three corners)          09:16:17    46 min
top, placed                                     09:20:25    50 min
top, clock tree and repair on the trial route   09:28:09    58 min
top, global route                               09:30:55    1 h 01 min
top, detailed route (no violation, no fix)      10:00:18    1 h 30 min
top, ECO and GDS                                10:03:21    1 h 33 min
tile sign-off                                   10:14:01    1 h 44 min
top sign-off                                    10:42:34    2 h 12 min
tile, ``--release``                             11:09:02    2 h 39 min
``make handoff``                                11:15:38    2 h 45 min
top, ``--release``                              11:20:47    2 h 51 min
own checks; ``make signoff`` ends (exit 0)      11:29:16    2 h 59 min
``make tile-acs-report``                        11:30:15    3 h 00 min
second ``make tile-final top-final``            11:30:15    3 h 00 min
==============================================  ==========  ===========

Times are the machine's clock (UTC) on 2026-12-26, from the run's
timestamped log. Nothing else ran on the machine during rel-1.1. The
release runs and the hand-off overlapped the own checks, which slowed them.
53 GB were free at the end.

Sign-off
========

=====================  ==========================  ==========================
check                  mlse_tile                   mlse_top
=====================  ==========================  ==========================
verdict                SIGNOFF PASS, 28 passed     SIGNOFF PASS, 30 passed
lock                   pass                        pass
setup at SS            +2.4 ps                     +18.6 ps
hold at FF             +6.7 ps                     +10.5 ps
electrical             pass, worst slew 305.9 ps   pass, worst slew 305.9 ps
                       (limit 320)                 (limit 320)
clocks                 port skew 21.3 ps at SS     slew 54.4 ps at TT, port
                                                   skew 32.6 ps at SS
routing                clean, 166,690 um           clean, 415,448 um
DRC                    clean in 36 of 110 windows  clean in 251 of 1,254
                                                   windows
LVS                    clean                       clean (tiles and SRAMs as
                                                   their pins)
static drop            0.31%                       2.00%
power, workload, TT    23.1 mW                     214.1 mW
bench                  six runs, 10.3 s            twelve runs, 22.4 s
coverage               100% / 100%                 100% / 100%
mutants                29 of 30, 19 of 20          30 of 30, 19 of 20
record                 pass                        pass
=====================  ==========================  ==========================

Release bars
============

``signoff run --release`` judges the same checks with the release bars,
and nothing may be open. On rel-1.1's build:

======================  ==============================  ==========================
level                   verdict                         ran
======================  ==============================  ==========================
mlse_tile               SIGNOFF PASS, 28 passed         10:42 to 11:09, ``-j 3``
mlse_top                SIGNOFF PASS, 30 passed         10:42 to 11:21, ``-j 6``
======================  ==============================  ==========================

The top's levels check read the tile's run of ``make signoff``
(``build/signoff/mlse_tile``), and its record check passed against top-s12's
figures.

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
cells, tile / top / chip               47,262 / 16,105 / 394,201
floorplan metrics                      channels 9.936 and 9.720 um,
                                       2.56:1, dies as the plan gives:
                                       pass
sustained run                          14 decisions a cycle at 258 cycles,
                                       spread 0, RTL and both netlists of
                                       both levels: pass
scan shift, tile                       pass
scan shift, top, 20 chains             pass
four-state check, RTL and gates        pass
self-tests of these checks             pass (measure, scan shift, four-state)
add-compare-select report              engines 0 and 1 close with +168.1 and
                                       +167.0 ps, sign-off agrees: met
=====================================  ==================================

Changes since clean-r3
======================

* The cell-adding ECO script ``flow/top/eco_hold.tcl``, which no stage ran,
  is taken out (run record Top clock tree and routing, section The
  cell-adding ECO taken out). The final stage's threshold-voltage swap stays
  the flow's ECO: it swapped 68 cells in rel-1.1, as in top-a22.
* The bench's twelve top runs simulate 436.6 us instead of 579.0 us, and
  the drop flood that reaches bit 13 of ``DROP_COUNT`` moved to
  ``ring_reset`` (Biskra-MLSE top testbench, section Run lengths). In
  rel-1.1's sign-off run they took 22.4 s at 19.5 us/s, which
  would be 35.2 s at the slowest speed seen (12.4 us/s).
* The floorplan metrics print the plan's die sizes beside the databases'
  (105.84 x 96.12 and 560.52 x 219.24 um), and both agree.
* ``make tile-acs-report`` reads the build's own routed tile and tile
  sign-off run; rel-1.1's report is ``runs/acs_report.rst``.
* The top's final stage no longer reruns in a second make (below).

Incremental rebuild
-------------------

A second ``make signoff`` in clean-r3's clone reran the top's final stage.
The cause was in ``flow/top.mk``: the tile's GDS was found with
``$(wildcard ...)``, and the final stage's stamp rule expands its list of
inputs when make reads the file. In a build from scratch the tile is not
yet routed at that moment, so the stamp held no line for the tile's GDS. The
ORFS command line is expanded later, when the recipe runs, so the merge did
get the GDS, and the top's ``6_final.gds`` holds the tile's layout (438,002
shapes in ``mlse_tile`` in release 1.0's and in clean-r3's). The next make
found the file, the stamp's inputs changed, and the final stage ran again.
The name is now fixed for the routed tile instead of found (commit
451321e).

The fix was shown in clean-r3's built clone, moved to the files of commit 451321e, which
also changed a comment in ``flow/top/config_route.mk``, an input of the
top's clock tree and route stages:

::

   top cts: inputs changed
       flow/top/config_route.mk
   top route: inputs changed
       flow/top/config_route.mk
       build/flow/top/stamps/cts.sha256
   top final: inputs changed
       build/flow/top/stamps/route.sha256

Only those three stages ran (8, 35 and 4 minutes at 6 threads), and
none of the tile or of the top's earlier stages. The rerun wrote
``4_cts.odb``, ``5_route.odb``, ``6_final.def`` and ``6_final.v`` equal to
the ones before byte for byte. ``make tile-final top-final`` then ran twice
more. Both printed no stage and exited 0, and the second was checked to
rewrite none of the 69 databases, netlists, views and stamps under
``build/flow``.

In rel-1.1 itself, ``make tile-final top-final`` after the release runs
printed nothing and exited 0 within a second: no stage ran.


Hand-off views
==============

``make handoff`` ran on rel-1.1's build beside the own checks, after the
tile's release run (11:09 to 11:15, exit 0), and wrote the 24 views of both
levels with their manifest. The manifest says that each level's sign-off
run of ``make signoff`` read the database and GDS handed off, both PASS,
and that the top's run read the tile's GDS, LEF and three views handed off.
The SPEF of each corner is the same extraction under the corner's name,
since the kit has one set of rules.

===============================  ============
file                                    bytes
===============================  ============
mlse_tile/mlse_tile.gds            69,770,948
mlse_tile/mlse_tile.lef                36,040
mlse_tile/mlse_tile_slow.lib          244,282
mlse_tile/mlse_tile_typical.lib       244,298
mlse_tile/mlse_tile_fast.lib          244,841
mlse_tile/mlse_tile.v              13,013,648
mlse_tile/mlse_tile.pg.v           17,446,647
mlse_tile/mlse_tile_SS.spef        70,315,356
mlse_tile/mlse_tile_TT.spef        70,315,356
mlse_tile/mlse_tile_FF.spef        70,315,356
mlse_tile/mlse_tile_func.sdc          113,563
mlse_tile/mlse_tile_shift.sdc         113,564
mlse_top/mlse_top.gds             111,909,284
mlse_top/mlse_top.lef                  50,260
mlse_top/mlse_top_slow.lib            220,088
mlse_top/mlse_top_typical.lib         219,302
mlse_top/mlse_top_fast.lib            218,934
mlse_top/mlse_top.v                 2,224,683
mlse_top/mlse_top.pg.v             10,914,322
mlse_top/mlse_top_SS.spef          35,597,695
mlse_top/mlse_top_TT.spef          35,597,695
mlse_top/mlse_top_FF.spef          35,597,695
mlse_top/mlse_top_func.sdc            136,094
mlse_top/mlse_top_shift.sdc           136,114
===============================  ============


What failed or went unchecked
=============================

* attempt rel-1.1a, lost to a full disk (above);
* the DRC runs on a sample of windows: 36 of the tile's 110 and 251 of the
  top's 1,254. Markers in rules that stock blocks also break (12,241 in the
  tile's windows, 159,536 in the top's) are not judged by sign-off;
* the SRAMs have typical views only, so paths that touch them are
  estimates, and their power is what their Liberty states;
* LVS traces the metal to the cells' pins; the kit has no LVS deck, so no
  device is extracted;
* the clock variation across the levels passes at 71.9 ps, 2.1 ps
  inside its limit;
* the top's mutation check drew the same mutants as before, so the
  survivor on ``DROP_COUNT`` bit 13 is seen caught only on a copy of the RTL.
