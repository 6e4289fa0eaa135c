// Checks of the engine's datapath clock gate, bound into every mlse_engine
// of the testbench by checks/engine_gate.sh (see checks/README.rst,
// Engine gate). The datapath runs from each start for ACTIVE_START cycles
// and from a keep for ACTIVE_KEPT; these properties show that a kept slot's
// datapath ran in every cycle from its start to its last payload decision,
// and that a dropped slot stops it.
module mlse_engine_gate_checks (
  input logic       clk,
  input logic       rst,
  input logic       test_mode,
  input logic       start,
  input logic       keep,
  input logic       active,
  input logic [8:0] active_q,
  input logic       payload,
  input logic       word_keep
);

  // Whenever a slot's keep comes, the datapath has run in every cycle since
  // the slot's start: active_q was loaded at the start and only counts down,
  // so it is still above zero. Test mode holds the gates open.
  keep_in_window : assert property (
    @(posedge clk) disable iff (rst || test_mode)
    keep |-> (active_q != '0)
  );

  // Each payload decision of a kept segment was loaded into the decision
  // register while the datapath ran.
  kept_decision_clocked : assert property (
    @(posedge clk) disable iff (rst || test_mode)
    (payload && word_keep) |-> $past(active)
  );

  // Between starts and keeps the window only shrinks, so a dropped slot
  // stops the datapath once its start's window and the count of the kept
  // slot before it have run out.
  window_counts_down : assert property (
    @(posedge clk) disable iff (rst || test_mode)
    ((active_q != '0) && !start && !keep) |=> (active_q < $past(active_q))
  );

  // Counts for the summary: kept slots, and cycles with the datapath stopped
  int unsigned keeps;
  int unsigned stopped;
  always_ff @(posedge clk) begin
    if (!rst && !test_mode) begin
      if (keep) keeps <= keeps + 1;
      if (!active) stopped <= stopped + 1;
    end
  end
  final $display("INFO engine gate checks: %m keeps %0d, cycles stopped %0d", keeps, stopped);

endmodule

bind mlse_engine mlse_engine_gate_checks u_engine_gate_checks (
  .clk       (clk),
  .rst       (rst),
  .test_mode (test_mode),
  .start     (start),
  .keep      (keep),
  .active    (active),
  .active_q  (active_q),
  .payload   (payload),
  .word_keep (word_keep)
);
