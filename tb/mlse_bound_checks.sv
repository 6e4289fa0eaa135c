// Checks bound into the design, built beside the testbench by tb/bound_checks.sh

// Feed strobes at one tile's pins, timed from the west copy of the grid. Phase 0
// is T(k)+2, so feed_start is due 4 cycles later at a west tile and 5 at an east
// one. The keep of slot k is decided in its phase-15 cycle T(k)+17 and is in the
// grid's kept register from T(k)+18, 2 cycles before the pins of a west tile.
module mlse_tile_edge_checks #(
  parameter int TILE = 0
) (
  input logic        clk,
  input logic        rst_n,
  input logic [3:0]  phase,
  input logic [15:0] slot,
  input logic        live,
  input logic [15:0] kept,
  input logic [1:0]  feed_start,
  input logic [1:0]  feed_keep
);

  // columns 2 and 3 run one cycle behind
  localparam int LATE = (TILE % 4 >= 2) ? 1 : 0;
  localparam int START_DELAY = 4 + LATE;
  localparam int KEEP_DELAY = 2 + LATE;

  logic [1:0] start_now;
  logic [1:0] keep_now;
  logic [1:0] start_due [START_DELAY];
  logic [1:0] keep_due [KEEP_DELAY];
  logic       boundary_q;
  logic [3:0] boundary_engine_q;
  int         starts_seen = 0;
  int         keeps_seen = 0;

  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_engine
    assign start_now[bit_index] = phase == 4'd0 && live && slot[3:0] == 4'(2 * TILE + bit_index);
    assign keep_now[bit_index] = boundary_q && boundary_engine_q == 4'(2 * TILE + bit_index)
                                 && kept[2 * TILE + bit_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_q <= 1'b0;
      boundary_engine_q <= '0;
      for (int stage = 0; stage < START_DELAY; stage++) start_due[stage] <= '0;
      for (int stage = 0; stage < KEEP_DELAY; stage++) keep_due[stage] <= '0;
    end else begin
      boundary_q <= phase == 4'd15;
      boundary_engine_q <= slot[3:0];
      start_due[0] <= start_now;
      for (int stage = 1; stage < START_DELAY; stage++) start_due[stage] <= start_due[stage - 1];
      keep_due[0] <= keep_now;
      for (int stage = 1; stage < KEEP_DELAY; stage++) keep_due[stage] <= keep_due[stage - 1];
    end
  end

  feed_start_cycle : assert property (
    @(posedge clk) disable iff (!rst_n)
    feed_start == start_due[START_DELAY - 1]
  ) else $error("tile %0d: feed_start %b at its pins, %b due", TILE, feed_start,
                start_due[START_DELAY - 1]);

  feed_keep_cycle : assert property (
    @(posedge clk) disable iff (!rst_n)
    feed_keep == keep_due[KEEP_DELAY - 1]
  ) else $error("tile %0d: feed_keep %b at its pins, %b due", TILE, feed_keep,
                keep_due[KEEP_DELAY - 1]);

  always @(posedge clk) begin
    if (rst_n) begin
      starts_seen += $countones(feed_start);
      keeps_seen += $countones(feed_keep);
    end
  end

  final $display("INFO bound checks: tile %0d had %0d starts and %0d keeps at its pins", TILE,
                 starts_seen, keeps_seen);

endmodule

// Broadcast writes at one tile's pins. A frame that updates in f0 writes the
// table and loads the broadcast register in f3, so its entry is on a west
// tile's tbl_write in f0+5 and on an east one's in f0+6. A ring write served
// in f1 does both in f1 and is at the pins in f1+2, or f1+3 in the east.
module mlse_broadcast_checks
  import mlse_pkg::*;
#(
  parameter int TILE = 0
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  test_mode,
  input logic                  update,
  input logic [5:0]            report_index,
  input logic [TABLE_BITS-1:0] frame_table_value,
  input logic                  ring_serve,
  input logic                  table_write,
  input logic [5:0]            table_index,
  input logic [TABLE_BITS-1:0] table_write_data,
  input logic                  tbl_write,
  input logic [5:0]            tbl_index,
  input logic [ENTRY_BITS-1:0] tbl_entry
);

  // columns 2 and 3 take the second broadcast stage
  localparam int LATE = (TILE % 4 >= 2) ? 1 : 0;
  localparam int FRAME_DELAY = 5 + LATE;
  localparam int RING_DELAY = 2 + LATE;

  // a frame is in stage 2 during its f3
  localparam int FRAME_F3_STAGE = 2;

  logic                  ready = 1'b0;
  logic                  quiet;
  logic                  ring_write;
  logic [ENTRY_BITS-1:0] frame_entry_now;
  logic [ENTRY_BITS-1:0] ring_entry_now;

  logic                  frame_due [FRAME_DELAY];
  logic [5:0]            frame_index [FRAME_DELAY];
  logic [ENTRY_BITS-1:0] frame_entry [FRAME_DELAY];
  logic                  ring_due [RING_DELAY];
  logic [5:0]            ring_index [RING_DELAY];
  logic [ENTRY_BITS-1:0] ring_entry [RING_DELAY];

  logic                  frame_at_pins;
  logic                  ring_at_pins;
  int                    frames_seen = 0;
  int                    rings_seen = 0;
  int                    unchecked = 0;

  // Scan can leave any value in the broadcast stages, so the check starts
  // only at a core reset made outside test mode.
  always_ff @(posedge clk) begin
    if (test_mode) begin
      ready <= 1'b0;
    end else if (!rst_n) begin
      ready <= 1'b1;
    end
  end

  assign quiet = !rst_n || test_mode || !ready;
  assign ring_write = ring_serve && table_write;

  // expected entries
  mlse_entry_convert u_frame_convert (
    .table_value (frame_table_value),
    .entry       (frame_entry_now)
  );

  mlse_entry_convert u_ring_convert (
    .table_value (table_write_data),
    .entry       (ring_entry_now)
  );

  // The frame's entry is known only in its f3, from the value the table
  // takes then, so it joins the delay line there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < FRAME_DELAY; stage++) frame_due[stage] <= 1'b0;
      for (int stage = 0; stage < RING_DELAY; stage++) ring_due[stage] <= 1'b0;
    end else begin
      frame_due[0] <= update;
      frame_index[0] <= report_index;
      for (int stage = 1; stage < FRAME_DELAY; stage++) begin
        frame_due[stage] <= frame_due[stage - 1];
        frame_index[stage] <= frame_index[stage - 1];
        frame_entry[stage] <= stage == FRAME_F3_STAGE + 1 ? frame_entry_now : frame_entry[stage - 1];
      end

      ring_due[0] <= ring_write;
      ring_index[0] <= table_index;
      ring_entry[0] <= ring_entry_now;
      for (int stage = 1; stage < RING_DELAY; stage++) begin
        ring_due[stage] <= ring_due[stage - 1];
        ring_index[stage] <= ring_index[stage - 1];
        ring_entry[stage] <= ring_entry[stage - 1];
      end
    end
  end

  assign frame_at_pins = frame_due[FRAME_DELAY - 1];
  assign ring_at_pins = ring_due[RING_DELAY - 1];

  // checks at the pins
  // The count form also fails when a frame and a ring write fall due in one
  // cycle, since one strobe cannot carry both entries.
  tbl_write_cycle : assert property (
    @(posedge clk) disable iff (quiet)
    2'(tbl_write) == 2'(frame_at_pins) + 2'(ring_at_pins)
  ) else $error("tile %0d: tbl_write %b at its pins, frame write %b and ring write %b due", TILE,
                tbl_write, frame_at_pins, ring_at_pins);

  tbl_write_frame_entry : assert property (
    @(posedge clk) disable iff (quiet)
    frame_at_pins |-> tbl_index == frame_index[FRAME_DELAY - 1]
                      && tbl_entry == frame_entry[FRAME_DELAY - 1]
  ) else $error("tile %0d: frame write of index %0d entry %h due, pins show index %0d entry %h",
                TILE, frame_index[FRAME_DELAY - 1], frame_entry[FRAME_DELAY - 1], tbl_index,
                tbl_entry);

  tbl_write_ring_entry : assert property (
    @(posedge clk) disable iff (quiet)
    ring_at_pins |-> tbl_index == ring_index[RING_DELAY - 1]
                     && tbl_entry == ring_entry[RING_DELAY - 1]
  ) else $error("tile %0d: ring write of index %0d entry %h due, pins show index %0d entry %h",
                TILE, ring_index[RING_DELAY - 1], ring_entry[RING_DELAY - 1], tbl_index,
                tbl_entry);

  always @(posedge clk) begin
    if (quiet) begin
      unchecked += int'(tbl_write);
    end else begin
      frames_seen += int'(frame_at_pins);
      rings_seen += int'(ring_at_pins);
    end
  end

  final $display("INFO bound checks: tile %0d had %0d frame and %0d ring table writes, %0d unchecked",
                 TILE, frames_seen, rings_seen, unchecked);

