=================================
Biskra-MLSE integration notes
=================================

``mlse_top`` is a hard block that equalizes one quarter of a 53.125 GBd PAM4
lane. It takes 16 samples a cycle on ``clk`` (1,054 ps) and returns 14
decisions a cycle at a constant latency of 258 cycles, and it is configured
over a register ring on its own clock, ``ring_clk``. Inside are eight copies
of the hardened tile ``mlse_tile``, seven SRAMs and the top's own logic. A
chip carries sixteen blocks on one ring. These notes are for placing the
block in a chip and timing and powering it there. The ports and registers
are described in Biskra-MLSE interface, and the design in Biskra-MLSE design
plan. Each figure below names the run it comes from.

Outline
=======

The tables below are read from the top's floorplan database by
``measure/pin_table.py``, which writes them with the pin table into
``integration_pins.rst``. Each title names the run whose database was read.
They are redone for a run with ``make integration-pins MEASURE_PINS_RUN=NAME``,
and ``MEASURE_PINS_ODB`` points the target at another database of the run,
such as its ``6_final.odb``.

.. include:: integration_pins.rst
   :start-after: .. begin outline
   :end-before: .. end outline

The block uses every routing layer up to M9 and its LEF blocks them all, so
the chip cannot route over it. The four input SRAMs stand at the west end,
and the two output SRAMs and the 64x28 table at the east end. The routed
runs top-r3 and top-s2 had a 529.2 x 230.04 um outline, so any figure taken
from them is for that outline.

Pins
====

The pin table comes from the same database as the outline. A pin's edge is
the edge of the die that its shape touches, and the span is the range of pin
centres along that edge in um from the die's origin (y on the west and east
edges, x on the north and south edges). A bus gets one row for each edge and
layer it uses, and a further row wherever its pins lie more than 10 um apart
along the edge, with the bits of that row in brackets. That is why the scan
pins appear once for each channel west of a tile column, with bit 19 at the
east end. The generator stops without writing the table when a signal
port has no pin, a pin has no shape, or a shape lies off the die's edges or
in a corner.

.. include:: integration_pins.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Clocks
======

============  ========  =========  ================  =====  ===================================
clock         ``func``  ``shift``  uncertainty       pin    reaches
============  ========  =========  ================  =====  ===================================
``clk``       1,054 ps  10 ns      30 ps setup,      south  top registers, the SRAMs, the tiles
                                   8 ps hold
``ring_clk``  20 ns     10 ns      400 ps each way   north  the ring node only
                                   in ``func``
============  ========  =========  ================  =====  ===================================

The two clocks are asynchronous. Every path between them goes through the
ring's four-phase handshake or a reset synchronizer and is bounded to one
``clk`` period (two for the request's held fields) without a hold check, so the chip needs no relation between
them. The 400 ps on ``ring_clk`` allow for its source in another block. In
``shift`` the tester drives both clocks at 10 ns with the core clock's
margins. One tree on ``clk`` reaches the top's registers, the SRAMs and the
tiles, and it reaches each tile early by the tile's own insertion delay.
The block's insertion delay is carried in its Liberty view.

Resets
======

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain, the core reset then through a
third stage in three copies across the die (Biskra-MLSE design plan, section
Resets). Each must be held low for at least four ``ring_clk`` cycles (80 ns)
with both clocks running, so that it reaches the other domain's side of the
handshake.

==============  ============  =======================================================
reset           domain        alone, it does
==============  ============  =======================================================
``rst_n``       ``clk``       Resets the core. The grid is unarmed, the settings and
                              counters take their reset values and no decision is in
                              flight. The table load runs in the 64 cycles after the
                              release. A ring request that meets the core in reset
                              gets an error reply.
``ring_rst_n``  ``ring_clk``  Resets the ring node, which passes nothing and drops
                              its open transfer without a reply. An access that the
                              core has already made stays made.
==============  ============  =======================================================

The core leaves reset at the third rising edge of ``clk`` after ``rst_n``
rises, and a ``sample_sop`` in the first cycle after that arms the grid. In
``test_mode`` both synchronizers are bypassed and the resets act straight
from their pins.

Test
====

``test_mode`` opens every clock gate and bypasses the reset synchronizers,
and ``scan_en`` selects the scan input of every scan flop. Both are held at
0 in ``func`` and at 1 in ``shift``, and change only between shift and
capture. The synchronizer stages are plain flops and join no chain. Each
clock domain has its own chains, so no lockup latch is needed.

=========  ============  =====  ================================  =======
chains     clock         count  flops a chain                     run
=========  ============  =====  ================================  =======
0 to 15    ``clk``       16     2,283 (tile ``k`` has 2k, 2k+1)   tile-r2
16 to 18   ``clk``       3      537, 538, 538                     top-r4
19         ``ring_clk``  1      167                               top-r4
=========  ============  =====  ================================  =======

The counts are the stitch's own (FLW-0916 in the placement logs of tile-r2
and top-r4). A chain's polarity depends on its stitch, because the kit's scan
flop has only an inverted output, so it must be taken from the netlist. The
scan shift check traces it (``make scan-shift-top``), and its last results
are for the earlier routed databases. A scan load leaves the two copies of
the grid's counters unequal, so a core reset must follow it before
functional operation.

