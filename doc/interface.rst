=========================
Biskra-MLSE interface
=========================

This is what is seen at the ports and registers of ``mlse_top`` and
``mlse_tile``. Cycle names (``T(k)``, ``S(k)``, phase, slot) are those of the
Biskra-MLSE design plan, section Data flow.

Top ports
=========

=======================  =====  ====  ========  ===============================================
port                     dir    bits  clock     use
=======================  =====  ====  ========  ===============================================
``clk``                  in     1               core clock, 1,054 ps
``rst_n``                in     1     async     core reset, active low
``sample_data``          in     112   ``clk``   16 samples, sample ``i`` in bits ``[7i+6:7i]``
``sample_valid``         in     1     ``clk``   samples valid
``sample_sop``           in     1     ``clk``   first word of a segment
``decision_data``        out    28    ``clk``   14 decisions, decision ``i`` in ``[2i+1:2i]``
``decision_valid``       out    1     ``clk``   decisions valid
``decision_sop``         out    1     ``clk``   first beat of a segment
``ring_clk``             in     1               ring clock, 20 ns
``ring_rst_n``           in     1     async     ring reset, active low
``ring_in_valid``        in     1     ring      packet valid
``ring_in_data``         in     46    ring      packet
``ring_out_valid``       out    1     ring      packet valid
``ring_out_data``        out    46    ring      packet
``scan_en``              in     1               scan shift enable
``test_mode``            in     1               opens every clock gate
``scan_in``              in     20              chains 0-15 tiles, 16-18 core, 19 ring
``scan_out``             out    20              chain outputs
=======================  =====  ====  ========  ===============================================

Timing at the top ports, for slot ``k``:

====================================================  ==================
event                                                 cycle
====================================================  ==================
word ``j`` of the segment on ``sample_*``             ``T(k)+j``
beat ``b`` of the slot's decisions                    ``T(k)+258+b``
the slot, if dropped with traffic, in ``DROP_COUNT``  from ``T(k)+19``
====================================================  ==================

The latency ``L = 246 + D`` is the same for every segment, 258 cycles for
the build's survivor depth of 12 (262 for 16). A ``sample_sop`` with
``sample_valid`` in cycle ``c`` starts slot 0 of a new grid if the grid is
unarmed in ``c+1``, or its drain ends with ``c+1``, and the core is out of
reset in ``c`` and ``c+1``. So a ``sample_sop`` in the first cycle after core reset arms
the grid, one in the last cycle of reset is lost, and the first segment sent
on the old phase after a drain is taken as the new slot 0.

Tile ports
==========

All inputs are registered at the tile edge and all outputs come from
registers. ``rst_n`` of the tile is the core's synchronous reset.

=======================  =====  ====  =================================================
port                     dir    bits  use
=======================  =====  ====  =================================================
``clk``                  in     1     core clock
``rst_n``                in     1     synchronous reset, active low
``feed_data``            in     112   feed word
``feed_start``           in     2     word 0 of a segment, one bit per engine
``feed_load``            in     2     word 1 to 15 of the engine's segment
``feed_keep``            in     2     the engine's segment is kept
``feed_mark``            in     2     report the engine's current symbol
``tbl_write``            in     1     broadcast entry valid
``tbl_index``            in     6     entry index ``{p, c, s}``
``tbl_entry``            in     18    ``{mean[7:0], shift[2:0], bias[6:0]}``
``tbl_thresh``           in     21    ``{t2, t1, t0}``, 7-bit two's complement
``dec_word``             out    32    finished decision word, zero when not driven
``dec_word_valid``       out    1     ``dec_word`` holds a kept word
``dec_report_valid``     out    1     report valid
``dec_report_index``     out    6     decided pattern ``{p, c, s}``
``dec_report_sample``    out    7     reported sample
``scan_en``              in     1     scan shift enable
``test_mode``            in     1     opens every clock gate
``scan_in``              in     2     chain inputs
``scan_out``             out    2     chain outputs
=======================  =====  ====  =================================================

Timing at the tile edge, for an engine whose ``feed_start`` is in cycle ``S``:

==================================  ======================================
event                               cycle at the tile edge
==================================  ======================================
word ``j`` on ``feed_data``         ``feed_load`` cycle, at most ``S+16j-1``
mark of symbol ``m``                ``S+1+m``
keep                                between ``S+1`` and ``S+37``
word ``w`` on ``dec_word``          ``S+40+D+16w+d(w)``
report of symbol ``m``              ``S+9+m+D``
broadcast used by select            from the ``tbl_write`` cycle plus 2
thresholds taken                    ``S``
==================================  ======================================

Ring packets
============

A packet is ``{hop[3:0], kind[1:0], addr[7:0], data[31:0]}`` with a valid
bit. Kinds: 0 read, 1 write, 2 reply, 3 error reply. A reply carries the
request's address, hop 0, and the read data (0 for a write or an error).

