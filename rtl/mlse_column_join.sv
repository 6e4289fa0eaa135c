// Decision and report outputs of one tile column
//
// The two tiles of a column (south and north) never drive a valid word or a
// valid report in the same cycle, and an idle tile drives zeros, so their
// outputs are ORed where they leave the column. The bus then runs east once
// for the column instead of once for each tile. With RELAY = 1 the joined
// bus passes one register stage on its way to the merge register; with
// RELAY = 0 it goes to the merge register in the same cycle.
module mlse_column_join
  import mlse_pkg::*;
#(
  parameter bit RELAY = 1'b1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic [1:0][31:0]       tile_word,
  input  logic [1:0]             tile_word_valid,
  input  logic [1:0]             tile_report_valid,
  input  logic [1:0][5:0]        tile_report_index,
  input  logic [1:0][SAMPLE_BITS-1:0] tile_report_sample,
  output logic [31:0]            word,
  output logic                   word_valid,
  output logic                   report_valid,
  output logic [5:0]             report_index,
  output logic [SAMPLE_BITS-1:0] report_sample
);

  logic [31:0]            join_word;
  logic                   join_word_valid;
  logic                   join_report_valid;
  logic [5:0]             join_report_index;
  logic [SAMPLE_BITS-1:0] join_report_sample;

  assign join_word = tile_word[0] | tile_word[1];
  assign join_word_valid = tile_word_valid[0] | tile_word_valid[1];
  assign join_report_valid = tile_report_valid[0] | tile_report_valid[1];
  assign join_report_index = tile_report_index[0] | tile_report_index[1];
  assign join_report_sample = tile_report_sample[0] | tile_report_sample[1];

  // relay registers; with RELAY = 0 they have no load and synthesis drops them
  logic [31:0]            relay_word;
  logic                   relay_word_valid;
  logic                   relay_report_valid;
  logic [5:0]             relay_report_index;
  logic [SAMPLE_BITS-1:0] relay_report_sample;

  always_ff @(posedge clk) begin
    relay_word <= join_word;
    relay_report_index <= join_report_index;
    relay_report_sample <= join_report_sample;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay_word_valid <= 1'b0;
      relay_report_valid <= 1'b0;
    end else begin
      relay_word_valid <= join_word_valid;
      relay_report_valid <= join_report_valid;
    end
  end

  assign word = RELAY ? relay_word : join_word;
  assign word_valid = RELAY ? relay_word_valid : join_word_valid;
  assign report_valid = RELAY ? relay_report_valid : join_report_valid;
  assign report_index = RELAY ? relay_report_index : join_report_index;
  assign report_sample = RELAY ? relay_report_sample : join_report_sample;

  // The OR is only right while at most one tile of the column drives.
  column_word_exclusive : assert property (
    @(posedge clk) disable iff (!rst_n || test_mode)
    !(tile_word_valid[0] && tile_word_valid[1])
  );

  column_report_exclusive : assert property (
    @(posedge clk) disable iff (!rst_n || test_mode)
    !(tile_report_valid[0] && tile_report_valid[1])
  );

  // An idle tile drives zeros, so that the OR passes the other tile's bus.
  column_idle_zero : assert property (
    @(posedge clk) disable iff (!rst_n || test_mode)
    (tile_word_valid[0] || tile_word[0] == '0) && (tile_word_valid[1] || tile_word[1] == '0)
    && (tile_report_valid[0] || {tile_report_index[0], tile_report_sample[0]} == '0)
    && (tile_report_valid[1] || {tile_report_index[1], tile_report_sample[1]} == '0)
  );

endmodule