Ring
====

The chip's ring controller addresses a block by hop count. A node takes a
request whose hop count is 0 and passes on any other request with its hop
count less one, so the controller sets the hop field to the block's position
on the ring. A packet that passes a node leaves it two ``ring_clk`` cycles
after it entered. The controller must keep one request outstanding on the
whole ring and wait for its reply, which every request gets, a write too. A
request that reaches a node with its transfer still open is discarded
without a reply. The packet format and the registers are in Biskra-MLSE
interface, sections Ring packets and Registers.

Power
=====

The block has one supply pair, VDD and VSS, and its pins are the M9 straps
of its mesh. The chip feeds them from bumps.

========================  ===============================================  ===============
item                      value                                            source
========================  ===============================================  ===============
M8 and M9 straps          1.6 um wide, 1.6 um apart, 10.8 um pitch,        top-r4
                          2.0 um offset
bumps                     16 um pads, 50 um pitch a rail, VSS half a       top-r4
                          pitch east of VDD, 22 columns of both rails in
                          turn by 5 rows, first VDD bump at (13.44, 8.54)  top-f1
power, full load at TT    209.5 mW, release 1.2 on the power window        win-p12
power, whole workload     70.5 mW, release 1.2, mostly idle                rel-1.2
current a rail            about 299 mA at 0.7 V, full load                 win-p12
static drop, each rail    3% in all, 2.5% in the top and 0.5% in the tile  design plan
SRAM power assumed        3.0 mW per 256x64, 2.0 mW per 256x32, 0.5 mW     sign-off limits
                          for the 64x28
========================  ===============================================  ===============

The bump pattern is that of ``flow/top/bump_sources.tcl`` on the floorplan
of top-f1, and the top's sign-off configuration feeds its drop analysis from
the same points. The block takes every fourth segment of its lane without a
pause, so chip integration should budget the full-load figure. It is
measured on the power window of the workload run, 695.113 to 3,794.927 ns
(2,941 cycles of ``clk``), where a sample enters and a decision leaves in
every cycle; the whole run keeps samples on the ports in 12.2% of its
cycles. Both figures are estimates, since the SRAMs have typical views
only. The SRAMs' Liberty power follows how often their gated clocks run,
and the top's sign-off configuration adds to each macro what brings it to
at least the assumed figure on the window: 0.28 mW to each 256x64, nothing
to the others, whose Liberty power is above it.

Port budgets
============

An input delay is the time that the chip may take from its launching
register to the block's pin, and an output delay the time that it needs from
the pin to its capturing register. Both are counted from the mean clock
arrival at the block's registers, which comes one insertion delay after the
edge at the ``clk`` pin. A chip timed with the block's Liberty view gets this
delay from the view's clock arcs.

