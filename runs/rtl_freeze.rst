==========
RTL freeze
==========

The RTL in ``rtl/`` is frozen at commit ``f193bed`` (Core reset bypass in
test mode, and two test-mode bench runs), the last commit that changed it.
From here on, an RTL change needs a reason from a report, a review finding or
a failing test, named in its commit message, and CI runs the coverage check
beside the bench and the mutants.

At the freeze:

================================  ==========================================  ===========
check                             result                                      run
================================  ==========================================  ===========
bench, 11 runs                    all BENCH PASS                              top-cov
coverage, top                     100% of 605 lines, 100% of 229 branches     top-cov
coverage, tile                    100% of lines and branches                  tile-s3
mutants, top                      30 of 30, 19 of 20                          top-s1
mutants, tile                     29 of 30, 19 of 20                          tile-s3
gate-level simulation             every run, both netlists, four starts       tile-s3, top-s1
the tile                          SIGNOFF PASS                                tile-s3
================================  ==========================================  ===========

The changes made in this pass, each with its reason:

* ``mlse_top`` takes the core reset straight from ``rst_n`` while
  ``test_mode`` is 1. The plan's Modes section bypasses every reset
  synchronizer in test mode, and the bench run ``test_mode_core_reset``
  failed without it.

One change is expected after the freeze. The routed top misses setup on the
paths from the segment grid's slot counter to the feed strobes
(top-r1: -113.6 ps over 25 endpoints, all ``u_grid -> u_input_buffer``;
top-s1: -188.1 ps), because the grid decodes a start from the ports one
cycle early and its counters feed both ends of the die. The start can be
taken from the port register and the phase loaded with 1 (not tried yet).

Changes after the freeze
------------------------

Each change below names the report that called for it. Every one passed
``make bench`` (12 runs, latency 258) before it was committed.

=========================================================  ==================================================
change                                                     reason
=========================================================  ==================================================
port register ahead of the grid, the grid's counters at    top-r1 -113.6 ps (grid counters to the feed
both ends, relays on the feed, decision and broadcast      strobes), top-s2 -188.1 ps and flat-r1 -459.2 ps
buses, the drop counter at the east end; latency 258       (feed bus), top-s2 -48.6 ps (tile 0 decisions)
the west copy's re-arm register holds the inverse          top-a1 -150.4 ps: synthesis merged the two
                                                           re-arm registers into one flop
arm and re-arm decided from the copies' registered         top-a2 -166.5 ps: an arriving event fed the other
state; the ring hands over its pending re-arm flag         end's decision through the copy
the feed and broadcast in two stages for the east columns  top-a7: global route did not converge in the row
and one for the west, each column's two tiles joined by    channel, where the feed bus ran twice (in to a
an OR, a decision relay for the west columns only; the     mid-die relay and back to the west columns),
east tiles run one cycle behind, latency stays 258         about 450 wires against about 430 tracks
=========================================================  ==================================================

The plan's Cross-die relays section and the Design review record (section
Cross-die change, X1 to X19) describe the result and the cases worked
through it.

Power changes after release 1.1
-------------------------------

The power breakdown of release 1.1 (run record Power breakdown) is the
reason for each of these changes. Each passed the bench (the tile's runs
through the top, and the top's twelve runs) before it was committed; the
sign-off runs that judged them are named in that record.

=========================================================  ==================================================
change                                                     reason
=========================================================  ==================================================
the engine's current-word, next-word, word and two         278 flops an engine that load once in 16 or 64
report registers behind clock gates of their own,          cycles, clocked in every cycle (rel-1.1: every
opened by their load condition or the reset                tile flop but the statistics file's on the free
                                                           clock, their clock pins 3.7 mW of 23.1 mW)
the engine's datapath behind a clock gate open for 24      rel-1.1: the engines drew 16.6 of the tile's
cycles from a start and 272 from a keep; assertions        23.1 mW while 12% of the workload's cycles carry
keep_in_window, kept_decision_clocked and                  samples; each assertion fails the bench when its
window_counts_down                                         window is cut or held open
each SRAM wrapper clocks its macro through a clock         rel-1.1: the SRAMs drew 20.2 mW, charged on every
gate enabled by its chip enable; the input buffer's        clock edge, with ce_in high in 56%, 11% and 7% of
test_mode port, with a default of 0                        the cycles
the datapath gate's active_q, active and datapath_clk      measure-w6, measure-w7: Icarus found them used
declared ahead of their first use (4eec6ae), no logic      before their declarations, and the four-state run
changed                                                    of the RTL failed to elaborate; the tile's
                                                           synthesized netlist is the same to the byte
=========================================================  ==================================================

The assertions were moved out of the engine into an own check
(``make engine-gate``) after top-sw4's gate-level simulation, where they
fired from random starts. The four-state run of the RTL, which had not been
run on the gated RTL before measure-w6, is what found the declarations.

Mutants: sign-off's mutation check simulates a netlist that Yosys writes
from the mutated RTL, without the RTL's assertions, and judges the bench by
the outputs only. On the gated RTL its draws caught 28 of 30 and 18 of 20
in the tile (tile-sw2) and 29 of 30 and 19 of 20 in the top (top-mut1,
``--only lock,design,bench,coverage,mutants``), against release 1.1's 29 of
30 and 19 of 20, and 30 of 30 and 19 of 20. The survivors that are new:

* ``active_q[5]`` stuck at 1 (tile) and ``active_q < ACTIVE_START``
  inverted (top): both change only the cycles in which the datapath is
  clocked, which no output shows. The assertion ``window_counts_down``
  fails the bench's RTL runs on a copy with ``active_q[5]`` held high, but
  the mutation check runs no assertions, so it does not count there;
* ``mark`` stuck at 1 as the condition of ``hold_y_q``'s load (top): the
  register's clock gate opens only on ``mark`` or the reset, so the stuck
  condition loads it only during the reset, before any report;
* ``ent1_q[148]`` stuck at 0 in engine 1 (bias bit 4 of table entries 32
  to 35, tile): not drawn in release 1.1. In the workload run that bit of
  those entries stays 0 throughout (tile-sw2's activity), and no run of the
  bench showed the mutant.

The bench is locked as release 1.1's, so no run was added for these
survivors. Release 1.1's bars are missed; sign-off's own (85% and 70%)
pass. The engine gate's own check (``make engine-gate``, with the three
assertions bound in) catches the first two: ``make engine-gate-survivors``
puts each into a copy of the RTL, and 10 of the 12 runs fail on each
(``keep_in_window`` for the inverted compare, ``window_counts_down`` for
the stuck bit; the two test-mode runs disable the checks). The final
top's sign-off (top-sw7b) caught 29 of 30 and 19 of 20, with the inverted
compare and ``mark`` among the survivors, and the final tile's (tile-sw6)
28 of 30 and 18 of 20, whose survivors are ``active_q[5]``, ``ent1_q[148]``,
the tile's ``rst_n_q`` held at 1 in ``feed_load_q``'s reset branch and
engine 0's ``rst`` held at 0 in ``rst || first5_q`` of engine 1's
``pc_q``, the same four as in tile-sw4 and tile-sw5. The last two are
not gate mutants and are not tried against the own check.

Power changes at the operating point
------------------------------------

Release 1.2's breakdown on the power window (run record Power breakdown,
section Release 1.2 on the power window) is the reason for this change.

