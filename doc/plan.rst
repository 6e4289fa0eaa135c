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
``sample_*`` ports. They are captured by the port register at the end of that
cycle, and by the grid register behind it one cycle later. A figure such as
"``T(k)+8+n``" names the cycle in which a register's input is computed, and
the register holds the result from the next cycle on. The top keeps a phase
counter ``phase`` (0 to 15) that is 0 in cycle ``T(k)+2`` of every slot, the
cycle in which word 0 of the slot is at the grid register's output. The grid's
counters are kept twice, at the west and the east end of the die, and both
copies show the same values in every cycle (see `Cross-die relays`_).

Segment grid
------------

A segment is 16 consecutive cycles with ``sample_valid`` high and
``sample_sop`` in the first. Word ``j`` of a segment (samples ``16j`` to
``16j+15``, sample ``i`` in ``sample_data[7i+6:7i]``) is on the ports in
cycle ``T(k)+j``, in the port register in ``T(k)+1+j`` and in the grid
register in ``T(k)+2+j``, which is phase ``j``.

After core reset the grid is *unarmed*. It arms in a cycle in which the port
register holds ``sample_valid`` and ``sample_sop`` together and the grid would
be unarmed in the next cycle. That is any unarmed cycle, and also the last
cycle of a drain (see `Re-arming`_). The next cycle, in which the grid
register holds the start, gets phase 0, and its slot gets slot number 0. The
16-bit slot counter then counts up in every cycle with phase 0, and wraps.
While the grid is unarmed the slot counter holds its value (0 after reset).
Slot ``k`` belongs to engine ``k mod 16``. While the grid is unarmed, the
phase counter runs freely, from 0 in the first cycle after the core leaves
reset, and nothing on the sample ports is stored or counted.

Each slot has a segment flag, evaluated on the grid register's output:

* in phase 0 the flag is set when ``sample_valid`` and ``sample_sop`` are
  both high, and cleared otherwise;
* in phases 1 to 15 the flag is cleared when ``sample_valid`` is low or
  ``sample_sop`` is high (a valid loss, a second start, or an off-grid start,
  which all clear the flag of the slot that they fall in).

The flag is final in phase 15, in cycle ``T(k)+17``. A slot with its flag
set is *kept*. A slot that is not kept is dropped. Its engine neither reports
nor writes words, and ``decision_valid`` stays low in its output window. The
keep decision is made at the west end. A dropped slot in which
``sample_valid`` was high in at least one cycle sends a one-cycle pulse,
registered after its phase 15, to the saturating 16-bit drop counter at the
east end (register ``DROP_COUNT``), which includes slot ``k`` from cycle
``T(k)+19``. An idle slot, with ``sample_valid`` low throughout, is dropped
without being counted. An off-grid ``sample_sop`` never moves the phase
while the grid is armed.

Re-arming
---------

A write of 1 to ``CONTROL.rearm`` asks for a new phase. It is staged like the
other settings and takes effect at the next slot boundary, the start of slot
``S``. The re-arm is decided at the east end, from the ring's pending flag and the
east copy of the counters, and is ignored if the grid is draining or unarmed
at that boundary. The request is cleared either way. From there the grid
*drains* for 18 slots. The phase keeps running, slots ``S`` to ``S+17`` are
dropped and counted as above, and the segments accepted before ``S`` finish
normally and leave at their constant latency.

The drain ends with the phase-15 cycle of slot ``S+17``, ``T(S+18)+1``, and
the grid is unarmed from ``T(S+18)+2``. Since the arm is also decided in the
last cycle of a drain, a ``sample_sop`` sent on the old phase in ``T(S+18)``
arms the grid at once. That segment becomes slot 0 of the new grid, with
phase 0 in ``T(S+18)+2`` and its first decision on the port in
``T(S+18)+258``, so a distributor that keeps its phase loses no segment. With
traffic in every drained slot, ``DROP_COUNT`` rises by exactly 18.

No schedule of an accepted segment is cut by the new phase. The last accepted
slot, ``S-1``, has its last report in the merge register in ``T(S-1)+249``
(symbol 220), used by the west columns' tiles from ``T(S-1)+256`` and by the
east columns' from ``T(S-1)+257``, and its last beat leaves
in ``T(S-1)+273``. The earliest new phase 0 is ``T(S+18)+2``, which is
``T(S-1)+306``, 33 cycles after that beat (29 for ``D`` = 16).

