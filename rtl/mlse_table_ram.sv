// Adaptation table wrapper around the fakeram7_64x28 macro
module mlse_table_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  // The macro's clock runs only in the cycles that it is enabled: its view
  // charges every clock edge, whatever the chip enable. A macro has no
  // reset, so the gate's enable is the chip enable alone; test_mode opens it.
  logic ram_clk;

  mlse_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (ram_clk)
  );

  fakeram7_64x28 macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (ram_clk),
    .ce_in   (enable)
  );

endmodule
