=====================
Design review record
=====================

The plan was reviewed against the requirements before design work, from the
requirements and the plan alone. Each finding below is a concrete case that
breaks the plan as it was drafted, with the fix now in the specification and
the test or run that covers it. Findings R1 to R10 come from the first
review and C1 to C5 from a second reading of the plan. Findings X1 to X15
come from the review of the cross-die change, and L1 came up after release
1.2. Bench runs are those of the Biskra-MLSE top testbench, section Runs.

Plan before design work
=======================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - The tiles have no index, so engines ``k`` and ``k+4`` time their
       reports alike and collide 64 cycles apart. At cycle 240 four tiles
       drive the OR-merged report bus, and the table is updated with the OR
       of four indices.
     - high
     - The top marks the reported symbol with ``feed_mark`` at
       ``m = 16 + 64i + 4((k div 4) mod 4)``, so the 16 engines report in 16
       different frames of every 64 cycles.
     - bench ``workload`` (adaptation on, every decision and the final table
       against the model); the top's assertion on two reports in one frame;
       the model's self-test of the stagger.
   * - R2
     - A slot that loses ``sample_valid`` at phase 9 is still decoded from
       stale words; its reports and 224 decisions leave as valid. A second
       ``sample_sop`` merges two segments in one engine.
     - high
     - A segment flag per slot, cleared by a valid loss, a second start or
       an off-grid start. Dropped slots neither report nor write words, and
       are counted in ``DROP_COUNT``. ``CONTROL.rearm`` re-arms the grid.
     - bench ``framing``.
   * - R3
     - A ring access that waited through the core reset reaches the table
       inside the 64-cycle nominal load: a read returns unwritten data and a
       write is overwritten.
     - high
     - The load runs with the frames stopped; ring table accesses wait for
       it, and the adaptation enable is masked until it is done.
     - bench ``ring`` (a table access and an enable in the first cycles
       after core reset).
   * - R4
     - A statistics-file entry behind a clock gate opened only by the
       broadcast decode keeps its adapted value through a core reset, while
       the table reloads nominal values.
     - high
     - Every clock gate's enable includes its domain's reset.
     - bench ``core_reset``; gate-level simulation from random and all-ones
       starts.
   * - R5
     - A ring write to entry ``e`` between a frame's read and write of
       ``e`` is acknowledged and then overwritten.
     - medium
     - Ring table writes are accepted only while adaptation is off, else
       refused with an error reply, and each is broadcast. The ring slot is
       ``f1``, after the previous frame's write.
     - bench ``ring`` (refused write; readback after an update).
   * - R6
     - A setting crosses from ``ring_clk`` in cycle ``c`` or ``c+1``, which
       no model can know, and the difference never dies out.
     - medium
     - Settings are staged and take effect at a slot boundary; engines take
       the thresholds at their segment start; ``CHANGE_SLOT`` gives the slot.
     - bench ``settings`` (the expected results are chosen by the slot read
       back).
   * - R7
     - The macros' Liberty power is already about 2.7 mW each, so adding the
       assumed figure doubled the analysed macro power, and a 1.5% top share
       of the drop fails at the west end.
     - high
     - The 3% is shared as 0.5% in the tile and 2.5% in the top; sign-off
       adds 0.3 mW to each 256x64 macro only; the top is fed from bump rows
       on M9.
     - sign-off power and drop at both levels.
   * - R8
     - The latency table left out the engine word register, the best-state
       select and the east-end register, and took beat 15 as the one that
       needs word 13.
     - medium
     - Every register is counted from the first sample on the port, giving
       255 for the survivor depth of 12 (259 for 16).
     - bench ``workload`` (``latency_cycles`` and ``latency_spread_cycles``).
   * - R9
     - A 300 ps tile side and a 700 ps top side leave 24 ps of the period in
       flat timing.
     - low
     - The top plans its side at 650 ps.
     - flat timing of both levels at the slow and fast corners.
   * - R10
     - The locked cell counts are twice the estimates, so the size check
       would pass a tile of 75,000 cells.
     - not changed
     - The limit is a ceiling against a runaway netlist. The estimate is held
       by the first synthesis's count and the choice of ``SURVIVOR_DEPTH``.
     - the first-synthesis cell counts in ``runs/``.
   * - C1
     - A re-arm with ten segments in flight moves the phase that indexes
       every feed, word and gearbox table, so the in-flight segments leave
       wrong decisions with ``decision_valid`` high.
     - high
     - After a re-arm the old phase runs for 18 slots while new slots are
       dropped and counted; only then does the next ``sample_sop`` set the
       phase.
     - bench ``framing`` (re-arm with segments in flight, resume 5 cycles
       off the old grid).
   * - C2
     - Sixteen copies of one hard block on a ring have no address strap, so
       a write meant for one block is taken by the first or by all.
     - high
     - Hop-count addressing: a node takes a request whose hop count is 0 and
       passes any other with the count less one.
     - bench ``ring`` (a request with hop 3 passes with hop 2 and is not
       acted on).
   * - C3
     - The 14-bit variance wraps when a sample lies far from the mean (200
       plus (4,900 - 200)/64 gives 273.4, which wraps to 17.4), and a model
       with the same widths wraps too.
     - high
     - The update is computed at full width and saturated to 16,383 before
       the write and the conversion, in the RTL and the model.
     - bench ``extremes``; the model's self-test of the example.
   * - C4
     - A reply waiting for its crossing meets a request for the next block
       in the same ring cycle, and one packet is lost.
     - medium
     - The controller keeps one request outstanding on the ring, every
       request returns a reply, a passing packet goes before a waiting
       reply, and a request to a busy node is discarded.
     - bench ``ring``.
   * - C5
     - The path metrics and the slicer history at symbol 0 were not defined,
       so RTL that runs on from the previous segment and a model that starts
       afresh differ where the warm-up does not merge the paths.
     - medium
     - Path metrics are 0 before symbol 0 and the slicer decisions of
       symbols -2 and -1 are 0. The clear is part of the add-compare-select
       cycle and is timed with it.
     - bench ``start_state``; the add-compare-select timing report.