endmodule

// The decision RAMs of the output buffer: a write and a read in one cycle go to
// opposite banks, since a bank takes only one access and the write wins.
module mlse_bank_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       write_enable,
  input logic [3:0] write_word,
  input logic       read_enable,
  input logic [3:0] read_word
);

  int both_seen = 0;

  bank_opposition : assert property (
    @(posedge clk) disable iff (!rst_n)
    write_enable && read_enable |-> write_word[0] != read_word[0]
  ) else $error("output buffer: word %0d written and word %0d read in bank %0d", write_word,
                read_word, write_word[0]);

  always @(posedge clk) begin
    if (rst_n && write_enable && read_enable) both_seen++;
  end

  final $display("INFO bound checks: %0d cycles with a write and a read of the decision RAMs",
                 both_seen);

endmodule

// Deposits +drop_start into the drop counter once, in the first cycle after the
// core reset, so that a run can pass DROP_COUNT 8,191 and reach saturation with
// a few drops. The value is forced and released at once, so the counter counts
// on from it.
module mlse_drop_deposit (
  input logic clk,
  input logic rst_n
);

  int unsigned start;
  bit pending;

  initial pending = $value$plusargs("drop_start=%d", start);

  always @(negedge clk) begin
    if (pending && rst_n) begin
      pending = 1'b0;
      force mlse_grid_east.drop_count = 16'(start);
      #0.01;
      release mlse_grid_east.drop_count;
      $display("INFO bound checks: drop counter set to %0d at %0t", start, $realtime);
    end
  end

