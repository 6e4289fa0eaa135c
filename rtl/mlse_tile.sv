// Biskra-MLSE tile: two trellis engines with a slicer lane each and the
// 64-entry statistics file between them. Every input, rst_n too, is
// registered at the tile edge, and the output register takes the OR of the two
// engines' outputs. The scan chains are stitched in the flow.
module mlse_tile
  import mlse_pkg::*;
#(
  parameter int DEPTH = SURVIVOR_DEPTH
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [WORD_BITS-1:0]   feed_data,
  input  logic [1:0]             feed_start,
  input  logic [1:0]             feed_load,
  input  logic [1:0]             feed_keep,
  input  logic [1:0]             feed_mark,
  input  logic                   tbl_write,
  input  logic [5:0]             tbl_index,
  input  logic [ENTRY_BITS-1:0]  tbl_entry,
  input  logic [THRESH_BITS-1:0] tbl_thresh,
  output logic [31:0]            dec_word,
  output logic                   dec_word_valid,
  output logic                   dec_report_valid,
  output logic [5:0]             dec_report_index,
  output logic [SAMPLE_BITS-1:0] dec_report_sample,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // input edge registers
  logic                          rst_n_q;
  logic                          rst;
  logic [WORD_BITS-1:0]          feed_data_q;
  logic [1:0]                    feed_start_q;
  logic [1:0]                    feed_load_q;
  logic [1:0]                    feed_keep_q;
  logic [1:0]                    feed_mark_q;
  logic                          tbl_write_q;
  logic [5:0]                    tbl_index_q;
  logic [ENTRY_BITS-1:0]         tbl_entry_q;
  logic [THRESH_BITS-1:0]        tbl_thresh_q;

  // engine connections
  logic [1:0][1:0]                   tbl_sel;
  logic [1:0][15:0][ENTRY_BITS-1:0]  entries;
  logic [1:0][SAMPLE_BITS-1:0]       sel_sample;
  logic [1:0][1:0]                   slice;
  logic [1:0][31:0]                  eng_word;
  logic [1:0]                        eng_word_valid;
  logic [1:0]                        eng_report_valid;
  logic [1:0][5:0]                   eng_report_index;
  logic [1:0][SAMPLE_BITS-1:0]       eng_report_sample;

  // scan is stitched later in the flow; scan_en is not used in RTL
  logic                              unused_scan;
  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // input edge registers
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = ~rst_n_q;

  always_ff @(posedge clk) begin
    feed_data_q <= feed_data;
    tbl_index_q <= tbl_index;
    tbl_entry_q <= tbl_entry;
    tbl_thresh_q <= tbl_thresh;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_start_q <= '0;
      feed_load_q <= '0;
      feed_keep_q <= '0;
      feed_mark_q <= '0;
      tbl_write_q <= 1'b0;
    end else begin
      feed_start_q <= feed_start;
      feed_load_q <= feed_load;
      feed_keep_q <= feed_keep;
      feed_mark_q <= feed_mark;
      tbl_write_q <= tbl_write;
    end
  end

  // ------------------------------------------------------------------
  // statistics file
  // ------------------------------------------------------------------
  mlse_stats_file u_file (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .wr_en       (tbl_write_q),
    .wr_index    (tbl_index_q),
    .wr_entry    (tbl_entry_q),
    .rd_sel0     (tbl_sel[0]),
    .rd_sel1     (tbl_sel[1]),
    .rd_entries0 (entries[0]),
    .rd_entries1 (entries[1])
  );

  // ------------------------------------------------------------------
  // engines and their slicer lanes
  // ------------------------------------------------------------------
  for (genvar e = 0; e < 2; e++) begin : g_engine
    mlse_slicer u_slicer (
      .clk      (clk),
      .rst      (rst),
      .load     (feed_start_q[e]),
      .thresh   (tbl_thresh_q),
      .sample   (sel_sample[e]),
      .decision (slice[e])
    );

    mlse_engine #(
      .DEPTH (DEPTH)
    ) u_engine (
      .clk           (clk),
      .rst           (rst),
      .start         (feed_start_q[e]),
      .load          (feed_load_q[e]),
      .keep          (feed_keep_q[e]),
      .mark          (feed_mark_q[e]),
      .test_mode     (test_mode),
      .feed_data     (feed_data_q),
      .tbl_sel       (tbl_sel[e]),
      .entries       (entries[e]),
      .sel_sample    (sel_sample[e]),
      .slice         (slice[e]),
      .word          (eng_word[e]),
      .word_valid    (eng_word_valid[e]),
      .report_valid  (eng_report_valid[e]),
      .report_index  (eng_report_index[e]),
      .report_sample (eng_report_sample[e])
    );
  end

  // ------------------------------------------------------------------
  // output register: OR of the two engines
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_word <= '0;
      dec_word_valid <= 1'b0;
      dec_report_valid <= 1'b0;
      dec_report_index <= '0;
      dec_report_sample <= '0;
    end else begin
      dec_word <= eng_word[0] | eng_word[1];
      dec_word_valid <= eng_word_valid[0] | eng_word_valid[1];
      dec_report_valid <= eng_report_valid[0] | eng_report_valid[1];
      dec_report_index <= eng_report_index[0] | eng_report_index[1];
      dec_report_sample <= eng_report_sample[0] | eng_report_sample[1];
    end
  end

endmodule
