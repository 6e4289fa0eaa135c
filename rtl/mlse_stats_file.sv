// Statistics file of 64 entries in flip-flops, each behind its own clock gate
// that its decoded write or the reset opens, with one 64-to-16 read select for
// each engine.
module mlse_stats_file
  import mlse_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode,
  input  logic                        wr_en,
  input  logic [5:0]                  wr_index,
  input  logic [ENTRY_BITS-1:0]       wr_entry,
  input  logic [1:0]                  rd_sel0,
  input  logic [1:0]                  rd_sel1,
  output logic [15:0][ENTRY_BITS-1:0] rd_entries0,
  output logic [15:0][ENTRY_BITS-1:0] rd_entries1
);

  localparam logic [2:0] NOMINAL_SHIFT = 3'd4;
  localparam logic [6:0] NOMINAL_BIAS = 7'd2;

  logic [63:0][ENTRY_BITS-1:0] entry_q;

  for (genvar i = 0; i < 64; i++) begin : g_entry
    localparam int C = (i / 4) % 4;
    localparam logic [7:0] NOMINAL_MEAN = 8'(32 * C - 48);
    localparam logic [ENTRY_BITS-1:0] NOMINAL = {NOMINAL_MEAN, NOMINAL_SHIFT, NOMINAL_BIAS};

    logic write;
    logic gated_clk;
    logic [ENTRY_BITS-1:0] value_q;

    assign write = wr_en && (wr_index == 6'(i));

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (write || rst),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        value_q <= NOMINAL;
      end else begin
        value_q <= wr_entry;
      end
    end

    assign entry_q[i] = value_q;
  end

  // read selects: entry {p, c, s} of (p, c) = 4p + c
  for (genvar k = 0; k < 16; k++) begin : g_read
    assign rd_entries0[k] = entry_q[4 * k + int'(rd_sel0)];
    assign rd_entries1[k] = entry_q[4 * k + int'(rd_sel1)];
  end

endmodule