If the grid is unarmed and arms in the boundary cycle at which a re-arm would
take effect, the re-arm is ignored, because the grid is unarmed in that cycle.
The request and ``STATUS`` bit 4 (change pending) clear, and a setting staged
for the same boundary takes effect there (see `Settings`_). The grid can never
arm and re-arm in the same cycle, since an arm needs a grid that is unarmed or
ending its drain and a re-arm needs an armed grid that is not draining.

Input buffer
------------

Four ``fakeram_256x64`` macros form two banks of 128 bits, of which 112 are
used. Word ``j`` of slot ``k`` is written to bank ``j mod 2`` at address
``{k mod 32, j div 2}`` (5 + 3 bits) in cycle ``T(k)+2+j``, that is in
phase ``j``, whenever the grid register holds ``sample_valid`` while the grid
is armed or draining.

The buffer does one write and one read in every cycle, always in opposite
banks. The read in phase ``p`` of the window that starts in cycle ``T(W)+2``
is given by this table, in which ``k`` is the slot read and ``j`` its word:

======  ==========  ===============  ==============
phase   word ``j``  bank             slot ``k``
======  ==========  ===============  ==============
0       15          1                ``W-15``
1       0           0                ``W``
2..14   ``p-1``     ``(p-1) mod 2``  ``W-p+2``
15      14          0                ``W-13``
======  ==========  ===============  ==============

So word 0 of the newest slot is read in the cycle after it is written
(``T(k)+3``), word ``j`` from 1 to 13 in cycle ``T(k)+16(j-1)+j+3``,
word 14 in ``T(k)+225`` and word 15 in ``T(k)+242``. The read data are held
in the feed register beside the macros and pass the feed relay at the west end
of the row channel, from which one 112-bit feed bus, with one strobe for each
of the 16 engines, reaches the tiles of the two west columns and a second
feed stage between the second and the third column; that stage feeds the two
east columns (see `Cross-die relays`_). A word read in cycle ``R`` is at a
west tile's west edge in cycle ``R+3`` and at an east tile's in ``R+4``. Each
east tile runs one cycle behind the west tiles throughout, and the cycles in
this plan are those of a west tile unless they say otherwise.

Feed strobes
------------

Each tile has four two-bit strobe inputs, one bit for each of its engines
(engine ``2t`` is bit 0 of tile ``t``, engine ``2t+1`` bit 1). Times are
given at the tile's west edge, where ``S(k) = T(k)+6`` is the cycle in which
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
word register          ``T(k)+7``         word 0 loaded; words 1 to 15 follow
select                 ``T(k)+8+n``       ``y`` from the word; slicer; 16 entries
branch metric 1        ``T(k)+9+n``       ``d = y - mean``; ``d*d``
branch metric 2        ``T(k)+10+n``      shift, bias, saturate
add-compare-select     ``T(k)+11+n``      path metrics and four decisions
register exchange      ``T(k)+12+n``      survivors after symbol ``n``; best state
decision               ``T(k)+13+n``      decision of symbol ``n-D+1``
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
``w`` is complete in cycle ``T(k)+44+D+16w``. The engine drives it to the
tile's output register in cycle ``T(k)+45+D+16w+d(w)``, where the wait
``d(w)`` is given by the output buffer's write table, so the word is at the
tile's east edge one cycle later. The engine's words carry the keep flag of
the segment that they belong to, and only kept words are driven with
``dec_word_valid``. In all other cycles the engine drives zero, so the tile
output is the OR of its two engines.

**Clock gating.** The datapath (the select stage's sample, entry and slice
registers, the branch metrics, the add-compare-select, the survivors, the
best state and the decision register) is clocked through a gate of its own.
It is open from each ``feed_start`` for 24 cycles, long enough for the
slot's ``feed_keep`` 14 cycles later and for the last decisions of the slot
before, and from a ``feed_keep`` for 272 cycles, to the kept segment's last
payload decision. A dropped slot then clocks the datapath for 24 cycles
instead of 256. Its state in a dropped slot is never seen: the next start
clears the path metrics at symbol 0, the warm-up replaces every survivor
entry before the first payload decision, and a dropped slot's words and
reports are not driven. The symbol counter, the first-symbol flags and the
packing, keep, drive and report registers stay on the free clock. The current
and next word registers, the word register and the two report registers have
gates of their own, opened by their load conditions. Every gate's enable
includes the tile's reset, and ``test_mode`` opens it. Two assertions in the
engine check that a kept slot's datapath runs in every cycle from its start
to its last payload decision.