Cross-die change
================

The cross-die change (Biskra-MLSE design plan, section Cross-die relays) puts
a port register ahead of the grid, a second copy of the grid's counters at
the east end and a relay on every path between the two ends of the die. It
was reviewed from the requirements, the plan, the interface and the change
as planned, before the RTL. The entries below give each finding, most serious
first, with the case, the verdict, the resolution in the design as the RTL
now has it, and the test or run that checks it.

The bench followed the plan before the first run of the changed RTL. Every
bench run named below has since been made on it: ``make bench`` passes its 12
runs and ``make bench-tile`` its 6, with ``grid_copies_agree`` on
throughout, latency 258 with no spread and 14 decisions a cycle. The five
cases for this change are in the run ``grid_edges``, each seen to fail once on
a fault put into a scratch copy (Biskra-MLSE top testbench). The entries'
last column was written before those runs and says "to be run" where the
run was still to come. Of those, every bench run has now passed, and the
timing runs are reported in X16 to X20 and in the run record Top clock tree
and routing. The sweep over ``S`` = 1, 8 and 16 mod 32 is now run in full:
``grid_edges`` ends with a core reset and a stream of its own that re-arms at
``S`` = 16 and then at ``S`` = 33 (1 mod 32), and its S = 33 part was seen to
fail when the records were not cleared at arm. The tile-edge assertions on
``feed_start`` and ``feed_keep`` (X9), the ``tbl_write`` timing of X4 and
the output buffer's bank opposition (X13) are written as bound checks
(testbench README, Bound checks), each seen to fail on a scratch fault. The
sign-off command refuses a bench that reaches inside the design, so they run
in ``make bound-checks`` and in CI, not in the sign-off bench or its
mutation check. The other assertions that the entries name are still not
written.

