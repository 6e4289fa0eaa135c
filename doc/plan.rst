==============================
Biskra-MLSE design plan
==============================

Biskra-MLSE equalizes one quarter of a 53.125 GBd PAM4 lane. It takes every
fourth 256-symbol segment of the lane, runs a four-state maximum-likelihood
sequence estimator whose branch metrics use level-dependent noise statistics,
and returns the 224 payload decisions of each segment. The core clock ``clk``
is the symbol rate divided by 56, 948.66 MHz (1,054 ps). The block takes 16
samples and gives 14 decisions in every cycle, with no idle cycle to spare.

The block is one top level, ``mlse_top``, that holds eight copies of one
hardened tile, ``mlse_tile``, seven SRAM macros and the shared control logic.
It is built in ASAP7 with OpenROAD-flow-scripts and our own Tcl hooks. This
document is the specification. Port and register behaviour is given in the
Biskra-MLSE interface, and the review of this plan in the Design review
record.

.. contents::
   :local:
   :depth: 2

Data flow
=========

Cycle numbering
---------------

Every schedule below is written against the slot that it serves. ``T(k)`` is
the cycle in which the first 16 samples of slot ``k`` are on the
``sample_*`` ports, and they are captured by the port register at the end of
that cycle. A figure such as "``T(k)+6+n``" names the cycle in which a
register's input is computed, and the register holds the result from the next
cycle on. The top keeps a phase counter ``phase`` (0 to 15) that is 0 in cycle
``T(k)+1`` of every slot, the cycle in which word 0 of the slot is at the port
register's output.

Segment grid
------------

A segment is 16 consecutive cycles with ``sample_valid`` high and
``sample_sop`` in the first. Word ``j`` of a segment (samples ``16j`` to
``16j+15``, sample ``i`` in ``sample_data[7i+6:7i]``) arrives in cycle
``T(k)+j``.

After core reset the grid is *unarmed*. The first cycle in which the port
register holds ``sample_valid`` and ``sample_sop`` together arms the grid.
That cycle gets phase 0, and its slot gets slot number 0. The 16-bit slot
counter then counts up in every cycle with phase 0, and wraps. While the grid
is unarmed the slot counter holds its value (0 after reset). Slot ``k``
belongs to engine ``k mod 16``. While the grid is unarmed, the phase counter
runs freely from reset and nothing on the sample ports is stored or counted.

Each slot has a segment flag, evaluated on the port register's output:

* in phase 0 the flag is set when ``sample_valid`` and ``sample_sop`` are
  both high, and cleared otherwise;
* in phases 1 to 15 the flag is cleared when ``sample_valid`` is low or
  ``sample_sop`` is high (a valid loss, a second start, or an off-grid start,
  which all clear the flag of the slot that they fall in).

The flag is final in phase 15, in cycle ``T(k)+16``. A slot with its flag
set is *kept*. A slot that is not kept is dropped: its engine neither reports
nor writes words, and ``decision_valid`` stays low in its output window. A
dropped slot in which ``sample_valid`` was high in at least one cycle
increments the saturating 16-bit drop counter (register ``DROP_COUNT``). An
idle slot, with ``sample_valid`` low throughout, is dropped without being
counted. An off-grid ``sample_sop`` never moves the phase while the grid is
armed.

Re-arming
---------

A write of 1 to ``CONTROL.rearm`` asks for a new phase. It is staged like the
other settings and takes effect at the next slot boundary, slot ``S``. A
re-arm that takes effect while the grid is draining or unarmed is ignored. From
there the grid *drains* for 18 slots: the phase keeps running, slots ``S`` to
``S+17`` are dropped and counted as above, and the segments accepted before
``S`` finish normally and leave at their constant latency. At the boundary of
slot ``S+18`` the grid becomes unarmed, and the next ``sample_sop`` sets a new
phase and restarts the slot counter at 0. The drain is 288 cycles, longer than
the 271 cycles that the last accepted segment needs until its last beat has
left (latency 255 plus 16 beats), and longer than the last report of that
segment. So no schedule of an accepted segment is cut by the new phase.