Reports
-------

Every 64 cycles each engine of a kept segment reports one decided pattern:
the index ``{p, c, s}`` of the decided path at symbol ``m`` (the decisions of
``m-1`` and ``m`` and the slicer decision of ``m-2``) with the sample ``y`` of
symbol ``m``. The symbol reported is marked by ``feed_mark``:

.. code-block:: text

   m(k, i) = 16 + 64 i + 4 ((k div 4) mod 4),    i = 0 .. 3

so each slot reports four payload symbols between 16 and 220. The report is
at a west tile's east edge in cycle ``T(k)+15+m+D``, in its column's decision
relay in ``T(k)+16+m+D`` and in the top's merge register in ``T(k)+17+m+D``.
An east tile has it at its east edge in ``T(k)+16+m+D``, from which it goes to
the merge register directly, in the same ``T(k)+17+m+D``. With
the stagger above, the 16 engines in
flight report in 16 different four-cycle frames of every 64 cycles. At most
one report reaches the adaptation unit in a frame, and an assertion in the top
checks it.

Output buffer
-------------

Two ``fakeram7_256x32`` macros are the two banks of the decision buffer, word
``w`` of slot ``k`` in bank ``w mod 2`` at address ``{k mod 32, w div 2}``.
The outputs of each column's two tiles are joined by an OR where they leave
the column, since the two never drive a valid word or report in the same cycle
and an idle tile drives zeros (assertions in the join check both). The west
columns' joined buses pass a decision relay, and the east columns' go to the
merge register directly; the four are merged with an OR into the merge
register at the east end. Word ``w`` is written
from it in cycle ``T(k)+48+D+16w+d(w)``. A fixed table,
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
that record. The 32 records are cleared by the core reset and at every arm,
and the lookups of the arming cycle are masked. Without that, a record left
from before a re-arm or a reset would open the window of a slot numbered
below 0 in the new grid and send 16 beats of old data as valid. After an arm,
no window opens before that of the new slot 0.

Adaptation
----------

The adaptation unit works in four-cycle frames ``f0`` to ``f3``, where
``f0`` is a cycle in which a report can be in the merge register (phase
``(15+16+D) mod 4``, phase 3 mod 4 for ``D`` = 12 or 16). The 64x28 table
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
f4     broadcast register holds the entry
f5     first broadcast stage holds the entry, at the west tiles' north edges
f6     second broadcast stage holds the entry, at the east tiles' north edges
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

An entry changes only when its pattern is decided, so the update cannot
recover by itself from a long run of samples far from the four levels. After
several hundred segments at the rails with adaptation on, the outer levels'
entries can be left at the rails with very small variances, and clean PAM4
is then decoded with a share of its symbols wrong for as long as adaptation
runs. Writing the nominal entries over the ring with adaptation off, or a
core reset, restores clean decoding.

**Conversion.** From ``var_q``: if ``var_q < 64`` the shift and the two
mantissa bits are 0. Otherwise, with ``q`` the position of the leading one of
``var_q`` (6 to 13), ``shift = q - 6`` and the mantissa ``u`` is
``var_q[q-1:q-2]``. Then::

   mean  = mean_q[13:6]
   bias  = (11 (4 shift + u)) >> 6

which is the natural log of the variance in metric units, from 0 to 5. The
nominal entry (mean ``64 L``, variance 1,024) converts to the tile's reset
value.

The new entry is at the west tiles' north edges in ``f5`` and is used by their
select stages from ``f0+7`` on; the east tiles, one cycle behind, have it in
``f6`` and use it from ``f0+8``, at the same select stage of each engine. For the engine whose report started the frame
(symbol ``m`` of slot ``k``, with ``f0 = T(k)+17+m+D``) that is its select
stage of symbol ``16+m+D``. The output is bit-exact to the model, so the
model must take the update at the same select stage. The next frame reads the
table in ``f0+4``, after the write, so a second report on the same pattern
reads the first one's result and no bypass is needed.

