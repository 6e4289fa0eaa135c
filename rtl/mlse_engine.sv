// One trellis engine, decoding one symbol a cycle from the words that the top
// feeds it. Each symbol passes the select stage, two branch-metric stages, the
// add-compare-select, the register exchange and the decision, and the payload
// decisions are packed into words that the engine drives in their write slot.
// Outputs are zero unless their valid is high, so the tile can OR two engines.
module mlse_engine
  import mlse_pkg::*;
#(
  parameter int DEPTH = SURVIVOR_DEPTH
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        start,
  input  logic                        load,
  input  logic                        keep,
  input  logic                        mark,
  input  logic                        test_mode,
  input  logic [WORD_BITS-1:0]        feed_data,
  output logic [1:0]                  tbl_sel,
  input  logic [15:0][ENTRY_BITS-1:0] entries,
  output logic [SAMPLE_BITS-1:0]      sel_sample,
  input  logic [1:0]                  slice,
  output logic [31:0]                 word,
  output logic                        word_valid,
  output logic                        report_valid,
  output logic [5:0]                  report_index,
  output logic [SAMPLE_BITS-1:0]      report_sample
);

  // pairs k = 0..5: (p, q) = (0,1) (0,2) (0,3) (1,2) (1,3) (2,3), two bits each, k = 0 lowest
  localparam logic [11:0] PAIR_P = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [11:0] PAIR_Q = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};
  // payload index (symbol - 16) of the decision in the packing stage at symbol 0
  localparam logic [8:0] PAYLOAD_START = 9'(-(DEPTH + PAYLOAD_FIRST - 1));
  localparam int MARK_DELAY = DEPTH + 5;
  // The datapath runs for ACTIVE_START cycles after a start, long enough for
  // the slot's keep (due about 15 cycles after its start) and for the last
  // decisions of the slot before; a keep holds it on for ACTIVE_KEPT cycles,
  // to the end of its slot and the slot's last payload decision.
  localparam logic [8:0] ACTIVE_START = 9'd24;
  localparam logic [8:0] ACTIVE_KEPT = 9'd272;

  // symbol 239 must be decided before the next segment starts
  if (DEPTH < 12 || DEPTH > 16) begin : g_depth_check
    $error("mlse_engine: survivor depth must be 12 to 16");
  end

  // word registers and select stage
  logic [15:0][SAMPLE_BITS-1:0]      cur_word_q;
  logic [15:0][SAMPLE_BITS-1:0]      next_word_q;
  logic [7:0]                        sym_q;
  logic [SAMPLE_BITS-1:0]            sample;
  logic [1:0]                        slice_prev_q;
  logic [1:0]                        slice_use_q;
  logic                              next_first;
  logic [3:0][SAMPLE_BITS-1:0]       y1_q;
  logic [15:0][ENTRY_BITS-1:0]       ent1_q;
  logic                              first1_q;
  logic                              first2_q;
  logic                              first3_q;
  logic                              first4_q;
  logic                              first5_q;

  // branch metrics, indexed [p][c]
  logic [3:0][3:0][BRANCH_BITS-1:0]  bm_q;

  // add-compare-select, exchange, decision
  logic [3:0][METRIC_BITS-1:0]       pm;
  logic [3:0][1:0]                   acs_dec;
  logic [3:0][DEPTH-1:0][1:0]        surv_q;
  logic [5:0]                        pm_less;
  logic [3:1]                        best_sel;
  logic [1:0]                        best_q;
  logic [DEPTH-1:0][1:0]             best_surv;
  logic [1:0]                        dec_out_q;

  // packing, keep and drive
  logic [8:0]                        pc_q;
  logic                              payload;
  logic                              word_last;
  logic [3:0]                        word_index;
  logic [29:0]                       asm_q;
  logic [31:0]                       word_q;
  logic                              keep_cur_q;
  logic                              keep_out_q;
  logic                              word_keep;
  logic                              pend_q;
  logic [3:0]                        wait_q;
  logic                              drive;

  // reports
  logic [SAMPLE_BITS-1:0]            hold_y_q;
  logic [1:0]                        hold_s_q;
  logic [MARK_DELAY-1:0]             mark_line_q;
  logic                              rep_valid_q;
  logic [5:0]                        rep_index_q;
  logic [SAMPLE_BITS-1:0]            rep_sample_q;

  logic datapath_clk;
  logic [8:0] active_q;
  logic active;

  // The datapath (select stage registers, branch metrics, add-compare-select,
  // survivors and decision) is clocked only while a slot may still be kept:
  // from each start until the slot's keep is due, and through a kept slot to
  // its last payload decision. A slot that is not kept leaves no output, so
  // the datapath's state in it is never seen, and a new start clears what a
  // later slot's payload decisions read (path metrics at first3, survivors
  // within the warm-up).
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= '0;
    end else if (keep) begin
      active_q <= ACTIVE_KEPT;
    end else if (start && active_q < ACTIVE_START) begin
      active_q <= ACTIVE_START;
    end else if (active_q != '0) begin
      active_q <= active_q - 9'd1;
    end
  end

  assign active = start || keep || (active_q != '0) || rst;

  // checks/engine_gate_checks.sv, bound into every engine by an own check,
  // shows that a kept slot's datapath runs in every cycle from its start to
  // its last payload decision, and that a dropped slot stops it.

  mlse_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (test_mode),
    .gated_clk   (datapath_clk)
  );

  // Registers that load once in 16 or 64 cycles sit behind clock gates of
  // their own, opened by their load condition or the reset, and by test_mode.
  logic cur_word_clk;
  logic next_word_clk;
  logic word_clk;
  logic hold_clk;
  logic rep_clk;

  mlse_clock_gate u_cur_word_gate (
    .clk         (clk),
    .enable      (start || (sym_q[3:0] == 4'hf) || rst),
    .test_enable (test_mode),
    .gated_clk   (cur_word_clk)
  );

  mlse_clock_gate u_next_word_gate (
    .clk         (clk),
    .enable      (load || rst),
    .test_enable (test_mode),
    .gated_clk   (next_word_clk)
  );

  // word registers: word 0 straight into the current word, the others
  // through the next word, which moves up after sample 15 of a word

  always_ff @(posedge cur_word_clk) begin
    if (start) begin
      cur_word_q <= feed_data;
    end else if (sym_q[3:0] == 4'hf) begin
      cur_word_q <= next_word_q;
    end
  end

  always_ff @(posedge next_word_clk) begin
    if (load) begin
      next_word_q <= feed_data;
    end
  end

  // symbol counter of the select stage; a start restarts it at 0
  always_ff @(posedge clk) begin
    if (rst || start) begin
      sym_q <= '0;
    end else begin
      sym_q <= sym_q + 8'd1;
    end
  end

  // select stage (c0)

  assign sample = cur_word_q[sym_q[3:0]];
  assign sel_sample = sample;
  assign tbl_sel = slice_use_q;

  // the next symbol is 0 or 1 of a segment: s(-2) = s(-1) = 0
  assign next_first = start || (sym_q == 8'd255) || (sym_q == 8'd0);

  always_ff @(posedge datapath_clk) begin
    slice_prev_q <= slice;
  end

  always_ff @(posedge datapath_clk) begin
    if (rst || next_first) begin
      slice_use_q <= '0;
    end else begin
      slice_use_q <= slice_prev_q;
    end
  end

  // the sample register is kept in four identical copies, one per row p of
  // branch-metric units, to split its fanout; keep stops their merging
  for (genvar p = 0; p < 4; p++) begin : g_y1
    (* keep *) always_ff @(posedge datapath_clk) begin
      y1_q[p] <= sample;
    end
  end

  always_ff @(posedge datapath_clk) begin
    ent1_q <= entries;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first1_q <= 1'b0;
      first2_q <= 1'b0;
      first3_q <= 1'b0;
      first4_q <= 1'b0;
      first5_q <= 1'b0;
    end else begin
      first1_q <= (sym_q == 8'd0);
      first2_q <= first1_q;
      first3_q <= first2_q;
      first4_q <= first3_q;
      first5_q <= first4_q;
    end
  end

  // branch metrics (c1, c2)

  for (genvar p = 0; p < 4; p++) begin : g_bm_p
    for (genvar c = 0; c < 4; c++) begin : g_bm_c
      mlse_branch_metric u_bm (
        .clk         (datapath_clk),
        .sample      (y1_q[p]),
        .entry       (ent1_q[4 * p + c]),
        .metric      (bm_q[p][c])
      );
    end
  end

  // add-compare-select (c3)

  mlse_acs u_acs (
    .clk   (datapath_clk),
    .clear (first3_q),
    .bm    (bm_q),
    .pm    (pm),
    .dec   (acs_dec)
  );

  // register exchange and best state (c4)

  for (genvar c = 0; c < 4; c++) begin : g_surv
    logic [DEPTH-2:0][1:0] pred;
    always_comb begin
      case (acs_dec[c])
        2'd0: pred = surv_q[0][DEPTH-2:0];
        2'd1: pred = surv_q[1][DEPTH-2:0];
        2'd2: pred = surv_q[2][DEPTH-2:0];
        default: pred = surv_q[3][DEPTH-2:0];
      endcase
    end
    always_ff @(posedge datapath_clk) begin
      surv_q[c] <= {pred, 2'(c)};
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_best_cmp
    logic [METRIC_BITS-1:0] delta;
    assign delta = pm[PAIR_Q[2 * k +: 2]] - pm[PAIR_P[2 * k +: 2]];
    assign pm_less[k] = delta[METRIC_BITS-1];
  end

  // state 0 is best when none of these is set
  assign best_sel[1] = pm_less[0] & ~pm_less[3] & ~pm_less[4];
  assign best_sel[2] = pm_less[1] & pm_less[3] & ~pm_less[5];
  assign best_sel[3] = pm_less[2] & pm_less[4] & pm_less[5];

  always_ff @(posedge datapath_clk) begin
    best_q <= {best_sel[2] | best_sel[3], best_sel[1] | best_sel[3]};
  end

  // decision of symbol n-D+1 (c5): oldest entry of the best survivor

  assign best_surv = surv_q[best_q];

  always_ff @(posedge datapath_clk) begin
    dec_out_q <= best_surv[DEPTH-1];
  end

  // payload index of the decision in dec_out_q
  always_ff @(posedge clk) begin
    if (rst || first5_q) begin
      pc_q <= PAYLOAD_START;
    end else begin
      pc_q <= pc_q + 9'd1;
    end
  end

  // word packing (c6): symbol 16+16w+i in bits [2i+1:2i] of word w

  assign payload = ~pc_q[8] && (pc_q[7:5] != 3'b111);
  assign word_index = pc_q[7:4];
  assign word_last = payload && (pc_q[3:0] == 4'hf);

  always_ff @(posedge clk) begin
    asm_q <= {dec_out_q, asm_q[29:2]};
  end

  mlse_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_last || rst),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (word_last) begin
      word_q <= {dec_out_q, asm_q};
    end
  end

  // keep flag of the segment being fed; a new segment (start or wrap) clears it
  always_ff @(posedge clk) begin
    if (rst || start || (sym_q == 8'd255)) begin
      keep_cur_q <= 1'b0;
    end else if (keep) begin
      keep_cur_q <= 1'b1;
    end
  end

  // keep flag of the segment whose words are being packed, taken at word 0
  always_ff @(posedge clk) begin
    if (rst) begin
      keep_out_q <= 1'b0;
    end else if (word_last && (word_index == 4'd0)) begin
      keep_out_q <= keep_cur_q;
    end
  end

  assign word_keep = (word_index == 4'd0) ? keep_cur_q : keep_out_q;

  // drive slot: word_wait(w) cycles after the word register holds word w
  always_ff @(posedge clk) begin
    if (rst) begin
      pend_q <= 1'b0;
      wait_q <= '0;
    end else if (word_last) begin
      pend_q <= word_keep;
      wait_q <= 4'(word_wait(int'(word_index)));
    end else begin
      if (drive) begin
        pend_q <= 1'b0;
      end
      if (wait_q != 4'd0) begin
        wait_q <= wait_q - 4'd1;
      end
    end
  end

  assign drive = pend_q && (wait_q == 4'd0);
  assign word = word_q & {32{drive}};
  assign word_valid = drive;

  // reports: {decision(m-1), decision(m), s(m-2)} and y(m)

  mlse_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (mark || rst),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (mark) begin
      hold_y_q <= sample;
      hold_s_q <= slice_use_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_line_q <= '0;
    end else begin
      mark_line_q <= {mark_line_q[MARK_DELAY-2:0], mark};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rep_valid_q <= 1'b0;
    end else begin
      rep_valid_q <= mark_line_q[MARK_DELAY-1];
    end
  end

  mlse_clock_gate u_rep_gate (
    .clk         (clk),
    .enable      (mark_line_q[MARK_DELAY-1] || rst),
    .test_enable (test_mode),
    .gated_clk   (rep_clk)
  );

  always_ff @(posedge rep_clk) begin
    if (mark_line_q[MARK_DELAY-1]) begin
      rep_index_q <= {asm_q[29:28], dec_out_q, hold_s_q};
      rep_sample_q <= hold_y_q;
    end
  end

  assign report_valid = rep_valid_q;
  assign report_index = rep_index_q & {6{rep_valid_q}};
  assign report_sample = rep_sample_q & {SAMPLE_BITS{rep_valid_q}};

endmodule