The core makes an access in one ``clk`` cycle after the request has entered
the node and before its reply leaves it. Which cycle is free, since the
request crosses a synchronizer.

Registers
=========

=======  ===============  ====  ==========================================================
addr     name             acc   fields
=======  ===============  ====  ==========================================================
0x00     ``ID``           R     ``0x4D4C5345``
0x01     ``CONTROL``      RW    [0] ``adapt``, staged; [1] ``rearm``, write 1, reads 0
0x02     ``THRESHOLDS``   RW    [6:0] ``t0``, [14:8] ``t1``, [22:16] ``t2``; staged
0x03     ``STATUS``       R     [0] effective adapt, [1] load done, [2] armed
                                (draining too), [3] draining, [4] change pending,
                                [31:16] slot counter
0x04     ``CHANGE_SLOT``  R     [15:0] slot at which the last staged write took effect
0x05     ``DROP_COUNT``   RW    [15:0] dropped slots with traffic, saturating; a write clears
0x06     ``TABLE_INDEX``  RW    [5:0] table index
0x07     ``TABLE_ENTRY``  RW    [27:14] ``mean_q``, [13:0] ``var_q`` of ``TABLE_INDEX``
=======  ===============  ====  ==========================================================

Request data bits 31:28 are ignored by every register. A write of
``TABLE_ENTRY`` is refused when either enable is 1 as the request reaches the
core.

``DROP_COUNT`` counts a dropped slot from the cycle given under Top ports.
A write clears it, and a drop counted in the same core cycle as the clear
leaves it at 1, so no drop is lost to a clear. ``STATUS``, ``CHANGE_SLOT``
and ``DROP_COUNT`` are read at the east end of the core, where the ring node
is.

Reset values: ``CONTROL`` 0, ``THRESHOLDS`` ``0x00200060`` (32, 0, -32),
``CHANGE_SLOT`` 0, ``DROP_COUNT`` 0, ``TABLE_INDEX`` 0. Reads of ``CONTROL``
and ``THRESHOLDS`` return the staged values. Unused bits read 0 and are
ignored on write.

An error reply is sent for an unknown address, a write to a read-only
register, a write of ``TABLE_ENTRY`` while ``CONTROL.adapt`` or the effective
enable is 1, and any request that meets the core in reset. A refused write
changes nothing. A write of ``TABLE_ENTRY`` writes the table and broadcasts
the converted entry to all tiles.

Where requests meet
===================

=====================================================  =====================================================
case                                                   outcome
=====================================================  =====================================================
ring table write while adaptation is on                refused with an error reply; table and tiles unchanged
ring table read after an update of the same entry      returns the update of every frame whose write came
                                                       before the ring slot (``f1``) of the access
ring table access during the table load                waits until the load is done, then the next ``f1``
adaptation enable during the table load                staged and effective, but frames update only after
                                                       the load is done
broadcast against the engines' reads                   a select stage in the broadcast's use cycle or later
                                                       reads the new entry, an earlier one the old
two reports in one frame                               cannot occur; an assertion fails if it does
setting written with segments in flight                takes effect at the next slot boundary; slots before
                                                       it keep the old thresholds, frames before it the old
                                                       enable
re-arm with segments in flight                         accepted segments leave normally; 18 slots drained
re-arm pending at a boundary at which the grid arms    re-arm ignored; its request and ``STATUS`` bit 4
                                                       clear; a setting staged for that boundary applies
                                                       from slot 0; ``CHANGE_SLOT`` records the held count
first segment on the old phase after a drain           taken as slot 0 of the new grid; nothing lost
re-arm or core reset with old slots' windows due       no window opens before that of the new slot 0
``DROP_COUNT`` write in the core cycle of a drop       count is 1 afterwards
framing error (valid loss, second or off-grid start)   slot dropped and counted; other slots unaffected
core reset during a ring transfer                      error reply; handshake back to idle
ring reset during a ring transfer                      transfer dropped without a reply; core side idle; a
                                                       register or table write already made stays made
request to a node whose transfer is open               discarded, no reply (the controller broke the
                                                       one-outstanding rule)
reply ready while a packet passes                      the passing packet goes first; the reply waits
sample transfer during core reset                      ignored; nothing is stored or counted
first cycle after core reset                           a ``sample_sop`` there arms the grid
ring requests after ``rst_n`` rises                    a request on ``ring_in_*`` at the first rising edge of
                                                       ``ring_clk`` gets an error reply; one at the second
                                                       edge or later is served (the third or later if
                                                       ``rst_n`` rises within the first edge's setup time)
first ring cycle after ring reset                      a request there is taken normally
=====================================================  =====================================================