**Table load.** The table is not reset. In the 64 cycles after the core leaves
reset, a sequencer writes entry ``i`` with its nominal value in load cycle
``i``. The frames and the ring's table accesses wait until the load is done,
and the adaptation enable is masked until then. The load does not broadcast,
since the tiles reset to the same values.

**Ring slot.** The ring's table accesses use cycle ``f1`` of a frame. A read
there returns the table after the writes of all earlier frames. A ring write
there writes the table and loads the broadcast register in the same cycle,
so the entry is at the west tiles' north edges in ``f1+2`` and used from
``f1+4`` (``f1+3`` and ``f1+5`` at the east tiles).
Ring writes to the table are accepted only while adaptation is off (both the
``CONTROL.adapt`` bit and the effective enable are 0), so a ring write and a
frame's write never meet.

Settings
--------

Ring writes of ``CONTROL`` and ``THRESHOLDS`` are staged in the core and take
effect at the next slot boundary, the end of a cycle in phase 15. A write made
in a phase-15 cycle waits for the following boundary. Every such write counts
as a change, a write of the same value too. The boundary before slot ``S``
is the end of ``T(S)+1``, which is a phase-15 cycle for every slot but slot
0 of a grid that arms in a cycle not in phase 15. Such a grid has no
boundary before its slot 0, so a write still pending takes effect at the end
of slot 0, slot 1 is the first slot with it, and ``CHANGE_SLOT`` records 1.
The effective enable then applies to frames whose
``f0`` is in or after the new slot's first cycle, ``T(S)+2``. The effective
thresholds pass the top's threshold register and the broadcast relay and are
on the west tiles' ``tbl_thresh`` from ``T(S)+4``. Slot ``S`` has its
``feed_start`` there in ``T(S)+6`` and slot ``S-1`` in ``T(S)-10``; the east
tiles see all three one cycle later. So slot ``S`` is the first slot sliced
with them in every tile. ``CHANGE_SLOT`` records the slot number
``S`` of the last boundary at which a staged write took effect. The staging
applies while the grid is unarmed too, at the free-running phase, and
``CHANGE_SLOT`` then records the held slot count. If the grid arms at a
boundary at which a staged write takes effect, slot 0 of the new grid is the
first slot with the new setting, and ``CHANGE_SLOT`` records the held count.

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
pass on. A transfer is open from the node's take of the request until its reply
leaves the node. A request that reaches the node while its own transfer is
still open breaks that rule: it is discarded without a reply.

One request and acknowledge handshake with two-flop synchronizers crosses
each way, four-phase, and the request data and the reply data are held
stable while it is open. The node takes a request only when its handshake is
idle, and sends the reply when the handshake has returned to idle, so a reply
that leaves the node means that the node can take the next request.

Cross-die relays
================

The port register and the input SRAMs are at the west end of a die about
546 um wide, and the output buffer, the adaptation unit and the ring node at
the east end. In the routed top before the relays, several groups of
one-cycle paths ran from one end to the other. The grid's counters to the
feed strobes missed the clock by 113.6 ps (top-r1), and the feed bus to the
far tiles by 188.1 ps for the top alone (top-r3) and 459.2 ps in flat timing
(flat-r1). The tiles' outputs to the merge register, and the broadcast bus in
the other direction, covered the same distance. We now cut every path
between the ends with one register stage and keep a copy of the grid's
counters at each end.

Two copies of the counters
--------------------------

The phase counter, the slot counter, the armed and draining flags and the
drain counter exist at both ends. The west copy drives the input buffer, the
feed strobes and the keep decision. The east copy drives the output buffer
and gearbox, the adaptation frames and the ring node (slot boundary,
``STATUS`` and ``CHANGE_SLOT``). Each event is decided once, at the end that
holds its inputs:

* The arm is decided at the west end from the port register and the west
  copy. It is registered there for the west copy and in the arm relay for the
  east copy.
* The re-arm is decided at the east end from the ring's pending re-arm flag
  and the east copy. It is registered there for the east copy and in the
  re-arm relay for the west copy.

