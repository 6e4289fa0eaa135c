// Two-flop synchronizer for one level signal
module mlse_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic stage;

  // The first stage has no reset, so its D pin sees the crossing signal
  // alone and its output goes only to the second stage.
  always_ff @(posedge clk) begin
    stage <= data_in;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_out <= 1'b0;
    end else begin
      data_out <= stage;
    end
  end

endmodule
