// One slicer lane: thresholds latched at the engine's start, decision = thresholds reached.
module mlse_slicer
  import mlse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   load,
  input  logic [THRESH_BITS-1:0] thresh,
  input  logic [SAMPLE_BITS-1:0] sample,
  output logic [1:0]             decision
);

  localparam logic [SAMPLE_BITS-1:0] T0_RESET = SAMPLE_BITS'(-32);
  localparam logic [SAMPLE_BITS-1:0] T1_RESET = SAMPLE_BITS'(0);
  localparam logic [SAMPLE_BITS-1:0] T2_RESET = SAMPLE_BITS'(32);

  logic [SAMPLE_BITS-1:0] t0_q;
  logic [SAMPLE_BITS-1:0] t1_q;
  logic [SAMPLE_BITS-1:0] t2_q;
  logic                   ge0;
  logic                   ge1;
  logic                   ge2;

  // thresholds of the segment, taken in the cycle after feed_start is at the tile edge
  always_ff @(posedge clk) begin
    if (rst) begin
      t0_q <= T0_RESET;
      t1_q <= T1_RESET;
      t2_q <= T2_RESET;
    end else if (load) begin
      t0_q <= thresh[SAMPLE_BITS-1:0];
      t1_q <= thresh[2*SAMPLE_BITS-1:SAMPLE_BITS];
      t2_q <= thresh[3*SAMPLE_BITS-1:2*SAMPLE_BITS];
    end
  end

  assign ge0 = $signed(sample) >= $signed(t0_q);
  assign ge1 = $signed(sample) >= $signed(t1_q);
  assign ge2 = $signed(sample) >= $signed(t2_q);

  assign decision = 2'(ge0) + 2'(ge1) + 2'(ge2);

endmodule
