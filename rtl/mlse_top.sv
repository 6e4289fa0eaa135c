// Biskra-MLSE top level
module mlse_top
  import mlse_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [WORD_BITS-1:0]       sample_data,
  input  logic                       sample_valid,
  input  logic                       sample_sop,
  output logic [27:0]                decision_data,
  output logic                       decision_valid,
  output logic                       decision_sop,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       ring_in_valid,
  input  logic [RING_DATA_BITS-1:0]  ring_in_data,
  output logic                       ring_out_valid,
  output logic [RING_DATA_BITS-1:0]  ring_out_data,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // Tile t sits in column t mod 4, the south tile of a column first. The
  // west columns (0 and 1) take the feed and the broadcast through one relay
  // and send their decisions through one; the east columns (2 and 3) take
  // the feed and the broadcast through two and send their decisions to the
  // merge register directly. Every tile thus sees the same two stages from
  // the feed register to the merge register, and the east tiles run one
  // cycle behind the west ones, with their broadcast one cycle later too.
  localparam int COLUMNS = 4;
  localparam int EAST_ENGINES = ENGINES / 2;

  // {t2, t1, t0} = {32, 0, -32}
  localparam logic [THRESH_BITS-1:0] THRESHOLDS_RESET = {7'd32, 7'd0, 7'h60};

  logic                         core_rst_synced;
  logic                         core_rst_west_q;
  logic                         core_rst_mid_q;
  logic                         core_rst_east_q;
  logic                         core_rst_west_n;
  logic                         core_rst_mid_n;
  logic                         core_rst_east_n;
  logic                         tile_rst_n;
  logic [THRESH_BITS-1:0]       tile_thresholds;

  logic [WORD_BITS-1:0]         port_data;
  logic                         port_valid;
  logic                         arm_next;
  logic [3:0]                   phase;
  logic [15:0]                  slot;
  logic                         live;
  logic                         arm_event;
  logic                         draining;
  logic [ENGINES-1:0]           kept;
  logic                         drop_pulse;
  logic                         rearm_west;

  logic [3:0]                   east_phase;
  logic [15:0]                  east_slot;
  logic                         east_arm_event;
  logic                         east_armed;
  logic                         east_slot_step;
  logic                         east_draining;
  logic                         east_slot_boundary;
  logic [15:0]                  drop_count;

  logic [WORD_BITS-1:0]         feed_data;
  logic [ENGINES-1:0]           feed_start;
  logic [ENGINES-1:0]           feed_load;
  logic [ENGINES-1:0]           feed_keep;
  logic [ENGINES-1:0]           feed_mark;
  logic [WORD_BITS-1:0]         relay_data;
  logic [ENGINES-1:0]           relay_start;
  logic [ENGINES-1:0]           relay_load;
  logic [ENGINES-1:0]           relay_keep;
  logic [ENGINES-1:0]           relay_mark;
  logic [WORD_BITS-1:0]         relay_east_data;
  logic [EAST_ENGINES-1:0]      relay_east_start;
  logic [EAST_ENGINES-1:0]      relay_east_load;
  logic [EAST_ENGINES-1:0]      relay_east_keep;
  logic [EAST_ENGINES-1:0]      relay_east_mark;

  logic [TILES-1:0][31:0]       tile_word;
  logic [TILES-1:0]             tile_word_valid;
  logic [TILES-1:0]             tile_report_valid;
  logic [TILES-1:0][5:0]        tile_report_index;
  logic [TILES-1:0][SAMPLE_BITS-1:0] tile_report_sample;
  logic [COLUMNS-1:0][31:0]     column_word;
  logic [COLUMNS-1:0]           column_word_valid;
  logic [COLUMNS-1:0]           column_report_valid;
  logic [COLUMNS-1:0][5:0]      column_report_index;
  logic [COLUMNS-1:0][SAMPLE_BITS-1:0] column_report_sample;
  logic [TILES-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_out;
  logic                         unused_scan_in;

  logic                         report_valid;
  logic [5:0]                   report_index;
  logic [SAMPLE_BITS-1:0]       report_sample;

  logic                         tbl_write;
  logic [5:0]                   tbl_index;
  logic [ENTRY_BITS-1:0]        tbl_entry;
  logic                         relay_tbl_write;
  logic [5:0]                   relay_tbl_index;
  logic [ENTRY_BITS-1:0]        relay_tbl_entry;
  logic [THRESH_BITS-1:0]       relay_thresholds;
  logic                         relay_east_tbl_write;
  logic [5:0]                   relay_east_tbl_index;
  logic [ENTRY_BITS-1:0]        relay_east_tbl_entry;
  logic [THRESH_BITS-1:0]       relay_east_thresholds;
  logic                         load_done;

  logic                         rearm_pending;
  logic                         drop_clear;
  logic                         adapt_enable;
  logic [THRESH_BITS-1:0]       thresholds;
  logic                         table_request;
  logic                         table_write;
  logic [5:0]                   table_index;
  logic [TABLE_BITS-1:0]        table_write_data;
  logic                         table_done;
  logic [TABLE_BITS-1:0]        table_read_data;

  // core reset
  mlse_reset_sync u_core_reset (
    .clk           (clk),
    .async_reset_n (rst_n),
    .reset_n       (core_rst_synced)
  );

  // The synchronizer sits in the middle of the die. Its output passes a third
  // stage in three copies, one for each third of the die (west: the port
  // register, the west grid, the input buffer and the first feed stage;
  // middle: the second feed stage, the broadcast relays, the west columns'
  // decision relays, the tile reset and the thresholds register; east: the
  // east grid, the output buffer, the adaptation unit and the ring node's core
  // side), so that no register's synchronous reset crosses the die in one
  // cycle. Like the synchronizer, the copies are cleared asynchronously by
  // rst_n, so the core enters reset as before, and they are released from the
  // synchronizer's output, so all three leave reset in the same cycle, the
  // third after rst_n rises. keep: the copies must not be merged back into one
  // register.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_rst_west_q <= 1'b0;
    end else begin
      core_rst_west_q <= core_rst_synced;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_rst_mid_q <= 1'b0;
    end else begin
      core_rst_mid_q <= core_rst_synced;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_rst_east_q <= 1'b0;
    end else begin
      core_rst_east_q <= core_rst_synced;
    end
  end

  // In test mode the core reset comes straight from its pin, as the ring's
  // resets do, so the tester controls it and the synchronizer stages drop out
  // of the capture logic.
  assign core_rst_west_n = test_mode ? rst_n : core_rst_west_q;
  assign core_rst_mid_n = test_mode ? rst_n : core_rst_mid_q;
  assign core_rst_east_n = test_mode ? rst_n : core_rst_east_q;

  always_ff @(posedge clk) begin
    tile_rst_n <= core_rst_mid_n;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_mid_n) begin
      tile_thresholds <= THRESHOLDS_RESET;
    end else begin
      tile_thresholds <= thresholds;
    end
  end

  // segment grid, west end
  mlse_grid u_grid (
    .clk          (clk),
    .rst_n        (core_rst_west_n),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .sample_sop   (sample_sop),
    .rearm        (rearm_west),
    .port_data    (port_data),
    .port_valid   (port_valid),
    .arm_next     (arm_next),
    .phase        (phase),
    .slot         (slot),
    .live         (live),
    .arm_event    (arm_event),
    .draining     (draining),
    .kept         (kept),
    .drop_pulse   (drop_pulse)
  );

  // segment grid, east end
  mlse_grid_east u_grid_east (
    .clk           (clk),
    .rst_n         (core_rst_east_n),
    .arm_next      (arm_next),
    .rearm_pending (rearm_pending),
    .drop_pulse    (drop_pulse),
    .drop_clear    (drop_clear),
    .rearm_west    (rearm_west),
    .phase         (east_phase),
    .slot          (east_slot),
    .arm_event     (east_arm_event),
    .armed         (east_armed),
    .draining      (east_draining),
    .slot_boundary (east_slot_boundary),
    .slot_step     (east_slot_step),
    .drop_count    (drop_count)
  );

  // Both copies must show the same grid in every cycle. Scan loads them with
  // unrelated values, so the check waits for the core reset after test mode.
  grid_copies_agree : assert property (
    @(posedge clk) disable iff (!core_rst_west_n || !core_rst_east_n || test_mode)
    {phase, slot, live, arm_event, draining} == {east_phase, east_slot, east_armed, east_arm_event, east_draining}
  );

  // input buffer and feed
  mlse_input_buffer u_input_buffer (
    .clk        (clk),
    .rst_n      (core_rst_west_n),
    .test_mode  (test_mode),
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

  // feed relay
  // The first stage sits at the west end of the row channel and feeds the
  // west columns and the second stage, which sits between the second and the
  // third column and feeds the east columns. The bus runs along the channel
  // once. The second stage holds the strobes of the east tiles' engines only
  // (engines 4 to 7 and 12 to 15), in engine order.
  always_ff @(posedge clk) begin
    relay_data <= feed_data;
    relay_east_data <= relay_data;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_west_n) begin
      relay_start <= '0;
      relay_load <= '0;
      relay_keep <= '0;
      relay_mark <= '0;
    end else begin
      relay_start <= feed_start;
      relay_load <= feed_load;
      relay_keep <= feed_keep;
      relay_mark <= feed_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_mid_n) begin
      relay_east_start <= '0;
      relay_east_load <= '0;
      relay_east_keep <= '0;
      relay_east_mark <= '0;
    end else begin
      relay_east_start <= {relay_start[15:12], relay_start[7:4]};
      relay_east_load <= {relay_load[15:12], relay_load[7:4]};
      relay_east_keep <= {relay_keep[15:12], relay_keep[7:4]};
      relay_east_mark <= {relay_mark[15:12], relay_mark[7:4]};
    end
  end

  // broadcast relay
  // The first stage, near the middle of the row channel, feeds the west
  // columns and the second stage, which feeds the east columns one cycle
  // later, as their feed.
  always_ff @(posedge clk) begin
    relay_tbl_index <= tbl_index;
    relay_tbl_entry <= tbl_entry;
    relay_east_tbl_index <= relay_tbl_index;
    relay_east_tbl_entry <= relay_tbl_entry;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_mid_n) begin
      relay_tbl_write <= 1'b0;
      relay_thresholds <= THRESHOLDS_RESET;
      relay_east_tbl_write <= 1'b0;
      relay_east_thresholds <= THRESHOLDS_RESET;
    end else begin
      relay_tbl_write <= tbl_write;
      relay_thresholds <= tile_thresholds;
      relay_east_tbl_write <= relay_tbl_write;
      relay_east_thresholds <= relay_thresholds;
    end
  end

  // tiles

  mlse_tile u_tile_0 (
    .clk               (clk),
    .rst_n             (tile_rst_n),
    .feed_data         (relay_data),
    .feed_start        (relay_start[1:0]),
    .feed_load         (relay_load[1:0]),
    .feed_keep         (relay_keep[1:0]),
    .feed_mark         (relay_mark[1:0]),
    .tbl_write         (relay_tbl_write),
    .tbl_index         (relay_tbl_index),
    .tbl_entry         (relay_tbl_entry),
    .tbl_thresh        (relay_thresholds),
    .dec_word          (tile_word[0]),
    .dec_word_valid    (tile_word_valid[0]),
    .dec_report_valid  (tile_report_valid[0]),
    .dec_report_index  (tile_report_index[0]),
    .dec_report_sample (tile_report_sample[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[1:0]),
    .scan_out          (tile_scan_out[0])
  );

  mlse_tile u_tile_1 (
    .clk               (clk),
    .rst_n             (tile_rst_n),
    .feed_data         (relay_data),
    .feed_start        (relay_start[3:2]),
    .feed_load         (relay_load[3:2]),
    .feed_keep         (relay_keep[3:2]),
    .feed_mark         (relay_mark[3:2]),
    .tbl_write         (relay_tbl_write),
    .tbl_index         (relay_tbl_index),
    .tbl_entry         (relay_tbl_entry),
    .tbl_thresh        (relay_thresholds),
    .dec_word          (tile_word[1]),
    .dec_word_valid    (tile_word_valid[1]),
    .dec_report_valid  (tile_report_valid[1]),
    .dec_report_index  (tile_report_index[1]),
    .dec_report_sample (tile_report_sample[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:2]),
    .scan_out          (tile_scan_out[1])
  );

  mlse_tile u_tile_2 (
    .clk               (clk),
    .rst_n             (tile_rst_n),
    .feed_data         (relay_east_data),
    .feed_start        (relay_east_start[1:0]),
    .feed_load         (relay_east_load[1:0]),
    .feed_keep         (relay_east_keep[1:0]),
    .feed_mark         (relay_east_mark[1:0]),
    .tbl_write         (relay_east_tbl_write),
    .tbl_index         (relay_east_tbl_index),
    .tbl_entry         (relay_east_tbl_entry),
    .tbl_thresh        (relay_east_thresholds),
    .dec_word          (tile_word[2]),
    .dec_word_valid    (tile_word_valid[2]),
    .dec_report_valid  (tile_report_valid[2]),
    .dec_report_index  (tile_report_index[2]),
    .dec_report_sample (tile_report_sample[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[5:4]),
    .scan_out          (tile_scan_out[2])
  );

  mlse_tile u_tile_3 (
    .clk               (clk),
    .rst_n             (tile_rst_n),
    .feed_data         (relay_east_data),
    .feed_start        (relay_east_start[3:2]),
    .feed_load         (relay_east_load[3:2]),
    .feed_keep         (relay_east_keep[3:2]),
    .feed_mark         (relay_east_mark[3:2]),
    .tbl_write         (relay_east_tbl_write),
    .tbl_index         (relay_east_tbl_index),
    .tbl_entry         (relay_east_tbl_entry),
    .tbl_thresh        (relay_east_thresholds),
    .dec_word          (tile_word[3]),
    .dec_word_valid    (tile_word_valid[3]),
    .dec_report_valid  (tile_report_valid[3]),
    .dec_report_index  (tile_report_index[3]),
    .dec_report_sample (tile_report_sample[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:6]),
    .scan_out          (tile_scan_out[3])
  );

  mlse_tile u_tile_4 (
    .clk               (clk),
    .rst_n             (tile_rst_n),
    .feed_data         (relay_data),
    .feed_start        (relay_start[9:8]),
    .feed_load         (relay_load[9:8]),
    .feed_keep         (relay_keep[9:8]),
    .feed_mark         (relay_mark[9:8]),
    .tbl_write         (relay_tbl_write),
    .tbl_index         (relay_tbl_index),
    .tbl_entry         (relay_tbl_entry),
    .tbl_thresh        (relay_thresholds),
    .dec_word          (tile_word[4]),
    .dec_word_valid    (tile_word_valid[4]),
    .dec_report_valid  (tile_report_valid[4]),
    .dec_report_index  (tile_report_index[4]),
    .dec_report_sample (tile_report_sample[4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[9:8]),
    .scan_out          (tile_scan_out[4])
  );

  mlse_tile u_tile_5 (
    .clk               (clk),
    .rst_n             (tile_rst_n),
    .feed_data         (relay_data),
    .feed_start        (relay_start[11:10]),
    .feed_load         (relay_load[11:10]),
    .feed_keep         (relay_keep[11:10]),
    .feed_mark         (relay_mark[11:10]),
    .tbl_write         (relay_tbl_write),
    .tbl_index         (relay_tbl_index),
    .tbl_entry         (relay_tbl_entry),
    .tbl_thresh        (relay_thresholds),
    .dec_word          (tile_word[5]),
    .dec_word_valid    (tile_word_valid[5]),
    .dec_report_valid  (tile_report_valid[5]),
    .dec_report_index  (tile_report_index[5]),
    .dec_report_sample (tile_report_sample[5]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:10]),
    .scan_out          (tile_scan_out[5])
  );

  mlse_tile u_tile_6 (
    .clk               (clk),
    .rst_n             (tile_rst_n),
    .feed_data         (relay_east_data),
    .feed_start        (relay_east_start[5:4]),
    .feed_load         (relay_east_load[5:4]),
    .feed_keep         (relay_east_keep[5:4]),
    .feed_mark         (relay_east_mark[5:4]),
    .tbl_write         (relay_east_tbl_write),
    .tbl_index         (relay_east_tbl_index),
    .tbl_entry         (relay_east_tbl_entry),
    .tbl_thresh        (relay_east_thresholds),
    .dec_word          (tile_word[6]),
    .dec_word_valid    (tile_word_valid[6]),
    .dec_report_valid  (tile_report_valid[6]),
    .dec_report_index  (tile_report_index[6]),
    .dec_report_sample (tile_report_sample[6]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[13:12]),
    .scan_out          (tile_scan_out[6])
  );

  mlse_tile u_tile_7 (
    .clk               (clk),
    .rst_n             (tile_rst_n),
    .feed_data         (relay_east_data),
    .feed_start        (relay_east_start[7:6]),
    .feed_load         (relay_east_load[7:6]),
    .feed_keep         (relay_east_keep[7:6]),
    .feed_mark         (relay_east_mark[7:6]),
    .tbl_write         (relay_east_tbl_write),
    .tbl_index         (relay_east_tbl_index),
    .tbl_entry         (relay_east_tbl_entry),
    .tbl_thresh        (relay_east_thresholds),
    .dec_word          (tile_word[7]),
    .dec_word_valid    (tile_word_valid[7]),
    .dec_report_valid  (tile_report_valid[7]),
    .dec_report_index  (tile_report_index[7]),
    .dec_report_sample (tile_report_sample[7]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:14]),
    .scan_out          (tile_scan_out[7])
  );

  // The core and ring chains are stitched later in the flow.
  assign scan_out = {{(TOP_SCAN_CHAINS - 2 * TILES){1'b0}}, tile_scan_out};
  assign unused_scan_in = ^scan_in[TOP_SCAN_CHAINS-1:2*TILES];

  // decision and report outputs
  // Each column's two tiles are joined by an OR where the bus leaves the
  // column. The west columns' buses pass a relay register on their way east;
  // the east columns', one cycle behind, go to the merge register directly.
  mlse_column_join #(.RELAY(1'b1)) u_join_0 (
    .clk                (clk),
    .rst_n              (core_rst_mid_n),
    .test_mode          (test_mode),
    .tile_word          ({tile_word[4], tile_word[0]}),
    .tile_word_valid    ({tile_word_valid[4], tile_word_valid[0]}),
    .tile_report_valid  ({tile_report_valid[4], tile_report_valid[0]}),
    .tile_report_index  ({tile_report_index[4], tile_report_index[0]}),
    .tile_report_sample ({tile_report_sample[4], tile_report_sample[0]}),
    .word               (column_word[0]),
    .word_valid         (column_word_valid[0]),
    .report_valid       (column_report_valid[0]),
    .report_index       (column_report_index[0]),
    .report_sample      (column_report_sample[0])
  );

  mlse_column_join #(.RELAY(1'b1)) u_join_1 (
    .clk                (clk),
    .rst_n              (core_rst_mid_n),
    .test_mode          (test_mode),
    .tile_word          ({tile_word[5], tile_word[1]}),
    .tile_word_valid    ({tile_word_valid[5], tile_word_valid[1]}),
    .tile_report_valid  ({tile_report_valid[5], tile_report_valid[1]}),
    .tile_report_index  ({tile_report_index[5], tile_report_index[1]}),
    .tile_report_sample ({tile_report_sample[5], tile_report_sample[1]}),
    .word               (column_word[1]),
    .word_valid         (column_word_valid[1]),
    .report_valid       (column_report_valid[1]),
    .report_index       (column_report_index[1]),
    .report_sample      (column_report_sample[1])
  );

  mlse_column_join #(.RELAY(1'b0)) u_join_2 (
    .clk                (clk),
    .rst_n              (core_rst_east_n),
    .test_mode          (test_mode),
    .tile_word          ({tile_word[6], tile_word[2]}),
    .tile_word_valid    ({tile_word_valid[6], tile_word_valid[2]}),
    .tile_report_valid  ({tile_report_valid[6], tile_report_valid[2]}),
    .tile_report_index  ({tile_report_index[6], tile_report_index[2]}),
    .tile_report_sample ({tile_report_sample[6], tile_report_sample[2]}),
    .word               (column_word[2]),
    .word_valid         (column_word_valid[2]),
    .report_valid       (column_report_valid[2]),
    .report_index       (column_report_index[2]),
    .report_sample      (column_report_sample[2])
  );

  mlse_column_join #(.RELAY(1'b0)) u_join_3 (
    .clk                (clk),
    .rst_n              (core_rst_east_n),
    .test_mode          (test_mode),
    .tile_word          ({tile_word[7], tile_word[3]}),
    .tile_word_valid    ({tile_word_valid[7], tile_word_valid[3]}),
    .tile_report_valid  ({tile_report_valid[7], tile_report_valid[3]}),
    .tile_report_index  ({tile_report_index[7], tile_report_index[3]}),
    .tile_report_sample ({tile_report_sample[7], tile_report_sample[3]}),
    .word               (column_word[3]),
    .word_valid         (column_word_valid[3]),
    .report_valid       (column_report_valid[3]),
    .report_index       (column_report_index[3]),
    .report_sample      (column_report_sample[3])
  );

  // output buffer
  mlse_output_buffer #(.SOURCES(COLUMNS)) u_output_buffer (
    .clk                (clk),
    .rst_n              (core_rst_east_n),
    .test_mode          (test_mode),
    .phase              (east_phase),
    .slot               (east_slot[4:0]),
    .arm_event          (east_arm_event),
    .tile_word          (column_word),
    .tile_word_valid    (column_word_valid),
    .tile_report_valid  (column_report_valid),
    .tile_report_index  (column_report_index),
    .tile_report_sample (column_report_sample),
    .report_valid       (report_valid),
    .report_index       (report_index),
    .report_sample      (report_sample),
    .decision_data      (decision_data),
    .decision_valid     (decision_valid),
    .decision_sop       (decision_sop)
  );

  // adaptation
  mlse_adaptation u_adaptation (
    .clk              (clk),
    .rst_n            (core_rst_east_n),
    .test_mode        (test_mode),
    .phase            (east_phase[1:0]),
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

  // ring node
  mlse_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .clk              (clk),
    .rst_n            (rst_n),
    .core_rst_n       (core_rst_east_n),
    .test_mode        (test_mode),
    .slot_boundary    (east_slot_boundary),
    .slot_number      (east_slot),
    .armed            (east_armed),
    .slot_step        (east_slot_step),
    .draining         (east_draining),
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

endmodule