Input buffer
------------

Four ``fakeram_256x64`` macros form two banks of 128 bits, of which 112 are
used. Word ``j`` of slot ``k`` is written to bank ``j mod 2`` at address
``{k mod 32, j div 2}`` (5 + 3 bits) in cycle ``T(k)+1+j``, that is in
phase ``j``, whenever the port register holds ``sample_valid`` while the grid
is armed or draining.

The buffer does one write and one read in every cycle, always in opposite
banks. The read in phase ``p`` of the window that starts in cycle ``T(W)+1``
is given by this table, in which ``k`` is the slot read and ``j`` its word:

======  ==========  ======  =========================================
phase   word ``j``  bank    slot ``k``
======  ==========  ======  =========================================
0       15          1       ``W-15``
1       0           0       ``W``
2..14   ``p-1``     ``(p-1) mod 2``   ``W-p+2``
15      14          0       ``W-13``
======  ==========  ======  =========================================

So word 0 of the newest slot is read in the cycle after it is written
(``T(k)+2``), word ``j`` from 1 to 13 in cycle ``T(k)+16(j-1)+j+2``,
word 14 in ``T(k)+224`` and word 15 in ``T(k)+241``. The read data are held
in the feed register beside the macros and driven to all tiles on one 112-bit
feed bus, with one strobe for each of the 16 engines. A word read in cycle
``R`` is at the tile's west edge in cycle ``R+2``.

Feed strobes
------------

Each tile has four two-bit strobe inputs, one bit for each of its engines
(engine ``2t`` is bit 0 of tile ``t``, engine ``2t+1`` bit 1). Times are
given at the tile's west edge, where ``S(k) = T(k)+4`` is the cycle in which
word 0 of slot ``k`` is there:

``feed_start``
   Word 0 of a segment is on ``feed_data``. Cycle ``S(k)``, for every slot
   while the grid is armed or draining.
``feed_load``
   Word ``j`` (1 to 15) of the engine's segment is on ``feed_data``.
``feed_keep``
   The segment that the engine started in the last ``feed_start`` is kept.
   Cycle ``S(k)+14``, for kept slots only.
``feed_mark``
   Report the symbol ``m`` of the current segment. Cycle ``S(k)+1+m``, for
   kept slots only, at the symbols given under `Reports`_.

Tile
----

A tile holds two trellis engines, one slicer with a lane for each engine, and
a 64-entry statistics file of 18-bit entries in flip-flops. An entry is
``{mean[7:0], shift[2:0], bias[6:0]}``: mean in two's complement, and shift
and bias unsigned. The file is indexed by ``{p, c, s}``, the previous symbol,
the current symbol and the slicer decision two symbols back, two bits each
(index ``16p + 4c + s``). Symbols are 0 to 3 from the lowest PAM4 level to
the highest.

The file resets to the nominal table and is written only by the broadcast on
``tbl_write``, ``tbl_index`` and ``tbl_entry``. Every tile writes a broadcast
entry in the same cycle. An entry at the tile's north edge in cycle ``t`` is
used by every select stage from cycle ``t+2`` on. Each entry is a register
behind its own clock gate, whose enable is the decoded write or the tile's
reset. All tile inputs and outputs are registered at the tile edge, the
synchronous reset ``rst_n`` too.

Samples are 7-bit two's complement (-64 to 63). The nominal table has means
of -48, -16, 16 and 48 for the current symbol 0 to 3, a variance of 16.0
(shift 4, bias 2), for every ``p`` and ``s``.

Slicer
------

