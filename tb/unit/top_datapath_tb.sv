// Unit testbench of the top's grid, buffers and adaptation, around a behavioural tile
module top_datapath_tb;
  import mlse_pkg::*;

  parameter int DEPTH = SURVIVOR_DEPTH;
  parameter int SEED = 1;

  localparam int LAT = LATENCY - SURVIVOR_DEPTH + DEPTH;
  localparam int FRAME_START = (13 + 16 + DEPTH) % 4;
  localparam int CYCLES = 4200;
  localparam int RESET_END = 5;
  localparam int MAX_SLOTS = 400;
  localparam int DROP_PRESET_CYCLE = 1000;

  typedef enum int {GOOD, LOSS, SECOND, NOSOP, IDLE, LOSS_FIRST} slot_kind_t;

  // clock and cycle count
  logic clk = 1'b0;
  int   cycle = -1;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // design under test
  logic                   rst_n;
  logic [WORD_BITS-1:0]   sample_data;
  logic                   sample_valid;
  logic                   sample_sop;
  logic                   rearm;
  logic                   drop_clear;
  logic                   adapt_enable;
  logic                   table_request;
  logic                   table_write;
  logic [5:0]             table_index;
  logic [TABLE_BITS-1:0]  table_write_data;
  logic [TILES-1:0][31:0] tile_word;
  logic [TILES-1:0]       tile_word_valid;
  logic [TILES-1:0]       tile_report_valid;
  logic [TILES-1:0][5:0]  tile_report_index;
  logic [TILES-1:0][SAMPLE_BITS-1:0] tile_report_sample;

  logic [WORD_BITS-1:0]   port_data;
  logic                   port_valid;
  logic [3:0]             phase;
  logic [15:0]            slot;
  logic                   live;
  logic                   arm_event;
  logic                   armed;
  logic                   draining;
  logic                   slot_boundary;
  logic [ENGINES-1:0]     kept;
  logic [15:0]            drop_count;
  logic [WORD_BITS-1:0]   feed_data;
  logic [ENGINES-1:0]     feed_start;
  logic [ENGINES-1:0]     feed_load;
  logic [ENGINES-1:0]     feed_keep;
  logic [ENGINES-1:0]     feed_mark;
  logic                   report_valid;
  logic [5:0]             report_index;
  logic [SAMPLE_BITS-1:0] report_sample;
  logic [27:0]            decision_data;
  logic                   decision_valid;
  logic                   decision_sop;
  logic                   table_done;
  logic [TABLE_BITS-1:0]  table_read_data;
  logic                   load_done;
  logic                   tbl_write;
  logic [5:0]             tbl_index;
  logic [ENTRY_BITS-1:0]  tbl_entry;

  mlse_grid u_grid (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_data   (sample_data),
    .sample_valid  (sample_valid),
    .sample_sop    (sample_sop),
    .rearm         (rearm),
    .drop_clear    (drop_clear),
    .port_data     (port_data),
    .port_valid    (port_valid),
    .phase         (phase),
    .slot          (slot),
    .live          (live),
    .arm_event     (arm_event),
    .armed         (armed),
    .draining      (draining),
    .slot_boundary (slot_boundary),
    .kept          (kept),
    .drop_count    (drop_count)
  );

  mlse_input_buffer u_input_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .phase      (phase),
    .slot       (slot[4:0]),
    .live       (live),
    .arm_event  (arm_event),
    .port_valid (port_valid),
    .port_data  (port_data),
    .kept       (kept),
    .feed_data  (feed_data),
    .feed_start (feed_start),
    .feed_load  (feed_load),
    .feed_keep  (feed_keep),
    .feed_mark  (feed_mark)
  );

  mlse_output_buffer #(
    .DEPTH (DEPTH)
  ) u_output_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .phase              (phase),
    .slot               (slot[4:0]),
    .arm_event          (arm_event),
    .tile_word          (tile_word),
    .tile_word_valid    (tile_word_valid),
    .tile_report_valid  (tile_report_valid),
    .tile_report_index  (tile_report_index),
    .tile_report_sample (tile_report_sample),
    .report_valid       (report_valid),
    .report_index       (report_index),
    .report_sample      (report_sample),
    .decision_data      (decision_data),
    .decision_valid     (decision_valid),
    .decision_sop       (decision_sop)
  );

  mlse_adaptation #(
    .DEPTH (DEPTH)
  ) u_adaptation (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .phase            (phase[1:0]),
    .report_valid     (report_valid),
    .report_index     (report_index),
    .report_sample    (report_sample),
    .adapt_enable     (adapt_enable),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data),
    .load_done        (load_done),
    .tbl_write        (tbl_write),
    .tbl_index        (tbl_index),
    .tbl_entry        (tbl_entry)
  );

  // schedule of slots
  int         slot_count;
  int         slot_epoch [MAX_SLOTS];
  int         slot_number [MAX_SLOTS];
  int         slot_start [MAX_SLOTS];
  slot_kind_t slot_kind [MAX_SLOTS];
  bit         slot_drained [MAX_SLOTS];
  bit         slot_kept [MAX_SLOTS];
  bit         slot_counted [MAX_SLOTS];
  int         slot_cut [MAX_SLOTS];
  logic [WORD_BITS-1:0] slot_words [MAX_SLOTS][16];
  logic [31:0] slot_decisions [MAX_SLOTS][PAYLOAD_WORDS];

  int epoch_start [3];
  int epoch_live_end [3];
  int epoch_drain_start [3];

  // port stream and expected events, per cycle
  bit                   in_valid [CYCLES];
  bit                   in_sop [CYCLES];
  logic [WORD_BITS-1:0] in_data [CYCLES];
  bit                   in_rearm [CYCLES];
  bit                   in_clear [CYCLES];
  bit                   in_enable [CYCLES];
  int                   word_tile [CYCLES];
  logic [31:0]          word_value [CYCLES];
  int                   report_tile [CYCLES];
  logic [5:0]           report_index_at [CYCLES];
  logic [6:0]           report_sample_at [CYCLES];
  bit                   bad_report_at [CYCLES];

  logic [ENGINES-1:0]   expect_start [CYCLES];
  logic [ENGINES-1:0]   expect_load [CYCLES];
  logic [ENGINES-1:0]   expect_keep [CYCLES];
  logic [ENGINES-1:0]   expect_mark [CYCLES];
  bit                   expect_feed_known [CYCLES];
  logic [WORD_BITS-1:0] expect_feed [CYCLES];
  bit                   expect_read [CYCLES];
  bit                   expect_valid [CYCLES];
  bit                   expect_sop [CYCLES];
  logic [27:0]          expect_data [CYCLES];
  int                   expect_drops [CYCLES];
  bit                   expect_drop_event [CYCLES];

  int errors = 0;
  int checks = 0;

  // schedule at the tile edges
  function automatic int load_offset(input int j);
    if (j <= 13) begin
      return 16 * (j - 1) + j + 4;
    end
    return (j == 14) ? 226 : 243;
  endfunction

  function automatic int mark_symbol(input int k, input int i);
    return 16 + 64 * i + 4 * ((k / 4) % 4);
  endfunction

  function automatic int word_east_edge(input int w);
    return 44 + DEPTH + 16 * w + word_wait(w);
  endfunction

  function automatic logic [ENTRY_BITS-1:0] convert(input logic [27:0] value);
    int var_q;
    int shift;
    int mantissa;
    int bias;
    logic [7:0] mean;
    var_q = int'(value[13:0]);
    shift = 0;
    mantissa = 0;
    if (var_q >= 64) begin
      for (int q = 6; q <= 13; q++) begin
        if (var_q >= (1 << q)) begin
          shift = q - 6;
          mantissa = (var_q >> (q - 2)) & 3;
        end
      end
    end
    bias = (11 * (4 * shift + mantissa)) / 64;
    mean = value[27:20];
    return {mean, 3'(shift), 7'(bias)};
  endfunction

  function automatic logic [27:0] nominal(input int index);
    int level;
    level = -48 + 32 * ((index >> 2) & 3);
    return {14'(level * 64), 14'd1024};
  endfunction

  function automatic logic [27:0] adapt(input logic [27:0] value, input logic [6:0] sample);
    int mean_q;
    int var_q;
    int y;
    int e;
    int mean_new;
    int var_new;
    mean_q = int'(signed'(value[27:14]));
    var_q = int'(value[13:0]);
    y = int'(signed'(sample));
    e = y - (mean_q >>> 6);
    mean_new = mean_q + ((64 * y - mean_q) >>> 6);
    var_new = var_q + ((64 * e * e - var_q) >>> 6);
    if (var_new > 16383) begin
      var_new = 16383;
    end
    return {14'(mean_new), 14'(var_new)};
  endfunction

  // phase of a cycle from the schedule: free-running from the last arming
  function automatic int phase_at(input int c);
    int p;
    p = -1;
    for (int a = 0; a < 3; a++) begin
      if (epoch_start[a] >= 0 && c > epoch_start[a]) begin
        p = (c - epoch_start[a] - 1) % 16;
      end
    end
    return p;
  endfunction

  function automatic int epoch_of(input int c);
    int found;
    found = -1;
    for (int a = 0; a < 3; a++) begin
      if (epoch_start[a] >= 0 && c > epoch_start[a]) begin
        found = a;
      end
    end
    return found;
  endfunction

  // slot generation
  function automatic slot_kind_t random_kind();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 64) return GOOD;
    if (pick < 70) return LOSS;
    if (pick < 76) return SECOND;
    if (pick < 82) return NOSOP;
    if (pick < 92) return IDLE;
    return LOSS_FIRST;
  endfunction

  task automatic add_slot(input int epoch, input int k, input int start, input slot_kind_t kind, input bit drained);
    int n;
    int bad_word;
    bit traffic;
    bit flag;
    n = slot_count;
    slot_count++;
    slot_epoch[n] = epoch;
    slot_number[n] = k;
    slot_start[n] = start;
    slot_kind[n] = kind;
    slot_drained[n] = drained;
    slot_cut[n] = CYCLES;
    bad_word = $urandom_range(1, 15);
    traffic = 1'b0;
    flag = 1'b1;
    for (int j = 0; j < 16; j++) begin
      bit v;
      bit s;
      slot_words[n][j] = {$urandom, $urandom, $urandom, $urandom};
      v = kind != IDLE;
      s = j == 0;
      if (kind == LOSS && j == bad_word) v = 1'b0;
      if (kind == SECOND && j == bad_word) s = 1'b1;
      if (kind == NOSOP && j == 0) s = 1'b0;
      if (kind == LOSS_FIRST && j == 0) v = 1'b0;
      if (kind == IDLE) s = 1'b0;
      if (start + j < CYCLES) begin
        in_valid[start + j] = v;
        in_sop[start + j] = s;
        in_data[start + j] = slot_words[n][j];
      end
      traffic = traffic || v;
      if (j == 0) flag = v && s;
      else flag = flag && v && !s;
    end
    slot_kept[n] = flag && !drained;
    slot_counted[n] = !slot_kept[n] && traffic;
    for (int w = 0; w < PAYLOAD_WORDS; w++) begin
      slot_decisions[n][w] = $urandom;
    end
  endtask

  // expected events of one slot
  task automatic expect_slot(input int n);
    int t;
    int k;
    int e;
    int tile;
    logic [447:0] payload;
    t = slot_start[n];
    k = slot_number[n];
    e = k % 16;
    tile = e / 2;
    expect_start[t + 4][e] = 1'b1;
    if (slot_kept[n]) begin
      expect_feed_known[t + 4] = 1'b1;
      expect_feed[t + 4] = slot_words[n][0];
    end
    for (int j = 1; j < 16; j++) begin
      if (t + load_offset(j) < slot_cut[n] && t + load_offset(j) < CYCLES) begin
        expect_load[t + load_offset(j)][e] = 1'b1;
        if (slot_kept[n]) begin
          expect_feed_known[t + load_offset(j)] = 1'b1;
          expect_feed[t + load_offset(j)] = slot_words[n][j];
        end
      end
    end
    if (t + 16 < CYCLES && slot_counted[n]) begin
      expect_drop_event[t + 16] = 1'b1;
    end
    if (!slot_kept[n]) begin
      return;
    end
    expect_keep[t + 18][e] = 1'b1;
    for (int i = 0; i < 4; i++) begin
      int m;
      m = mark_symbol(k, i);
      expect_mark[t + 5 + m][e] = 1'b1;
      report_tile[t + 13 + m + DEPTH] = tile;
      report_index_at[t + 13 + m + DEPTH] = 6'($urandom);
      report_sample_at[t + 13 + m + DEPTH] = 7'($urandom);
    end
    for (int w = 0; w < PAYLOAD_WORDS; w++) begin
      word_tile[t + word_east_edge(w)] = tile;
      word_value[t + word_east_edge(w)] = slot_decisions[n][w];
      payload[32 * w +: 32] = slot_decisions[n][w];
      expect_read[t + LAT - 3 + word_read_phase(w)] = 1'b1;
    end
    for (int b = 0; b < 16; b++) begin
      expect_valid[t + LAT + b] = 1'b1;
      expect_sop[t + LAT + b] = b == 0;
      expect_data[t + LAT + b] = payload[28 * b +: 28];
    end
  endtask

  // An epoch arms at its first slot; with a re-arm, it drains 18 slots after
  // the given count and ends unarmed.
  task automatic build_epoch(input int epoch, input int start, input int slots, input bit rearm_after, input int tail);
    int t;
    epoch_start[epoch] = start;
    t = start;
    for (int k = 0; k < slots; k++) begin
      add_slot(epoch, k, t, (k == 0) ? GOOD : random_kind(), 1'b0);
      t += 16;
    end
    if (rearm_after) begin
      in_rearm[t] = 1'b1;
      epoch_drain_start[epoch] = t + 1;
      for (int k = slots; k < slots + 18; k++) begin
        add_slot(epoch, k, t, random_kind(), 1'b1);
        t += 16;
      end
      epoch_live_end[epoch] = t;
    end else begin
      for (int k = slots; k < slots + tail; k++) begin
        if (t + 4 < CYCLES) begin
          add_slot(epoch, k, t, IDLE, 1'b0);
        end
        t += 16;
      end
      epoch_live_end[epoch] = CYCLES;
    end
  endtask

  // table model and ring driver
  logic [27:0] table_model [64];
  bit          expect_broadcast [CYCLES];
  logic [5:0]  expect_broadcast_index [CYCLES];
  logic [17:0] expect_broadcast_entry [CYCLES];
  bit          model_write_at [CYCLES];
  logic [5:0]  model_write_index [CYCLES];
  logic [27:0] model_write_value [CYCLES];
  bit          update_at [CYCLES];

  typedef struct {
    int          request_cycle;
    bit          write;
    logic [5:0]  index;
    logic [27:0] data;
  } ring_op_t;

  ring_op_t ring_ops [$];
  bit       ring_active = 1'b0;
  bit       ring_served = 1'b0;
  int       ring_done_cycle = -1;
  int       ring_drop_cycle = -1;
  ring_op_t ring_op;
  logic [27:0] ring_expect_data;
  int       ring_reads_checked = 0;
  int       ring_writes_held = 0;
  int       updates_seen = 0;
  int       saturated_seen = 0;

  task automatic add_ring_op(input int c, input bit write, input int index, input logic [27:0] data);
    ring_op_t op;
    op.request_cycle = c;
    op.write = write;
    op.index = 6'(index);
    op.data = data;
    ring_ops.push_back(op);
  endtask

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 20) begin
        $display("cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // build the whole test before the clock runs
  int last_start;
  int drop_model;
  bit drop_saturates = 1'b0;
  bit bad_report;
  bit double_report;
  bit double_word;
  bit stray_word;
  bit table_clash;
  bit clash_done = 1'b0;
  bit stray_done = 1'b0;

  initial begin
    void'($urandom(SEED));
    // faults that one of the assertions must catch
    bad_report = $test$plusargs("bad_report");
    double_report = $test$plusargs("double_report");
    double_word = $test$plusargs("double_word");
    stray_word = $test$plusargs("stray_word");
    table_clash = $test$plusargs("table_clash");
    slot_count = 0;
    for (int c = 0; c < CYCLES; c++) begin
      in_valid[c] = 1'b0;
      in_sop[c] = 1'b0;
      in_data[c] = '0;
      in_rearm[c] = 1'b0;
      in_clear[c] = 1'b0;
      word_tile[c] = -1;
      report_tile[c] = -1;
      bad_report_at[c] = 1'b0;
      expect_start[c] = '0;
      expect_load[c] = '0;
      expect_keep[c] = '0;
      expect_mark[c] = '0;
      expect_feed_known[c] = 1'b0;
      expect_valid[c] = 1'b0;
      expect_read[c] = 1'b0;
      expect_sop[c] = 1'b0;
      expect_data[c] = '0;
      expect_drop_event[c] = 1'b0;
      expect_broadcast[c] = 1'b0;
      model_write_at[c] = 1'b0;
      update_at[c] = 1'b0;
    end
    for (int a = 0; a < 3; a++) begin
      epoch_start[a] = -1;
      epoch_drain_start[a] = CYCLES;
      epoch_live_end[a] = CYCLES;
    end

    // epoch 0 arms in the first cycle after reset; epoch 1 in the first
    // unarmed cycle after the drain; epoch 2 off the free-running phase
    build_epoch(0, RESET_END, 26, 1'b1, 0);
    build_epoch(1, epoch_live_end[0], 24, 1'b1, 0);
    last_start = epoch_live_end[1] + 37;
    in_rearm[epoch_live_end[1] + 16] = 1'b1;
    for (int c = epoch_live_end[1] + 3; c < epoch_live_end[1] + 13; c++) begin
      in_valid[c] = 1'b1;
      in_data[c] = {$urandom, $urandom, $urandom, $urandom};
    end
    build_epoch(2, last_start, 40, 1'b0, 200);

    // loads of an epoch stop at the next arming
    for (int n = 0; n < slot_count; n++) begin
      if (slot_epoch[n] < 2) begin
        slot_cut[n] = epoch_start[slot_epoch[n] + 1] + 3;
      end
    end
    for (int n = 0; n < slot_count; n++) begin
      expect_slot(n);
    end

    // drop clears: one in a cycle that also counts a drop
    in_clear[epoch_start[1] + 200] = 1'b1;
    for (int n = 0; n < slot_count; n++) begin
      if (slot_epoch[n] == 2 && slot_counted[n] && slot_start[n] > last_start + 100) begin
        in_clear[slot_start[n] + 16] = 1'b1;
        break;
      end
    end
    drop_model = 0;
    for (int c = 0; c < CYCLES; c++) begin
      if (c == DROP_PRESET_CYCLE) begin
        drop_model = 65534;
      end
      expect_drops[c] = drop_model;
      if (in_clear[c]) begin
        drop_model = expect_drop_event[c] ? 1 : 0;
      end else if (expect_drop_event[c] && drop_model < 65535) begin
        drop_model++;
      end else if (expect_drop_event[c]) begin
        drop_saturates = 1'b1;
      end
    end

    // adaptation enable, applied at slot boundaries
    for (int c = 0; c < CYCLES; c++) begin
      in_enable[c] = 1'b0;
      if (c >= RESET_END && c <= epoch_start[2] + 16 * 10) in_enable[c] = 1'b1;
      if (c > epoch_start[2] + 16 * 25 && c <= epoch_start[2] + 16 * 35) in_enable[c] = 1'b1;
    end

    // ring accesses: one during the load, reads throughout, writes while off
    add_ring_op(RESET_END + 3, 1'b0, 5, '0);
    add_ring_op(RESET_END + 200, 1'b0, 17, '0);
    add_ring_op(-1, 1'b1, 33, {14'h0abc, 14'd2000});
    for (int c = RESET_END + 300; c < epoch_start[2] + 16 * 10; c += 97) begin
      add_ring_op(c, 1'b0, $urandom_range(0, 63), '0);
    end
    add_ring_op(epoch_start[2] + 16 * 10 + 1, 1'b1, 9, {14'h3f00, 14'd40});
    add_ring_op(epoch_start[2] + 16 * 10 + 30, 1'b1, 22, {14'h0123, 14'd16383});
    add_ring_op(epoch_start[2] + 16 * 10 + 60, 1'b0, 22, '0);
    add_ring_op(epoch_start[2] + 16 * 10 + 90, 1'b1, 41, {14'h2000, 14'd64});
    add_ring_op(epoch_start[2] + 16 * 10 + 120, 1'b1, 9, {14'h1fff, 14'd127});
    add_ring_op(epoch_start[2] + 16 * 10 + 150, 1'b0, 9, '0);
    add_ring_op(epoch_start[2] + 16 * 10 + 180, 1'b1, 50, {14'd0, 14'd16351});

    // The first update after that lands exactly on 16,384, one above the limit.
    for (int c = epoch_start[2] + 16 * 25; c < CYCLES - 1; c++) begin
      if (report_tile[c] >= 0 && in_enable[c + 1]) begin
        report_index_at[c] = 6'd50;
        report_sample_at[c] = 7'd17;
        break;
      end
    end
    for (int i = 0; i < 64; i++) begin
      add_ring_op(epoch_start[2] + 16 * 36 + 8 * i, 1'b0, i, '0);
    end

    // one report outside f0, on request
    if (bad_report) begin
      bad_report_at[RESET_END + 16 * 30 + 2] = 1'b1;
    end

    for (int i = 0; i < 64; i++) begin
      table_model[i] = nominal(i);
    end
  end

  // stimulus and checks, in the middle of each cycle
  always @(negedge clk) begin
    int c;
    int p;
    c = cycle;
    if (c >= 0 && c < CYCLES) begin
      rst_n = c >= RESET_END;
      sample_valid = in_valid[c];
      sample_sop = in_sop[c];
      sample_data = in_data[c];
      drop_clear = in_clear[c];
      adapt_enable = in_enable[c];
      rearm = in_rearm[c];
      tile_word = '0;
      tile_word_valid = '0;
      tile_report_valid = '0;
      tile_report_index = '0;
      tile_report_sample = '0;
      if (word_tile[c] >= 0) begin
        tile_word[word_tile[c]] = word_value[c];
        tile_word_valid[word_tile[c]] = 1'b1;
      end
      if (report_tile[c] >= 0) begin
        tile_report_valid[report_tile[c]] = 1'b1;
        tile_report_index[report_tile[c]] = report_index_at[c];
        tile_report_sample[report_tile[c]] = report_sample_at[c];
      end
      if (bad_report_at[c]) begin
        tile_report_valid[0] = 1'b1;
      end
      if (double_report && c > RESET_END + 400 && report_tile[c] >= 0) begin
        tile_report_valid[(report_tile[c] + 1) % TILES] = 1'b1;
      end
      if (double_word && c > RESET_END + 400 && word_tile[c] >= 0) begin
        tile_word_valid[(word_tile[c] + 1) % TILES] = 1'b1;
      end
      if (stray_word && !stray_done && c > RESET_END + 400 && (phase_at(c + 1) - (LAT - 4) % 16 + 32) % 16 == 7) begin
        tile_word_valid[0] = 1'b1;
        stray_done = 1'b1;
      end

      // The drop counter is preset just below saturation once.
      if (c == DROP_PRESET_CYCLE) begin
        force u_grid.drop_count = 16'hfffe;
        release u_grid.drop_count;
      end

      // grid
      p = phase_at(c);
      if (c > RESET_END) begin
        int a;
        bit expect_live;
        bit expect_draining;
        a = epoch_of(c);
        expect_live = a >= 0 && c <= epoch_live_end[a];
        expect_draining = a >= 0 && c >= epoch_drain_start[a] && c <= epoch_live_end[a];
        check(int'(phase) == p, $sformatf("phase %0d, expected %0d", phase, p));
        check(live == expect_live, "live");
        check(draining == expect_draining, "draining");
        check(armed == (expect_live && !expect_draining), "armed");
        check(drop_count == 16'(expect_drops[c]), $sformatf("drop count %0d, expected %0d", drop_count, expect_drops[c]));
        if (expect_live) begin
          check(int'(slot) == (c - epoch_start[a] - 1) / 16, "slot counter");
        end
      end

      // feed
      if (c >= RESET_END) begin
        check(feed_start == expect_start[c], $sformatf("feed_start %h, expected %h", feed_start, expect_start[c]));
        check(feed_load == expect_load[c], $sformatf("feed_load %h, expected %h", feed_load, expect_load[c]));
        check(feed_keep == expect_keep[c], $sformatf("feed_keep %h, expected %h", feed_keep, expect_keep[c]));
        check(feed_mark == expect_mark[c], $sformatf("feed_mark %h, expected %h", feed_mark, expect_mark[c]));
        if (expect_feed_known[c]) begin
          check(feed_data == expect_feed[c], "feed data");
        end
      end

      // decisions, and buffer reads only for kept slots
      if (c >= RESET_END) begin
        check(((u_output_buffer.bank_enable & ~u_output_buffer.bank_write) != 0) == expect_read[c], "decision buffer read");
        check(decision_valid == expect_valid[c], $sformatf("decision_valid %b, expected %b", decision_valid, expect_valid[c]));
        check(decision_sop == expect_sop[c], "decision_sop");
        check(decision_data == expect_data[c], $sformatf("decision_data %h, expected %h", decision_data, expect_data[c]));
      end

      // load
      if (c >= RESET_END) begin
        check(load_done == (c >= RESET_END + 64), "load done");
      end

      // frames: a report driven in cycle c-1 is in the merge register in c
      if (c >= 1 && report_tile[c - 1] >= 0 && p % 4 == FRAME_START && c >= RESET_END + 64 && in_enable[c]) begin
        logic [27:0] value;
        logic [27:0] updated;
        value = table_model[report_index_at[c - 1]];
        updated = adapt(value, report_sample_at[c - 1]);
        update_at[c] = 1'b1;
        model_write_at[c + 3] = 1'b1;
        model_write_index[c + 3] = report_index_at[c - 1];
        model_write_value[c + 3] = updated;
        expect_broadcast[c + 4] = 1'b1;
        expect_broadcast_index[c + 4] = report_index_at[c - 1];
        expect_broadcast_entry[c + 4] = convert(updated);
        updates_seen++;
        if (updated[13:0] == 14'd16383) begin
          saturated_seen++;
        end
      end
      if (c >= 1 && report_tile[c - 1] >= 0) begin
        check(p % 4 == FRAME_START, "report outside f0 in the schedule");
      end

      // ring
      table_request = ring_active || c <= ring_drop_cycle;
      if (!ring_active && ring_ops.size() > 0 && c > ring_drop_cycle + 1
          && ((ring_ops[0].request_cycle >= 0 && ring_ops[0].request_cycle <= c) || (ring_ops[0].request_cycle < 0 && update_at[c]))) begin
        ring_op = ring_ops.pop_front();
        ring_active = 1'b1;
        ring_served = 1'b0;
        ring_done_cycle = -1;
        table_request = 1'b1;
      end
      if (ring_active) begin
        table_write = ring_op.write;
        table_index = ring_op.index;
        table_write_data = ring_op.data;
        if (!ring_served && p % 4 == (FRAME_START + 1) % 4 && c >= RESET_END + 64 && ring_op.write && c >= 1 && update_at[c - 1]) begin
          ring_writes_held++;
        end
        if (!ring_served && p % 4 == (FRAME_START + 1) % 4 && c >= RESET_END + 64 && !(ring_op.write && c >= 1 && update_at[c - 1])) begin
          ring_served = 1'b1;
          ring_done_cycle = c + 2;
          if (ring_op.write) begin
            model_write_at[c] = 1'b1;
            model_write_index[c] = ring_op.index;
            model_write_value[c] = ring_op.data;
            expect_broadcast[c + 1] = 1'b1;
            expect_broadcast_index[c + 1] = ring_op.index;
            expect_broadcast_entry[c + 1] = convert(ring_op.data);
          end else begin
            ring_expect_data = table_model[ring_op.index];
          end
        end
      end
      check(table_done == (ring_active && c == ring_done_cycle), "table_done");
      if (ring_active && c == ring_done_cycle) begin
        if (!ring_op.write) begin
          check(table_read_data == ring_expect_data, $sformatf("ring read of %0d: %h, expected %h", ring_op.index, table_read_data, ring_expect_data));
          ring_reads_checked++;
        end
        ring_active = 1'b0;
        ring_drop_cycle = c + $urandom_range(0, 6);
      end

      // broadcast
      if (c >= RESET_END) begin
        check(tbl_write == expect_broadcast[c], "tbl_write");
        if (expect_broadcast[c]) begin
          check(tbl_index == expect_broadcast_index[c], "tbl_index");
          check(tbl_entry == expect_broadcast_entry[c], $sformatf("tbl_entry %h, expected %h", tbl_entry, expect_broadcast_entry[c]));
        end
      end

      // a frame write forced into a frame's f0
      if (table_clash && !clash_done && update_at[c]) begin
        force u_adaptation.f3_valid = 1'b1;
        clash_done = 1'b1;
      end else begin
        release u_adaptation.f3_valid;
      end

      // table writes of this cycle
      if (model_write_at[c]) begin
        table_model[model_write_index[c]] = model_write_value[c];
      end
    end

    if (c == CYCLES - 1) begin
      check(ring_ops.size() == 0 && !ring_active, "ring accesses left over");
      check(drop_saturates, "no drop at saturation in the schedule");
      check(ring_writes_held > 0 && saturated_seen > 0, "no held ring write or saturated variance in the schedule");
      $display("updates %0d, saturated %0d, ring reads %0d, ring writes held %0d, slots %0d", updates_seen, saturated_seen, ring_reads_checked, ring_writes_held, slot_count);
      $display("%0d passed, %0d failed", checks - errors, errors);
      $finish;
    end
  end

  initial begin
    rst_n = 1'b0;
    sample_valid = 1'b0;
    sample_sop = 1'b0;
    sample_data = '0;
    rearm = 1'b0;
    drop_clear = 1'b0;
    adapt_enable = 1'b0;
    table_request = 1'b0;
    table_write = 1'b0;
    table_index = '0;
    table_write_data = '0;
    tile_word = '0;
    tile_word_valid = '0;
    tile_report_valid = '0;
    tile_report_index = '0;
    tile_report_sample = '0;
  end

endmodule
