// East end of the segment grid: the second copy of the counters, for the
// output buffer, the adaptation frames and the ring node, and the drop
// counter. The arm comes from the west end through a relay register, and the
// re-arm is decided here, from the ring's pending request at a boundary, and
// sent west through another, so each copy takes both events in the same cycle.
module mlse_grid_east (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arm_next,
  input  logic        rearm_pending,
  input  logic        drop_pulse,
  input  logic        drop_clear,
  output logic        rearm_west,
  output logic [3:0]  phase,
  output logic [15:0] slot,
  output logic        arm_event,
  output logic        armed,
  output logic        draining,
  output logic        slot_boundary,
  output logic        slot_step,
  output logic [15:0] drop_count
);

  logic arm_relay;
  logic rearm_next;
  logic rearm_q;
  logic rearm_west_n;
  logic live;
  logic unarmed_next;
  logic rearm_ready;

  // event registers
  // The west copy's re-arm register holds the inverse, so that synthesis
  // cannot merge it with rearm_q, which would bring back a one-cycle path
  // across the die.
  assign rearm_next = rearm_pending && rearm_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_relay <= 1'b0;
      rearm_q <= 1'b0;
      rearm_west_n <= 1'b1;
    end else begin
      arm_relay <= arm_next;
      rearm_q <= rearm_next;
      rearm_west_n <= !rearm_next;
    end
  end

  assign rearm_west = !rearm_west_n;

  // east copy of the counters
  mlse_grid_counter u_counter (
    .clk           (clk),
    .rst_n         (rst_n),
    .arm           (arm_relay),
    .rearm         (rearm_q),
    .phase         (phase),
    .slot          (slot),
    .live          (live),
    .arm_event     (arm_event),
    .draining      (draining),
    .slot_boundary (slot_boundary),
    .stay_live     (slot_step),
    .unarmed_next  (unarmed_next),
    .rearm_ready   (rearm_ready)
  );

  // The slot counter steps at a boundary only while the grid stays live:
  // not while unarmed, and not at the boundary that ends a drain.
  assign armed = live;

  // drop counter
  // A drop in the cycle of a clear is counted after the clear, to avoid losing it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop_clear) begin
      drop_count <= {15'd0, drop_pulse};
    end else if (drop_pulse && drop_count != 16'hffff) begin
      drop_count <= drop_count + 16'd1;
    end
  end

endmodule
