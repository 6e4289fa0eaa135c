// One copy of the segment grid's counters. The top keeps two, one at each end
// of the die, so that no counter path crosses it. Arming and re-arming are
// decided once, at the end that holds their inputs, and reach each copy as a
// registered event one cycle later: in that cycle the event overrides what
// the copy shows, so both copies show the same values in every cycle.
module mlse_grid_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arm,
  input  logic        rearm,
  output logic [3:0]  phase,
  output logic [15:0] slot,
  output logic        live,
  output logic        arm_event,
  output logic        draining,
  output logic        slot_boundary,
  output logic        stay_live,
  output logic        unarmed_next,
  output logic        rearm_ready
);

  localparam int DRAIN_SLOTS = 18;

  logic [3:0]  phase_q;
  logic [15:0] slot_q;
  logic        live_q;
  logic        draining_q;
  logic [4:0]  drain_count_q;
  logic [4:0]  drain_count;
  logic        drain_last;

  // shown values
  assign phase = arm ? 4'd0 : phase_q;
  assign slot = arm ? 16'd0 : slot_q;
  assign live = arm || live_q;
  assign arm_event = arm;
  assign draining = rearm || (draining_q && !arm);
  assign drain_count = (rearm || arm) ? 5'd0 : drain_count_q;

  assign slot_boundary = phase == 4'd15;
  assign drain_last = draining && slot_boundary && drain_count == 5'(DRAIN_SLOTS - 1);
  assign stay_live = live && !drain_last;

  // Decisions sent to the other copy
  // These leave out the event that arrives from the other copy, so that no
  // path runs from one relay through this copy back to the other. That event
  // never changes them: a re-arm reaches a grid that is not draining, so it
  // cannot end a drain, and an arm reaches an unarmed grid, which takes no
  // re-arm.
  assign unarmed_next = !(live && !(draining_q && slot_boundary
                                    && drain_count_q == 5'(DRAIN_SLOTS - 1)));
  assign rearm_ready = live_q && !draining_q && phase_q == 4'd15;

  // next state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= '0;
      slot_q <= '0;
      live_q <= 1'b0;
      draining_q <= 1'b0;
      drain_count_q <= '0;
    end else begin
      phase_q <= phase + 4'd1;
      slot_q <= (slot_boundary && stay_live) ? slot + 16'd1 : slot;
      live_q <= stay_live;
      draining_q <= draining && !drain_last;
      if (drain_last) begin
        drain_count_q <= '0;
      end else if (draining && slot_boundary) begin
        drain_count_q <= drain_count + 5'd1;
      end else begin
        drain_count_q <= drain_count;
      end
    end
  end

endmodule