endmodule

bind mlse_output_buffer mlse_bank_checks u_bank_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .write_enable (write_enable),
  .write_word   (write_word),
  .read_enable  (read_enable),
  .read_word    (read_word)
);

bind mlse_grid_east mlse_drop_deposit u_drop_deposit (
  .clk   (clk),
  .rst_n (rst_n)
);

bind mlse_top mlse_tile_edge_checks #(.TILE(0)) u_tile_0_edge (
  .clk (clk), .rst_n (core_rst_west_n), .phase (phase), .slot (slot), .live (live), .kept (kept),
  .feed_start (u_tile_0.feed_start), .feed_keep (u_tile_0.feed_keep)
);

bind mlse_top mlse_tile_edge_checks #(.TILE(1)) u_tile_1_edge (
  .clk (clk), .rst_n (core_rst_west_n), .phase (phase), .slot (slot), .live (live), .kept (kept),
  .feed_start (u_tile_1.feed_start), .feed_keep (u_tile_1.feed_keep)
);

bind mlse_top mlse_tile_edge_checks #(.TILE(2)) u_tile_2_edge (
  .clk (clk), .rst_n (core_rst_west_n), .phase (phase), .slot (slot), .live (live), .kept (kept),
  .feed_start (u_tile_2.feed_start), .feed_keep (u_tile_2.feed_keep)
);

bind mlse_top mlse_tile_edge_checks #(.TILE(3)) u_tile_3_edge (
  .clk (clk), .rst_n (core_rst_west_n), .phase (phase), .slot (slot), .live (live), .kept (kept),
  .feed_start (u_tile_3.feed_start), .feed_keep (u_tile_3.feed_keep)
);

bind mlse_top mlse_tile_edge_checks #(.TILE(4)) u_tile_4_edge (
  .clk (clk), .rst_n (core_rst_west_n), .phase (phase), .slot (slot), .live (live), .kept (kept),
  .feed_start (u_tile_4.feed_start), .feed_keep (u_tile_4.feed_keep)
);

bind mlse_top mlse_tile_edge_checks #(.TILE(5)) u_tile_5_edge (
  .clk (clk), .rst_n (core_rst_west_n), .phase (phase), .slot (slot), .live (live), .kept (kept),
  .feed_start (u_tile_5.feed_start), .feed_keep (u_tile_5.feed_keep)
);

bind mlse_top mlse_tile_edge_checks #(.TILE(6)) u_tile_6_edge (
  .clk (clk), .rst_n (core_rst_west_n), .phase (phase), .slot (slot), .live (live), .kept (kept),
  .feed_start (u_tile_6.feed_start), .feed_keep (u_tile_6.feed_keep)
);

bind mlse_top mlse_tile_edge_checks #(.TILE(7)) u_tile_7_edge (
  .clk (clk), .rst_n (core_rst_west_n), .phase (phase), .slot (slot), .live (live), .kept (kept),
  .feed_start (u_tile_7.feed_start), .feed_keep (u_tile_7.feed_keep)
);