=========================================================  ==================================================
change                                                     reason
=========================================================  ==================================================
the add-compare-select keeps its path-metric register in   win-t12: the five copies of release 1.2 are 240
one copy (``COPIES`` = 1 in ``rtl/mlse_acs.sv``), read by  flops an engine, 0.58 mW at full load, of which
the four states and the outputs                            0.26 mW in their clock pins; the loop had 114 ps
                                                           of setup slack at SS in rel-1.2's routed tile
=========================================================  ==================================================

On the new RTL, ``signoff run --only lock,design,bench,coverage,mutants``
passed at both levels (runs mut-t13 and mut-p13): every bench run, coverage,
and the mutants at release 1.2's bars, 28 of 30 and 18 of 20 in the tile,
29 of 30 and 19 of 20 in the top. The survivors are release 1.2's: the
tile's ``rst_n_q`` in ``feed_load_q``'s reset branch, ``ent1_q[148]``,
engine 0's ``rst`` in engine 1's ``pc_q`` and ``active_q[5]``; the top's
inverted start compare and ``mark`` in ``hold_y_q``'s load.

In tile-f1 the loop closes in one cycle at SS with +38.1 ps in engine 0
and +54.9 ps in engine 1 (``make tile-acs-report`` on tile-f1's routed
tile and sign-off run), against +140.5 and +146.5 ps with five copies in
rel-1.2.

Ring mends
----------

Two faults in the ring, each found with a directed input, are the reason for
these changes: a reset asserted in the sampling window of the other
domain's edge split the ring handshake, and ``CHANGE_SLOT`` named slot
``S+18`` for a write that took effect at the boundary that ends a drain.
Both mends were laid out in one run of each level.

=========================================================  ==================================================
change                                                     reason
=========================================================  ==================================================
each domain's reset reaches the other domain's logic       ``rst_n`` falling 1 ps before the ring edge that
through a plain two-flop synchronizer on the receiving     takes a ``THRESHOLDS`` write: the node could end
clock (``core_reset_ring_sync``,                           idle with its request up, the write was made after
``ring_reset_core_sync``), which asserts on that clock     the reset and every later request was discarded;
too                                                        ``ring_rst_n`` against the access cycle could half
                                                           make a write
the node's output register sends an error reply when it    with the reset seen two ring edges late, a reset
sees the core reset in the cycle of the send               that cleared the core's acknowledge in ring cycles
                                                           3 to 5 of a read let the normal reply leave
``CHANGE_SLOT`` records ``slot_number + 1`` only when the  a write taking effect at the boundary that ends a
slot counter steps at the boundary (the east copy's        drain recorded 40 (``S+18``) where the held count
``stay_live``, port ``slot_step``)                         is 39
=========================================================  ==================================================

The unit bench of the ring (``make ring-unit``) and case ``drain_write`` in
run ``grid_edges`` fail on the RTL before these changes and pass after them
(testbench README, sections Unit bench of the ring and Runs).

On the new RTL, ``signoff run --only lock,design,bench,coverage,mutants``
passed on the top (mut-p14): every bench run, 100% of lines and branches,
and 29 of 30 and 19 of 20 mutants, with release 1.2's two survivors (the
inverted start compare and ``mark`` in ``hold_y_q``'s load). The tile's RTL
did not change; its sign-off tile-g1 caught 28 of 30 and 18 of 20.