==================================  ==============  ============  =======  ==========
ports                               input delay     output delay  load     clock
==================================  ==============  ============  =======  ==========
``sample_*``, ``scan_in[0..18]``    420 ps                                 ``clk``
``decision_*``                                      530 ps        20 fF    ``clk``
``scan_out[0..18]``                                 530 ps        10 fF    ``clk``
``scan_en``, ``test_mode``          420 ps                                 ``clk``
``ring_in_*``, ``scan_in[19]``      8 ns                                   ``ring_clk``
``ring_out_*``, ``scan_out[19]``                    8 ns          10 fF    ``ring_clk``
==================================  ==============  ============  =======  ==========

The minimum delays are 0. Every input is timed as driven by a
``BUFx4_ASAP7_75t_L``. The same budgets apply in ``shift``. ``rst_n`` has
1,054 ps from its pin to its synchronizers in ``func`` (10 ns in ``shift``)
and ``ring_rst_n`` 10 ns, both without a hold check. The budgets are those
of ``constraints/mlse_top.sdc`` and the top's sign-off limits.

Views
=====

``make handoff`` writes the views of both levels to ``build/handoff/``,
with a manifest of every file, its size and its source. It stops unless the
sign-off run it names read exactly the layout handed off, and unless the
top's sign-off read the tile handed off.

===================  ==========================================================
view                 known accuracy
===================  ==========================================================
GDS                  the top's GDS holds the tiles. The SRAM cells are empty,
                     because the kit's SRAMs are abstracts without layout
                     (seen in the GDS of top-r3).
LEF                  abstract with every used layer blocked
top Liberty          SS, TT and FF, each written alone. Timed at 60 ps on
                     data inputs and 40 ps on the clocks, in ``func``, with
                     that 60 ps as ``max_transition`` on each timed input.
tile Liberty         the same limit, with ``scan_en`` and ``test_mode``
                     left free, as the top's flow and sign-off used it.
                     Setup and hold constraints with the 5% derate, indexed
                     by input slew (5 to 100 ps), clock-to-output tables
                     at the middle of the early and late arrivals, and a
                     late derate of 1.10 and an early one of 0.905 on the
                     view in the top's SDC
SRAM Liberty         the kit's typical view only, taken 10% faster and 10%
                     slower at every corner
SPEF                 one extraction (the kit has one set of rules), written
                     under each corner's name
SDC                  sign-off's own SDC of each mode, at SS
netlists             ``.v`` without fill, taps and decaps, ``.pg.v`` with
                     every instance and its supply pins, for LVS
===================  ==========================================================

The top's Liberty view holds one input slew, so an input driven slower
than 60 ps is timed optimistically, and the ``max_transition`` is there to
flag it. A flat run of both levels (flat-r1) once timed the feed nets into
the far tiles 270 ps worse than the top's run with the tile's view, and
release 1.0 still had the two 57.8 ps apart on the paths across the tile
edge (run release-1.0). Most of that came from the tile's views, which had
no wires and no derates in their constraints. With the corrected views
(above), and a top built on them, flat timing and the top alone agree
within 8.3 ps on those paths (measure-r9, on top-a22), inside the 15 ps
aimed at. The top's
own view is written by the same tool but without those corrections, so a
chip that times the block with it should still allow some margin on the
block's ports, or time it flat.

Open items
==========

The figures here come from the runs named beside them. In release 1.0 the
top ended SIGNOFF OPEN with setup (-36.2 ps at SS on the east arm relay's
paths) and pin slew open. In clean-r2, a clean build of a later commit,
both levels are SIGNOFF PASS (top setup +16.4 ps at SS, hold +7.7 ps at FF)
with the same power (214.4 mW), and the tile-edge agreement above was the
one own check that failed. The top rebuilt on the corrected views
(top-a22, sign-off run top-s12) is SIGNOFF PASS with setup +18.6 ps and
hold +10.5 ps and 214.2 mW, and its tile-edge agreement is 8.3 ps
(measure-r9). The list of open items is kept in the README, section
Status.
