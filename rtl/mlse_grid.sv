// Segment grid of the core. The port register takes the sample ports, and the
// phase and slot counters place every word in its slot. While the grid is
// unarmed the phase runs freely, and a start on the ports forces the next phase
// to 0, so the port register's copy of that start is phase 0 of slot 0. Each
// slot is kept or dropped in its phase 15, and a re-arm drains 18 slots before
// the grid becomes unarmed again.
module mlse_grid
  import mlse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [WORD_BITS-1:0] sample_data,
  input  logic                 sample_valid,
  input  logic                 sample_sop,
  input  logic                 rearm,
  input  logic                 drop_clear,
  output logic [WORD_BITS-1:0] port_data,
  output logic                 port_valid,
  output logic [3:0]           phase,
  output logic [15:0]          slot,
  output logic                 live,
  output logic                 arm_event,
  output logic                 armed,
  output logic                 draining,
  output logic                 slot_boundary,
  output logic [ENGINES-1:0]   kept,
  output logic [15:0]          drop_count
);

  localparam int DRAIN_SLOTS = 18;

  logic       port_sop;
  logic       last_phase;
  logic       rearm_taken;
  logic       drain_last;
  logic       drain_end;
  logic       stay_live;
  logic       arm_next;
  logic [4:0] drain_count;
  logic       segment_flag;
  logic       traffic;
  logic       flag_final;
  logic       traffic_final;
  logic       slot_kept;
  logic       slot_dropped;
  logic       count_drop;

  // port register
  always_ff @(posedge clk) begin
    port_data <= sample_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_sop <= 1'b0;
    end else begin
      port_valid <= sample_valid;
      port_sop <= sample_sop;
    end
  end

  // arming and draining
  assign last_phase = phase == 4'd15;
  assign slot_boundary = last_phase;
  assign rearm_taken = rearm && last_phase && live && !draining;
  assign drain_last = draining && last_phase && drain_count == 5'(DRAIN_SLOTS - 1);
  assign drain_end = drain_last;
  assign stay_live = live && !drain_end;

  // The start is taken from the ports one cycle early, so that the phase
  // register itself reads 0 in the cycle in which the port register holds it.
  assign arm_next = !stay_live && sample_valid && sample_sop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= 1'b0;
      arm_event <= 1'b0;
    end else begin
      live <= stay_live || arm_next;
      arm_event <= arm_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_count <= '0;
    end else if (rearm_taken) begin
      draining <= 1'b1;
      drain_count <= '0;
    end else if (drain_last) begin
      draining <= 1'b0;
      drain_count <= '0;
    end else if (draining && last_phase) begin
      drain_count <= drain_count + 5'd1;
    end
  end

  assign armed = live;

  // phase and slot counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      slot <= '0;
    end else if (arm_next) begin
      phase <= '0;
      slot <= '0;
    end else begin
      phase <= phase + 4'd1;
      if (last_phase && stay_live) begin
        slot <= slot + 16'd1;
      end
    end
  end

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
  assign count_drop = last_phase && slot_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept <= '0;
    end else if (last_phase) begin
      kept[slot[3:0]] <= slot_kept;
    end
  end

  // A drop in the cycle of a clear is counted after the clear, to avoid losing it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop_clear) begin
      drop_count <= {15'd0, count_drop};
    end else if (count_drop && drop_count != 16'hffff) begin
      drop_count <= drop_count + 16'd1;
    end
  end

endmodule