Both decisions read their copy's registered state, never the event that has
just arrived from the other end, so that no path runs from one relay through
a copy and back to the other relay. The arriving event cannot change them:
an arm reaches only an unarmed grid, which takes no re-arm, and a re-arm only
a grid that is not draining, which it cannot take out of a drain. The two
registers of the re-arm hold opposite values, so that synthesis does not
merge them into one flop. The core reset's synchronizer sits in the middle of the die with the relays,
and its three output copies, each with its own test-mode select, sit with
the registers that they reset, at the west end, in the middle and at the east
end (section Resets).

Both registers of an event are loaded at the same edge. In the cycle in which
they hold it, each copy shows the event over the value of its own counters
(phase 0, slot 0 and armed for an arm, draining with a drain count of 0 for a
re-arm), and from the next cycle its counters carry on from there. So both
copies show the same values in every cycle and neither lags. The assertion
``grid_copies_agree`` in the top compares phase, slot, armed, arm event and
draining of the two copies in every cycle. It is off while ``test_mode`` is
high or the core is in reset.

The drop counter sits at the east end, where the ring node reads and clears
it. The west end sends it a registered pulse for every slot dropped with
traffic, so ``DROP_COUNT`` sees a drop one cycle later than a counter at the
west end would. A pulse in the cycle of a clear leaves the count at 1. No
register read by the ring crosses the die.

Relays
------

=========================  =====================  ======================  =====  ===============
register                   from                   to                      bits   reset
=========================  =====================  ======================  =====  ===============
arm relay                  arm decision, west     east copy               1      yes
re-arm relay               re-arm decision, east  west copy               1      yes
drop pulse                 keep decision, west    drop counter, east      1      yes
feed relay, first stage    feed register          west columns' tiles,    176    strobes only
                                                  second stage
feed relay, second stage   first stage            east columns' tiles     144    strobes only
broadcast relay, first     broadcast and          west columns' tiles,    46     ``tbl_write``,
stage                      threshold registers    second stage                   thresholds
broadcast relay, second    first stage            east columns' tiles     46     ``tbl_write``,
stage                                                                            thresholds
decision relay, per west   OR of the column's     OR in the merge         47     valid bits only
column                     two tiles              register
=========================  =====================  ======================  =====  ===============

The first feed stage holds ``feed_data`` (112 bits) and the four strobes of
all 16 engines; the second holds the data again and the strobes of the east
tiles' eight engines (4 to 7 and 12 to 15). The broadcast stages hold
``tbl_write``, ``tbl_index``, ``tbl_entry`` and ``tbl_thresh``. The
thresholds reset to their reset values and the other control bits to 0.

A west tile (columns 0 and 1, tiles 0, 1, 4 and 5) takes the feed and the
broadcast through one stage and sends its outputs through its column's
decision relay. An east tile (columns 2 and 3, tiles 2, 3, 6 and 7) takes
both through two stages and sends its outputs to the merge register in the
same cycle. Every tile thus has two register stages between the feed
register and the merge register and one between the broadcast register and
its own north edge counted from its own feed, so the east tiles run one
cycle behind the west ones and the latency, the merge schedule and the
adaptation's frames are those of a single stage everywhere. The two tiles of
a column are joined by an OR where their buses leave the column
(``mlse_column_join``); the assertions ``column_word_exclusive``,
``column_report_exclusive`` and ``column_idle_zero`` there check that the two
never drive in the same cycle and that an idle tile drives zeros.

The stages are arranged so that no stretch of the row channel carries a bus
twice. top-a7, with one feed stage in the middle of the channel, carried the
feed bus twice between the feed register and that stage (in to the stage and
back out to the west columns), beside the broadcast and each west tile's
outputs, about 450 wires against about 430 tracks, and its global route did
not converge. With the tiles' west edges between 57 and 404 um and their east
edges between 163 and 510 um (see `Floorplan`_), the stages sit as follows,
which gives these longest one-cycle wires:

* the first feed stage at the channel's west end, over the first column,
  about 215 um from the second stage and from the second column's far edge;
* the second feed stage in the gap between the second and third column,
  about 230 um from the farthest east tile;
* the first broadcast stage halfway between the adaptation unit and the
  first column, about 235 um from each; the second in the gap between the
  third and fourth column, about 110 um from the first and from the farthest
  east tile;
