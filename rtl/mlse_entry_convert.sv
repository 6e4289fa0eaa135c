// Table value {mean_q, var_q} to tile entry {mean, shift, bias}
module mlse_entry_convert
  import mlse_pkg::*;
(
  input  logic [TABLE_BITS-1:0] table_value,
  output logic [ENTRY_BITS-1:0] entry
);

  logic [7:0]  mean;
  logic [13:0] var_q;
  logic [2:0]  shift;
  logic [1:0]  mantissa;
  logic [6:0]  bias;
  logic        unused_fraction;

  // the entry keeps the integer part of the mean
  assign mean = table_value[27:20];
  assign unused_fraction = ^table_value[19:14];
  assign var_q = table_value[13:0];

  // leading one at bit 6 to 13
  always_comb begin
    shift = '0;
    mantissa = '0;
    for (int q = 6; q < 14; q++) begin
      if (var_q[q]) begin
        shift = 3'(q - 6);
        mantissa = var_q[q-1 -: 2];
      end
    end
  end

  // 11 (4 shift + u) / 64, about the natural log of the variance
  assign bias = 7'((9'd11 * {4'd0, shift, mantissa}) >> 6);

  assign entry = {mean, shift, bias};

endmodule