bind mlse_top mlse_broadcast_checks #(.TILE(0)) u_tile_0_broadcast (
  .clk (clk), .rst_n (core_rst_mid_n), .test_mode (test_mode), .update (u_adaptation.update),
  .report_index (report_index), .frame_table_value (u_adaptation.ram_write_data),
  .ring_serve (u_adaptation.ring_serve), .table_write (table_write), .table_index (table_index),
  .table_write_data (table_write_data), .tbl_write (u_tile_0.tbl_write),
  .tbl_index (u_tile_0.tbl_index), .tbl_entry (u_tile_0.tbl_entry)
);

bind mlse_top mlse_broadcast_checks #(.TILE(1)) u_tile_1_broadcast (
  .clk (clk), .rst_n (core_rst_mid_n), .test_mode (test_mode), .update (u_adaptation.update),
  .report_index (report_index), .frame_table_value (u_adaptation.ram_write_data),
  .ring_serve (u_adaptation.ring_serve), .table_write (table_write), .table_index (table_index),
  .table_write_data (table_write_data), .tbl_write (u_tile_1.tbl_write),
  .tbl_index (u_tile_1.tbl_index), .tbl_entry (u_tile_1.tbl_entry)
);

bind mlse_top mlse_broadcast_checks #(.TILE(2)) u_tile_2_broadcast (
  .clk (clk), .rst_n (core_rst_mid_n), .test_mode (test_mode), .update (u_adaptation.update),
  .report_index (report_index), .frame_table_value (u_adaptation.ram_write_data),
  .ring_serve (u_adaptation.ring_serve), .table_write (table_write), .table_index (table_index),
  .table_write_data (table_write_data), .tbl_write (u_tile_2.tbl_write),
  .tbl_index (u_tile_2.tbl_index), .tbl_entry (u_tile_2.tbl_entry)
);

bind mlse_top mlse_broadcast_checks #(.TILE(3)) u_tile_3_broadcast (
  .clk (clk), .rst_n (core_rst_mid_n), .test_mode (test_mode), .update (u_adaptation.update),
  .report_index (report_index), .frame_table_value (u_adaptation.ram_write_data),
  .ring_serve (u_adaptation.ring_serve), .table_write (table_write), .table_index (table_index),
  .table_write_data (table_write_data), .tbl_write (u_tile_3.tbl_write),
  .tbl_index (u_tile_3.tbl_index), .tbl_entry (u_tile_3.tbl_entry)
);

bind mlse_top mlse_broadcast_checks #(.TILE(4)) u_tile_4_broadcast (
  .clk (clk), .rst_n (core_rst_mid_n), .test_mode (test_mode), .update (u_adaptation.update),
  .report_index (report_index), .frame_table_value (u_adaptation.ram_write_data),
  .ring_serve (u_adaptation.ring_serve), .table_write (table_write), .table_index (table_index),
  .table_write_data (table_write_data), .tbl_write (u_tile_4.tbl_write),
  .tbl_index (u_tile_4.tbl_index), .tbl_entry (u_tile_4.tbl_entry)
);

bind mlse_top mlse_broadcast_checks #(.TILE(5)) u_tile_5_broadcast (
  .clk (clk), .rst_n (core_rst_mid_n), .test_mode (test_mode), .update (u_adaptation.update),
  .report_index (report_index), .frame_table_value (u_adaptation.ram_write_data),
  .ring_serve (u_adaptation.ring_serve), .table_write (table_write), .table_index (table_index),
  .table_write_data (table_write_data), .tbl_write (u_tile_5.tbl_write),
  .tbl_index (u_tile_5.tbl_index), .tbl_entry (u_tile_5.tbl_entry)
);

bind mlse_top mlse_broadcast_checks #(.TILE(6)) u_tile_6_broadcast (
  .clk (clk), .rst_n (core_rst_mid_n), .test_mode (test_mode), .update (u_adaptation.update),
  .report_index (report_index), .frame_table_value (u_adaptation.ram_write_data),
  .ring_serve (u_adaptation.ring_serve), .table_write (table_write), .table_index (table_index),
  .table_write_data (table_write_data), .tbl_write (u_tile_6.tbl_write),
  .tbl_index (u_tile_6.tbl_index), .tbl_entry (u_tile_6.tbl_entry)
);

bind mlse_top mlse_broadcast_checks #(.TILE(7)) u_tile_7_broadcast (
  .clk (clk), .rst_n (core_rst_mid_n), .test_mode (test_mode), .update (u_adaptation.update),
  .report_index (report_index), .frame_table_value (u_adaptation.ram_write_data),
  .ring_serve (u_adaptation.ring_serve), .table_write (table_write), .table_index (table_index),
  .table_write_data (table_write_data), .tbl_write (u_tile_7.tbl_write),
  .tbl_index (u_tile_7.tbl_index), .tbl_entry (u_tile_7.tbl_entry)
);