* a west column's decision relay halfway between the column's east edge and
  the merge register, about 180 um from each; an east column's outputs reach
  the merge register in about 235 um;
* the re-arm and drop relays, near the middle, about 250 um from each end;
* the arm relay at the east end, just past the last column, beside the east
  copy and the output buffer that it drives.

None of these but the arm is much more than half of the 546 um die. The
arm is one bit, and its path from the west end's decision had 405 ps to
spare at SS with the relay in the middle, where the path on from the relay
through the east copy and the output buffer's record logic missed by
69.7 ps (top-a20). At the east end the long wire falls on the side with the
slack.

The flow holds none of these registers in place, because regions at the top
stopped the placer before (top-p1: DPL-0036 and GPL-0305). A wire-length
placer has no reason to put a relay in the middle, so the flow moves each
group to its place after global placement (``flow/top/relays.tcl``) and
reports where it put it.

Counted along the channel, the heaviest stretch is now over the fourth column:
the second feed stage's data and the fourth column's strobes (128), both
broadcast stages (92) and the four columns' joined outputs (188), about 408
wires. Over the first column it is about 270, where it was about 450.

Resets
======

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both
are asserted asynchronously and released through a two-flop synchronizer in
their own domain, the core reset then through a third stage. All other
flip-flops (all but the synchronizers and the third stage's copies) reset
synchronously or not at all, because the kit's scan flops have no
asynchronous reset.

**Core reset.** The core leaves reset at the third rising edge of ``clk``
after ``rst_n`` rises: the two-flop synchronizer in the middle of the die
is followed by a third stage in three copies, one for each third of the die
(west, middle and east), each cleared asynchronously by ``rst_n`` like the
synchronizer, so that the core still enters reset in the cycle in which
``rst_n`` falls and no register's synchronous reset crosses the die in one
cycle (top-a12: -119.0 ps on the single synchronized reset, from the
middle of the die to the east end). A ``sample_sop`` on the ports in the first cycle after
that is in the port register in the second and arms the grid, so that first
cycle is ``T(0)``. A ``sample_sop`` one cycle earlier meets the port register
in reset and is lost. In reset the grid is unarmed, the tiles' files take the
nominal table, the settings take their reset values, both copies of the
counters, the drop counter and the 32 word-0 records clear,
``decision_valid`` is low and no decision or report is in flight. The port
register's valid and sop, both copies of the counters, the event registers
and the control bits of every relay take the core reset directly, at the same
register depth, so the two copies leave reset in the same cycle. The data
bits of the relays are not reset. The table load runs in the 64 cycles after
the core leaves reset. The ring side sees the core reset through a
synchronizer: a request that meets a core in reset,
or whose transfer is open when the core reset arrives, is answered with an
error reply, and the handshake returns to idle.

Each domain's reset reaches the other domain's handshake logic as data, so
it crosses through a plain two-flop synchronizer that asserts as well as
releases on the receiving clock, and every flip-flop there sees the same
value at the same edge. The ring node therefore sees the core reset, and the
register block the ring reset, from the second rising edge of its own clock
after the pin falls (the third if the pin falls within the first edge's
setup time).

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
and the two handshake synchronizers). The port register, the relays, the
event registers and the east copy of the grid's counters join the core chains
(16 to 18) in placement order. A scan load leaves the two copies of the counters unequal, so a core
reset must follow it before functional operation. In ``test_mode`` the reset
synchronizers are bypassed, so the resets come straight from their pins. Each
clock domain has its own chains, so no lockup latch is needed. Clock gates
are ICG cells behind a wrapper, opened by ``test_mode``, and every gate's
enable includes its domain's reset, so a gated register resets like any
other.

Latency
=======

Counting each register from the cycle in which the first sample of a segment
is on the port (cycle 0), the first decision of the segment is on the port
in cycle 258, and the latency is ``L = 246 + D``, 258 for ``D`` = 12 (262 for
16). The table follows a segment through a west tile; through an east tile
the second feed stage ends cycle 5, the tile's registers come one cycle
later (tile edge register 6, tile output register 266), and the tile output
goes to the merge register without a relay, so from the merge register on the
two are the same.