The slicer decision of a sample ``y`` is the number of thresholds that it
reaches: ``(y >= t0) + (y >= t1) + (y >= t2)``, signed compares of 7 bits.
The thresholds are ``tbl_thresh = {t2, t1, t0}`` (7 bits each). An engine
takes the thresholds from the tile edge in the cycle of its ``feed_start`` and
keeps them for the whole segment. Their reset values are -32, 0 and 32. For
symbols 0 and 1 of a segment the decisions of symbols -2 and -1 are taken as
symbol 0.

Engine
------

The engine decodes one symbol a cycle. For symbol ``n`` (0 to 255) of slot
``k`` the stages are:

=====================  =================  ==========================================
stage                  cycle              work
=====================  =================  ==========================================
word register          ``T(k)+5``         word 0 loaded; words 1 to 15 follow
select                 ``T(k)+6+n``       ``y`` from the word; slicer; 16 entries
branch metric 1        ``T(k)+7+n``       ``d = y - mean``; ``d*d``
branch metric 2        ``T(k)+8+n``       shift, bias, saturate
add-compare-select     ``T(k)+9+n``       path metrics and four decisions
register exchange      ``T(k)+10+n``      survivors after symbol ``n``; best state
decision               ``T(k)+11+n``      decision of symbol ``n-D+1``
=====================  =================  ==========================================

``D`` is ``SURVIVOR_DEPTH`` (12 to 16; the build uses 12, which brings
the tile nearest its estimated size, as the run records show).

**Select.** ``y`` is sample ``n mod 16`` of the current word. The engine
holds a current and a next word, so a word may arrive up to 16 cycles before
it is needed. The select stage reads the 16 entries ``{p, c, s(n-2)}``, for
all ``p`` and ``c``, from the file as it stands in that cycle, and slices
``y``.

**Branch metrics.** For each ``(p, c)``, with the entry's mean, shift and
bias::

   bm = min(1023, ((y - mean)^2 >> shift) + bias)

``y - mean`` is at most 191 in magnitude, so the square fits 16 bits.

**Add-compare-select.** Path metrics ``pm[0..3]`` are 12 bits, modulo 4,096.
Before symbol 0 of every segment all four are 0. The candidates of state
``c`` are ``pm[p] + bm[p][c]`` (mod 4,096) for ``p`` = 0 to 3. Candidate
``a`` is smaller than ``b`` when bit 11 of ``a - b`` (mod 4,096) is 1. The new
``pm[c]`` is the smallest candidate, and the decision of state ``c`` is its
``p``; among equal candidates the lowest ``p`` wins. Every state is reachable
from every state, so the spread of the path metrics stays below 1,023 and the
candidates' spread below 2,046, and this compare is exact without
normalization. The add-compare-select closes in one cycle, with no lookahead
and no retiming across the path-metric register, and the clear of the path
metrics at symbol 0 is part of that cycle's logic.

**Register exchange.** Each state keeps ``D`` two-bit entries. After symbol
``n`` the survivor of state ``c`` is the survivor of state ``dec[c]`` shifted
by one entry, with ``c`` entered as the newest. The decisions of the
add-compare-select are registered, and the exchange applies them one cycle
later, so the select does not fan out to the survivors in the critical cycle.
In the same cycle the best state after symbol ``n`` is found from the path
metrics, with the same compare and the lowest state winning ties.

**Decision.** The decision of symbol ``n-D+1`` is the oldest entry of the best
state's survivor. Symbol 239 is decided after symbol ``238+D``, which needs
``D <= 17``, so that symbol 239 is decided before the engine's next segment
starts.

**Words.** Payload decisions (symbols 16 to 239) are packed 16 to a 32-bit
word, symbol ``16+16w+i`` in bits ``[2i+1:2i]`` of word ``w`` (0 to 13). Word
``w`` is complete in cycle ``T(k)+42+D+16w``. The engine drives it to the
tile's output register in cycle ``T(k)+43+D+16w+d(w)``, where the wait
``d(w)`` is given by the output buffer's write table, so the word is at the
tile's east edge one cycle later. The engine's words carry the keep flag of
the segment that they belong to, and only kept words are driven with
``dec_word_valid``. In all other cycles the engine drives zero, so the tile
output is the OR of its two engines.

