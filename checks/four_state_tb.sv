// Four-state reset check of mlse_top, RTL or gate level, for Icarus
`timescale 1ns/1ps

module four_state_tb;

  parameter int ResetRingCycles = 8;
  parameter int IdleCycles = 400;
  parameter int TrafficCycles = 700;
  parameter int TailCycles = 300;

  // Both resets leave through two-flop synchronizers, so each domain leaves
  // reset at its second rising edge after the release.
  localparam int SyncDepth = 2;

  localparam real CorePeriod = 1.054;
  localparam real RingPeriod = 20.0;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [111:0] sample_data = '0;
  logic         sample_valid = 1'b0;
  logic         sample_sop = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [45:0]  ring_in_data = '0;
  wire  [27:0]  decision_data;
  wire          decision_valid;
  wire          decision_sop;
  wire          ring_out_valid;
  wire  [45:0]  ring_out_data;
  wire  [19:0]  scan_out;

  always #(CorePeriod / 2) clk = ~clk;

  initial begin
    #3.333;
    forever #(RingPeriod / 2) ring_clk = ~ring_clk;
  end

  mlse_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_data    (sample_data),
    .sample_valid   (sample_valid),
    .sample_sop     (sample_sop),
    .decision_data  (decision_data),
    .decision_valid (decision_valid),
    .decision_sop   (decision_sop),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // rising edges since time 0, and at the release
  int  core_edges = 0;
  int  ring_edges = 0;
  int  core_release = 1 << 30;
  int  ring_release = 1 << 30;
  bit  done = 1'b0;

  always @(posedge clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  int  errors = 0;
  int  core_checked = 0;
  int  ring_checked = 0;
  int  beats = 0;
  int  replies = 0;
  int  valid_last_unknown = -1;
  int  sop_last_unknown = -1;
  int  ring_valid_last_unknown = -1;

  task automatic report(string what);
    errors++;
    if (errors <= 10) begin
      $display("four_state_tb: %s", what);
    end
  endtask

  // Core outputs, sampled at the falling edge, cycle n after the nth rising edge from the release
  always @(negedge clk) begin
    int core_cycle;
    core_cycle = core_edges - core_release;
    if (decision_valid !== 1'b0 && decision_valid !== 1'b1) begin
      valid_last_unknown = core_edges;
    end
    if (decision_sop !== 1'b0 && decision_sop !== 1'b1) begin
      sop_last_unknown = core_edges;
    end
    if (core_cycle >= SyncDepth && !done) begin
      core_checked++;
      if (decision_valid !== 1'b0 && decision_valid !== 1'b1) begin
        report($sformatf("decision_valid is %b in clk cycle %0d", decision_valid, core_cycle));
      end
      if (decision_sop !== 1'b0 && decision_sop !== 1'b1) begin
        report($sformatf("decision_sop is %b in clk cycle %0d", decision_sop, core_cycle));
      end
      if (decision_valid === 1'b1) begin
        beats++;
        if ((^decision_data) === 1'bx) begin
          report($sformatf("decision_data is %b with decision_valid in clk cycle %0d",
                           decision_data, core_cycle));
        end
      end
    end
  end

  // Ring outputs, sampled at the falling edge
  always @(negedge ring_clk) begin
    int ring_cycle;
    ring_cycle = ring_edges - ring_release;
    if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
      ring_valid_last_unknown = ring_edges;
    end
    if (ring_cycle >= SyncDepth && !done) begin
      ring_checked++;
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        report($sformatf("ring_out_valid is %b in ring cycle %0d", ring_out_valid, ring_cycle));
      end
      if (ring_out_valid === 1'b1) begin
        if ((^ring_out_data) === 1'bx) begin
          report($sformatf("ring_out_data is %b with ring_out_valid in ring cycle %0d",
                           ring_out_data, ring_cycle));
        end
        if (ring_out_data[41]) begin
          replies++;
        end
      end
    end
  end

  // Resets, held with both clocks running, then released between edges
  initial begin
    repeat (ResetRingCycles) @(posedge ring_clk);
    @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    core_release = core_edges;
    @(negedge ring_clk);
    #0.2;
    ring_rst_n = 1'b1;
    ring_release = ring_edges;
  end

  // Samples: idle, then back-to-back segments of random samples, then idle
  int seed = 1;

  initial begin
    wait (rst_n);
    repeat (IdleCycles) @(negedge clk);
    for (int cycle = 0; cycle < TrafficCycles; cycle++) begin
      sample_valid = 1'b1;
      sample_sop = cycle % 16 == 0;
      for (int word = 0; word < 4; word++) begin
        sample_data[28 * word +: 28] = $random(seed);
      end
      @(negedge clk);
    end
    sample_valid = 1'b0;
    sample_sop = 1'b0;
    sample_data = '0;
    repeat (TailCycles) @(negedge clk);
    done = 1'b1;
    finish_run();
  end

  // Ring requests, one outstanding: reads of ID, STATUS, THRESHOLDS and
  // TABLE_ENTRY and a THRESHOLDS write, repeated
  initial begin
    static logic [1:0] kind [5] = '{2'd0, 2'd0, 2'd1, 2'd0, 2'd0};
    static logic [7:0] addr [5] = '{8'h00, 8'h03, 8'h02, 8'h02, 8'h07};
    int wait_cycles;
    wait (ring_rst_n);
    repeat (4) @(negedge ring_clk);
    for (int request = 0; !done; request++) begin
      ring_in_valid = 1'b1;
      ring_in_data = {4'd0, kind[request % 5], addr[request % 5], 32'h0020_0060};
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      wait_cycles = 0;
      while (!(ring_out_valid === 1'b1 && ring_out_data[41]) && wait_cycles < 100 && !done) begin
        @(negedge ring_clk);
        wait_cycles++;
      end
      @(negedge ring_clk);
    end
  end

  function automatic string last_seen(int last_unknown, int release_edge);
    if (last_unknown < 0) begin
      return "never";
    end
    return $sformatf("cycle %0d", last_unknown - release_edge);
  endfunction

  task automatic finish_run();
    $display("four_state_tb: checked %0d clk cycles from cycle %0d and %0d ring cycles from cycle %0d after the release",
             core_checked, SyncDepth, ring_checked, SyncDepth);
    $display("four_state_tb: last unknown decision_valid %s, decision_sop %s, ring_out_valid %s",
             last_seen(valid_last_unknown, core_release), last_seen(sop_last_unknown, core_release),
             last_seen(ring_valid_last_unknown, ring_release));
    $display("four_state_tb: %0d decision beats and %0d ring replies seen, %0d unknown values",
             beats, replies, errors);
    if (beats == 0 || replies == 0) begin
      $display("four_state_tb: the traffic reached no decision or no reply");
      errors++;
    end
    if (errors == 0) begin
      $display("four_state_tb: PASS");
    end else begin
      $display("four_state_tb: FAIL");
    end
    $finish;
  endtask

endmodule
