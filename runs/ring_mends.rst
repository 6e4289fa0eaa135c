===========================
Ring mends: layout and runs
===========================

Two faults in the ring were mended in the RTL (run record RTL freeze,
section Ring mends), and both levels were laid out again once from the
mended RTL. The build is tile-g1 and top-g1, made on main's flow from
committed files: ``make tile-final``, then ``make top-final`` and the
sign-off of both levels. It is not a release and not a clean clone: the
build folder started empty, but the top's final stage ran a second time
after the slew fix below, and the figures are those of that second stage.

Faults and tests
================

A reset of one domain reached the other domain's handshake logic through a
synchronizer that it cleared asynchronously, and was used as data there by
flops that it does not reset. A reset falling in the sampling window of the
receiving edge could leave those flops disagreeing: a node idle with its
request up, which discards every later request until a ring reset, or a
threshold write half made. Each side now sees the other's reset through a
plain two-flop synchronizer on its own clock. With the reset seen two ring
edges later, a core reset in ring cycles 3 to 5 of a read let a normal
reply leave, so the node's output register now turns the reply into an
error when it sees the core reset in the cycle of the send.

``CHANGE_SLOT`` recorded ``slot_number + 1`` whenever the grid was armed,
and read 40 (``S+18``) for a write that took effect at the boundary that
ends a drain, where the slot counter holds at 39. It now records
``slot_number + 1`` only when the counter steps.

Each test fails on the RTL of 61ab7ae, before the mends, and passes after
them:

==================================  ============================================  ============
test                                before the mends                              after
==================================  ============================================  ============
``make ring-unit``, core reset at   ``window: node request 0 -> 1``, then         BENCH PASS,
the decision edge                   ``ID after the reset: no packet``,            no deposit
                                    ``STATUS after the reset: no packet``,
                                    ``thresholds 0c1830 after the reset``
``make ring-unit``, ring reset at   ``THRESHOLDS`` reads ``0x00200030``, neither  BENCH PASS,
the end of the access               the old nor the new value                     no deposit
``make ring-unit``, core reset in   on 2b43282's node (synchronizers, no          BENCH PASS
ring cycles 3 to 5 of a read        send-cycle error): a normal reply
                                    (``02004d4c5345``) in cycles 3 to 5
run ``grid_edges``, case            ``CHANGE_SLOT`` reads ``0x28``, expected      BENCH PASS
``drain_write``                     ``0x27``, at the case's request 3
==================================  ============================================  ============

The unit bench models the sampling window, since a simulator gives every
flop the same value of a reset (testbench README, section Unit bench of the
ring). The top bench's run ``ring`` expected the error reply to a request
addressed in the first ring edge after ``rst_n`` falls three ring cycles
after the request; the node now takes that request and the reply leaves
after five, which the run now checks.

Slew at the top
===============

top-g1's first sign-off failed the slew check at SS on three pins of the
threshold broadcast to tile 2 (``relay_east_thresholds[16]``), where the
slew repair had buffered a 54 um wire to two loads with an HB4xp67, a delay
cell::

    wire11567/A          0.320000    0.322680   -0.002680 (VIOLATED)
    load_slew11568/A     0.320000    0.322678   -0.002678 (VIOLATED)
    load_slew11569/Y     0.320000    0.321298   -0.001298 (VIOLATED)

The final stage's ECO extraction read the same three pins to the tenth, so
the ECO now swaps the LVT driver of every data net with a pin over 310 ps
at SS to SLVT, delay cells included (``flow/top/eco_vt.tcl``, step 2b). On
top-g1 it swapped ``load_slew11569`` alone; no pin is over the limit, and
setup (+7.7 ps) and hold (+20.3 ps) did not move. top-f1's two pins over the
limit (``wire11397/A``, ``load_slew11398/Y``) were of the same kind.

That first sign-off was stopped in its DRC once the slew check had failed.
It passed every other check that it finished, the static drop among them.

Results
=======

The tile's build is tile-f1c's to the figure. The top draws 186.3 mW at TT
on the power window against the goal of at most 182 mW, which stands in
``signoff/pending`` with that figure, so the top is ``SIGNOFF OPEN`` with
the goal as its only open item. With the M7 pairs in the column channels,
the top's drop on VDD is 1.80% (4.40% in top-f1).

=====================================  ==================  ===================  ===================
figure                                 required            rel-1.2              tile-g1 / top-g1
=====================================  ==================  ===================  ===================
tile sign-off                          SIGNOFF PASS        PASS, 28 checks      PASS, 27 checks
top sign-off                           SIGNOFF PASS        PASS, 30 checks      OPEN, 28 passed
tile, setup at SS / hold at FF         >= 0                +18.3 / +3.0 ps      +8.9 / +0.2 ps
add-compare-select, engine 0 / 1       closes in 1 cycle   +140.5 / +146.5 ps   +35.7 / +49.2 ps
tile clock slew at TT / port skew, SS  60 / 52.7 ps        28.3 / 14.9 ps       31.4 / 19.8 ps
tile die                               <= 10,400 um2       10,173 um2           9,854 um2
static drop, tile / top                0.5% / 2.5%         0.23% / 0.92%        0.32% / 1.80%
top, setup at SS / hold at FF          >= 0                +1.5 / +12.3 ps      +7.7 / +20.3 ps
top clock slew at TT / port skew, SS   60 / 52.7 ps        50.7 / 32.9 ps       49.9 / 29.9 ps
pins over the slew limit, top          0                   0                    0
top outline                            2.4 to 2.6:1        560.52 x 219.24 um   551.88 x 217.08 um
top die area                           <= 123,000 um2      122,888 um2          119,802 um2
cells swapped by the top's ECO         none                65                   63
power, tile / top, power window, TT    top <= 182 mW       22.36 / 209.5 mW     19.53 / 186.3 mW
mutants caught, tile                   26 of 30, 14 of 20  28 of 30, 18 of 20   28 of 30, 18 of 20
mutants caught, top                    26 of 30, 14 of 20  29 of 30, 19 of 20   29 of 30, 19 of 20
coverage, lines / branches, top        90% / 90%           100% / 100%          100% / 100%
=====================================  ==================  ===================  ===================

rel-1.2's power figures are its build on the power window (win-t12,
win-p12). The add-compare-select figures for tile-g1 come from
``flow/tile/acs_report.tcl`` on tile-g1's routed tile and its sign-off run,
written to a scratch file, since ``runs/acs_report.rst`` stays release
1.2's. The twelve runs of the top bench simulated 442.0 us in 27.6 s of
top-g1's sign-off.

``make signoff``'s own checks passed on this build (measure-g1): flat timing
in func and shift (setup +7.7 ps at SS, hold +0.2 ps at FF, +9.9 ps in
shift), the tile edge at 11.1 ps against 15, clock variation across the
levels at 68.3 ps against 74, the SLVT share (16.5, 12.7 and 16.3%), the
floorplan metrics, the sustained run, the scan shift of both levels,
four-state on the RTL and the netlists, the engine gate, the power window
and the SRAM additions, each with its self-test.

Not run on this build: the release bars (``signoff run --release``),
``make handoff`` and a clean ``make signoff``.