============================================  ============
register                                      end of cycle
============================================  ============
port register, word 0                         0
grid register                                 1
buffer write                                  2
buffer read                                   3
feed register beside the macros               4
feed relay, first stage                       5
tile edge register                            6
engine word register, symbol 0                7
select                                        8
branch metrics, two stages                    10
add-compare-select, symbol 0                  11
add-compare-select, symbol 239                250
exchange, symbol 250 (``238+D``)              262
best-state select and decision, symbol 239    263
word 13 packed                                264
tile output register                          265
column's decision relay                       266
top merge register                            267
buffer write, word 13                         268
buffer read, word 13                          269
gearbox register                              270
output register, beat 14                      271
beat 14 on the port                           272
beat 0 on the port                            258
============================================  ============

Beat 14 needs word 13 and is on the port in cycle ``L+14`` = 272, so
``L`` = 258. Every stage has a fixed length and the waits ``d(w)`` are fixed
by the write table, so ``L`` is the same for every segment, after a re-arm
too. The requirement is a constant of at most 280, which leaves 22 cycles for
later pipelining.

Floorplan
=========

The tile is the only hardened partition. Its outline follows from its
synthesized cell area at the starting utilization of 58%, with the width 1.11
times the height. The tile synthesized at depth 12 had 5,616.8 um2 of cells
(record Cell counts and the survivor depth), which gave a core of 103.68 x
93.96 um on the row and site grid and a die of 105.84 x 96.12 um, about the
area of the square 101.52 um die of tile-p3 to tile-s3. With one copy of the
add-compare-select's path metrics (run record RTL freeze, Power changes at
the operating point) it has 5,465.1 um2, a core of 101.52 x 92.88 um and a
die of 103.68 x 95.04 um (tile-f1). We make the tile
wider than tall so that the top comes near 2.5:1. Every tile run from
tile-r2 on has this outline. The tile routes on M1 to M6. Its pins keep to
their edges: ``feed_*`` on the west, ``dec_*`` on the east, and ``tbl_*``,
``clk``, ``rst_n`` and the scan and test pins on the north. The west and east
pins are grouped towards the north end of their edges.

The engines are not placed by hand. Regions that split the core into a north
and a south engine stopped global placement (GPL-0301, record Tile
placement), because a region keeps its area for its own members and left the
statistics file, the edge registers and the repair buffers no room. So the
placement of the engines is left to the placer, which keeps each engine's
cells together around its own reads of the statistics file. In tile-p3 each
engine's branch metrics lie on the west side and its add-compare-select on
the east side near the decision pins, with the statistics file in two patches
near the middle of the core.

The top is a rectangle of about 552 x 217 um, near 2.54:1. With end columns
of 57.024 um at the west and 50.328 um at the east, margins of 8.64 um and
channels of 9.936 and 9.72 um, it is 57.024 + 4 x 103.68 + 3 x 9.936 +
50.328 = 551.88 um wide and 2 x 8.64 + 2 x 95.04 + 9.72 = 217.08 um high
(560.52 x 219.24 um with the tile of release 1.2). The
east column holds the output and adaptation logic beside the output banks,
and at 36.288 um (until top-a11) global routing could only clear it by
sending its local nets round the fourth column. The top's 119,801 um2 and
the tile's 9,854 um2 are within the die-area limits of 123,000 um2 and
10,400 um2. The tiles sit in two rows of four, with channels
of at most 10 um between them. The bottom row is placed R0 and the top row
MX, so every tile's north edge faces the channel between the rows, and its
west inputs and east outputs sit near that channel. The channel carries the
feed bus from the feed register through the feed relay's two stages to the
tiles, each column's joined outputs to the merge register at the east end
(through a relay for the two west columns), the broadcast bus through its two
stages, the grid's event relays, the clock trunk and the scan chains. Nothing horizontal is routed over the
tiles, since they use up to M6 and the top's only other signal layer, M7,
runs vertically.

At the west end the four input macros stand in two columns, north and south
of the channel's axis, with their pin edges facing a logic column between
them. The samples enter at mid-height. The port register, the grid register
and the west copy of the grid's counters sit in that column, and the feed
register sits at the mouth of the channel. At the east end the two output
macros face west onto the output and adaptation logic, with the 64x28 table,
the east copy of the counters and the drop counter beside it, and the
decisions leave at mid-height between the macros. The ring node sits in the
north-east corner under the ring pins, and ``clk``, ``rst_n`` and the scan
ports are on the south edge.

