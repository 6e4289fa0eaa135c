// Cycle trace of the sample and decision valids, bound into the testbench by
// checks/power_window.py trace (see checks/README.rst, Power window). Each
// line gives a clk cycle whose valids differ from the cycle before: the
// cycle's number (rising edges of clk since time 0), the time of its rising
// edge in ns, sample_valid and decision_valid as they stand at the falling
// edge that follows, where the bench records the decision ports. The first
// cycle is always given.
module mlse_workload_trace (
  input logic clk,
  input logic sample_valid,
  input logic decision_valid
);
  int unsigned cycle = 0;
  real edge_ns = 0.0;
  logic [1:0] last = 2'b00;
  bit started = 1'b0;
  int file;
  string path;

  initial begin
    if (!$value$plusargs("trace_file=%s", path)) path = "workload_trace.txt";
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "workload trace: cannot open %s", path);
    $fdisplay(file, "# cycle edge_ns sample_valid decision_valid");
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    edge_ns = $realtime;
  end

  always @(negedge clk) begin
    if (!started || {sample_valid, decision_valid} !== last) begin
      started = 1'b1;
      $fdisplay(file, "%0d %.3f %b %b", cycle, edge_ns, sample_valid, decision_valid);
      last = {sample_valid, decision_valid};
    end
  end

  final begin
    $fdisplay(file, "end %0d %.3f", cycle, $realtime);
    $fclose(file);
  end
endmodule

bind mlse_tb mlse_workload_trace u_workload_trace (
  .clk            (clk),
  .sample_valid   (sample_valid),
  .decision_valid (decision_valid)
);
