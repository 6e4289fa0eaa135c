// Biskra-MLSE top-level testbench
`timescale 1ns/1ps

module mlse_tb;

  localparam logic [7:0] AddrId = 8'h00;
  localparam logic [7:0] AddrControl = 8'h01;
  localparam logic [7:0] AddrThresholds = 8'h02;
  localparam logic [7:0] AddrStatus = 8'h03;
  localparam logic [7:0] AddrChangeSlot = 8'h04;
  localparam logic [7:0] AddrDropCount = 8'h05;
  localparam logic [7:0] AddrTableIndex = 8'h06;
  localparam logic [7:0] AddrTableEntry = 8'h07;

  localparam logic [31:0] IdValue = 32'h4D4C5345;
  localparam logic [31:0] ThresholdsReset = 32'h0020_0060;

  localparam logic [1:0] KindRead = 2'd0;
  localparam logic [1:0] KindWrite = 2'd1;
  localparam logic [1:0] KindReply = 2'd2;
  localparam logic [1:0] KindError = 2'd3;

  localparam int Latency = 258;
  localparam int LatencyLimit = 280;
  localparam int PhaseZero = 2;
  localparam real ResetNs = 80.0;
  localparam real RingHalfNs = 10.0;
  localparam real RingStartNs = 3.333;
  localparam real InputHold = 0.1;
  localparam real WatchdogNs = 400_000.0;

  // first row of a case with the core out of reset (two edges after the rise in row 80)
  localparam int FirstCoreRow = 82;

  // clocks and ports
  real period_ns = 1.054;
  string test = "";
  int unsigned seed = 1;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [111:0] sample_data = '0;
  logic sample_valid = 1'b0;
  logic sample_sop = 1'b0;
  logic [27:0] decision_data;
  logic decision_valid;
  logic decision_sop;
  logic ring_in_valid;
  logic [45:0] ring_in_data;
  logic ring_out_valid;
  logic [45:0] ring_out_data;
  logic test_mode = 1'b0;
  logic [19:0] scan_out;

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
    .test_mode      (test_mode),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  mlse_ring_agent ring (
    .ring_clk       (ring_clk),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.054;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Both resets fall 100 ps in, ahead of the first clock edge. A reset that is
  // low from time 0 has no falling edge, so a synchronizer whose flops start at
  // 1 would stay released until the first clock edge.
  initial begin
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // An exact request stretches one low phase of ring_clk, which moves every
  // later edge. ring_origin follows, so that ring edges stay at ring_origin
  // plus a multiple of RingHalfNs.
  real ring_origin = RingStartNs;
  real ring_stretch = 0.0;
  real ring_edge_ns = 0.0;

  initial begin
    #(RingStartNs);
    forever begin
      #(RingHalfNs) ring_clk = ~ring_clk;
      if (!ring_clk && ring_stretch > 0.0) begin
        #(ring_stretch);
        ring_origin += ring_stretch;
        ring_stretch = 0.0;
      end
    end
  end

  always @(posedge ring_clk) ring_edge_ns = $realtime;

  initial begin
    #(WatchdogNs);
    fail("watchdog expired");
  end

  longint clk_cycle = 0;
  always @(posedge clk) clk_cycle++;

  // reporting
  int notes = 0;
  int errors = 0;
  int error_limit = 1;

  // +error_limit=N lets a debugging run go on past the first N - 1 failures
  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s (clk cycle %0d, %0t)", test, message, clk_cycle, $realtime);
    if (errors >= error_limit) $fatal(1, "%s", message);
  endtask

  function automatic void note(string message);
    notes++;
    $display("NOTE %s", message);
  endfunction

  // random numbers of the bench's own, independent of the simulator's seeding
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return next_random() % limit;
  endfunction

  // nominal table entry {mean_q, var_q} of index {p, c, s}
  function automatic logic [31:0] nominal_entry(int index);
    logic [13:0] mean_q;
    case ((index >> 2) & 3)
      0: mean_q = 14'(-48 * 64);
      1: mean_q = 14'(-16 * 64);
      2: mean_q = 14'(16 * 64);
      default: mean_q = 14'(48 * 64);
    endcase
    return {4'd0, mean_q, 14'd1024};
  endfunction

  // ------------------------------------------------------------------
  // case files

  function automatic int hex_digit(byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  // Reads the data lines of a generated file. The header comment must be the first line.
  task automatic read_lines(input string path, input bit required, output bit found,
                            output string lines[$]);
    int fd;
    int count;
    int number;
    string text;
    lines.delete();
    found = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      if (required) fail($sformatf("case file %s is missing", path));
      return;
    end
    found = 1'b1;
    number = 0;
    while (!$feof(fd)) begin
      count = $fgets(text, fd);
      if (count == 0) break;
      number++;
      while (text.len() > 0 && (text[text.len() - 1] == "\n" || text[text.len() - 1] == "\r"
                                || text[text.len() - 1] == " "))
        text = text.substr(0, text.len() - 2);
      if (text.len() >= 2 && text.substr(0, 1) == "//") begin
        if (number != 1) note($sformatf("%s line %0d: comment inside the data", path, number));
        continue;
      end
      if (number == 1) note($sformatf("%s: no header comment", path));
      if (text.len() == 0) continue;
      lines.push_back(text);
    end
    $fclose(fd);
  endtask

  // Splits a line at spaces into hex fields of the given digit counts.
  task automatic parse_fields(input string path, input string text, input int widths[],
                              output logic [127:0] fields[]);
    int field;
    int digits;
    int value;
    fields = new[widths.size()];
    foreach (fields[i]) fields[i] = '0;
    field = 0;
    digits = 0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == " ") begin
        if (digits != 0) begin
          if (digits != widths[field]) fail($sformatf("%s: field %0d of '%s' has %0d digits",
                                                      path, field, text, digits));
          field++;
          digits = 0;
        end
        continue;
      end
      value = hex_digit(text[i]);
      if (value < 0 || field >= widths.size())
        fail($sformatf("%s: cannot parse line '%s'", path, text));
      fields[field] = {fields[field][123:0], 4'(value)};
      digits++;
    end
    if (digits != 0) begin
      if (digits != widths[field]) fail($sformatf("%s: field %0d of '%s' has %0d digits", path,
                                                  field, text, digits));
      field++;
    end
    if (field != widths.size()) fail($sformatf("%s: line '%s' has %0d fields, expected %0d",
                                               path, text, field, widths.size()));
  endtask

  task automatic read_values(input string path, input int digits, input bit required,
                             output bit found, output logic [127:0] values[$]);
    string lines[$];
    logic [127:0] fields[];
    int widths[] = '{digits};
    values.delete();
    read_lines(path, required, found, lines);
    foreach (lines[i]) begin
      parse_fields(path, lines[i], widths, fields);
      values.push_back(fields[0]);
    end
  endtask

  // ------------------------------------------------------------------
  // stream state shared by the player, the ring side and the checks

  typedef struct {
    int          not_before;
    logic [1:0]  kind;
    logic [7:0]  addr;
    logic [31:0] data;
    logic [1:0]  reply_kind;
    logic [31:0] reply_data;
    logic [31:0] mask;
    bit          retry;
    int          select;
    bit          exact;
  } request_t;

  typedef struct {
    int          cycle;
    int          index;
    logic [27:0] entry;
  } table_event_t;

  string case_name = "";
  string case_dir = "";
  logic [127:0] rows[$];
  logic [31:0] expected[$];
  bit expect_ready = 1'b0;
  logic [31:0] seen[$];
  int checked = 0;
  int skip_row = -1;
  int first_compare = 0;
  bit rows_drive_reset = 1'b0;
  bit ring_reset_follows = 1'b0;
  longint ring_release_cycle = 0;
  int rows_total = 0;

  request_t script[$];
  logic [1:0] reply_kind_seen[$];
  logic [31:0] reply_data_seen[$];
  int replies_checked = 0;
  bit replies_ready = 1'b0;

  int change_lists = 0;
  int combinations = 1;
  int candidates[2][$];
  int chosen[2];
  int combination = -1;

  table_event_t updates[$];
  table_event_t ring_table_writes[$];
  table_event_t ring_table_reads[$];
  int ring_table_index = 0;

  // table due after the last stream, and the entries that its script read after their last
  // change
  logic [31:0] table_due[64];
  bit table_known[64];

  // work beside the stream
  localparam int SideNone = 0;
  localparam int SideRearm = 1;
  localparam int SideTable = 2;
  localparam int SideRingReset = 3;
  localparam int SideCoreReset = 4;
  localparam int SideFigures = 5;
  localparam int SideRearmSweep = 6;

  int reset_fall_row = 0;
  int early_sop_row = 0;
  int second_fall_row = 0;
  int second_first_row = 0;

  int stream_row = -1;
  longint stream_cycle = 0;
  real stream_edge_ns = 0.0;
  bit playing = 1'b0;
  bit quiet_outputs = 1'b0;
  bit ring_quiet = 1'b0;

  // decision ports must stay idle while the bench says so
  always @(negedge clk) begin
    if (quiet_outputs && (decision_valid || decision_sop || decision_data != '0))
      fail($sformatf("decision ports not idle: valid %b sop %b data %07h", decision_valid,
                     decision_sop, decision_data));
  end

  always @(negedge ring_clk) begin
    if (ring_quiet && ring_out_valid)
      fail($sformatf("ring_out_valid high during ring reset, packet %h", ring_out_data));
  end

  function automatic string show_output(logic [31:0] value);
    return $sformatf("valid %b sop %b data %07h", value[29], value[28], value[27:0]);
  endfunction

  // Compares the recorded decision ports against the expectation, as far as it is known.
  task automatic compare_backlog();
    logic [31:0] wanted;
    if (!expect_ready) return;
    while (checked < seen.size()) begin
      wanted = (checked < expected.size()) ? expected[checked] : 32'd0;
      if (checked >= first_compare && checked != skip_row && seen[checked] != wanted)
        fail($sformatf("%s row %0d: decision ports expected %s, seen %s", case_name, checked,
                       show_output(wanted), show_output(seen[checked])));
      checked++;
    end
  endtask

  // Drives one row per clk cycle and records the decision ports of that cycle.
  task automatic drive_rows();
    logic [127:0] row;
    int index;
    real edge_ns;
    index = stream_row;
    while (playing) begin
      @(posedge clk);
      edge_ns = $realtime;
      #(InputHold);
      index++;
      row = (index < rows.size()) ? rows[index] : {13'd0, 1'b1, 114'd0};
      if (rows_drive_reset) rst_n = row[114];
      if (ring_reset_follows && row[114]) begin
        ring_rst_n = 1'b1;
        ring_release_cycle = ring.cycle;
        ring_reset_follows = 1'b0;
      end
      sample_valid = row[113];
      sample_sop = row[112];
      sample_data = row[111:0];
      stream_row = index;
      stream_cycle = clk_cycle;
      stream_edge_ns = edge_ns;
      @(negedge clk);
      while (seen.size() < index) seen.push_back(32'd0);
      seen.push_back({2'b00, decision_valid, decision_sop, decision_data});
      compare_backlog();
    end
    sample_valid = 1'b0;
    sample_sop = 1'b0;
    sample_data = '0;
  endtask

  task automatic wait_row(input int row);
    wait (stream_row >= row);
  endtask

  task automatic idle_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ------------------------------------------------------------------
  // resets

  // Start time after the next clk edge for a pulse that rises in the middle of a clk cycle
  // and away from ring_clk edges, so that the cycle in which the core leaves reset is exact.
  task automatic align_for_pulse(output real offset);
    real now;
    real rise;
    real ring_phase;
    for (int attempt = 0; attempt < 64; attempt++) begin
      @(posedge clk);
      offset = period_ns / 2.0 - (ResetNs - period_ns * $floor(ResetNs / period_ns));
      while (offset < InputHold + 0.05) offset += period_ns;
      while (offset > period_ns - 0.05) offset -= period_ns;
      if (offset < InputHold + 0.05) offset = period_ns * 0.6;
      now = $realtime;
      rise = now + offset + ResetNs;
      ring_phase = rise - ring_origin - RingHalfNs * $floor((rise - ring_origin) / RingHalfNs);
      if (ring_phase > 0.5 && ring_phase < RingHalfNs - 0.5) begin
        ring_phase = now + offset - ring_origin
                     - RingHalfNs * $floor((now + offset - ring_origin) / RingHalfNs);
        if (ring_phase > 0.5 && ring_phase < RingHalfNs - 0.5) return;
      end
    end
    fail("no clk cycle found for a reset pulse away from the ring_clk edges");
  endtask

  // Both resets low for exactly the minimum length. Returns at the rise.
  task automatic pulse_resets(input bit core, input bit ring_side);
    real offset;
    align_for_pulse(offset);
    #(offset);
    if (core) rst_n = 1'b0;
    if (ring_side) ring_rst_n = 1'b0;
    #(ResetNs);
    if (core) rst_n = 1'b1;
    if (ring_side) begin
      ring_rst_n = 1'b1;
      ring_release_cycle = ring.cycle;
    end
  endtask

  // The node leaves reset at the second ring_clk edge after the rise; the next send lands
  // in the first ring cycle after that.
  task automatic wait_ring_usable();
    @(posedge ring_clk);
  endtask

  task automatic wait_load_done();
    logic [31:0] status;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring.read(AddrStatus, status);
      if (status[1]) return;
    end
    fail("STATUS.load_done never set after reset");
  endtask

  // ------------------------------------------------------------------
  // generated cases

  task automatic load_script(input int number);
    string lines[$];
    logic [127:0] fields[];
    bit found;
    string path;
    int widths[] = '{6, 1, 2, 8, 1, 8, 8, 1};
    path = $sformatf("%s/ring_%0d.hex", case_dir, number);
    read_lines(path, 1'b1, found, lines);
    if (lines.size() != script.size() && script.size() != 0)
      fail($sformatf("%s has %0d requests, expected %0d", path, lines.size(), script.size()));
    foreach (lines[i]) begin
      request_t request;
      parse_fields(path, lines[i], widths, fields);
      request.not_before = int'(fields[0]);
      request.kind = fields[1][1:0];
      request.addr = fields[2][7:0];
      request.data = fields[3][31:0];
      request.reply_kind = fields[4][1:0];
      request.reply_data = fields[5][31:0];
      request.mask = fields[6][31:0];
      request.retry = fields[7][0];
      request.select = int'(fields[7][2:1]);
      request.exact = fields[7][3];
      if (script.size() == lines.size()) begin
        if (script[i].kind != request.kind || script[i].addr != request.addr
            || script[i].data != request.data)
          fail($sformatf("%s line %0d differs in its request from ring_0.hex", path, i + 1));
        script[i] = request;
      end else begin
        script.push_back(request);
      end
    end
  endtask

  task automatic load_updates(input int number);
    string lines[$];
    logic [127:0] fields[];
    bit found;
    string path;
    int widths[] = '{6, 2, 4, 4};
    updates.delete();
    path = $sformatf("%s/updates_%0d.hex", case_dir, number);
    read_lines(path, 1'b0, found, lines);
    if (!found) note($sformatf("%s is missing; the table is checked against the ring only",
                               path));
    foreach (lines[i]) begin
      table_event_t update;
      parse_fields(path, lines[i], widths, fields);
      update.cycle = int'(fields[0]);
      update.index = int'(fields[1]);
      update.entry = {fields[2][13:0], fields[3][13:0]};
      updates.push_back(update);
    end
  endtask

  task automatic load_expect(input int number);
    logic [127:0] values[$];
    bit found;
    string path;
    path = $sformatf("%s/expect_%0d.hex", case_dir, number);
    read_values(path, 8, 1'b1, found, values);
    expected.delete();
    foreach (values[i]) expected.push_back(values[i][31:0]);
    if (expected.size() != rows_total)
      note($sformatf("%s has %0d lines for %0d input rows", path, expected.size(), rows_total));
  endtask

  task automatic choose_combination(input int number);
    combination = number;
    load_script(number);
    load_expect(number);
    load_updates(number);
    expect_ready = 1'b1;
    replies_ready = 1'b1;
    $display("INFO %s: expectation set %0d", case_name, number);
  endtask

  task automatic load_case(input string name);
    logic [127:0] values[$];
    bit found;
    int position;
    case_name = name;
    case_dir = {"tests/cases/", name};
    script.delete();
    read_values({case_dir, "/input.hex"}, 29, 1'b1, found, values);
    rows = values;
    read_values({case_dir, "/info.hex"}, 8, 1'b1, found, values);
    if (values.size() < 6) fail($sformatf("%s/info.hex is too short", case_dir));
    rows_total = int'(values[0]);
    if (rows_total != rows.size())
      fail($sformatf("%s: info gives %0d rows, input.hex has %0d", name, rows_total,
                     rows.size()));
    change_lists = int'(values[2]);
    combinations = int'(values[3]);
    if (change_lists > 2) fail($sformatf("%s: %0d change lists", name, change_lists));
    if (values.size() < 6 + int'(values[4]) + int'(values[5]) + combinations)
      fail($sformatf("%s/info.hex is too short", case_dir));
    position = 6;
    for (int list = 0; list < 2; list++) begin
      candidates[list].delete();
      chosen[list] = -1;
    end
    for (int list = 0; list < change_lists; list++) begin
      for (int i = 0; i < int'(values[4 + list]); i++) begin
        candidates[list].push_back(int'(values[position]));
        position++;
      end
    end
    reply_kind_seen.delete();
    reply_data_seen.delete();
    replies_checked = 0;
    expect_ready = 1'b0;
    replies_ready = 1'b0;
    combination = -1;
    ring_table_writes.delete();
    ring_table_reads.delete();
    ring_table_index = 0;
    if (combinations != ((change_lists > 0) ? candidates[0].size() : 1)
                        * ((change_lists > 1) ? candidates[1].size() : 1))
      fail($sformatf("%s: %0d expectation sets for the candidate counts", name, combinations));
    load_script(0);
    if (script.size() != int'(values[1]))
      fail($sformatf("%s: info gives %0d requests, ring_0.hex has %0d", name, values[1],
                     script.size()));
    if (change_lists == 0) choose_combination(0);
  endtask

  // Checks the replies received so far against the chosen expectation set.
  task automatic compare_replies();
    if (!replies_ready) return;
    while (replies_checked < reply_kind_seen.size()) begin
      request_t request;
      request = script[replies_checked];
      if (reply_kind_seen[replies_checked] != request.reply_kind
          || (reply_data_seen[replies_checked] & request.mask) != request.reply_data)
        fail($sformatf("%s request %0d (kind %0d addr %02h data %08h): reply kind %0d data %08h, expected kind %0d data %08h mask %08h",
                       case_name, replies_checked, request.kind, request.addr, request.data,
                       reply_kind_seen[replies_checked], reply_data_seen[replies_checked],
                       request.reply_kind, request.reply_data, request.mask));
      replies_checked++;
    end
  endtask

  task automatic select_slot(input int list, input logic [31:0] slot);
    int number;
    chosen[list] = -1;
    foreach (candidates[list][i]) if (candidates[list][i] == int'(slot[15:0])) chosen[list] = i;
    if (chosen[list] < 0)
      fail($sformatf("%s: CHANGE_SLOT %0d is not among the candidate slots", case_name,
                     slot[15:0]));
    for (int i = 0; i < change_lists; i++) if (chosen[i] < 0) return;
    number = 0;
    for (int i = 0; i < change_lists; i++) number = number * candidates[i].size() + chosen[i];
    choose_combination(number);
  endtask

  // An exact request must reach the core in its row. The node raises its request at the
  // third ring edge after the put's, the core samples it at the next clk edge and makes the
  // access two edges later. A write counts from the row after its access, so the raising
  // edge goes into the row four rows ahead of a write's row, or three ahead of a read's.
  // One low phase of ring_clk is stretched to place it, at a fraction of the row that
  // changes from one exact request to the next.
  localparam int ExactLeadRows = 84;
  real exact_fractions[5] = '{0.5, 0.2, 0.8, 0.35, 0.65};
  int exact_count = 0;

  task automatic place_exact(input request_t request, input int index);
    int edge_row;
    real fraction;
    real target;
    real shift;
    edge_row = request.not_before - ((request.kind == KindWrite) ? 4 : 3);
    fraction = exact_fractions[exact_count % 5];
    wait (!ring_reset_follows);
    while (ring.cycle < ring_release_cycle + 1) ring.align();
    if (stream_row > request.not_before - ExactLeadRows)
      fail($sformatf("%s request %0d: row %0d reached before the ring could be timed for row %0d",
                     case_name, index, stream_row, request.not_before));
    wait_row(request.not_before - ExactLeadRows);
    forever begin
      ring.align();
      target = stream_edge_ns + (edge_row - stream_row + fraction) * period_ns;
      shift = target - (ring_edge_ns + 6.0 * RingHalfNs);
      if (shift < 0.0)
        fail($sformatf("%s request %0d: ring edge for row %0d is %0.3f ns late", case_name,
                       index, request.not_before, -shift));
      if (shift < 2.0 * RingHalfNs) break;
    end
    ring_stretch = shift;
    exact_count++;
    $display("INFO %s request %0d: ring edge placed at %0.2f of row %0d for row %0d", case_name,
             index, fraction, edge_row, request.not_before);
  endtask

  // Plays the case's ring requests in order, each not before its row.
  task automatic run_script(input int side);
    logic [1:0] kind;
    logic [31:0] data;
    int latency;
    int sent_row;
    for (int i = 0; i < script.size(); i++) begin
      request_t request;
      request = script[i];
      side_before_request(side, i);
      if (request.exact) begin
        place_exact(request, i);
      end else begin
        if (request.not_before > 0) wait_row(request.not_before);
        // the node takes requests from the second ring edge after its reset rises
        wait (!ring_reset_follows);
        while (ring.cycle < ring_release_cycle + 1) ring.align();
      end
      for (int attempt = 0; attempt < 16; attempt++) begin
        sent_row = stream_row;
        ring.transfer(4'd0, request.kind, request.addr, request.data, kind, data, latency);
        if (!(request.retry && kind == KindError)) break;
        $display("INFO %s request %0d: error reply at row %0d, sent again", case_name, i,
                 stream_row);
        idle_clk(100);
      end
      reply_kind_seen.push_back(kind);
      reply_data_seen.push_back(data);
      if (kind == KindReply && request.kind == KindWrite && request.addr == AddrTableIndex)
        ring_table_index = int'(request.data[5:0]);
      if (kind == KindReply && request.kind == KindWrite && request.addr == AddrTableEntry)
        ring_table_writes.push_back('{stream_row, ring_table_index, request.data[27:0]});
      if (kind == KindReply && request.kind == KindRead && request.addr == AddrTableEntry)
        ring_table_reads.push_back('{sent_row, ring_table_index, data[27:0]});
      if (request.select > 0) select_slot(request.select - 1, data);
      compare_replies();
      side_after_request(side, i, request, kind, data);
    end
    if (!replies_ready) fail($sformatf("%s: no expectation set chosen", case_name));
    compare_replies();
    if (side == SideTable && !readback_done)
      fail($sformatf("%s: no gap in the script for a readback after an update", case_name));
  endtask

  // Row of the last core reset in the case; the table load after it restores the nominal
  // table, so earlier writes no longer count.
  function automatic int last_reset_row();
    int last;
    last = -1;
    foreach (rows[row]) if (!rows[row][114]) last = row;
    return last;
  endfunction

  // Table contents at a row: nominal, then ring writes and frame updates in order.
  function automatic logic [27:0] entry_at(int index, int row);
    table_event_t events[$];
    logic [27:0] value;
    int reset_row;
    value = nominal_entry(index)[27:0];
    reset_row = last_reset_row();
    events = ring_table_writes;
    foreach (updates[i]) events.push_back(updates[i]);
    events.sort() with (item.cycle);
    foreach (events[i])
      if (events[i].index == index && events[i].cycle < row
          && (events[i].cycle > reset_row || reset_row >= row))
        value = events[i].entry;
    return value;
  endfunction

  // last row in which an entry can change: its last write, or the last core reset
  function automatic int last_change_row(int index);
    int last;
    last = last_reset_row();
    foreach (updates[i])
      if (updates[i].index == index && updates[i].cycle > last) last = updates[i].cycle;
    foreach (ring_table_writes[i])
      if (ring_table_writes[i].index == index && ring_table_writes[i].cycle > last)
        last = ring_table_writes[i].cycle;
    return last;
  endfunction

  // A script read sent after the entry's last change has already seen its final value.
  task automatic expected_table();
    for (int i = 0; i < 64; i++) begin
      table_due[i] = {4'd0, entry_at(i, 1 << 30)};
      table_known[i] = 1'b0;
    end
    foreach (ring_table_reads[i]) begin
      int index;
      index = ring_table_reads[i].index;
      if (ring_table_reads[i].cycle <= last_change_row(index)) continue;
      table_known[index] = 1'b1;
      if (ring_table_reads[i].entry != table_due[index][27:0])
        fail($sformatf("%s: table entry %0d read in row %0d gave %07h, expected %07h", case_name,
                       index, ring_table_reads[i].cycle, ring_table_reads[i].entry,
                       table_due[index]));
    end
  endtask

  task automatic check_table(input string name, input bit written_only);
    logic [31:0] entry;
    int count;
    int known;
    count = 0;
    known = 0;
    for (int i = 0; i < 64; i++) begin
      if (table_known[i]) begin
        known++;
        continue;
      end
      if (written_only && last_change_row(i) == last_reset_row()) continue;
      ring.table_read(i, entry);
      count++;
      if (entry != table_due[i])
        fail($sformatf("%s: table entry %0d reads %07h, expected %07h", name, i, entry,
                       table_due[i]));
    end
    if (written_only)
      $display("INFO %s: %0d written table entries read back, %0d read already by the script",
               name, count, known);
    else
      $display("INFO %s: %0d table entries read back, %0d read already by the script", name,
               count, known);
  endtask

  // Plays one stream: a generated case, or with own set the bench's stream in rows and
  // expected. A case from row 0 begins with a ring reset while its rows hold rst_n low; a
  // case from a later row follows the bench's own resets, released in the cycle that stands
  // for the row before it.
  task automatic play(input string name, input int first_row, input int side, input bit own);
    if (own) begin
      case_name = name;
      script.delete();
      updates.delete();
      ring_table_writes.delete();
      ring_table_reads.delete();
      reply_kind_seen.delete();
      reply_data_seen.delete();
      replies_checked = 0;
      expect_ready = 1'b1;
      replies_ready = 1'b1;
      combination = 0;
      build_own_stream(side);
    end else begin
      load_case(name);
    end
    seen.delete();
    checked = 0;
    first_compare = first_row;
    rows_drive_reset = !own;
    // The ring reset is held with the case's first core reset. Outputs are judged from row
    // 2 on, once the reset has acted, because a gate-level start has random flops.
    if (!own && first_row == 0) begin
      ring_rst_n = 1'b0;
      ring_reset_follows = 1'b1;
      first_compare = 2;
    end
    stream_row = first_row - 1;
    playing = 1'b1;
    quiet_outputs = 1'b0;
    fork
      drive_rows();
      begin
        fork
          run_script(side);
          side_during_stream(side);
        join
        wait_row(rows_total + 8);
        if (!expect_ready) fail($sformatf("%s: no expectation set chosen", name));
        wait_row(expected.size() + 4);
        playing = 1'b0;
      end
    join
    compare_backlog();
    if (checked < expected.size())
      fail($sformatf("%s: only %0d of %0d rows compared", name, checked, expected.size()));
    expected_table();
    ring.expect_quiet({name, " end"});
    $display("INFO %s: %0d rows and %0d ring requests compared, expectation set %0d", name,
             checked, script.size(), combination);
    skip_row = -1;
    quiet_outputs = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // streams built by the bench: noiseless segments at the nominal levels decode to the
  // symbols sent, so the expectation follows from the latency alone

  task automatic start_own_stream(input int length);
    rows.delete();
    expected.delete();
    for (int i = 0; i < length; i++) rows.push_back({13'd0, 1'b1, 114'd0});
    for (int i = 0; i < length + 320; i++) expected.push_back(32'd0);
    rows_total = length;
  endtask

  int segment_starts[$];

  // Adds the segments listed in segment_starts. The loop bounds are variables to keep the
  // simulator from unrolling them.
  task automatic add_segments(input int words);
    logic [1:0] symbols[256];
    logic [6:0] level[4] = '{7'(-48), 7'(-16), 7'(16), 7'(48)};
    logic [111:0] samples;
    logic [27:0] decisions;
    int start;
    foreach (segment_starts[k]) begin
      start = segment_starts[k];
      for (int n = 0; n < 16 * words; n++) symbols[n] = 2'(random_below(4));
      for (int n = 0; n < 16 * words; n++) begin
        samples[7 * (n % 16) +: 7] = level[symbols[n]];
        if (n % 16 == 15)
          rows[start + n / 16] = {13'd0, 1'b1, 1'b1, n < 16, samples};
      end
      for (int n = 0; n < 14 * words; n++) begin
        decisions[2 * (n % 14) +: 2] = symbols[16 + n];
        if (n % 14 == 13)
          expected[start + Latency + n / 14] = {2'b00, 1'b1, n < 14, decisions};
      end
    end
    segment_starts.delete();
  endtask

  // re-arm sweep
  // The first grid re-arms at slot 16 and the grid after it at slot 33, each under
  // back-to-back segments on the old phase, so that the segment of T(S+18) arms the next
  // grid at once. Slot 33 is 1 mod 32 with every record of the old grid written.
  localparam int DrainSlots = 18;
  localparam int SweepAfterSlots = 4;
  int sweep_slots[2] = '{16, 33};

  // DROP_COUNT before the first drop; nonzero only with the deposit of the bound checks
  int drop_base = 0;

  function automatic request_t own_request(int not_before, logic [1:0] kind, logic [7:0] addr,
                                           logic [31:0] data, logic [31:0] reply_data,
                                           bit exact);
    request_t request;
    request.not_before = not_before;
    request.kind = kind;
    request.addr = addr;
    request.data = data;
    request.reply_kind = KindReply;
    request.reply_data = reply_data;
    request.mask = 32'hFFFF_FFFF;
    request.retry = 1'b0;
    request.select = 0;
    request.exact = exact;
    return request;
  endfunction

  task automatic build_rearm_sweep();
    int origin;
    int rearm;
    int drops;
    int count;
    origin = 40;
    count = SweepAfterSlots;
    foreach (sweep_slots[i]) count += sweep_slots[i] + DrainSlots;
    start_own_stream(origin + 16 * count + 40);
    drops = 0;
    foreach (sweep_slots[i]) begin
      rearm = sweep_slots[i];
      for (int slot = 0; slot < rearm + DrainSlots; slot++)
        segment_starts.push_back(origin + 16 * slot);
      add_segments(16);

      // drained slots carry traffic and leave nothing
      for (int slot = rearm; slot < rearm + DrainSlots; slot++)
        for (int beat = 0; beat < 16; beat++)
          expected[origin + 16 * slot + Latency + beat] = 32'd0;

      // CONTROL.rearm made in phase 7 of slot S-1
      script.push_back(own_request(origin + 16 * (rearm - 1) + PhaseZero + 8, KindWrite,
                                   AddrControl, 32'h2, 32'd0, 1'b1));
      script.push_back(own_request(origin + 16 * rearm + 20, KindRead, AddrChangeSlot, 32'd0,
                                   32'(rearm), 1'b0));
      drops += DrainSlots;
      origin += 16 * (rearm + DrainSlots);
      script.push_back(own_request(origin + 40, KindRead, AddrDropCount, 32'd0,
                                   32'((drop_base + drops > 65535) ? 65535 : drop_base + drops),
                                   1'b0));
    end
    for (int slot = 0; slot < SweepAfterSlots; slot++) segment_starts.push_back(origin + 16 * slot);
    add_segments(16);
  endtask

  task automatic build_own_stream(input int side);
    int rise;
    if (side == SideRearmSweep) begin
      build_rearm_sweep();
      return;
    end
    if (side == SideRingReset) begin
      start_own_stream(40 + 16 * 120 + 20);
      for (int slot = 0; slot < 120; slot++) segment_starts.push_back(40 + 16 * slot);
      add_segments(16);
      return;
    end

    // two core resets: the first cuts traffic and is followed by a sop one cycle early,
    // the second by a segment in the first cycle that the core accepts
    rise = rise_cycle_offset();
    reset_fall_row = 40 + 16 * 30 + 5;
    early_sop_row = reset_fall_row + rise + 2;
    second_fall_row = early_sop_row + 800;
    second_first_row = second_fall_row + rise + 3;
    start_own_stream(second_first_row + 16 * 24 + 40);
    for (int start = 40; start + 16 <= early_sop_row - 1; start += 16)
      segment_starts.push_back(start);
    segment_starts.push_back(early_sop_row);
    for (int slot = 0; slot < 24; slot++) segment_starts.push_back(second_first_row + 16 * slot);
    add_segments(16);
    for (int row = reset_fall_row + 1; row < second_first_row; row++) expected[row] = 32'd0;
    skip_row = reset_fall_row;
  endtask

  // ------------------------------------------------------------------
  // run-specific work beside the stream

  // Reads entries right after a frame updated them, in the gap before the script's next
  // request. A read may see that update or any later one made before its reply.
  localparam int TransferRows = 200;

  task automatic readback_after_update(input int gap_end, input bit restore);
    int done;
    int last;
    done = 0;
    last = gap_end - 30 - (restore ? TransferRows : 0);
    foreach (updates[i]) begin
      int index;
      int sent;
      bit later;
      logic [31:0] entry;
      logic [27:0] previous;
      bit allowed;
      if (done == 3) break;
      if (updates[i].cycle < stream_row + TransferRows) continue;
      if (updates[i].cycle + 1 + TransferRows > last) break;
      index = updates[i].index;
      later = 1'b0;
      foreach (updates[j])
        if (j > i && updates[j].index == index && updates[j].cycle <= updates[i].cycle + 40)
          later = 1'b1;
      if (later) continue;
      ring.write(AddrTableIndex, 32'(index));
      wait_row(updates[i].cycle + 1);
      sent = stream_row;
      ring.read(AddrTableEntry, entry);
      previous = entry_at(index, sent);
      allowed = entry[27:0] == previous;
      foreach (updates[j])
        if (updates[j].index == index && updates[j].cycle >= sent
            && updates[j].cycle <= stream_row && entry[27:0] == updates[j].entry)
          allowed = 1'b1;
      if (!allowed || entry[31:28] != 4'd0)
        fail($sformatf("entry %0d read at row %0d gives %07h, latest value before it %07h",
                       index, sent, entry, previous));
      $display("INFO entry %0d updated in row %0d read back from row %0d: %07h", index,
               updates[i].cycle, sent, entry);
      done++;
    end
    if (done == 0) fail("no frame update suitable for a readback after an update");
    if (restore) ring.write(AddrTableIndex, 32'(ring_table_index));
  endtask

  // The re-arm window between the end of the drain and the next sop can be shorter than a
  // ring transfer, so the STATUS read is timed. A read while the grid is armed gives the
  // slot counter and so the delay from sending a request to its access in the core.
  int grid_origin = -1;
  int access_delay = -1;

  task automatic measure_access_delay(input int deadline);
    logic [31:0] status;
    int sent;
    grid_origin = -1;
    for (int row = FirstCoreRow; row < rows.size(); row++)
      if (rows[row][114] && rows[row][113] && rows[row][112]) begin
        grid_origin = row;
        break;
      end
    if (grid_origin < 0 || grid_origin + 32 > deadline - 250)
      fail("re-arm case: no time to read STATUS between arming and the re-arm");
    wait_row(grid_origin + 32);
    ring.align();
    sent = stream_row + int'($floor(2.0 * RingHalfNs / period_ns));
    ring.read(AddrStatus, status);
    if (!status[2]) fail($sformatf("STATUS %08h: grid not armed before the re-arm", status));
    access_delay = grid_origin + PhaseZero + 16 * int'(status[31:16]) + 8 - sent;
    $display("INFO STATUS read sent in row %0d saw slot %0d, access about %0d rows later", sent,
             status[31:16], access_delay);
  endtask

  task automatic poll_rearm();
    logic [31:0] status;
    int next_sop;
    int unarmed;
    int target;
    int sent;
    int ring_rows;
    unarmed = 0;
    foreach (candidates[0][i])
      if (grid_origin + PhaseZero + 16 * (candidates[0][i] + 18) > unarmed)
        unarmed = grid_origin + PhaseZero + 16 * (candidates[0][i] + 18);
    next_sop = -1;
    for (int row = unarmed; row < rows.size(); row++)
      if (rows[row][113] && rows[row][112]) begin
        next_sop = row;
        break;
      end
    if (next_sop < 0) fail("re-arm case has no sample_sop after the drain");
    target = (unarmed + next_sop) / 2;
    ring_rows = int'($floor(2.0 * RingHalfNs / period_ns));
    while (stream_row + ring_rows + access_delay < target - ring_rows / 2) ring.align();
    if (stream_row + ring_rows + access_delay > next_sop - 4)
      fail($sformatf("re-arm poll cannot reach rows %0d to %0d any more (row %0d)", unarmed,
                     next_sop, stream_row));
    sent = stream_row + ring_rows;
    ring.read(AddrStatus, status);
    $display("INFO re-arm poll sent in row %0d for rows %0d to %0d: STATUS %08h", sent, unarmed,
             next_sop, status);
    if (status[2] || status[3])
      fail($sformatf("STATUS %08h: grid still armed or draining before the sop in row %0d",
                     status, next_sop));
  endtask

  bit readback_done = 1'b0;

  task automatic side_before_request(input int side, input int index);
    if (side == SideRearm && script[index].addr == AddrControl && script[index].kind == KindWrite
        && script[index].data[1]) measure_access_delay(script[index].not_before);
    if (side == SideTable && !readback_done && updates.size() != 0
        && script[index].not_before > stream_row + 3 * TransferRows
        && script[index].not_before > updates[0].cycle + TransferRows) begin
      readback_done = 1'b1;
      readback_after_update(script[index].not_before,
                            !(script[index].kind == KindWrite
                              && script[index].addr == AddrTableIndex));
    end
  endtask

  task automatic side_after_request(input int side, input int index, input request_t request,
                                    input logic [1:0] kind, input logic [31:0] data);
    if (side == SideRearm && request.addr == AddrControl && request.kind == KindWrite
        && request.data[1]) poll_rearm();
  endtask

  task automatic side_during_stream(input int side);
    case (side)
      SideFigures: begin
        wait_row(rows_total + 8);
        report_figures();
      end
      SideRingReset: ring_reset_sweep();
      SideCoreReset: core_reset_checks();
      default: ;
    endcase
  endtask

  // ------------------------------------------------------------------
  // ring reset at every ring cycle of a transfer

  task automatic ring_reset_sweep();
    logic [1:0] kind;
    logic [31:0] data;
    logic [31:0] value;
    logic [45:0] packet;
    longint sent;
    longint at;
    longint asserted;
    int latency;
    int span;
    string pattern;

    wait_row(40);
    ring.write(AddrTableIndex, 32'd0);
    ring.transfer(4'd0, KindWrite, AddrTableIndex, 32'd0, kind, data, span);
    value = 32'd0;
    pattern = "";
    for (int offset = 0; offset < span; offset++) begin
      logic [31:0] fresh;
      bit replied;
      fresh = 32'(offset + 1);
      ring.expect_quiet("before the reset sweep transfer");
      ring.put(1'b1, {4'd0, KindWrite, AddrTableIndex, fresh}, sent);
      if (offset > 0) begin
        ring.put(1'b0, '0, at);
        while (ring.cycle < sent + offset) ring.align();
      end
      asserted = ring.cycle;
      ring_rst_n = 1'b0;
      fork
        begin
          #(ResetNs);
          ring_rst_n = 1'b1;
        end
        if (offset == 0) ring.put(1'b0, '0, at);
      join
      ring.align();

      // only the reply itself, in the cycle the reset fell, may show
      replied = 1'b0;
      while (ring.pending()) begin
        ring.pop(packet, at);
        if (at <= asserted && packet == {4'd0, KindReply, AddrTableIndex, 32'd0}) replied = 1'b1;
        else fail($sformatf("stale packet %h in ring cycle %0d after a ring reset at offset %0d",
                            packet, at, offset));
      end

      ring.transfer(4'd0, KindRead, AddrTableIndex, 32'd0, kind, data, latency);
      if (kind != KindReply) fail($sformatf("first request after a ring reset got kind %0d",
                                            kind));
      if (data != value && data != fresh)
        fail($sformatf("TABLE_INDEX reads %08h after a reset at offset %0d, expected %08h or %08h",
                       data, offset, value, fresh));
      if (offset == 0 && data != value)
        fail("a request in the ring cycle the reset fell was taken");
      if ((offset == span - 1 || replied) && data != fresh)
        fail($sformatf("write completed before a reset at offset %0d is lost", offset));
      pattern = {pattern, (data == fresh) ? "1" : "0"};
      value = data;
    end
    $display("INFO ring reset sweep over %0d offsets, write made: %s", span, pattern);
    ring.read_check(AddrDropCount, 32'd0, "DROP_COUNT after the ring reset sweep");
  endtask

  // ------------------------------------------------------------------
  // core reset in mid-traffic, on a stream of the bench's own

  function automatic int rise_cycle_offset();
    real offset;
    offset = period_ns / 2.0 - (ResetNs - period_ns * $floor(ResetNs / period_ns));
    while (offset < InputHold + 0.05) offset += period_ns;
    return int'($floor((offset + ResetNs) / period_ns));
  endfunction

  // Holds rst_n low for exactly the minimum length from the row given; the rise falls in
  // the middle of row + rise_cycle_offset().
  task automatic core_pulse_at(input int row, output int rise_row);
    real offset;
    if (stream_row >= row) fail($sformatf("core reset due in row %0d, now in row %0d", row,
                                          stream_row));
    wait_row(row);
    offset = period_ns / 2.0 - (ResetNs - period_ns * $floor(ResetNs / period_ns));
    while (offset < InputHold + 0.05) offset += period_ns;
    #(offset - InputHold);
    if (stream_row != row) fail("core reset pulse out of step with the stream");
    rst_n = 1'b0;
    fork
      begin
        @(posedge clk);
        #(InputHold / 2.0);
        quiet_outputs = 1'b1;
      end
    join_none
    #(ResetNs);
    rst_n = 1'b1;
    rise_row = stream_row;
  endtask

  task automatic core_reset_checks();
    int rise_row;
    longint rise_ring;
    logic [31:0] data;
    logic [1:0] kind;
    int latency;

    // first reset, with a request that meets it
    ring.write(AddrThresholds, 32'h0022_0163);
    ring.read_check(AddrThresholds, 32'h0022_0163, "THRESHOLDS before core reset");
    fork
      begin
        core_pulse_at(reset_fall_row, rise_row);
        rise_ring = ring.cycle;
      end
      begin
        wait_row(reset_fall_row + 1);
        ring.expect_refused(KindRead, AddrId, 32'd0, "request during core reset");
      end
    join
    if (rise_row != early_sop_row - 2)
      fail($sformatf("rst_n rose in row %0d, expected %0d", rise_row, early_sop_row - 2));
    // the ring side sees the rise two ring edges later; send in the cycle after that
    while (ring.cycle < rise_ring + 1) ring.align();
    $display("INFO first ring access after core reset sent %0d ring cycles after the rise",
             ring.cycle + 1 - rise_ring);
    ring.transfer(4'd0, KindRead, AddrThresholds, 32'd0, kind, data, latency);
    if (kind != KindReply || data != ThresholdsReset)
      fail($sformatf("first ring access after core reset: kind %0d THRESHOLDS %08h", kind,
                     data));

    // the sop one cycle early must not arm the grid
    wait_row(early_sop_row + 40);
    ring.read_check(AddrStatus, 32'h0000_0002, "STATUS after a sop one cycle early", 32'h1F);
    ring.read_check(AddrDropCount, 32'd0, "DROP_COUNT after a sop one cycle early");
    ring.write(AddrThresholds, 32'h0022_0163);

    // second reset, with the first segment in the first cycle that the core accepts and a
    // request in the first ring cycle that the ring side takes
    core_pulse_at(second_fall_row, rise_row);
    rise_ring = ring.cycle;
    if (rise_row != second_first_row - 3)
      fail($sformatf("rst_n rose in row %0d, expected %0d", rise_row, second_first_row - 3));
    while (ring.cycle < rise_ring + 1) ring.align();
    ring.transfer(4'd0, KindRead, AddrThresholds, 32'd0, kind, data, latency);
    if (kind != KindReply || data != ThresholdsReset)
      fail($sformatf("request two ring edges after core reset: kind %0d THRESHOLDS %08h", kind,
                     data));
    quiet_outputs = 1'b0;
    wait_row(expected.size() - 10);
    ring.read_check(AddrDropCount, 32'd0, "DROP_COUNT after the second core reset");
    $display("INFO core reset stream: resets fell in rows %0d and %0d", reset_fall_row,
             second_fall_row);
  endtask

  // ------------------------------------------------------------------
  // drop flood

  // clk cycle of the first start in the last stream, which armed its grid
  task automatic stream_grid_cycle(output longint cycle);
    cycle = -1;
    foreach (rows[row])
      if (rows[row][114] && rows[row][113] && rows[row][112]) begin
        cycle = stream_cycle - stream_row + row;
        return;
      end
    fail($sformatf("%s has no start to arm the grid", case_name));
  endtask

  localparam int FloodFirstSlots = 8191;
  localparam int FloodSlots = 8200;

  longint flood_origin = -1;
  longint flood_slot = 0;

  // {sample_valid, sample_sop} of word j in slot k of the flood
  function automatic logic [1:0] flood_word(longint slot, int word);
    case (slot % 4)
      0: return {1'b1, word == 0 || word == 9};  // second start
      1: return {word != 7, word == 0};          // valid loss
      2: return {1'b1, word == 5};               // off-grid start
      default: return {word == 15, 1'b0};        // one word, no start
    endcase
  endfunction

  // Without an origin the first slot arms the grid. Every call goes on in the grid's phase
  // from the next boundary.
  task automatic flood_slots(input int count);
    @(posedge clk);
    #(InputHold);
    if (flood_origin < 0) flood_origin = clk_cycle;
    while ((clk_cycle - flood_origin) % 16 != 0) begin
      @(posedge clk);
      #(InputHold);
    end
    flood_slot = (clk_cycle - flood_origin) / 16;

    repeat (count) begin
      for (int word = 0; word < 16; word++) begin
        {sample_valid, sample_sop} = flood_word(flood_slot, word);
        @(posedge clk);
        #(InputHold);
      end
      flood_slot++;
    end
    sample_valid = 1'b0;
    sample_sop = 1'b0;

    // the last slot counts from T(k)+19
    idle_clk(20);
  endtask

  // Every slot of the flood has traffic and no good segment, so each one is dropped and
  // counted, and the decision ports stay idle. The first read lands on 16'h1fff, the
  // second past the carry into bit 13. The flood arms the grid itself, or with origin set
  // goes on in the slots of a grid that a stream armed in that clk cycle.
  task automatic drop_flood(input longint origin);
    flood_origin = origin;
    sample_data = '0;
    flood_slots(FloodFirstSlots);
    ring.read_check(AddrDropCount, 32'(FloodFirstSlots), "DROP_COUNT after the first flood");
    flood_slots(FloodSlots - FloodFirstSlots);
    ring.read_check(AddrDropCount, 32'(FloodSlots), "DROP_COUNT after the second flood");
    $display("INFO drop flood: %0d slots dropped, last one slot %0d of the grid", FloodSlots,
             flood_slot - 1);
  endtask

  // ------------------------------------------------------------------
  // ring checks without traffic

  task automatic reset_both_and_load();
    quiet_outputs = 1'b0;
    pulse_resets(1'b1, 1'b1);
    wait_ring_usable();
    ring.flush();
    wait_load_done();
    quiet_outputs = 1'b1;
  endtask

  task automatic check_reset_values();
    ring.read_check(AddrId, IdValue, "ID");
    ring.read_check(AddrControl, 32'd0, "CONTROL reset value");
    ring.read_check(AddrThresholds, ThresholdsReset, "THRESHOLDS reset value");
    ring.read_check(AddrStatus, 32'h0000_0002, "STATUS after reset");
    ring.read_check(AddrChangeSlot, 32'd0, "CHANGE_SLOT reset value");
    ring.read_check(AddrDropCount, 32'd0, "DROP_COUNT reset value");
    ring.read_check(AddrTableIndex, 32'd0, "TABLE_INDEX reset value");
    ring.read_check(AddrTableEntry, nominal_entry(0), "TABLE_ENTRY of index 0 after reset");
  endtask

  task automatic check_register_access();

    ring.write(AddrThresholds, 32'hFFFF_FFFF);
    ring.read_check(AddrThresholds, 32'h007F_7F7F, "THRESHOLDS unused bits");
    ring.write(AddrThresholds, 32'h0011_2233);
    ring.read_check(AddrThresholds, 32'h0011_2233, "THRESHOLDS");
    ring.write(AddrThresholds, ThresholdsReset);

    ring.write(AddrControl, 32'hFFFF_FFFD);
    ring.read_check(AddrControl, 32'd1, "CONTROL unused bits");
    ring.read_check(AddrStatus, 32'h0000_0003, "STATUS with adaptation on", 32'h1F);
    ring.write(AddrControl, 32'd0);
    ring.read_check(AddrStatus, 32'h0000_0002, "STATUS with adaptation off", 32'h1F);

    ring.write(AddrDropCount, 32'hFFFF_FFFF);
    ring.read_check(AddrDropCount, 32'd0, "DROP_COUNT after a write");

    ring.write(AddrTableIndex, 32'hFFFF_FFC5);
    ring.read_check(AddrTableIndex, 32'h0000_0005, "TABLE_INDEX unused bits");
    ring.write(AddrTableEntry, 32'hFFFF_FFFF);
    ring.read_check(AddrTableEntry, 32'h0FFF_FFFF, "TABLE_ENTRY unused bits");
    ring.write(AddrTableEntry, 32'h0123_4567);
    ring.read_check(AddrTableEntry, 32'h0123_4567, "TABLE_ENTRY");
    ring.write(AddrTableEntry, nominal_entry(5));

    // refused requests
    ring.expect_refused(KindWrite, AddrId, 32'h1234_5678, "write of ID");
    ring.expect_refused(KindWrite, AddrStatus, 32'hFFFF_FFFF, "write of STATUS");
    ring.expect_refused(KindWrite, AddrChangeSlot, 32'hFFFF_FFFF, "write of CHANGE_SLOT");
    ring.expect_refused(KindRead, 8'h08, 32'd0, "read of 08");
    ring.expect_refused(KindRead, 8'h80, 32'd0, "read of 80");
    ring.expect_refused(KindWrite, 8'hFF, 32'd1, "write of FF");
    ring.read_check(AddrId, IdValue, "ID after a refused write");

    // table writes are refused while adaptation is on
    ring.write(AddrControl, 32'd1);
    ring.write(AddrTableIndex, 32'd9);
    ring.expect_refused(KindWrite, AddrTableEntry, 32'h0555_5555, "TABLE_ENTRY write, adapt 1");
    ring.read_check(AddrTableEntry, nominal_entry(9), "TABLE_ENTRY after a refused write");
    ring.write(AddrControl, 32'd0);
    ring.read_check(AddrStatus, 32'h0000_0002, "STATUS after adaptation off", 32'h1F);
    ring.write(AddrTableIndex, 32'd0);
  endtask

  // A packet that passes leaves two ring cycles after it entered, requests with hop less one.
  task automatic check_passing(input logic [45:0] packets[$], input longint sent[$]);
    logic [45:0] packet;
    logic [45:0] wanted;
    longint at;
    bit got;
    foreach (packets[i]) begin
      ring.wait_packet(sent[i] + 3, got);
      if (!got) fail($sformatf("passing packet %s did not leave", ring.show(packets[i])));
      ring.pop(packet, at);
      wanted = packets[i];
      if (wanted[41:40] < KindReply) wanted[45:42] = wanted[45:42] - 4'd1;
      if (packet != wanted || at != sent[i] + 2)
        fail($sformatf("packet %s entered in ring cycle %0d left as %s in cycle %0d",
                       ring.show(packets[i]), sent[i], ring.show(packet), at));
    end
  endtask

  task automatic check_hops();
    logic [45:0] packets[$];
    longint sent[$];
    longint at;
    packets = '{{4'd3, KindWrite, AddrThresholds, 32'h0012_3456},
                {4'd1, KindRead, AddrId, 32'd0},
                {4'd0, KindReply, AddrStatus, 32'hDEAD_BEEF},
                {4'd5, KindError, AddrTableEntry, 32'd0},
                {4'd15, KindWrite, AddrTableEntry, 32'h0FFF_FFFF},
                {4'd2, KindWrite, AddrControl, 32'd1}};

    // one at a time, then back to back
    foreach (packets[i]) begin
      logic [45:0] single[$];
      longint single_sent[$];
      ring.send(packets[i], at);
      single.push_back(packets[i]);
      single_sent.push_back(at);
      check_passing(single, single_sent);
    end
    foreach (packets[i]) begin
      ring.put(1'b1, packets[i], at);
      sent.push_back(at);
    end
    ring.put(1'b0, '0, at);
    check_passing(packets, sent);
    ring.idle(20);
    ring.expect_quiet("after passing packets");
    ring.read_check(AddrThresholds, ThresholdsReset, "THRESHOLDS after passing requests");
    ring.read_check(AddrControl, 32'd0, "CONTROL after passing requests");
    ring.read_check(AddrTableEntry, nominal_entry(0), "TABLE_ENTRY after passing requests");
  endtask

  // A request to a node whose transfer is open is discarded without a reply.
  task automatic check_second_request();
    logic [45:0] packet;
    longint first;
    longint at;
    bit got;
    for (int gap = 1; gap <= 2; gap++) begin
      ring.put(1'b1, {4'd0, KindRead, AddrThresholds, 32'd0}, first);
      if (gap == 2) ring.put(1'b0, '0, at);
      ring.put(1'b1, {4'd0, KindWrite, AddrTableIndex, 32'h2A}, at);
      ring.put(1'b0, '0, at);
      ring.wait_packet(first + ring.timeout_cycles, got);
      if (!got) fail("no reply to the first of two requests");
      ring.pop(packet, at);
      if (packet != {4'd0, KindReply, AddrThresholds, ThresholdsReset})
        fail($sformatf("first of two requests got %s", ring.show(packet)));
      ring.idle(40);
      ring.expect_quiet("after a request sent to an open transfer");
      ring.read_check(AddrTableIndex, 32'd0, "TABLE_INDEX after a discarded write");
    end
  endtask

  // A reply that meets passing packets waits until the first free cycle.
  task automatic check_reply_waits();
    logic [45:0] packets[$];
    longint sent[$];
    logic [45:0] packet;
    longint first;
    longint at;
    int burst;
    bit got;
    for (int i = 0; i < 3; i++) ring.read_check(AddrThresholds, ThresholdsReset, "THRESHOLDS");
    burst = ring.latency_max + 3;
    ring.put(1'b1, {4'd0, KindRead, AddrThresholds, 32'd0}, first);
    for (int i = 0; i < burst; i++) begin
      packet = (i % 2 == 0) ? {4'd2, KindRead, 8'(i), 32'(i)}
                            : {4'(i), KindReply, 8'(i), 32'hC0DE_0000 + 32'(i)};
      ring.put(1'b1, packet, at);
      packets.push_back(packet);
      sent.push_back(at);
    end
    ring.put(1'b0, '0, at);
    check_passing(packets, sent);
    ring.wait_packet(sent[burst - 1] + 20, got);
    if (!got) fail("reply lost behind passing packets");
    ring.pop(packet, at);
    if (packet != {4'd0, KindReply, AddrThresholds, ThresholdsReset})
      fail($sformatf("reply behind passing packets is %s", ring.show(packet)));
    if (at != sent[burst - 1] + 3)
      fail($sformatf("reply left in ring cycle %0d, first free cycle %0d", at,
                     sent[burst - 1] + 3));
    $display("INFO reply waited behind %0d passing packets, transfer latency %0d to %0d",
             burst, ring.latency_min, ring.latency_max);
  endtask

  // A request that the node addresses in the first ring edge after rst_n falls is taken,
  // because the ring side sees the core reset through a two-flop synchronizer, from the
  // second edge after the fall. The open transfer then turns into an error reply, which
  // leaves five ring cycles after the request entered. The fall is placed early and late in
  // the ring cycle before that edge.
  task automatic check_request_at_core_reset();
    real fall_after_edge[2] = '{0.5, 16.0};
    logic [45:0] reply;
    longint sent;
    longint at;
    real fall;
    bit got;

    foreach (fall_after_edge[i]) begin
      ring.expect_quiet("before a request at the core reset");
      ring.put(1'b1, {4'd0, KindRead, AddrId, 32'd0}, sent);
      ring.put(1'b0, '0, at);
      #(fall_after_edge[i]);
      rst_n = 1'b0;
      fall = $realtime;

      ring.wait_packet(sent + 10, got);
      if (!got) fail("no reply to a request addressed right after the fall of rst_n");
      ring.pop(reply, at);
      if (reply != {4'd0, KindError, AddrId, 32'd0} || at != sent + 5)
        fail($sformatf("request addressed just after rst_n fell: %s in ring cycle %0d, expected an error reply in cycle %0d",
                       ring.show(reply), at, sent + 5));

      if ($realtime < fall + ResetNs) #(fall + ResetNs - $realtime);
      rst_n = 1'b1;
      wait_ring_usable();
      wait_load_done();
    end
  endtask

  // Requests that reach the core right after a core reset wait for the table load.
  task automatic check_access_after_core_reset();
    logic [31:0] index;
    logic [31:0] entry;
    logic [31:0] status;
    logic [31:0] marked;

    marked = 32'h0155_0ABC;
    ring.table_write(0, marked);
    ring.table_write(63, marked);

    // read
    pulse_resets(1'b1, 1'b0);
    wait_ring_usable();
    ring.read(AddrTableEntry, entry);
    ring.read(AddrTableIndex, index);
    if (index != 32'd0 && index != 32'd63)
      fail($sformatf("TABLE_INDEX reads %08h after core reset", index));
    if (entry != nominal_entry(int'(index)))
      fail($sformatf("table read right after core reset gives %07h for index %0d", entry,
                     index));
    $display("INFO table read right after core reset used index %0d", index);
    ring.table_read(63 - int'(index), entry);
    if (entry != nominal_entry(63 - int'(index)))
      fail("table load did not restore an entry written before core reset");
    ring.write(AddrTableIndex, 32'd63);

    // write
    pulse_resets(1'b1, 1'b0);
    wait_ring_usable();
    ring.write(AddrTableEntry, 32'h0A5A_5A5A);
    ring.read(AddrTableIndex, index);
    ring.read_check(AddrTableEntry, 32'h0A5A_5A5A, "table write right after core reset");
    ring.write(AddrTableEntry, nominal_entry(int'(index)));

    // adaptation enable
    pulse_resets(1'b1, 1'b0);
    wait_ring_usable();
    ring.write(AddrControl, 32'd1);
    ring.read(AddrStatus, status);
    if (status[1:0] != 2'b11)
      fail($sformatf("STATUS %08h after adaptation enable in the table load", status));
    ring.read_check(AddrControl, 32'd1, "CONTROL after enable in the table load");
    ring.write(AddrControl, 32'd0);
  endtask

  // ------------------------------------------------------------------
  // both resets after scrambled traffic and ring activity

  bit scramble_stop = 1'b0;

  // Random traffic until scramble_stop; it never drives after the flag is seen.
  task automatic scramble_traffic();
    int remaining;
    remaining = 0;
    while (1) begin
      @(posedge clk);
      #(InputHold);
      if (scramble_stop) break;
      for (int i = 0; i < 4; i++) sample_data[28 * i +: 28] = 28'(next_random());
      if (remaining > 0) begin
        sample_valid = random_below(64) != 0;
        sample_sop = random_below(128) == 0;
        remaining--;
      end else begin
        case (random_below(10))
          0, 1: begin
            sample_valid = 1'b0;
            sample_sop = 1'b0;
          end
          2: begin
            sample_valid = 1'b1;
            sample_sop = 1'b0;
          end
          default: begin
            sample_valid = 1'b1;
            sample_sop = 1'b1;
            remaining = 15;
          end
        endcase
      end
    end
  endtask

  task automatic scramble_ring();
    logic [1:0] kind;
    logic [31:0] data;
    logic [7:0] addr;
    int latency;
    while (!scramble_stop) begin
      case (random_below(8))
        0: begin
          addr = AddrThresholds;
          data = next_random();
          kind = KindWrite;
        end
        1: begin
          addr = AddrControl;
          data = (random_below(4) == 0) ? 32'd3 : 32'(random_below(2));
          kind = KindWrite;
        end
        2: begin
          addr = AddrTableIndex;
          data = next_random();
          kind = KindWrite;
        end
        3: begin
          addr = AddrTableEntry;
          data = next_random();
          kind = KindWrite;
        end
        4: begin
          addr = AddrDropCount;
          data = 32'd0;
          kind = KindWrite;
        end
        5: begin
          addr = 8'(8 + random_below(248));
          data = 32'd0;
          kind = KindRead;
        end
        default: begin
          addr = 8'(random_below(8));
          data = 32'd0;
          kind = KindRead;
        end
      endcase
      ring.transfer(4'd0, kind, addr, data, kind, data, latency);
      if (addr >= 8'h08 && kind != KindError) fail($sformatf("address %02h answered", addr));
      if (addr < 8'h07 && kind != KindReply) fail($sformatf("address %02h refused", addr));
      if (addr == AddrId && data != IdValue) fail("ID changed");
    end
  endtask

  task automatic scramble_and_reset();
    longint fell;
    longint at;
    logic [45:0] packet;

    // Two entries are written first, because the random requests may write none and the
    // table load after the resets must have something to restore.
    ring.table_write(0, 32'h0155_0ABC);
    ring.table_write(63, 32'h0155_0ABC);

    quiet_outputs = 1'b0;
    scramble_stop = 1'b0;
    fork
      scramble_traffic();
      scramble_ring();
      begin
        idle_clk(1200);
        scramble_stop = 1'b1;
      end
    join

    // both resets with traffic running and a transfer open
    scramble_stop = 1'b0;
    fork
      scramble_traffic();
      begin
        idle_clk(100);
        ring.expect_quiet("before the transfer cut by reset");
        ring.send({4'd0, KindWrite, AddrTableIndex, 32'h15}, at);
        ring.idle(random_below(3));
        fell = ring.cycle;
        pulse_resets_with_checks();
        scramble_stop = 1'b1;
      end
    join_any
    while (ring.pending()) begin
      ring.pop(packet, at);
      if (at > fell) fail($sformatf("packet %s left in ring cycle %0d after ring reset",
                                    ring.show(packet), at));
    end
  endtask

  // Resets both domains at the minimum length; the decision and ring outputs must go idle
  // from the first edge of each clock after the fall and stay so.
  task automatic pulse_resets_with_checks();
    real offset;
    align_for_pulse(offset);
    #(offset);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        @(posedge clk);
        #(InputHold / 2.0);
        quiet_outputs = 1'b1;
      end
      begin
        @(posedge ring_clk);
        #(InputHold / 2.0);
        ring_quiet = 1'b1;
      end
    join_none
    #(ResetNs);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_release_cycle = ring.cycle;
    ring_quiet = 1'b0;
    sample_valid = 1'b0;
    sample_sop = 1'b0;
    sample_data = '0;
  endtask

  // ------------------------------------------------------------------
  // test mode, with the resets straight from their pins

  // ring_rst_n falls just after a ring edge and rises 83 ns later, in the ring cycle of the
  // fourth put. The packet of that put reaches the node at the first edge after the rise,
  // where the node's synchronizer would still hold it in reset.
  task automatic ring_pulse_with_packet(input logic [45:0] packet, output longint sent);
    ring.expect_quiet("before a ring reset in test mode");
    ring.align();
    ring_rst_n = 1'b0;
    fork
      begin
        @(posedge ring_clk);
        #(InputHold);
        ring_quiet = 1'b1;
      end
    join_none
    ring.idle(3);
    ring.put(1'b1, packet, sent);
    #(3.0);
    ring_quiet = 1'b0;
    ring_rst_n = 1'b1;
    ring_release_cycle = ring.cycle;
  endtask

  task automatic check_test_mode_ring();
    logic [45:0] packet;
    logic [45:0] reply;
    logic [45:0] single[$];
    longint single_sent[$];
    longint sent;
    longint at;
    bit got;

    // passing packet in the cycle of the ring reset's rise
    packet = {4'd3, KindWrite, AddrThresholds, 32'h0012_3456};
    ring_pulse_with_packet(packet, sent);
    ring.put(1'b0, '0, at);
    single.push_back(packet);
    single_sent.push_back(sent);
    check_passing(single, single_sent);
    ring.idle(20);
    ring.expect_quiet("after a packet passed in the ring reset's last cycle");
    ring.read_check(AddrThresholds, ThresholdsReset, "THRESHOLDS after a passing write");

    // request in the cycle of the ring reset's rise
    packet = {4'd0, KindRead, AddrId, 32'd0};
    ring_pulse_with_packet(packet, sent);
    ring.put(1'b0, '0, at);
    ring.wait_packet(sent + ring.timeout_cycles, got);
    if (!got) fail("test mode: request in the ring cycle in which ring_rst_n rose got no reply");
    ring.pop(reply, at);
    if (reply != {4'd0, KindReply, AddrId, IdValue})
      fail($sformatf("test mode: request in the ring reset's last cycle got %s",
                     ring.show(reply)));

    // The request reaches the node while rst_n is low and is acted on at the first ring edge
    // after the rise. Through the synchronizer it would meet a core in reset and be refused.
    ring.write(AddrThresholds, 32'h0022_0163);
    ring.expect_quiet("before a core reset in test mode");
    ring.align();
    rst_n = 1'b0;
    ring.idle(3);
    ring.put(1'b1, {4'd0, KindRead, AddrThresholds, 32'd0}, sent);
    ring.put(1'b0, '0, at);
    #(5.0);
    rst_n = 1'b1;
    ring.wait_packet(sent + ring.timeout_cycles, got);
    if (!got) fail("test mode: request at the rise of rst_n got no reply");
    ring.pop(reply, at);
    if (reply != {4'd0, KindReply, AddrThresholds, ThresholdsReset})
      fail($sformatf("test mode: request acted on in the first ring edge after rst_n rose got %s",
                     ring.show(reply)));
    wait_load_done();
    ring.read_check(AddrStatus, 32'h0000_0002, "STATUS after the core reset in test mode",
                    32'h1F);
  endtask

  // With the core reset straight from rst_n, the first edge after the rise samples the ports
  // out of reset, so a sop in the clk cycle of the rise arms the grid and one a cycle earlier
  // meets the reset.
  task automatic check_test_mode_core_reset();
    logic [31:0] status;
    real offset;
    int edges;
    for (int lead = 1; lead >= 0; lead--) begin
      align_for_pulse(offset);
      edges = int'($floor((offset + ResetNs) / period_ns));
      fork
        begin
          #(offset);
          rst_n = 1'b0;
          #(ResetNs);
          rst_n = 1'b1;
        end
        begin
          repeat (edges - lead) @(posedge clk);
          #(InputHold);
          sample_valid = 1'b1;
          sample_sop = 1'b1;
          @(posedge clk);
          #(InputHold);
          sample_valid = 1'b0;
          sample_sop = 1'b0;
        end
      join
      wait_ring_usable();
      ring.read(AddrStatus, status);
      $display("INFO test mode: sop %0d clk cycles before the one in which rst_n rose, STATUS %08h",
               lead, status);
      if (status[2] != (lead == 0))
        fail($sformatf("test mode: STATUS %08h after a sop %0d clk cycles before the rise of rst_n, armed should read %0d",
                       status, lead, lead == 0));
      wait_load_done();
    end
  endtask

  // ------------------------------------------------------------------
  // figures of the workload

  task automatic report_figures();
    int first_valid;
    int last_valid;
    int beats;
    int sops[$];
    int starts[$];
    int latency_min;
    int latency_max;
    first_valid = -1;
    last_valid = -1;
    beats = 0;
    foreach (seen[row]) begin
      if (seen[row][29]) begin
        if (first_valid < 0) first_valid = row;
        last_valid = row;
        beats++;
      end
      if (seen[row][28]) starts.push_back(row);
    end
    foreach (rows[row]) if (rows[row][114] && rows[row][113] && rows[row][112]) sops.push_back(row);
    if (beats == 0) fail("workload gave no decisions");
    if (sops.size() != starts.size())
      fail($sformatf("workload: %0d segments sent, %0d left", sops.size(), starts.size()));
    latency_min = 1 << 30;
    latency_max = 0;
    foreach (sops[i]) begin
      int latency;
      latency = starts[i] - sops[i];
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
    end
    $display("FIGURE decisions_per_cycle %0.3f", 14.0 * beats / (last_valid - first_valid + 1));
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    if (latency_max > LatencyLimit)
      fail($sformatf("latency %0d cycles is above %0d", latency_max, LatencyLimit));
    if (latency_max != latency_min)
      fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
  endtask

  // ------------------------------------------------------------------
  // runs

  typedef struct {
    int    action;
    string name;
    int    first_row;
    int    side;
  } step_t;

  localparam int StepReset = 0;
  localparam int StepCase = 1;
  localparam int StepOwn = 2;
  localparam int StepRegisters = 3;
  localparam int StepHops = 4;
  localparam int StepSecondRequest = 5;
  localparam int StepReplyWaits = 6;
  localparam int StepAfterCoreReset = 7;
  localparam int StepScramble = 8;
  localparam int StepRequestAtReset = 9;
  localparam int StepTestMode = 10;
  localparam int StepTestModeRing = 11;
  localparam int StepTestModeCore = 12;
  localparam int StepFlood = 13;
  localparam int StepReadback = 14;
  localparam int StepFloodReadback = 15;
  localparam int StepReadbackWritten = 16;

  function automatic void plan(string run, ref step_t steps[$]);
    steps.delete();
    case (run)
      "workload": begin
        steps.push_back('{StepCase, "workload", 0, SideFigures});
        steps.push_back('{StepReadback, "", 0, SideNone});
      end
      // The table after case framing is read back in both_resets, which plays the same
      // rows after scrambled table writes and both resets.
      "framing": begin
        steps.push_back('{StepCase, "framing", 0, SideNone});
        steps.push_back('{StepCase, "rearm", 0, SideRearm});
        steps.push_back('{StepReadback, "", 0, SideNone});
      end
      "drop_flood": begin
        steps.push_back('{StepReset, "", 0, SideNone});
        steps.push_back('{StepFlood, "", 0, SideNone});
      end
      "settings": begin
        steps.push_back('{StepCase, "settings", 0, SideNone});
        steps.push_back('{StepReadback, "", 0, SideNone});
      end
      "grid_edges": begin
        steps.push_back('{StepCase, "grid_edges", 0, SideNone});
        steps.push_back('{StepReadback, "", 0, SideNone});
        steps.push_back('{StepReset, "", 0, SideNone});
        steps.push_back('{StepOwn, "re-arm sweep", 0, SideRearmSweep});
        steps.push_back('{StepCase, "drain_write", 0, SideNone});
        steps.push_back('{StepReadbackWritten, "", 0, SideNone});
      end
      // only with the bound checks, which deposit +drop_start into the drop counter
      "drop_count": begin
        steps.push_back('{StepReset, "", 0, SideNone});
        steps.push_back('{StepOwn, "re-arm sweep", 0, SideRearmSweep});
      end
      // The core reset stream writes no entry, and case reset checks the table load.
      "core_reset": begin
        steps.push_back('{StepReset, "", 0, SideNone});
        steps.push_back('{StepOwn, "core reset stream", 0, SideCoreReset});
        steps.push_back('{StepCase, "reset", 0, SideNone});
        steps.push_back('{StepReadback, "", 0, SideNone});
      end
      // The drop flood goes on in the grid of the stream, with the ring free for the readback.
      "ring_reset": begin
        steps.push_back('{StepReset, "", 0, SideNone});
        steps.push_back('{StepOwn, "ring reset stream", 0, SideRingReset});
        steps.push_back('{StepFloodReadback, "", 0, SideNone});
      end
      "both_resets": begin
        steps.push_back('{StepReset, "", 0, SideNone});
        steps.push_back('{StepScramble, "", 0, SideNone});
        steps.push_back('{StepCase, "framing", FirstCoreRow - 1, SideNone});
        steps.push_back('{StepReadback, "", 0, SideNone});
      end
      "ring": begin
        steps.push_back('{StepReset, "", 0, SideNone});
        steps.push_back('{StepRegisters, "", 0, SideNone});
        steps.push_back('{StepHops, "", 0, SideNone});
        steps.push_back('{StepSecondRequest, "", 0, SideNone});
        steps.push_back('{StepReplyWaits, "", 0, SideNone});
        steps.push_back('{StepRequestAtReset, "", 0, SideNone});
        steps.push_back('{StepAfterCoreReset, "", 0, SideNone});
        steps.push_back('{StepCase, "table", 0, SideTable});
        steps.push_back('{StepReadback, "", 0, SideNone});
      end
      "test_mode": begin
        steps.push_back('{StepTestMode, "", 0, SideNone});
        steps.push_back('{StepReset, "", 0, SideNone});
        steps.push_back('{StepTestModeRing, "", 0, SideNone});
      end
      "test_mode_core_reset": begin
        steps.push_back('{StepTestMode, "", 0, SideNone});
        steps.push_back('{StepReset, "", 0, SideNone});
        steps.push_back('{StepTestModeCore, "", 0, SideNone});
      end
      "extremes": begin
        steps.push_back('{StepCase, "extremes", 0, SideNone});
        steps.push_back('{StepReadback, "", 0, SideNone});
      end
      // Only the written entries are read after start_state, because case ties writes more
      // in the same way and has the whole table read back.
      "start_state": begin
        steps.push_back('{StepCase, "start_state", 0, SideNone});
        steps.push_back('{StepReadbackWritten, "", 0, SideNone});
        steps.push_back('{StepCase, "ties", 0, SideNone});
        steps.push_back('{StepReadback, "", 0, SideNone});
      end
      default: steps.push_back('{-1, run, 0, SideNone});
    endcase
  endfunction

  step_t steps[$];
  longint grid_cycle;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.054;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 1;
    ring.error_limit = error_limit;
    if ($value$plusargs("seed=%d", seed)) random_state = seed * 32'h9E37_79B9 + 1;
    if (!$value$plusargs("drop_start=%d", drop_base)) drop_base = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("INFO run %s, clk period %0.3f ns, seed %0d", test, period_ns, seed);
    plan(test, steps);
    foreach (steps[i]) begin
      case (steps[i].action)
        StepReset: reset_both_and_load();
        StepCase, StepOwn:
          play(steps[i].name, steps[i].first_row, steps[i].side, steps[i].action == StepOwn);
        StepRegisters: begin
          check_reset_values();
          check_register_access();
        end
        StepHops: check_hops();
        StepSecondRequest: check_second_request();
        StepReplyWaits: check_reply_waits();
        StepRequestAtReset: check_request_at_core_reset();
        StepAfterCoreReset: check_access_after_core_reset();
        StepScramble: scramble_and_reset();
        StepTestMode: test_mode = 1'b1;
        StepTestModeRing: check_test_mode_ring();
        StepTestModeCore: check_test_mode_core_reset();
        StepFlood: drop_flood(-1);
        StepReadback: check_table(case_name, 1'b0);
        StepReadbackWritten: check_table(case_name, 1'b1);
        StepFloodReadback: begin
          stream_grid_cycle(grid_cycle);
          fork
            drop_flood(grid_cycle);
            check_table(case_name, 1'b0);
          join
        end
        default: fail($sformatf("unknown run %s", steps[i].name));
      endcase
    end
    if (notes != 0) $display("INFO %0d notes on the case files", notes);
    if (errors + ring.errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test, errors + ring.errors);
      $fatal(1, "%0d errors", errors + ring.errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