Clocks
======

``clk`` enters on the south edge and drives one tree for the top's registers,
the SRAMs and the eight tiles. The top's tree reaches each tile's clock pin
early by the tile's own insertion delay, so that tile and top registers are
balanced, and the SRAMs' clock pins hang on the register tree rather than on
a tree of their own. Each SRAM is clocked through a clock gate in its
wrapper, enabled by the macro's chip enable and opened by ``test_mode``, so
that the macro sees only the edges of the cycles in which it is enabled; the
gate stands where a leaf buffer of the register tree stands. In the tile,
the trees behind the clock gates are brought to the ungated registers'
latency by delay buffers in front of their gates. ``ring_clk`` drives only the ring node's registers in
the north-east corner. The two clocks are asynchronous: the only paths
between them are the handshake, its held data and the reset synchronizers,
and each is bounded by a maximum delay. In ``shift`` both clocks run at
10 ns.

Timing budgets
==============

Each tile input is driven by a top register, and each tile output reaches a
top register, across the channel. These registers are the feed relay's
stages, the broadcast relay's stages, and the column's decision relay or
the merge register, and with the relays placed
as `Cross-die relays`_ describes, none of these wires is longer than about
250 um. The 1,054 ps are shared as follows.

================================================  ========
share                                             ps
================================================  ========
tile side, pin to first register or back          300
top side, register and wire                       650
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
the 64x28. A macro's Liberty power follows how often its gated clock runs
(about 2.7 mW at this clock when it runs in every cycle), so the top's
sign-off configuration adds to each macro what brings its lowest-drawing
instance to at least the assumed figure on the power window, the steady
part of the workload's burst. On release 1.2's build that is 0.28 mW for
each 256x64 (2.72 mW from Liberty) and nothing for the 256x32 (2.40 mW) and
the 64x28 (1.43 mW).

Size
====

The requirement's estimate of about 212,000 cells was made unit by unit, and
the branch-metric units and the add-compare-select came out far larger than
their share. Each branch-metric unit keeps its two pipeline stages of
squares, shifts and biases in flip-flops (582 cells where the estimate
allowed about 280). The add-compare-select computes the six pairwise
compares of each state in parallel and keeps five copies of the path-metric
register to split its fanout, which is what closes the loop at 1,054 ps. The
measured counts below are from the tile synthesized at depth 12 and the top
at depth 16 (record Cell counts and the survivor depth), and from the routed
runs.

=================================================================  ========  ========  ==================
unit                                                               estimate  measured  run
=================================================================  ========  ========  ==================
engine: 16 branch-metric units                                     4,500     9,312     synthesis, D = 12
engine: add-compare-select, survivors, words                       3,000     10,549    synthesis, D = 12
tile: two engines                                                  15,000    39,722    synthesis, D = 12
tile: statistics file, selects, slicer, edge registers, control    10,000    5,968     synthesis, D = 12
tile, synthesized                                                  25,000    45,690    synthesis, D = 12
tile, routed                                                       n/a       47,085    tile-r1, tile-s3
top: own logic, synthesized                                        7,500     5,584     synthesis, D = 16
top: own cells with repeaters and clock tree                       12,000    12,668    measure-r1
total: eight tiles and the top                                     212,000   389,348   measure-r1
=================================================================  ========  ========  ==================

The engine's second row is its add-compare-select (7,433) and the rest of the
engine (3,116). The tile's fourth row is what is left of the 45,690 cells
after the two engines. The total of measure-r1 is eight routed tiles of
47,085 and the top's 12,668. For the same layout top-s2 reports 345,614 logic
cells, which counts a smaller set of cells. The difference has not been
broken down.

The relays and the second copy of the counters add about 650 flip-flops to
the top's own logic (114 in the port register, 176 and 144 in the feed
relay's stages, 94 in the two west columns' decision relays, 92 in the
broadcast relay's stages and 32 in the east copy and the event registers,
about 650 in all), counted from the RTL.

The survivor depth moves a tile by 417 cells between 12 and 16, and is set
to 12, the setting nearest the estimate.