.. list-table::
   :header-rows: 1
   :widths: 5 28 12 32 23

   * - id
     - case
     - verdict
     - resolution
     - test or run
   * - X1
     - The two copies of the counters split if an event reaches one copy a
       cycle late. With the arm relayed, the east copy lags the west by one
       cycle from then on. Word 0 of slot ``k`` then meets the east copy at
       ``r = 0`` instead of 1 and is written as word 1 into the wrong bank,
       and every report lands in phase 2 mod 4, so no frame ever updates.
       With the re-arm relayed, the west drains ``S+1`` to ``S+18`` while
       the east drains ``S`` to ``S+17``. A core reset reaching the ends at
       different depths splits them the same way.
     - fault in the change as planned (high)
     - Each event is decided once, at the end that holds its inputs. The arm
       is decided at the west end from the port register, the re-arm at the
       east end from the ring's request and the east copy. Both registers of
       an event load at the same edge, one of them the relay, and each copy
       shows the event in the cycle it holds it, over its own counters. The
       port register, both copies and the event registers take the core
       reset directly.
     - Assertion ``grid_copies_agree`` through every bench run. New case with
       ``CONTROL.rearm`` writes reaching the core in east phases 13, 14, 15
       and 0. The top's flat timing and its sign-off run must show no
       one-cycle path between the ends that does not pass a relay. All to be
       run.
   * - X2
     - If the arm is decided only while the grid is unarmed, a distributor
       that keeps its old phase loses the first segment after a drain. Its
       sop is in the port register in ``T(S+18)+1``, the last cycle of the
       drain, and its words reach the grid register after the grid is
       unarmed, so they are neither stored nor counted. The grid arms a slot
       late and every slot number is then one off against the model.
     - fault in the change as planned (high)
     - The arm is decided when the grid would be unarmed in the next cycle,
       which includes the last cycle of a drain (plan, sections Segment grid
       and Re-arming). That segment becomes slot 0, with its first decision
       in ``T(S+18)+258``.
     - New case: a re-arm under back-to-back segments, with the sop at the
       earliest arm and one cycle either side. Slot 0 must be the segment
       of ``T(S+18)``, its first decision must come at ``T(S+18)+258``, and
       ``DROP_COUNT`` must rise by exactly 18. To be run.
   * - X3
     - A word-0 record left from before a re-arm under full load (``S`` = 1
       mod 32 leaves a 1 at index 16) or from before a reset would open the
       output window of a slot numbered below 0 in the new grid, and
       ``decision_valid`` and ``decision_sop`` would rise for 16 beats of
       old data. The plan did not say how those windows are handled.
     - gap in the plan, older than the change (high)
     - The RTL already clears all 32 records at every arm and with the core
       reset, and masks the lookups of the arming cycle. The plan now says
       so (section Gearbox), and the interface lists the case.
     - The new re-arm case of X2 expects ``decision_valid`` low until
       ``T'(0)+258``, and the ``core_reset`` run covers the reset. Both to be
       run. A sweep over ``S`` = 1, 8 and 16 mod 32 is not among the planned
       cases.
   * - X4
     - With the broadcast relay, a frame's entry is at the tiles' north edges
       in ``f5`` and used from ``f0+7``, the reporting engine's symbol
       ``16+m+D``, where the plan had ``f4``, ``f0+6`` and ``14+m+D``. Ring
       table writes move from ``f1+3`` to ``f1+4``. The output is bit-exact
       to the model, so this changes function.
     - the change's figure of two symbols holds, but the plan's Adaptation
       table and the model were wrong (high)
     - The plan's Adaptation section has the ``f5`` row and the new use
       cycles. The model follows (a frame's entry is used from
       ``f0+7``), and the adaptation unit's broadcast outputs now drive the
       relay's inputs.
     - The case ``grid_edges`` aims ties at an updated entry, and its
       generator fails unless a use from ``f0+6`` or ``f0+8`` changes the
       decisions, so the bench shows the use from ``f0+7``. The bound check
       ``tbl_write_cycle``
       requires ``tbl_write`` at every tile's pins in exactly ``f0+5`` of an
       updating frame and ``f1+2`` of a ring table write (``f0+6`` and
       ``f1+3`` at the east tiles) and in no other cycle, and two more check
       the index and entry. All three pass in ``make bound-checks`` and
       judge writes in nine of its fourteen runs. With the east tiles'
       strobe a cycle late, ``tbl_write_cycle`` fails all nine, where the
       bench alone fails only ``workload``.
   * - X5
     - A relay that the placer leaves at one end of its span still leaves a
       one-cycle path across most of the die. The single feed relay sends
       the feed bus back west to two columns (144 more wires in a channel of
       at most 10 um), and the 376 decision wires reach the east end
       unmerged. The flat miss on the feed (flat-r1, -459.2 ps) is about
       270 ps worse than the top alone (top-r3, -188.1 ps).
     - unresolved risk (open)
     - The plan's Cross-die relays section gives where each relay must sit,
       the longest wire of each and the channel's load (about 460 wires on
       about 600 horizontal tracks). The flow holds no relay in place.
       flat-r1 puts the 270 ps on the slow edges of the long feed nets at
       the tiles' inputs, which shorter nets should reduce.
     - The top's placement run with the relays' positions reported, a
       global route of the changed top for channel congestion, flat timing
       at both corners with hold at FF on the short relay links, and the
       top's sign-off run. All to be made.
   * - X6
     - As planned, the ring node would read the drop counter from the west
       end across the die in the cycle of the read, and a capture while the
       count steps (``0x00FF`` to ``0x0100``) mixes two values. A clear sent
       from the east could lose or keep a drop counted in its cycle, and the
       interface gave no outcome.
     - fault in the change, gap in the interface (medium)
     - The counter is at the east end and counts a registered drop pulse
       from the west, one cycle later than before (slot ``k`` from
       ``T(k)+19``). Read and clear are local. A pulse in the cycle of a
       clear leaves 1 (interface, sections Registers and Where requests
       meet).
     - New case: a ``DROP_COUNT`` clear meeting a drop pulse, expecting 1.
       The ``framing`` run's ``DROP_COUNT`` reads. Both to be run. A cover
       point on the coincidence is not planned.
   * - X7
     - The grid is unarmed with a re-arm pending, and the port register
       holds a sop in the free-running phase-15 cycle. If the re-arm were
       judged after the arm, the new grid would drain at once and drop its
       first 18 segments.
     - ambiguity in the change and the plan (medium)
     - The re-arm is judged in the boundary cycle, where the grid is
       unarmed, so it is ignored, and its request and ``STATUS`` bit 4
       clear. A ``THRESHOLDS`` write staged for the boundary applies there.
       The thresholds reach the tiles in ``T'(0)+4`` and slot 0's
       ``feed_start`` is in ``T'(0)+6``, so slot 0 is the first slot sliced
       with them, and ``CHANGE_SLOT`` records the held count.
     - New case: an arm and a re-arm at the same boundary with a
       ``THRESHOLDS`` write staged. To be run.
   * - X8
     - The change named a reset only for the port register's valid and sop.
       About 740 new flip-flops join the core chains, and a scan load leaves
       the two copies of the counters unequal.
     - gap in the change (medium)
     - The relays' control bits, the event registers and both copies take
       the core reset, and the relays' data bits are not reset. The new
       flip-flops join chains 16 to 18 in placement order.
       ``grid_copies_agree`` is off while ``test_mode`` is high or the core
       is in reset. A core reset must follow a scan load (plan, section
       Modes), and the assertion would fire if ``test_mode`` fell without
       one.
     - The scan shift and four-state simulations of the top, and hold in
       ``shift`` on relay-to-relay links, in the top's sign-off run. To be
       made.
   * - X9
     - The change moved every figure after the grid by one cycle, but the
       feed relay adds a second cycle and the decision relay a third.
     - fault in the change's text (low)
     - The plan gives each figure section by section: phase 0 at
       ``T(k)+2``, ``S(k) = T(k)+6``, words in the merge register at
       ``T(k)+48+D+16w+d(w)``, reports at ``T(k)+17+m+D``, 22 cycles of
       latency headroom. The figures match the RTL's constants (phase 0 at
       ``T(k)+2``, merge offsets 48 and 17, latency ``246 + D``).
     - The ``workload`` run's decisions and latency against the updated
       model. To be run. Assertions at the tile edge on ``feed_start`` in
       ``T(k)+6`` and ``feed_keep`` in ``T(k)+20`` have not been written.
   * - X10
     - The latency table rebuilt row by row ends with beat 14 on the port in
       cycle 272, which is ``L+14``.
     - confirmed, ``L`` = 258 (262 for ``D`` = 16)
     - Every stage has a fixed length and the waits are fixed by the write
       table, so ``L`` is constant and within 280 (plan, section Latency).
     - The ``workload`` run (``latency_cycles`` 258, spread 0) and the new
       re-arm cases. To be run.
   * - X11
     - A threshold change takes effect at the boundary at the end of
       ``T(k)+1``. It passes the top's threshold register and the broadcast
       relay and is at the tiles in ``T(k)+4``. Slot ``k``'s ``feed_start``
       is in ``T(k)+6`` and slot ``k-1``'s in ``T(k)-10``.
     - confirmed, slot ``k`` is the first slot sliced with the new setting
     - No change (plan, section Settings).
     - The ``settings`` run, to be run. Writes in phase 14 and in phase 15
       are not among the planned cases.
   * - X12
     - A report is in the merge register at ``T(k)+17+m+D``, so ``f0`` is in
       phase ``(15+D) mod 4``. Slot ``4a+b`` reports at
       ``16b + 4(a mod 4)`` plus a constant, mod 64, which differs for 16
       slots in a row. Slots ``k`` and ``k+16`` share it, 256 cycles apart,
       while one slot's reports span 192 cycles.
     - confirmed, ``f0`` in phase 3 mod 4 for ``D`` = 12 and 16
     - No change beyond the frame phase (plan, section Adaptation).
     - The adaptation unit's assertion ``one_report_per_frame`` through the
       ``workload`` run and the new re-arm cases. To be run.
   * - X13
     - With ``r = 0`` at ``T(k)+255``, word 0 is written at ``T(k)+64``
       (``r = 1``, wait 4) and word 13 at ``T(k)+268`` (``r = 13``, wait 0).
       The record of ``k mod 32`` is written at ``T(k)+64``, used for the
       window from ``T(k)+258`` and overwritten by slot ``k+32`` at
       ``T(k)+576``.
     - confirmed, the output buffer's tables are unchanged
     - No change (plan, section Output buffer).
     - The ``workload`` run with the output buffer's assertion
       ``word_in_write_phase``. To be run. No assertion checks that the
       write and the read of a cycle go to opposite banks.
   * - X14
     - The last accepted slot ``S-1`` has its last report in the merge
       register at ``T(S-1)+249`` and its last beat at ``T(S-1)+273``. The
       earliest new phase 0, with X2's resolution, is ``T(S-1)+306``.
     - confirmed, 33 cycles to spare (29 for ``D`` = 16)
     - The drain stays 18 slots (plan, section Re-arming).
     - The new re-arm case of X2 with the sop at the earliest arm. To be
       run.
   * - X15
     - The core leaves reset in cycle ``c0``. A sop on the ports in ``c0``
       arms the grid with phase 0 in ``c0+2``, and one in ``c0-1`` meets the
       port register in reset and is lost. Reset released in mid-segment
       leaves no sop, so nothing is stored or counted until the next sop. A
       sop during a drain clears the flag of the slot it falls in and does
       not move the phase.
     - confirmed
     - No change beyond the wording of the plan's Resets section.
     - The ``core_reset``, ``test_mode_core_reset`` and ``framing`` runs. To
       be run.
   * - X16
     - Synthesis merges equal registers. The two re-arm event registers, one
       for each copy, had the same input and reset, and came out as one flop
       that drove both copies, so the path from the east end to the west
       copy crossed the die in one cycle (top-a1, -150.4 ps to
       ``arm_relay``).
     - fault in the RTL, found by the timing run (high)
     - The west copy's register holds the inverse of the decision, so it
       cannot be merged with the east copy's.
     - The top's timing runs top-a2 on (run record Top clock tree and
       routing).
   * - X17
     - Each copy shows an arriving event at once, so the event fed the other
       end's decision combinationally: from ``arm_relay`` through the east
       copy to ``rearm_west_n``, two half-die wires and the counter logic in
       one cycle (top-a2, -166.5 ps).
     - fault in the RTL, found by the timing run (high)
     - The arm decision (west) and the re-arm decision (east) read the
       copies' registered state only, which an arriving event never changes:
       an arm comes only to an unarmed grid, which takes no re-arm, and a
       re-arm only to a grid that is not draining, so it cannot end a drain.
       The ring hands over its pending re-arm flag instead of the re-arm at
       the boundary.
     - ``make bench`` (12 of 12, with the re-arm cases of ``grid_edges``) and
       the timing runs top-a3 on.
   * - X18
     - The core's synchronous reset reaches every core register in one
       cycle. From a synchronizer at the east end it missed by 215.3 ps at
       the relays (top-a4), and by 349.6 ps once the synchronizer moved to
       the middle while its test-mode select stayed east (top-a5).
     - physical risk of the change, not planned for (high)
     - The synchronizer, its select and the tiles' reset register are placed
       in the middle of the die with the relays, so the reset travels at
       most half the die; top-a6 left -39.6 ps on a relay's reset gate, which
       now moves with its register.
     - top-a7 and the top's sign-off run.
   * - X19
     - The ring's 400 ps of hold in ``func`` puts about ten hold cells on the
       nets of the request's held fields, which the one-period crossing bound
       then missed (top-a1, -71.8 ps; top-s2 had -72.0 ps).
     - older than the change (medium)
     - The held fields are captured on the synchronized request, two clk
       edges after the synchronizer's first stage, so the constraints bound
       them to two periods and the request itself to one.
     - The top's sign-off run (``crossings`` and ``slack``).
   * - X20
     - With one feed relay in the middle of the row channel, the feed bus
       ran twice between the feed register and the relay (in to the relay
       and back out to the two west columns), beside the broadcast and each
       west tile's outputs: about 450 horizontal wires against about 430
       tracks. top-a7's global route did not converge there.
     - physical risk of the change, not planned for (high)
     - The feed and the broadcast take one stage to the west columns and two
       to the east columns, and the west columns' outputs take one decision
       relay where the east columns' take none, so every tile keeps two
       stages between the feed register and the merge register and the east
       tiles run one cycle behind; the latency and the adaptation's frames
       are unchanged. Each column's two tiles are joined by an OR where their
       outputs leave the column, which halves the decision wires. The
       assertions ``column_word_exclusive``, ``column_report_exclusive`` and
       ``column_idle_zero`` check that the OR is right; each was seen to fail
       on a scratch fault (one tile's valid wired to both inputs, a non-zero
       idle word).
     - ``make bench`` (16 of 16 items, latency 258, no spread) and the
       global route of top-a8.

Later finding
=============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - L1
     - Once each SRAM's clock is gated by its chip enable, an idle macro
       draws less than the drop analysis assumes. On the whole workload run,
       mostly idle, release 1.2 charged the 256x64, 256x32 and 64x28 1.89,
       0.41 and 0.30 mW against the assumed 3.0, 2.0 and 0.5 mW. Power and
       drop were also judged on that run rather than on the full-load
       traffic that the block carries in the chip.
     - medium
     - Power and drop are judged at both levels on the workload's full-load
       burst (``[power] from_ns`` and ``to_ns``). The limits no longer fix
       the 256x64's addition, and the top's configuration sets, for each
       macro, the addition that brings every instance to at least its
       assumed figure on that window.
     - ``make power-window-trace``, ``power-window-signoff`` and
       ``sram-additions`` with their self-tests, and sign-off's power and
       ``ir`` at both levels.
