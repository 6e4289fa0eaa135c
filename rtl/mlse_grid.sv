// Segment grid of the core, at the west end. The port register takes the
// sample ports, and a grid register behind it holds each word in its phase.
// The start of a segment is decoded from the port register, so that phase 0
// is the cycle in which the grid register holds word 0. The arm decision goes
// to this end's copy of the counters and, through a relay, to the east copy.
// Each slot is kept or dropped in its phase 15, and a dropped slot with traffic
// sends a pulse to the drop counter at the east end.
module mlse_grid
  import mlse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [WORD_BITS-1:0] sample_data,
  input  logic                 sample_valid,
  input  logic                 sample_sop,
  input  logic                 rearm,
  output logic [WORD_BITS-1:0] port_data,
  output logic                 port_valid,
  output logic                 arm_next,
  output logic [3:0]           phase,
  output logic [15:0]          slot,
  output logic                 live,
  output logic                 arm_event,
  output logic                 draining,
  output logic [ENGINES-1:0]   kept,
  output logic                 drop_pulse
);

  logic [WORD_BITS-1:0] sample_data_q;
  logic                 sample_valid_q;
  logic                 sample_sop_q;
  logic                 port_sop;
  logic                 arm_q;
  logic                 slot_boundary;
  logic                 stay_live;
  logic                 unarmed_next;
  logic                 rearm_ready;
  logic                 segment_flag;
  logic                 traffic;
  logic                 flag_final;
  logic                 traffic_final;
  logic                 slot_kept;
  logic                 slot_dropped;

  // port register and grid register
  always_ff @(posedge clk) begin
    sample_data_q <= sample_data;
    port_data <= sample_data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
      sample_sop_q <= 1'b0;
      port_valid <= 1'b0;
      port_sop <= 1'b0;
    end else begin
      sample_valid_q <= sample_valid;
      sample_sop_q <= sample_sop;
      port_valid <= sample_valid_q;
      port_sop <= sample_sop_q;
    end
  end

  // arming
  // The grid arms from the port register when it is unarmed in the next
  // cycle, which includes the last cycle of a drain.
  assign arm_next = unarmed_next && sample_valid_q && sample_sop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_q <= 1'b0;
    end else begin
      arm_q <= arm_next;
    end
  end

  // west copy of the counters
  mlse_grid_counter u_counter (
    .clk           (clk),
    .rst_n         (rst_n),
    .arm           (arm_q),
    .rearm         (rearm),
    .phase         (phase),
    .slot          (slot),
    .live          (live),
    .arm_event     (arm_event),
    .draining      (draining),
    .slot_boundary (slot_boundary),
    .stay_live     (stay_live),
    .unarmed_next  (unarmed_next),
    .rearm_ready   (rearm_ready)
  );

  // segment flag and traffic seen
  assign flag_final = segment_flag && port_valid && !port_sop;
  assign traffic_final = traffic || port_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_flag <= 1'b0;
      traffic <= 1'b0;
    end else if (phase == 4'd0) begin
      segment_flag <= port_valid && port_sop;
      traffic <= port_valid;
    end else begin
      segment_flag <= flag_final;
      traffic <= traffic_final;
    end
  end

  // keep or drop at phase 15
  assign slot_kept = live && !draining && flag_final;
  assign slot_dropped = live && !slot_kept && traffic_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept <= '0;
    end else if (slot_boundary) begin
      kept[slot[3:0]] <= slot_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= slot_boundary && slot_dropped;
    end
  end

endmodule