Reports
-------

Every 64 cycles each engine of a kept segment reports one decided pattern:
the index ``{p, c, s}`` of the decided path at symbol ``m`` (the decisions of
``m-1`` and ``m`` and the slicer decision of ``m-2``) with the sample ``y`` of
symbol ``m``. The symbol reported is marked by ``feed_mark``:

.. code-block:: text

   m(k, i) = 16 + 64 i + 4 ((k div 4) mod 4),    i = 0 .. 3

so each slot reports four payload symbols between 16 and 220. The report is
at the tile's east edge in cycle ``T(k)+13+m+D`` and in the top's merge
register in cycle ``T(k)+14+m+D``. With the stagger above, the 16 engines in
flight report in 16 different four-cycle frames of every 64 cycles. At most
one report reaches the adaptation unit in a frame, and an assertion in the top
checks it.

Output buffer
-------------

Two ``fakeram7_256x32`` macros are the two banks of the decision buffer, word
``w`` of slot ``k`` in bank ``w mod 2`` at address ``{k mod 32, w div 2}``.
The tiles' outputs are merged with an OR into the merge register, and word
``w`` is written from it in cycle ``T(k)+45+D+16w+d(w)``. A fixed table,
counted in the *output phase* ``r`` (0 in cycle ``T(k)+L-3`` of every slot,
where ``L`` is the latency below), places the 14 writes and the 14 reads of
each 16-cycle window in opposite banks:

========  ===============  ========  ================
``r``     read word        ``r``     written word
========  ===============  ========  ================
0         0                0         1 (wait 3)
1         1                1         0 (wait 4)
2         2                2         3 (wait 5)
3         3                3         2 (wait 6)
4         4                4         5 (wait 7)
5         5                5         4 (wait 8)
6         6                6         7 (wait 9)
7         none             7         none
8         7                8         6 (wait 11)
9         8                9         9 (wait 12)
10        9                10        8 (wait 13)
11        10               11        11 (wait 14)
12        11               12        10 (wait 15)
13        12               13        13 (wait 0)
14        13               14        12 (wait 1)
15        none             15        none
========  ===============  ========  ================

The reads follow the gearbox: word ``w`` is read just in time for the first
output beat that needs it. Word 13, first needed in beat 14, gets the
earliest write slot (wait 0), which sets the latency.

Gearbox
-------

A segment's 448 payload bits leave in 16 beats of 28 bits on
``decision_data[27:0]``: beat ``b`` carries bits ``28b`` to ``28b+27``, so
decision ``i`` of the payload (symbol ``16+i``) is in bits ``[2i+1:2i]`` of
the whole. The gearbox register ``g`` (64 bits) takes each read word as its
upper half and moves the old upper half down. Beat ``b`` is
``g[o(b)+27:o(b)]`` with

.. code-block:: text

   o = 32 28 24 20 16 12 8 36 32 28 24 20 16 12 8 36    (b = 0 .. 15)

``decision_valid`` is high for the 16 beats of a kept slot, ``decision_sop``
in beat 0, and ``decision_data`` is 0 whenever ``decision_valid`` is low. The
top records, for each ``k mod 32``, that word 0 of the slot was written with
``dec_word_valid``, and takes ``decision_valid`` for the slot's window from
that record.

Adaptation
----------

The adaptation unit works in four-cycle frames ``f0`` to ``f3``, where
``f0`` is a cycle in which a report can be in the merge register (phase
``(13+16+D) mod 4``, phase 1 mod 4 for ``D`` = 12 or 16). The 64x28 table
(``fakeram7_64x28``) holds for each index ``{mean_q[13:0], var_q[13:0]}``:
the mean in two's complement and the variance unsigned, both with 6
fractional bits. A frame updates when the merge register holds a report in
``f0``, the effective adaptation enable is 1 and the table load is done.
Otherwise it does nothing.

