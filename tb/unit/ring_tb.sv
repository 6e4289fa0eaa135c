`timescale 1ns/1ps
// Directed testbench of mlse_ring with stand-ins for the grid and the adaptation's table port
module ring_tb;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_REPLY = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_THRESHOLDS = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_CHANGE_SLOT = 8'h04;
  localparam logic [7:0] ADDRESS_DROP_COUNT = 8'h05;
  localparam logic [7:0] ADDRESS_TABLE_INDEX = 8'h06;
  localparam logic [7:0] ADDRESS_TABLE_ENTRY = 8'h07;

  localparam logic [31:0] ID_VALUE = 32'h4D4C_5345;
  localparam logic [20:0] THRESHOLDS_RESET = {7'h20, 7'h00, 7'h60};

  // cycles from a request on ring_in to its reply on ring_out
  localparam int REPLY_LATENCY = 8;
  localparam int ERROR_LATENCY = 3;
  localparam int PASS_LATENCY = 2;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.527 clk = ~clk;
  always #10 ring_clk = ~ring_clk;

  // resets
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n;

  mlse_reset_sync core_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .reset_n       (core_rst_n)
  );

  // ring ports
  logic        ring_in_valid = 1'b0;
  logic [45:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [45:0] ring_out_data;

  // core ports
  logic        test_mode = 1'b0;
  logic        slot_boundary;
  logic [15:0] slot_number;
  logic        armed = 1'b0;
  logic        draining = 1'b0;
  logic        load_done;
  logic [15:0] drop_count = 16'hA5C3;
  logic        drop_clear;
  logic        adapt_enable;
  logic [20:0] thresholds;
  logic        rearm_pending;
  logic        slot_step;
  logic        rearm;
  logic        table_request;
  logic        table_write;
  logic [5:0]  table_index;
  logic [27:0] table_write_data;
  logic        table_done;
  logic [27:0] table_read_data;

  mlse_ring dut (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .clk              (clk),
    .rst_n            (rst_n),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .slot_boundary    (slot_boundary),
    .slot_number      (slot_number),
    .armed            (armed),
    .slot_step        (slot_step),
    .draining         (draining),
    .load_done        (load_done),
    .drop_count       (drop_count),
    .drop_clear       (drop_clear),
    .adapt_enable     (adapt_enable),
    .thresholds       (thresholds),
    .rearm_pending    (rearm_pending),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data)
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $realtime, what);
    end
  endtask

  // grid stand-in
  logic [3:0]  phase;
  logic        grid_run = 1'b1;
  logic        boundary_now = 1'b0;
  logic        slot_load = 1'b0;
  logic [15:0] slot_load_value = '0;
  int          load_count;
  logic        load_hold = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      phase <= '0;
      slot_number <= '0;
      load_count <= 0;
    end else begin
      phase <= phase + 4'd1;
      if (slot_load) begin
        slot_number <= slot_load_value;
      end else if (slot_boundary && slot_step) begin
        slot_number <= slot_number + 16'd1;
      end
      if (load_count < 64) begin
        load_count <= load_count + 1;
      end
    end
  end

  assign slot_boundary = (grid_run && phase == 4'd15) || boundary_now;
  assign load_done = load_count == 64 && !load_hold;

  // The real grid also holds its slot count at the boundary that ends a
  // drain. The stand-in has no drain, so armed alone decides the step.
  assign slot_step = armed;

  // re-arm handed to the grid
  assign rearm = slot_boundary && rearm_pending;

  // Table port stand-in. The ring's access is made in frame cycle f1
  // (phase 2 mod 4) once the load is done, and table_done follows in f2.
  logic [27:0] table_memory [64];
  int          table_accesses = 0;
  int          table_writes = 0;

  initial begin
    for (int i = 0; i < 64; i++) begin
      table_memory[i] = 28'(32'h0100000 * (i % 16) + 32'h00400 * i + 32'h3);
    end
  end

  always @(posedge clk) begin
    table_done <= 1'b0;
    if (core_rst_n && table_request && load_done && phase[1:0] == 2'd2 && !table_done) begin
      table_done <= 1'b1;
      table_read_data <= table_memory[table_index];
      if (table_write) begin
        table_memory[table_index] <= table_write_data;
        table_writes++;
      end
      table_accesses++;
    end
  end

  // table request protocol
  logic        table_abandon_allowed = 1'b0;
  logic        last_table_request = 1'b0;
  logic        table_done_seen = 1'b0;
  logic [34:0] table_held;

  always @(negedge clk) begin
    if (table_request && !last_table_request) begin
      table_held = {table_write, table_index, table_write_data};
      table_done_seen = 1'b0;
    end
    if (table_request) begin
      check(table_held == {table_write, table_index, table_write_data}, "table access changed while requested");
    end
    if (last_table_request && !table_request) begin
      check(table_done_seen || table_abandon_allowed, "table request dropped before table_done");
    end
    if (table_done) begin
      table_done_seen = 1'b1;
    end
    last_table_request = table_request;
  end

  // Settings monitor. It samples a little after the falling edge, so that
  // stimulus changed at that edge is seen in the same cycle.
  int          boundary_count = 0;
  int          apply_count = 0;
  int          apply_boundary = 0;
  logic [15:0] apply_slot = '0;
  int          rearm_count = 0;
  int          drop_clear_count = 0;
  logic        last_boundary = 1'b0;
  logic [15:0] last_slot = '0;
  logic [20:0] last_thresholds = THRESHOLDS_RESET;
  logic        last_adapt = 1'b0;
  logic        last_drop_clear = 1'b0;
  logic        last_core_rst_n = 1'b0;
  logic        last_step = 1'b0;
  logic        last_rearm_pending = 1'b0;

  always @(negedge clk) begin
    #0.2;
    if (core_rst_n && last_core_rst_n) begin
      if (thresholds != last_thresholds || adapt_enable != last_adapt) begin
        check(last_boundary, "setting changed outside a boundary");
        apply_count++;
        apply_boundary = boundary_count;
        apply_slot = last_step ? last_slot + 16'd1 : last_slot;
      end
    end
    if (core_rst_n && last_core_rst_n && last_rearm_pending && !rearm_pending) begin
      check(last_boundary, "rearm_pending cleared outside a boundary cycle");
    end
    if (rearm) begin
      rearm_count++;
    end
    if (drop_clear) begin
      check(!last_drop_clear, "drop_clear longer than one cycle");
      drop_clear_count++;
    end
    if (slot_boundary) begin
      boundary_count++;
    end
    last_boundary = slot_boundary;
    last_slot = slot_number;
    last_thresholds = thresholds;
    last_adapt = adapt_enable;
    last_drop_clear = drop_clear;
    last_core_rst_n = core_rst_n;
    last_step = slot_step;
    last_rearm_pending = rearm_pending;
  end

  // Setup window of the flops that sample the other domain's reset. When a
  // copy of that reset changes inside it, one flop is given the value that
  // the previous value would have led to, as a later branch of the same net
  // would, and the other flops keep what they took.
  localparam realtime SETUP_WINDOW = 0.020;
  localparam realtime DEPOSIT_DELAY = 0.001;

  realtime     node_reset_changed = -1.0;
  logic        node_request_other;
  int          node_deposits = 0;
  realtime     registers_reset_changed = -1.0;
  logic        registers_in_access;
  logic [6:0]  staged_low_other;
  int          registers_deposits = 0;

  // node's request flop
  function automatic logic request_next(input logic core_reset_n);
    if (!dut.node.ring_reset_n) begin
      return 1'b0;
    end
    case (dut.node.state)
      2'd0: return (dut.node.addressed && !dut.node.busy && core_reset_n) || dut.node.request;
      2'd1: return dut.node.request && core_reset_n && !dut.node.acknowledge_seen;
      2'd2: return dut.node.request;
      default: return 1'b0;
    endcase
  endfunction

  // core side's staged t0
  function automatic logic [6:0] staged_low_next(input logic ring_reset_n);
    if (!dut.registers.rst_n) begin
      return THRESHOLDS_RESET[6:0];
    end
    if (dut.registers.state == 2'd1 && ring_reset_n && dut.registers.captured_write
        && !dut.registers.refused && dut.registers.captured_address == ADDRESS_THRESHOLDS) begin
      return dut.registers.captured_data[6:0];
    end
    return dut.registers.staged_thresholds[6:0];
  endfunction

  // Everything that the next-state functions read is steady between edges,
  // so they are evaluated when the reset changes.
  always @(dut.node.core_reset_n) begin
    node_reset_changed = $realtime;
    node_request_other = request_next(!dut.node.core_reset_n);
  end

  always @(posedge ring_clk) begin
    if ($realtime > node_reset_changed && $realtime - node_reset_changed <= SETUP_WINDOW) begin
      #(DEPOSIT_DELAY);
      $display("  window: node request %0b -> %0b at %0t", dut.node.request, node_request_other, $realtime);
      dut.node.request = node_request_other;
      node_deposits++;
    end
  end

  always @(dut.registers.ring_reset_n) begin
    registers_reset_changed = $realtime;
    registers_in_access = dut.registers.state == 2'd1;
    staged_low_other = staged_low_next(!dut.registers.ring_reset_n);
  end

  always @(posedge clk) begin
    if (registers_in_access && $realtime > registers_reset_changed
        && $realtime - registers_reset_changed <= SETUP_WINDOW) begin
      #(DEPOSIT_DELAY);
      $display("  window: staged t0 %h -> %h at %0t", dut.registers.staged_thresholds[6:0], staged_low_other, $realtime);
      dut.registers.staged_thresholds[6:0] = staged_low_other;
      registers_deposits++;
    end
  end

  // ring monitor
  int          ring_cycle = 0;
  logic [45:0] out_packets [$];
  int          out_cycles [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      out_packets.push_back(ring_out_data);
      out_cycles.push_back(ring_cycle);
    end
    ring_cycle <= ring_cycle + 1;
  end

  function automatic logic [45:0] packet(input logic [3:0] hop, input logic [1:0] kind,
                                         input logic [7:0] address, input logic [31:0] data);
    return {hop, kind, address, data};
  endfunction

  // Drives a packet for one ring cycle and gives the index of that cycle.
  task automatic send(input logic [45:0] data, output int cycle);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = data;
    cycle = ring_cycle;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // Drives {valid, packet} entries in consecutive ring cycles.
  task automatic send_stream(input logic [46:0] data [], output int first_cycle);
    logic [46:0] entry;
    @(negedge ring_clk);
    first_cycle = ring_cycle;
    for (int i = 0; i < data.size(); i++) begin
      entry = data[i];
      ring_in_valid = entry[46];
      ring_in_data = entry[45:0];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  int last_arrival = 0;

  // A negative cycle accepts any arrival time.
  task automatic expect_packet(input logic [45:0] expected, input int cycle, input string what);
    logic [45:0] data;
    int          arrival;
    for (int i = 0; i < 400 && out_packets.size() == 0; i++) begin
      @(negedge ring_clk);
    end
    if (out_packets.size() == 0) begin
      check(1'b0, $sformatf("%s: no packet", what));
    end else begin
      data = out_packets.pop_front();
      arrival = out_cycles.pop_front();
      last_arrival = arrival;
      check(data == expected, $sformatf("%s: packet %h, expected %h", what, data, expected));
      if (cycle >= 0) begin
        check(arrival == cycle, $sformatf("%s: left in cycle %0d, expected %0d", what, arrival, cycle));
      end
    end
  endtask

  task automatic expect_quiet(input int cycles, input string what);
    wait_ring(cycles);
    check(out_packets.size() == 0, $sformatf("%s: %0d unexpected packets", what, out_packets.size()));
    while (out_packets.size() != 0) begin
      $display("  unexpected packet %h in cycle %0d", out_packets.pop_front(), out_cycles.pop_front());
    end
  endtask

  int last_latency = 0;

  task automatic transfer(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data,
                          input logic [1:0] reply_kind, input logic [31:0] reply_data,
                          input int latency, input string what);
    int sent;
    send(packet(4'd0, kind, address, data), sent);
    expect_packet(packet(4'd0, reply_kind, address, reply_data), sent + latency, what);
    last_latency = last_arrival - sent;
  endtask

  // read of a value that is not known beforehand
  task automatic read_back(input logic [7:0] address, output logic [31:0] value, input string what);
    int          sent;
    logic [45:0] data;
    value = 'x;
    send(packet(4'd0, KIND_READ, address, 32'd0), sent);
    for (int i = 0; i < 400 && out_packets.size() == 0; i++) begin
      @(negedge ring_clk);
    end
    if (out_packets.size() == 0) begin
      check(1'b0, $sformatf("%s: no packet", what));
    end else begin
      data = out_packets.pop_front();
      void'(out_cycles.pop_front());
      check(data[45:32] == {4'd0, KIND_REPLY, address}, $sformatf("%s: packet %h is no reply to the read", what, data));
      value = data[31:0];
    end
  endtask

  function automatic logic [31:0] thresholds_register(input logic [20:0] value);
    return {9'd0, value[20:14], 1'b0, value[13:7], 1'b0, value[6:0]};
  endfunction

  task automatic read(input logic [7:0] address, input logic [31:0] expected, input string what);
    transfer(KIND_READ, address, 32'd0, KIND_REPLY, expected, REPLY_LATENCY, what);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data, input string what);
    transfer(KIND_WRITE, address, data, KIND_REPLY, 32'd0, REPLY_LATENCY, what);
  endtask

  task automatic read_error(input logic [7:0] address, input string what);
    transfer(KIND_READ, address, 32'd0, KIND_ERROR, 32'd0, REPLY_LATENCY, what);
  endtask

  task automatic write_error(input logic [7:0] address, input logic [31:0] data, input string what);
    transfer(KIND_WRITE, address, data, KIND_ERROR, 32'd0, REPLY_LATENCY, what);
  endtask

  // grid control, changed between clk edges
  task automatic set_slot(input logic [15:0] value);
    @(negedge clk);
    slot_load_value = value;
    slot_load = 1'b1;
    @(negedge clk);
    slot_load = 1'b0;
  endtask

  task automatic set_grid(input logic run);
    @(negedge clk);
    grid_run = run;
  endtask

  function automatic logic [31:0] status(input logic pending);
    return {slot_number, 11'd0, pending, draining, armed, load_done, adapt_enable};
  endfunction

  // Both resets are released between edges, off the grid of either clock.
  task automatic reset_all();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(5);
    #3.3;
    rst_n = 1'b1;
    #7.1;
    ring_rst_n = 1'b1;
    wait_ring(6);
  endtask

  task automatic core_reset_pulse();
    #2.9;
    rst_n = 1'b0;
    wait_ring(5);
    #4.3;
    rst_n = 1'b1;
  endtask

  int sent;
  int first;
  int boundaries_before;
  int rearm_before;
  int applies_before;
  logic [15:0] boundary_slot;
  int accesses_before;
  int writes_before;
  logic [27:0] entry_before;
  logic [46:0] stream [];
  logic [31:0] index_before;
  logic [31:0] staged_read;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    reset_all();

    // reset values
    $display("reset values");
    read(ADDRESS_ID, ID_VALUE, "ID");
    $display("  reply latency %0d ring cycles", last_latency);
    read(ADDRESS_CONTROL, 32'd0, "CONTROL reset");
    read(ADDRESS_THRESHOLDS, 32'h0020_0060, "THRESHOLDS reset");
    read(ADDRESS_CHANGE_SLOT, 32'd0, "CHANGE_SLOT reset");
    read(ADDRESS_DROP_COUNT, 32'h0000_A5C3, "DROP_COUNT");
    read(ADDRESS_TABLE_INDEX, 32'd0, "TABLE_INDEX reset");
    check(thresholds == THRESHOLDS_RESET, "thresholds after reset");
    check(!adapt_enable, "adapt_enable after reset");

    // status with the grid held
    $display("status");
    set_grid(1'b0);
    set_slot(16'hBEEF);
    armed = 1'b1;
    read(ADDRESS_STATUS, status(1'b0), "STATUS armed");
    armed = 1'b0;
    draining = 1'b1;
    read(ADDRESS_STATUS, status(1'b0), "STATUS draining");
    draining = 1'b0;
    load_hold = 1'b1;
    @(negedge clk);
    read(ADDRESS_STATUS, status(1'b0), "STATUS load not done");
    load_hold = 1'b0;

    // staged settings
    $display("staged settings");
    write(ADDRESS_THRESHOLDS, 32'hFFFF_FFFF, "THRESHOLDS write");
    read(ADDRESS_THRESHOLDS, 32'h007F_7F7F, "THRESHOLDS staged");
    check(thresholds == THRESHOLDS_RESET, "thresholds applied before a boundary");
    write(ADDRESS_CONTROL, 32'h0000_0003, "CONTROL adapt and rearm");
    read(ADDRESS_CONTROL, 32'h0000_0001, "CONTROL staged");
    read(ADDRESS_STATUS, status(1'b1), "STATUS change pending");
    check(!adapt_enable, "adapt_enable applied before a boundary");
    check(rearm_count == 0, "rearm before a boundary");

    accesses_before = table_accesses;
    entry_before = table_memory[0];
    write_error(ADDRESS_TABLE_ENTRY, 32'h0123_4567, "TABLE_ENTRY write with CONTROL.adapt");
    check(table_accesses == accesses_before, "refused table write reached the table port");
    check(table_memory[0] == entry_before, "refused table write changed the table");

    // first apply on a live grid, whose slot count steps at the boundary
    boundaries_before = boundary_count;
    armed = 1'b1;
    set_grid(1'b1);
    wait_ring(3);
    set_grid(1'b0);
    armed = 1'b0;
    check(apply_count == 1, "staged write applied once");
    check(apply_boundary == boundaries_before + 1, "staged write applied at the first boundary");
    check(apply_slot == 16'hBEF0, "applied at slot 0xBEF0");
    check(thresholds == 21'h1F_FFFF, "thresholds applied");
    check(adapt_enable, "adapt_enable applied");
    check(rearm_count == 1, "one rearm pulse");
    read(ADDRESS_CHANGE_SLOT, 32'h0000_BEF0, "CHANGE_SLOT after apply");
    read(ADDRESS_STATUS, status(1'b0), "STATUS after apply");
    read(ADDRESS_CONTROL, 32'h0000_0001, "CONTROL after apply");

    write(ADDRESS_CONTROL, 32'h0000_0000, "CONTROL adapt off");
    read(ADDRESS_CONTROL, 32'h0000_0000, "CONTROL staged off");
    check(adapt_enable, "adapt_enable cleared before a boundary");
    write_error(ADDRESS_TABLE_ENTRY, 32'h0123_4567, "TABLE_ENTRY write with effective enable");
    check(table_accesses == accesses_before, "refused table write reached the table port");

    // second apply on an unarmed grid, which holds its slot count
    set_slot(16'h1233);
    boundaries_before = boundary_count;
    set_grid(1'b1);
    wait_ring(3);
    set_grid(1'b0);
    check(apply_count == 2, "second staged write applied");
    check(apply_boundary == boundaries_before + 1, "second write applied at the first boundary");
    check(!adapt_enable, "adapt_enable off");
    check(rearm_count == 1, "no rearm without a write of 1");
    read(ADDRESS_CHANGE_SLOT, 32'h0000_1233, "CHANGE_SLOT second apply");

    write(ADDRESS_THRESHOLDS, 32'h0020_0060, "THRESHOLDS back to reset");
    set_grid(1'b1);
    wait_ring(2);
    check(thresholds == THRESHOLDS_RESET, "thresholds back to reset");
    check(apply_count == 3, "third staged write applied");
    read(ADDRESS_CHANGE_SLOT, {16'd0, apply_slot}, "CHANGE_SLOT with the grid running");

    // A write that lands in a boundary cycle waits for the next boundary,
    // and the change staged before it is applied at this one. The boundary
    // is forced in the cycle of the core's register write.
    set_grid(1'b0);
    write(ADDRESS_CONTROL, 32'h0000_0003, "CONTROL adapt and rearm before a boundary write");
    rearm_before = rearm_count;
    applies_before = apply_count;
    fork
      write(ADDRESS_CONTROL, 32'h0000_0000, "CONTROL write in a boundary cycle");
      begin
        @(negedge clk);
        while (!dut.registers.register_write) begin
          @(negedge clk);
        end
        boundary_now = 1'b1;
        boundary_slot = slot_number;
        @(negedge clk);
        boundary_now = 1'b0;
      end
    join
    check(adapt_enable, "staged adapt not applied at the boundary of the write");
    check(rearm_count == rearm_before + 1, "staged rearm not applied at the boundary of the write");
    check(apply_count == applies_before + 1, "apply count at the boundary of the write");
    read(ADDRESS_STATUS, status(1'b1), "STATUS pending after a write in a boundary cycle");
    read(ADDRESS_CHANGE_SLOT, {16'd0, boundary_slot}, "CHANGE_SLOT at the forced boundary");
    read(ADDRESS_CONTROL, 32'h0000_0000, "CONTROL after a write in a boundary cycle");
    set_grid(1'b1);
    wait_ring(3);
    check(!adapt_enable, "write in a boundary cycle not applied at the next boundary");
    check(rearm_count == rearm_before + 1, "rearm repeated after a write of 0 in a boundary cycle");
    check(apply_count == applies_before + 2, "apply count after the next boundary");

    // table
    $display("table");
    write(ADDRESS_TABLE_INDEX, 32'hFFFF_FFC5, "TABLE_INDEX write");
    read(ADDRESS_TABLE_INDEX, 32'h0000_0005, "TABLE_INDEX read");
    writes_before = table_writes;
    write(ADDRESS_TABLE_ENTRY, 32'hF123_4567, "TABLE_ENTRY write");
    check(table_writes == writes_before + 1, "table written once");
    check(table_memory[5] == 28'h123_4567, "table entry 5 written");
    read(ADDRESS_TABLE_ENTRY, 32'h0123_4567, "TABLE_ENTRY read back");
    write(ADDRESS_TABLE_INDEX, 32'h0000_0029, "TABLE_INDEX 41");
    read(ADDRESS_TABLE_ENTRY, {4'd0, table_memory[41]}, "TABLE_ENTRY read 41");

    // table access during the load waits for it
    load_hold = 1'b1;
    send(packet(4'd0, KIND_READ, ADDRESS_TABLE_ENTRY, 32'd0), sent);
    expect_quiet(20, "table read during the load");
    check(table_request, "table read not requested");
    load_hold = 1'b0;
    expect_packet(packet(4'd0, KIND_REPLY, ADDRESS_TABLE_ENTRY, {4'd0, table_memory[41]}), -1, "table read after the load");

    // drop counter
    $display("drop counter");
    drop_count = 16'hFFFF;
    read(ADDRESS_DROP_COUNT, 32'h0000_FFFF, "DROP_COUNT saturated");
    write(ADDRESS_DROP_COUNT, 32'h1234_5678, "DROP_COUNT write");
    check(drop_clear_count == 1, "one drop_clear pulse");
    drop_count = 16'h0000;
    read(ADDRESS_DROP_COUNT, 32'h0000_0000, "DROP_COUNT cleared");

    // refused requests
    $display("refused requests");
    write_error(ADDRESS_ID, 32'h1111_1111, "ID write");
    write_error(ADDRESS_STATUS, 32'h1111_1111, "STATUS write");
    write_error(ADDRESS_CHANGE_SLOT, 32'h1111_1111, "CHANGE_SLOT write");
    read_error(8'h08, "read of 0x08");
    write_error(8'h08, 32'h1111_1111, "write of 0x08");
    read_error(8'hFF, "read of 0xFF");
    write_error(8'h86, 32'h1111_1111, "write of 0x86");
    read(ADDRESS_ID, ID_VALUE, "ID after refused writes");
    read(ADDRESS_CHANGE_SLOT, {16'd0, apply_slot}, "CHANGE_SLOT after refused writes");
    read(ADDRESS_TABLE_INDEX, 32'h0000_0029, "TABLE_INDEX after refused writes");
    check(drop_clear_count == 1, "no drop_clear from refused writes");

    // hop forwarding
    $display("hop forwarding");
    send(packet(4'd3, KIND_READ, 8'h12, 32'hCAFE_0001), sent);
    expect_packet(packet(4'd2, KIND_READ, 8'h12, 32'hCAFE_0001), sent + PASS_LATENCY, "hop 3 read");
    send(packet(4'd1, KIND_WRITE, ADDRESS_TABLE_INDEX, 32'h0000_0011), sent);
    expect_packet(packet(4'd0, KIND_WRITE, ADDRESS_TABLE_INDEX, 32'h0000_0011), sent + PASS_LATENCY, "hop 1 write");
    send(packet(4'd15, KIND_WRITE, 8'h34, 32'h5555_AAAA), sent);
    expect_packet(packet(4'd14, KIND_WRITE, 8'h34, 32'h5555_AAAA), sent + PASS_LATENCY, "hop 15 write");
    send(packet(4'd0, KIND_REPLY, ADDRESS_TABLE_INDEX, 32'h0000_0022), sent);
    expect_packet(packet(4'd0, KIND_REPLY, ADDRESS_TABLE_INDEX, 32'h0000_0022), sent + PASS_LATENCY, "reply hop 0");
    send(packet(4'd7, KIND_ERROR, 8'h03, 32'h0000_0000), sent);
    expect_packet(packet(4'd7, KIND_ERROR, 8'h03, 32'h0000_0000), sent + PASS_LATENCY, "error reply hop 7");

    stream = new[6];
    stream[0] = {1'b1, packet(4'd2, KIND_READ, 8'h01, 32'h0000_0001)};
    stream[1] = {1'b1, packet(4'd0, KIND_REPLY, 8'h02, 32'h0000_0002)};
    stream[2] = {1'b1, packet(4'd9, KIND_WRITE, 8'h03, 32'h0000_0003)};
    stream[3] = {1'b1, packet(4'd5, KIND_REPLY, 8'h04, 32'h0000_0004)};
    stream[4] = {1'b1, packet(4'd0, KIND_ERROR, 8'h05, 32'h0000_0005)};
    stream[5] = {1'b1, packet(4'd1, KIND_READ, 8'h06, 32'h0000_0006)};
    send_stream(stream, first);
    expect_packet(packet(4'd1, KIND_READ, 8'h01, 32'h0000_0001), first + 2, "stream 0");
    expect_packet(packet(4'd0, KIND_REPLY, 8'h02, 32'h0000_0002), first + 3, "stream 1");
    expect_packet(packet(4'd8, KIND_WRITE, 8'h03, 32'h0000_0003), first + 4, "stream 2");
    expect_packet(packet(4'd5, KIND_REPLY, 8'h04, 32'h0000_0004), first + 5, "stream 3");
    expect_packet(packet(4'd0, KIND_ERROR, 8'h05, 32'h0000_0005), first + 6, "stream 4");
    expect_packet(packet(4'd0, KIND_READ, 8'h06, 32'h0000_0006), first + 7, "stream 5");
    expect_quiet(12, "after passing packets");
    read(ADDRESS_TABLE_INDEX, 32'h0000_0029, "TABLE_INDEX after passing packets");

    // reply behind passing packets
    $display("reply insertion");
    stream = new[13];
    stream[0] = {1'b1, packet(4'd0, KIND_WRITE, ADDRESS_TABLE_INDEX, 32'h0000_0017)};
    for (int i = 1; i < 5; i++) begin
      stream[i] = '0;
    end
    for (int i = 5; i < 13; i++) begin
      stream[i] = {1'b1, packet(4'd0, KIND_REPLY, 8'h40 + 8'(i), 32'(i))};
    end
    send_stream(stream, first);
    for (int i = 5; i < 13; i++) begin
      expect_packet(packet(4'd0, KIND_REPLY, 8'h40 + 8'(i), 32'(i)), first + i + PASS_LATENCY, "passing ahead of the reply");
    end
    expect_packet(packet(4'd0, KIND_REPLY, ADDRESS_TABLE_INDEX, 32'd0), first + 15, "reply in the first free cycle");
    read(ADDRESS_TABLE_INDEX, 32'h0000_0017, "TABLE_INDEX after the delayed reply");

    // Requests to a busy node. The second request is a write of TABLE_INDEX
    // or a read of ID, so a reply with the wrong address shows up too.
    $display("busy node");
    for (int offset = 1; offset <= 7; offset++) begin
      for (int second = 0; second < 2; second++) begin
        stream = new[offset + 1];
        stream[0] = {1'b1, packet(4'd0, KIND_WRITE, ADDRESS_TABLE_INDEX, 32'h0000_0030 + 32'(offset))};
        for (int i = 1; i < offset; i++) begin
          stream[i] = '0;
        end
        if (second == 0) begin
          stream[offset] = {1'b1, packet(4'd0, KIND_WRITE, ADDRESS_TABLE_INDEX, 32'h0000_0020)};
        end else begin
          stream[offset] = {1'b1, packet(4'd0, KIND_READ, ADDRESS_ID, 32'd0)};
        end
        send_stream(stream, first);
        expect_packet(packet(4'd0, KIND_REPLY, ADDRESS_TABLE_INDEX, 32'd0), first + REPLY_LATENCY,
                      $sformatf("reply with a second request %0d cycles later", offset));
        if (offset < 7) begin
          expect_quiet(15, $sformatf("second request %0d cycles later", offset));
          read(ADDRESS_TABLE_INDEX, 32'h0000_0030 + 32'(offset), "TABLE_INDEX keeps the first write");
        end else if (second == 0) begin
          expect_packet(packet(4'd0, KIND_REPLY, ADDRESS_TABLE_INDEX, 32'd0), first + offset + REPLY_LATENCY,
                        "write in the cycle the reply leaves");
          read(ADDRESS_TABLE_INDEX, 32'h0000_0020, "TABLE_INDEX takes the second write");
        end else begin
          expect_packet(packet(4'd0, KIND_REPLY, ADDRESS_ID, ID_VALUE), first + offset + REPLY_LATENCY,
                        "read in the cycle the reply leaves");
        end
      end
    end

    // The node also waits for the acknowledge of the core side to be low.
    // No port sequence leaves it high in idle, so it is forced here. The
    // acknowledge flop keeps the forced value after the release until a
    // ring reset clears it.
    force dut.acknowledge = 1'b1;
    wait_ring(3);
    send(packet(4'd0, KIND_WRITE, ADDRESS_TABLE_INDEX, 32'h0000_0033), sent);
    wait_ring(2);
    release dut.acknowledge;
    expect_quiet(12, "request with the acknowledge high");
    ring_rst_n = 1'b0;
    wait_ring(4);
    ring_rst_n = 1'b1;
    wait_ring(2);
    read(ADDRESS_TABLE_INDEX, 32'h0000_0037, "TABLE_INDEX after the request with the acknowledge high");

    // request while the core is in reset
    $display("core reset");
    rst_n = 1'b0;
    wait_ring(2);
    transfer(KIND_READ, ADDRESS_ID, 32'd0, KIND_ERROR, 32'd0, ERROR_LATENCY, "read in core reset");
    transfer(KIND_WRITE, ADDRESS_TABLE_INDEX, 32'h0000_0001, KIND_ERROR, 32'd0, ERROR_LATENCY, "write in core reset");
    #4.3;
    rst_n = 1'b1;
    wait_ring(6);
    read(ADDRESS_TABLE_INDEX, 32'd0, "TABLE_INDEX after core reset");
    read(ADDRESS_THRESHOLDS, 32'h0020_0060, "THRESHOLDS after core reset");

    // Core reset in each ring cycle of a read. The node samples the reset
    // through its synchronizer at the end of cycle k+2, and a reply that
    // has left by then is a normal reply, from k = 6 on. Up to k = 5 the reply
    // is an error. At k = 3 and 4 the reset clears the core's acknowledge
    // while it is up, and the node's copy of the acknowledge falls at the
    // same edge as its copy of the reset, so the error reply leaves early, at
    // that edge.
    for (int k = 0; k <= 9; k++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = packet(4'd0, KIND_READ, ADDRESS_ID, 32'd0);
      sent = ring_cycle;
      fork
        begin
          @(negedge ring_clk);
          ring_in_valid = 1'b0;
          ring_in_data = '0;
        end
        begin
          while (ring_cycle < sent + k) begin
            @(negedge ring_clk);
          end
          core_reset_pulse();
        end
      join
      if (k <= 5) begin
        expect_packet(packet(4'd0, KIND_ERROR, ADDRESS_ID, 32'd0),
                      (k <= 1) ? sent + ERROR_LATENCY + 1 + k : (k == 2) ? -1 : sent + ((k < 5) ? k + 3 : REPLY_LATENCY),
                      $sformatf("core reset in cycle %0d", k));
      end else begin
        expect_packet(packet(4'd0, KIND_REPLY, ADDRESS_ID, ID_VALUE), sent + REPLY_LATENCY,
                      $sformatf("core reset in cycle %0d", k));
      end
      expect_quiet(6, $sformatf("after core reset in cycle %0d", k));
      read(ADDRESS_ID, ID_VALUE, $sformatf("read after core reset in cycle %0d", k));
    end

    // Ring reset in each ring cycle of a write. The core takes the request
    // a few ns after the node raises it, at the end of cycle 1, so the write
    // is made from k = 2 on. The reply leaves in cycle 8.
    $display("ring reset");
    write(ADDRESS_TABLE_INDEX, 32'h0000_0000, "TABLE_INDEX before ring resets");
    index_before = 32'h0000_0000;
    for (int k = 0; k <= 9; k++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = packet(4'd0, KIND_WRITE, ADDRESS_TABLE_INDEX, 32'h0000_0020 + 32'(k));
      sent = ring_cycle;
      fork
        begin
          @(negedge ring_clk);
          ring_in_valid = 1'b0;
          ring_in_data = '0;
        end
        begin
          while (ring_cycle < sent + k) begin
            @(negedge ring_clk);
          end
          #2.9;
          ring_rst_n = 1'b0;
          wait_ring(4);
          #3.7;
          ring_rst_n = 1'b1;
        end
      join
      if (k >= 8) begin
        expect_packet(packet(4'd0, KIND_REPLY, ADDRESS_TABLE_INDEX, 32'd0), sent + REPLY_LATENCY,
                      $sformatf("reply before ring reset in cycle %0d", k));
      end
      expect_quiet(20, $sformatf("stale reply after ring reset in cycle %0d", k));
      read(ADDRESS_TABLE_INDEX, (k >= 2) ? 32'h0000_0020 + 32'(k) : index_before,
           $sformatf("TABLE_INDEX after ring reset in cycle %0d", k));
      write(ADDRESS_TABLE_INDEX, 32'h0000_0010 + 32'(k), "TABLE_INDEX between ring resets");
      index_before = 32'h0000_0010 + 32'(k);
    end

    // A ring reset that the core side sees in the cycle of its register
    // write abandons the write. The core side's copy of the reset falls two
    // clk edges after ring_rst_n, so ring_rst_n falls in the cycle in which
    // the request is in the first stage of its synchronizer, two cycles
    // ahead of the access.
    write(ADDRESS_TABLE_INDEX, 32'h0000_0015, "TABLE_INDEX before a reset in the access cycle");
    fork
      send(packet(4'd0, KIND_WRITE, ADDRESS_TABLE_INDEX, 32'h0000_002A), sent);
      begin
        @(negedge clk);
        while (!(dut.registers.request_sync.stage && !dut.registers.request_seen)) begin
          @(negedge clk);
        end
        ring_rst_n = 1'b0;
        @(negedge clk);
        @(negedge clk);
        check(dut.registers.state == 2'd1 && !dut.registers.ring_reset_n,
              "ring reset not seen by the core side in the access cycle");
      end
    join
    wait_ring(4);
    ring_rst_n = 1'b1;
    expect_quiet(20, "ring reset in the access cycle");
    read(ADDRESS_TABLE_INDEX, 32'h0000_0015, "TABLE_INDEX after a ring reset in the access cycle");

    // The node leaves reset at the second rising edge after ring_rst_n
    // rises, in cycle r, so a request in cycle r+1 is lost and one in cycle
    // r+2 is the first taken.
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    wait_ring(4);
    #1.9;
    ring_rst_n = 1'b1;
    #0.2;
    check(!dut.ring_reset_core_n, "core side left ring reset before its synchronizer");
    first = ring_cycle;
    send(packet(4'd0, KIND_READ, ADDRESS_ID, 32'd0), sent);
    check(sent == first + 1, "request not in cycle r+1");
    ring_in_valid = 1'b1;
    ring_in_data = packet(4'd0, KIND_READ, ADDRESS_CHANGE_SLOT, 32'd0);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    expect_packet(packet(4'd0, KIND_REPLY, ADDRESS_CHANGE_SLOT, 32'd0), first + 2 + REPLY_LATENCY,
                  "request in the first cycle after ring reset");
    expect_quiet(10, "request before the node left ring reset");

    // passing packets are dropped in ring reset
    send(packet(4'd4, KIND_READ, 8'h55, 32'd0), sent);
    ring_rst_n = 1'b0;
    wait_ring(4);
    ring_rst_n = 1'b1;
    expect_quiet(10, "packet passing into ring reset");

    // The ring side sees the core leave reset at the second ring edge after
    // rst_n rises, so a request decided at that edge still gets an error.
    // In test mode both resets come straight from the pins instead.
    $display("reset release and test mode");
    for (int mode = 0; mode < 2; mode++) begin
      test_mode = mode[0];
      rst_n = 1'b0;
      wait_ring(5);
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = packet(4'd0, KIND_READ, ADDRESS_ID, 32'd0);
      sent = ring_cycle;
      #1.9;
      rst_n = 1'b1;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      if (mode == 0) begin
        expect_packet(packet(4'd0, KIND_ERROR, ADDRESS_ID, 32'd0), sent + ERROR_LATENCY, "request as the core leaves reset");
      end else begin
        expect_packet(packet(4'd0, KIND_REPLY, ADDRESS_ID, ID_VALUE), sent + REPLY_LATENCY, "request as the core leaves reset in test mode");
      end
      wait_ring(4);
    end
    // The core side's view of the ring reset is seen at no port within the
    // two clk cycles in which the modes differ, so it is probed directly.
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    wait_ring(4);
    #1.9;
    ring_rst_n = 1'b1;
    #0.2;
    check(dut.ring_reset_core_n, "core side still in ring reset in test mode");
    first = ring_cycle;
    send(packet(4'd0, KIND_READ, ADDRESS_ID, 32'd0), sent);
    expect_packet(packet(4'd0, KIND_REPLY, ADDRESS_ID, ID_VALUE), first + 1 + REPLY_LATENCY,
                  "request right after ring reset in test mode");
    test_mode = 1'b0;
    wait_ring(6);

    // A table write waiting for the load is abandoned by a ring reset and
    // must not be made later.
    $display("abandoned table access");
    write(ADDRESS_TABLE_INDEX, 32'h0000_000C, "TABLE_INDEX 12");
    load_hold = 1'b1;
    accesses_before = table_accesses;
    entry_before = table_memory[12];
    send(packet(4'd0, KIND_WRITE, ADDRESS_TABLE_ENTRY, 32'h00AB_CDEF), sent);
    wait_ring(6);
    check(table_request, "table write not requested");
    table_abandon_allowed = 1'b1;
    ring_rst_n = 1'b0;
    wait_ring(4);
    check(!table_request, "table request not dropped in ring reset");
    ring_rst_n = 1'b1;
    wait_ring(2);
    table_abandon_allowed = 1'b0;
    load_hold = 1'b0;
    expect_quiet(10, "abandoned table write");
    check(table_accesses == accesses_before, "abandoned table write reached the table");
    check(table_memory[12] == entry_before, "abandoned table write changed the table");
    read(ADDRESS_TABLE_ENTRY, {4'd0, entry_before}, "TABLE_ENTRY after the abandoned write");

    // Core reset against the node's decision edge. The write is in the input
    // register from ring edge E1, and rst_n falls 1 ps before E2, at which
    // the node takes or refuses it.
    $display("core reset at the decision edge");
    set_grid(1'b1);
    wait_ring(4);
    check(dut.node.state == 2'd0 && !dut.request && !dut.acknowledge, "decision edge: handshake busy before the write");
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = packet(4'd0, KIND_WRITE, ADDRESS_THRESHOLDS, 32'h0030_3030);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    #9.999;
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    expect_packet(packet(4'd0, KIND_ERROR, ADDRESS_THRESHOLDS, 32'd0), -1, "decision edge: write");
    wait_ring(4);
    read(ADDRESS_ID, ID_VALUE, "decision edge: ID after the reset");
    read(ADDRESS_STATUS, status(1'b0), "decision edge: STATUS after the reset");
    read(ADDRESS_THRESHOLDS, 32'h0020_0060, "decision edge: THRESHOLDS after the reset");
    check(thresholds == THRESHOLDS_RESET, $sformatf("decision edge: thresholds %h after the reset", thresholds));
    expect_quiet(10, "decision edge: after the reads");

    // Ring reset against the edge that ends the core side's access cycle.
    // The grid is held, so a change that is made stays pending and shows in
    // STATUS until a boundary is let through.
    $display("ring reset at the end of the access");
    reset_all();
    set_grid(1'b0);
    fork
      send(packet(4'd0, KIND_WRITE, ADDRESS_THRESHOLDS, 32'h0030_3030), sent);
      begin
        @(negedge clk);
        while (dut.registers.state != 2'd1) begin
          @(negedge clk);
        end
        #0.526;
        ring_rst_n = 1'b0;
      end
    join
    #100;
    ring_rst_n = 1'b1;
    expect_quiet(20, "access end: reply after the ring reset");
    check(dut.node.state == 2'd0 && dut.registers.state == 2'd0 && !dut.request && !dut.acknowledge,
          "access end: handshake busy after the ring reset");
    read_back(ADDRESS_THRESHOLDS, staged_read, "access end: THRESHOLDS");
    check(staged_read == 32'h0020_0060 || staged_read == 32'h0030_3030,
          $sformatf("access end: THRESHOLDS %h is neither the old nor the new value", staged_read));
    read(ADDRESS_STATUS, status(staged_read == 32'h0030_3030), "access end: STATUS change pending as THRESHOLDS");
    applies_before = apply_count;
    set_grid(1'b1);
    wait_ring(2);
    set_grid(1'b0);
    check(thresholds_register(thresholds) == staged_read,
          $sformatf("access end: thresholds %h after a boundary, staged %h", thresholds, staged_read));
    check(apply_count == applies_before + (staged_read == 32'h0030_3030),
          "access end: apply count after a boundary");
    read(ADDRESS_THRESHOLDS, staged_read, "access end: THRESHOLDS after a boundary");
    $display("  window deposits: node %0d, core side %0d", node_deposits, registers_deposits);

    // end
    expect_quiet(10, "end of test");
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #400us;
    $display("BENCH FAIL: time-out");
    $fatal(1);
  end

endmodule
