// Four-state add-compare-select on 12-bit modulo path metrics, in one cycle.
// We do not wait for the candidate sums: each of a state's six pairwise
// compares takes bit 11 of pm[q] - pm[p] + bm[q][c] - bm[p][c] from two
// carry-save levels and one carry chain, in parallel with the sums. The clear
// at symbol 0 sits at the end of the logic. The path-metric register may be
// kept in COPIES copies to split the loop's fanout: state c reads copy
// c % COPIES and the outputs read the last one. One copy is the default: at
// full load the four extra copies of release 1.2 (COPIES = 5) clocked 192
// flops an engine in every cycle (runs/rtl_freeze.rst gives the figures).
module mlse_acs
  import mlse_pkg::*;
#(
  parameter int COPIES = 1
) (
  input  logic                             clk,
  input  logic                             clear,
  input  logic [3:0][3:0][BRANCH_BITS-1:0] bm,
  output logic [3:0][METRIC_BITS-1:0]      pm,
  output logic [3:0][1:0]                  dec
);

  // pairs k = 0..5: (p, q) = (0,1) (0,2) (0,3) (1,2) (1,3) (2,3), two bits each, k = 0 lowest
  localparam logic [11:0] PAIR_P = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [11:0] PAIR_Q = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};

  logic [COPIES-1:0][3:0][METRIC_BITS-1:0] pm_q;
  logic [3:0][3:0][METRIC_BITS-1:0]        cand;
  logic [3:0][5:0]                         less;
  logic [3:0][3:0]                         sel;
  logic [3:0][METRIC_BITS-1:0]             pm_next;
  logic [3:0][1:0]                         dec_next;

  for (genvar c = 0; c < 4; c++) begin : g_state
    // candidate sums
    for (genvar p = 0; p < 4; p++) begin : g_cand
      logic [METRIC_BITS-1:0] sum;
      assign sum = pm_q[c % COPIES][p] + METRIC_BITS'(bm[p][c]);
      assign cand[c][p] = clear ? METRIC_BITS'(bm[p][c]) : sum;
    end

    // pairwise compares: less[c][k] = candidate q < candidate p
    for (genvar k = 0; k < 6; k++) begin : g_cmp
      logic [METRIC_BITS-1:0] op_a;
      logic [METRIC_BITS-1:0] op_b;
      logic [METRIC_BITS-1:0] op_c;
      logic [METRIC_BITS-1:0] op_d;
      logic [METRIC_BITS-1:0] sum1;
      logic [METRIC_BITS-1:0] carry1;
      logic [METRIC_BITS-1:0] sum2;
      logic [METRIC_BITS-1:0] carry2;
      logic [METRIC_BITS-1:0] total;
      logic                   bm_less;

      // pm[q] + ~pm[p] + bm[q] + ~bm[p] + 2
      assign op_a = pm_q[c % COPIES][PAIR_Q[2 * k +: 2]];
      assign op_b = ~pm_q[c % COPIES][PAIR_P[2 * k +: 2]];
      assign op_c = METRIC_BITS'(bm[PAIR_Q[2 * k +: 2]][c]);
      assign op_d = ~METRIC_BITS'(bm[PAIR_P[2 * k +: 2]][c]);
      assign sum1 = op_a ^ op_b ^ op_c;
      // each carry vector moves up one bit; its free bit 0 takes one of the two +1s
      assign carry1[0] = 1'b1;
      for (genvar b = 1; b < METRIC_BITS; b++) begin : g_carry1
        assign carry1[b] = (op_a[b - 1] & op_b[b - 1]) | (op_a[b - 1] & op_c[b - 1]) | (op_b[b - 1] & op_c[b - 1]);
      end
      assign sum2 = sum1 ^ carry1 ^ op_d;
      assign carry2[0] = 1'b1;
      for (genvar b = 1; b < METRIC_BITS; b++) begin : g_carry2
        assign carry2[b] = (sum1[b - 1] & carry1[b - 1]) | (sum1[b - 1] & op_d[b - 1]) | (carry1[b - 1] & op_d[b - 1]);
      end
      assign total = sum2 + carry2;

      // at symbol 0 the path metrics are 0
      assign bm_less = bm[PAIR_Q[2 * k +: 2]][c] < bm[PAIR_P[2 * k +: 2]][c];
      assign less[c][k] = clear ? bm_less : total[METRIC_BITS-1];
    end

    // select: the smallest candidate, lowest p among equals
    assign sel[c][0] = ~less[c][0] & ~less[c][1] & ~less[c][2];
    assign sel[c][1] = less[c][0] & ~less[c][3] & ~less[c][4];
    assign sel[c][2] = less[c][1] & less[c][3] & ~less[c][5];
    assign sel[c][3] = less[c][2] & less[c][4] & less[c][5];

    assign pm_next[c] = (cand[c][0] & {METRIC_BITS{sel[c][0]}})
                      | (cand[c][1] & {METRIC_BITS{sel[c][1]}})
                      | (cand[c][2] & {METRIC_BITS{sel[c][2]}})
                      | (cand[c][3] & {METRIC_BITS{sel[c][3]}});
    assign dec_next[c] = {sel[c][2] | sel[c][3], sel[c][1] | sel[c][3]};
  end

  // keep: copies must not be merged back into one register
  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    (* keep *) always_ff @(posedge clk) begin
      pm_q[k] <= pm_next;
    end
  end

  always_ff @(posedge clk) begin
    dec <= dec_next;
  end

  assign pm = pm_q[COPIES-1];

endmodule