=====  ===================================================================
cycle  work
=====  ===================================================================
f0     table read of the report's index
f1     ``|e|`` with ``e = y - (mean_q >>> 6)``; the variance's decay term
f2     ``e*e``; new mean; new variance at full width
f3     saturation; table write; conversion to the tile entry
f4     broadcast register at the tiles' north edges
=====  ===================================================================

With ``y`` the reported sample::

   mean_q' = mean_q + ((64 y - mean_q) >>> 6)
   var_q'  = min(16383, var_q + ((64 e^2 - var_q) >>> 6))

``>>>`` is an arithmetic shift, so both updates round down (step 2^-6). The
new mean lies between the old mean and ``y``, so it cannot overflow. The
variance can exceed its 14 bits after a wrong decision or from a poor starting
mean (200 + (4,900 - 200)/64 = 273.4 for a sample 70 away), so it is computed
at full width and saturated to 16,383 (255.98) before the write and the
conversion.

**Conversion.** From ``var_q``: if ``var_q < 64`` the shift and the two
mantissa bits are 0. Otherwise, with ``q`` the position of the leading one of
``var_q`` (6 to 13), ``shift = q - 6`` and the mantissa ``u`` is
``var_q[q-1:q-2]``. Then::

   mean  = mean_q[13:6]
   bias  = (11 (4 shift + u)) >> 6

which is the natural log of the variance in metric units, from 0 to 5. The
nominal entry (mean ``64 L``, variance 1,024) converts to the tile's reset
value.

The broadcast register is at the tiles' north edges in ``f4``, and the new
entry is used by select stages from ``f0+6`` on. The next frame reads the
table in ``f0+4``, after the write, so a second report on the same pattern
reads the first one's result and no bypass is needed.

**Table load.** The table is not reset. In the 64 cycles after the core leaves
reset, a sequencer writes entry ``i`` with its nominal value in load cycle
``i``. The frames and the ring's table accesses wait until the load is done,
and the adaptation enable is masked until then. The load does not broadcast,
since the tiles reset to the same values.

**Ring slot.** The ring's table accesses use cycle ``f1`` of a frame. A read
there returns the table after the writes of all earlier frames. A ring write
there writes the table and loads the broadcast register in the same cycle.
Ring writes to the table are accepted only while adaptation is off (both the
``CONTROL.adapt`` bit and the effective enable are 0), so a ring write and a
frame's write never meet.

Settings
--------

Ring writes of ``CONTROL`` and ``THRESHOLDS`` are staged in the core and take
effect at the next slot boundary, the end of a cycle in phase 15. A write made
in a phase-15 cycle waits for the following boundary. Every such write counts
as a change, a write of the same value too. The
effective enable then applies to frames whose ``f0`` is in or after the new
slot's first cycle, and the effective thresholds go to the tiles on
``tbl_thresh``, so that the slot ``S`` that starts there is the first sliced
with them. ``CHANGE_SLOT`` records the slot number ``S`` of the last boundary
at which a staged write took effect. The staging applies while the grid is
unarmed too, at the free-running phase, and ``CHANGE_SLOT`` then records the
held slot count.

Ring
----

A daisy-chained register ring on ``ring_clk`` (50 MHz, asynchronous to
``clk``) enters at ``ring_in_*``, passes through the block's ring node and
leaves at ``ring_out_*``. A packet is 46 bits with a valid bit:

=========  =====  =============================================
bits       field  use
=========  =====  =============================================
45:42      hop    hops left before the addressed block
41:40      kind   0 read, 1 write, 2 reply, 3 error reply
39:32      addr   register address
31:0       data   write data or read data
=========  =====  =============================================

The chip carries sixteen copies of this block on one ring, so a block is
addressed by hop count. A node takes a request whose hop count is 0, and
passes on any other request with its hop count less one. Replies pass
unchanged. A packet that passes the node leaves it two ``ring_clk`` cycles
after it entered. The controller keeps one request outstanding on the whole
ring, and every request, a write too, returns exactly one reply, of kind 2 or
3. The node sends its reply in the first cycle in which it has no packet to
pass on. A request that reaches the node while its own transfer is still open
breaks that rule: it is discarded without a reply.

