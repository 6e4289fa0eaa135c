// Clock gate wrapper around the ASAP7 integrated clock gate cell.
// The cell's latch is transparent while clk is low; gated_clk = clk & (enable | test_enable).
module mlse_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
