// Input buffer bank wrapper around the fakeram_256x64 macro
module mlse_input_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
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

  fakeram_256x64 macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (ram_clk),
    .ce_in   (enable)
  );

endmodule
