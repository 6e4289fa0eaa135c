// Branch-metric unit, two pipeline stages
module mlse_branch_metric
  import mlse_pkg::*;
(
  input  logic                   clk,
  input  logic [SAMPLE_BITS-1:0] sample,
  input  logic [ENTRY_BITS-1:0]  entry,
  output logic [BRANCH_BITS-1:0] metric
);

  localparam logic [BRANCH_BITS-1:0] METRIC_MAX = '1;

  logic [7:0]             mean;
  logic [2:0]             shift;
  logic [6:0]             bias;
  logic signed [8:0]      diff;
  logic [9:0][15:0]       pp;
  logic [15:0]            square;
  logic [15:0]            square_q;
  logic [2:0]             shift_q;
  logic [6:0]             bias_q;
  logic [15:0]            shifted;
  logic [16:0]            sum;
  logic                   saturate;
  logic [BRANCH_BITS-1:0] metric_next;

  assign mean = entry[17:10];
  assign shift = entry[9:7];
  assign bias = entry[6:0];

  // stage 1: |y - mean| <= 191, so the square fits 16 bits
  assign diff = $signed({{2{sample[SAMPLE_BITS-1]}}, sample}) - $signed({mean[7], mean});

  // d*d modulo 2^16 (exact, since d*d < 2^16) from a squarer's partial products,
  // summed as one carry-save tree. With d = -d[8]*256 + x, x = d[7:0]:
  //   d*d = x*x - d[8]*x*512 (mod 2^16)
  //   x*x = sum_i d[i]*4^i + sum_{i<j} d[i]*d[j]*2^(i+j+1)
  //   -x*512 = (~x[6:0] + 1) * 512 (mod 2^16)
  for (genvar i = 0; i < 8; i++) begin : g_row
    for (genvar b = 0; b < 16; b++) begin : g_bit
      if (b == 2 * i) begin : g_sq
        assign pp[i][b] = diff[i];
      end else if (b >= 2 * i + 2 && b <= i + 8) begin : g_cross
        assign pp[i][b] = diff[i] & diff[b - i - 1];
      end else begin : g_zero
        assign pp[i][b] = 1'b0;
      end
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_neg
    if (b >= 9) begin : g_on
      assign pp[8][b] = diff[8] & ~diff[b - 9];
    end else begin : g_off
      assign pp[8][b] = 1'b0;
    end
  end

  assign pp[9] = {6'd0, diff[8], 9'd0};

  assign square = pp[0] + pp[1] + pp[2] + pp[3] + pp[4] + pp[5] + pp[6] + pp[7] + pp[8] + pp[9];

  always_ff @(posedge clk) begin
    square_q <= square;
    shift_q <= shift;
    bias_q <= bias;
  end

  // stage 2: shift, bias, saturate to 10 bits
  assign shifted = square_q >> shift_q;
  assign sum = {1'b0, shifted} + {10'd0, bias_q};
  assign saturate = |sum[16:BRANCH_BITS];
  assign metric_next = saturate ? METRIC_MAX : sum[BRANCH_BITS-1:0];

  always_ff @(posedge clk) begin
    metric <= metric_next;
  end

endmodule
