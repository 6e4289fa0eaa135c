// Scan shift of a gate-level mlse_tile or mlse_top (with +define+SCAN_TOP)
`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 2;
  parameter int CYCLES = 64;

  localparam real Period = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];

  always #(Period / 2) clk = ~clk;

`ifdef SCAN_TOP
  mlse_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .sample_data    ('0),
    .sample_valid   (1'b0),
    .sample_sop     (1'b0),
    .decision_data  (),
    .decision_valid (),
    .decision_sop   (),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  mlse_tile dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .feed_data         ('0),
    .feed_start        ('0),
    .feed_load         ('0),
    .feed_keep         ('0),
    .feed_mark         ('0),
    .tbl_write         (1'b0),
    .tbl_index         ('0),
    .tbl_entry         ('0),
    .tbl_thresh        ('0),
    .dec_word          (),
    .dec_word_valid    (),
    .dec_report_valid  (),
    .dec_report_index  (),
    .dec_report_sample (),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
`endif

  // Inputs change and outputs are sampled at the falling edge, so line p of
  // the trace holds scan_out after p rising edges.
  initial begin
    string pattern_file;
    string trace_file;
    int trace;

    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $display("scan_shift_tb: FAIL, +patterns= and +trace= are needed");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    trace = $fopen(trace_file, "w");

    @(negedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      @(negedge clk);
      $fdisplay(trace, "%b", scan_out);
    end
    $fclose(trace);
    $display("scan_shift_tb: shifted %0d cycles on %0d chains", CYCLES, CHAINS);
    $finish;
  end

endmodule
