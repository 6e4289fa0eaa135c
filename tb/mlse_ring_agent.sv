// Ring controller model for the Biskra-MLSE testbench
`timescale 1ns/1ps

module mlse_ring_agent (
  input  logic        ring_clk,
  output logic        ring_in_valid,
  output logic [45:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [45:0] ring_out_data
);

  localparam logic [1:0] KindRead = 2'd0;
  localparam logic [1:0] KindWrite = 2'd1;
  localparam logic [1:0] KindReply = 2'd2;
  localparam logic [1:0] KindError = 2'd3;

  // inputs change this long after the rising edge
  localparam real Hold = 2.0;

  // reply wait, in ring cycles
  int timeout_cycles = 200;

  longint cycle = 0;
  logic [45:0] seen_data[$];
  longint seen_cycle[$];

  // statistics of completed transfers
  int transfers = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  always @(posedge ring_clk) cycle++;

  // ring_out is sampled in the middle of the ring cycle
  event packet_seen;

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      seen_data.push_back(ring_out_data);
      seen_cycle.push_back(cycle);
      -> packet_seen;
    end
  end

  function automatic logic [45:0] packet(logic [3:0] hop, logic [1:0] kind, logic [7:0] addr,
                                         logic [31:0] data);
    return {hop, kind, addr, data};
  endfunction

  function automatic string show(logic [45:0] p);
    return $sformatf("{hop %0d, kind %0d, addr %02h, data %08h}", p[45:42], p[41:40], p[39:32],
                     p[31:0]);
  endfunction

  // A wrong reply value counts against error_limit; a broken transfer always stops the run.
  int errors = 0;
  int error_limit = 1;

  task automatic fail(string message);
    $display("BENCH FAIL ring: %s (ring cycle %0d, %0t)", message, cycle, $realtime);
    $fatal(1, "ring: %s", message);
  endtask

  task automatic mismatch(string message);
    errors++;
    $display("BENCH FAIL ring: %s (ring cycle %0d, %0t)", message, cycle, $realtime);
    if (errors >= error_limit) $fatal(1, "ring: %s", message);
  endtask

  // Drive one ring cycle and return its number.
  task automatic put(input logic valid, input logic [45:0] data, output longint at);
    @(posedge ring_clk);
    #(Hold);
    ring_in_valid = valid;
    ring_in_data = valid ? data : '0;
    at = cycle;
  endtask

  task automatic idle(input int count);
    longint at;
    repeat (count) put(1'b0, '0, at);
  endtask

  // Wait for the rising edge that starts a ring cycle, plus the input hold.
  task automatic align();
    @(posedge ring_clk);
    #(Hold);
  endtask

  task automatic send(input logic [45:0] data, output longint at);
    longint after;
    put(1'b1, data, at);
    put(1'b0, '0, after);
  endtask

  function automatic bit pending();
    return seen_data.size() != 0;
  endfunction

  task automatic pop(output logic [45:0] data, output longint at);
    data = seen_data.pop_front();
    at = seen_cycle.pop_front();
  endtask

  task automatic flush();
    seen_data.delete();
    seen_cycle.delete();
  endtask

  task automatic expect_quiet(string context_text);
    logic [45:0] data;
    longint at;
    if (pending()) begin
      pop(data, at);
      fail($sformatf("%s: unexpected packet %s on ring_out in ring cycle %0d", context_text,
                     show(data), at));
    end
  endtask

  // Wait until ring_out has shown a packet or the deadline has passed. Returning at the
  // sample lets the next request go out in the ring cycle after the reply.
  task automatic wait_packet(input longint deadline, output bit got);
    while (!pending() && cycle <= deadline) @(packet_seen or posedge ring_clk);
    got = pending();
  endtask

  // Requests are carried out by one process, so that the transfer code is built once.
  logic [45:0] job_request[$];
  int jobs_issued = 0;
  int jobs_done = 0;
  logic [1:0] job_kind[int];
  logic [31:0] job_data[int];
  int job_latency[int];

  initial begin
    logic [1:0] kind;
    logic [31:0] data;
    int latency;
    forever begin
      wait (job_request.size() != 0);
      carry_out(job_request[0][45:42], job_request[0][41:40], job_request[0][39:32],
                job_request[0][31:0], kind, data, latency);
      void'(job_request.pop_front());
      jobs_done++;
      job_kind[jobs_done] = kind;
      job_data[jobs_done] = data;
      job_latency[jobs_done] = latency;
    end
  end

  task automatic transfer(input logic [3:0] hop, input logic [1:0] kind, input logic [7:0] addr,
                          input logic [31:0] data, output logic [1:0] reply_kind,
                          output logic [31:0] reply_data, output int latency);
    int ticket;
    jobs_issued++;
    ticket = jobs_issued;
    job_request.push_back(packet(hop, kind, addr, data));
    wait (jobs_done >= ticket);
    reply_kind = job_kind[ticket];
    reply_data = job_data[ticket];
    latency = job_latency[ticket];
    job_kind.delete(ticket);
    job_data.delete(ticket);
    job_latency.delete(ticket);
  endtask

  // One request with its reply. Checks the reply's form; the caller checks kind and data.
  task automatic carry_out(input logic [3:0] hop, input logic [1:0] kind, input logic [7:0] addr,
                           input logic [31:0] data, output logic [1:0] reply_kind,
                           output logic [31:0] reply_data, output int latency);
    logic [45:0] request;
    logic [45:0] reply;
    longint sent;
    longint arrived;
    bit got;

    expect_quiet($sformatf("before request to %02h", addr));
    request = packet(hop, kind, addr, data);
    send(request, sent);
    wait_packet(sent + timeout_cycles, got);
    if (!got) fail($sformatf("no reply to %s within %0d ring cycles", show(request),
                             timeout_cycles));
    pop(reply, arrived);
    latency = int'(arrived - sent);
    reply_kind = reply[41:40];
    reply_data = reply[31:0];
    if (reply[45:42] != 4'd0 || reply[39:32] != addr || reply_kind < KindReply)
      fail($sformatf("request %s got the malformed reply %s", show(request), show(reply)));
    if ((reply_kind == KindError || kind == KindWrite) && reply_data != 32'd0)
      fail($sformatf("request %s got reply %s with nonzero data", show(request), show(reply)));
    transfers++;
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] data);
    logic [1:0] kind;
    int latency;
    transfer(4'd0, KindRead, addr, 32'd0, kind, data, latency);
    if (kind != KindReply) mismatch($sformatf("read of %02h got kind %0d", addr, kind));
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data);
    logic [1:0] kind;
    logic [31:0] reply_data;
    int latency;
    transfer(4'd0, KindWrite, addr, data, kind, reply_data, latency);
    if (kind != KindReply)
      mismatch($sformatf("write of %08h to %02h got kind %0d", data, addr, kind));
  endtask

  task automatic read_check(input logic [7:0] addr, input logic [31:0] expected, string name,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read(addr, data);
    if ((data & mask) != expected)
      mismatch($sformatf("%s: read of %02h gave %08h, expected %08h", name, addr, data,
                         expected));
  endtask

  task automatic expect_refused(input logic [1:0] kind, input logic [7:0] addr,
                                input logic [31:0] data, string name);
    logic [1:0] reply_kind;
    logic [31:0] reply_data;
    int latency;
    transfer(4'd0, kind, addr, data, reply_kind, reply_data, latency);
    if (reply_kind != KindError)
      mismatch($sformatf("%s: request kind %0d to %02h got kind %0d, expected an error reply",
                         name, kind, addr, reply_kind));
  endtask

  task automatic table_read(input int index, output logic [31:0] entry);
    write(8'h06, 32'(index));
    read(8'h07, entry);
  endtask

  task automatic table_write(input int index, input logic [31:0] entry);
    write(8'h06, 32'(index));
    write(8'h07, entry);
  endtask

endmodule