One request and acknowledge handshake with two-flop synchronizers crosses
each way, four-phase, and the request data and the reply data are held
stable while it is open. The node takes a request only when its handshake is
idle, and sends the reply when the handshake has returned to idle, so a reply
that leaves the node means that the node can take the next request.

Resets
======

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both
are asserted asynchronously and released through a two-flop synchronizer in
their own domain. All other flip-flops reset synchronously or not at all,
because the kit's scan flops have no asynchronous reset.

**Core reset.** The core leaves reset at the second rising edge of ``clk``
after ``rst_n`` rises. A ``sample_sop`` in the port register's first cycle
after that arms the grid. In reset the grid is unarmed, the tiles' files take
the nominal table, the settings take their reset values, the counters clear,
``decision_valid`` is low and no decision or report is in flight. The table
load runs in the 64 cycles after the core leaves reset. The ring side sees
the core reset through a synchronizer: a request that meets a core in reset,
or whose transfer is open when the core reset arrives, is answered with an
error reply, and the handshake returns to idle.

**Ring reset.** The node leaves ring reset at the second rising edge of
``ring_clk`` after ``ring_rst_n`` rises. In ring reset the node passes nothing and drops its reply and
its open transfer. The core side sees the ring reset through a synchronizer
and returns its side of the handshake to idle, abandoning an access that has
not yet been made. An access already made stays made.

**Minimum length.** Each reset must be held low for at least four
``ring_clk`` cycles (80 ns) with both clocks running, so that it reaches the
other domain's side of the handshake.

Modes
=====

=========  ====================================================
mode       use
=========  ====================================================
``func``   ``clk`` at 1,054 ps and ``ring_clk`` at 20 ns
``shift``  ``scan_en`` and ``test_mode`` at 1; both clocks 10 ns
=========  ====================================================

Every flip-flop is a scan flop except the stages of the synchronizers (the
core and ring reset synchronizers, the two cross-domain reset synchronizers
and the two handshake synchronizers). In ``test_mode`` the reset
synchronizers are bypassed, so the resets come straight from their pins. Each
clock domain has its own chains, so no lockup latch is needed. Clock gates
are ICG cells behind a wrapper, opened by ``test_mode``, and every gate's
enable includes its domain's reset, so a gated register resets like any
other.

Latency
=======

Counting each register from the cycle in which the first sample of a segment
is on the port (cycle 0), the first decision of the segment is on the port
in cycle 255, and the latency is ``L = 243 + D``, 255 for ``D`` = 12 (259 for
16).

=========================================  ============
register                                   end of cycle
=========================================  ============
port register, word 0                      0
buffer write                               1
buffer read                                2
feed register beside the macros            3
tile edge register                         4
engine word register, symbol 0             5
select                                     6
branch metrics, two stages                 8
add-compare-select, symbol 0               9
add-compare-select, symbol 239             248
exchange, symbol 250 (``238+D``)           260
best-state select and decision, symbol 239 261
word 13 packed                             262
tile output register                       263
top merge register                         264
buffer write, word 13                      265
buffer read, word 13                       266
gearbox register                           267
output register, beat 14                   268
beat 14 on the port                        269
beat 0 on the port                         255
=========================================  ============

Beat 14 needs word 13 and is on the port in cycle ``L+14`` = 269, so
``L`` = 255. The requirement is a constant of at most 280, which leaves 25
cycles for later pipelining.

Floorplan
=========

