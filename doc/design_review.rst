=====================
Design review record
=====================

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it and were given only the requirements and the
plan. Each finding below is a concrete case that breaks the plan as it was
drafted, with the fix now in the specification and the test or run that
covers it. Findings R1 to R10 come from the first review, C1 to C5 from a
second reading of the plan. Bench runs are those of the Biskra-MLSE top testbench,
section Runs.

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