The tile is the only hardened partition. Its outline follows from its
synthesized cell area at the starting utilization of 58%, near 74 x 74 um
for the estimated 25,000 cells. The two engines sit one above the other, each
flowing from west to east, and the statistics file and the slicer lie in the
band between them, where both engines read them. The tile routes on M1 to
M6. Its pins keep to their edges: ``feed_*`` on the west, ``dec_*`` on the
east, and ``tbl_*``, ``clk``, ``rst_n`` and the scan ports on the north. The
west and east pins are grouped towards the north end of their edges.

The top is a rectangle of about 2.5:1, near 440 x 176 um. The tiles sit in
two rows of four, with channels of at most 10 um between them. The bottom
row is placed R0 and the top row MX, so every tile's north edge faces the
channel between the rows, and its west inputs and east outputs sit near that
channel. The channel carries the feed bus east, the merged decision and
report buses east, the broadcast bus west, the clock trunk and the scan
chains. Nothing horizontal is routed over the tiles, since they use up to M6
and the top's only other signal layer, M7, runs vertically.

At the west end the four input macros stand in two columns, north and south
of the channel's axis, with their pin edges facing a logic column between
them. The samples enter at mid-height, and the feed register sits at the
mouth of the channel. At the east end the two output macros face west onto
the output and adaptation logic, with the 64x28 table beside it, and the
decisions leave at mid-height between the macros. The ring node sits in the
north-east corner under the ring pins, and ``clk``, ``rst_n`` and the scan
ports are on the south edge.

Clocks
======

``clk`` enters on the south edge and drives one tree for the top's registers,
the SRAMs and the eight tiles. The top's tree reaches each tile's clock pin
early by the tile's own insertion delay, so that tile and top registers are
balanced, and the SRAMs' clock pins hang on the register tree rather than on
a tree of their own. ``ring_clk`` drives only the ring node's registers in
the north-east corner. The two clocks are asynchronous: the only paths
between them are the handshake, its held data and the reset synchronizers,
and each is bounded by a maximum delay. In ``shift`` both clocks run at
10 ns.

Timing budgets
==============

A top register drives each tile input across up to 330 um of channel, and
each tile output reaches a top register across the same. The 1,054 ps are
shared as follows.

================================================  ========
share                                             ps
================================================  ========
tile side, pin to first register or back          300
top side, register, wire, OR merge                650
setup uncertainty                                 30
clock variation across the levels in flat timing  74
================================================  ========

The tile is constrained with 754 ps of input and output delay against its
mean clock arrival, and the top with the tile's timing view. A flat timing
run of both levels checks the budgets. The top's ports have 420 ps of input
delay on the samples, 530 ps of output delay on the decisions and 8 ns on the
ring ports.

Power
=====

Tiles use M1 and M2 rails with M5 and M6 straps, and bring their supplies out
on M6. The top has a mesh on M8 and M9, dropped through M7 onto the tiles'
M6 straps and onto the macros' M4 pins through a macro grid, and is fed from
bump rows on M9. The static drop of 3% per rail is shared as 0.5% in the tile
and 2.5% in the top, since the top's mesh carries the whole block's current
and the west end, with four macros in about 40 x 100 um, is its densest part.
The macros are taken at 3.0 mW per 256x64, 2.0 mW per 256x32 and 0.5 mW for
the 64x28. Their Liberty already gives each about 2.7 mW at this clock, so
sign-off adds 0.3 mW to each 256x64 and takes the others at their Liberty
power, which is above the assumed figure.

Size
====

=================================================  ========
unit                                               cells
=================================================  ========
engine: 16 branch-metric units                     4,500
engine: add-compare-select, survivors, words       3,000
tile: two engines                                  15,000
tile: statistics file, read selects, slicer        3,500
tile: edge registers, control, buffering           6,500
top: input and output control, gearbox, merge      4,000
top: adaptation, ring node, registers, crossings   3,500
top: repeaters and clock tree                      4,500
total: eight tiles and the top                     212,000
=================================================  ========

The survivor depth moves a tile by about 300 cells between 12 and 16, and is
set from the first synthesis to bring the tile nearest 25,000 cells. The
counts measured at each synthesis are kept in the run records.
