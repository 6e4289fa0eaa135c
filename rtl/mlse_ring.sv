// Ring node and register block with the resets that they need. Each side
// sees the other side's reset through a synchronizer of its own, and one
// four-phase handshake crosses between them.
module mlse_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [45:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [45:0] ring_out_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        slot_boundary,
  input  logic [15:0] slot_number,
  input  logic        armed,
  input  logic        slot_step,
  input  logic        draining,
  input  logic        load_done,
  input  logic [15:0] drop_count,
  output logic        drop_clear,
  output logic        adapt_enable,
  output logic [20:0] thresholds,
  output logic        rearm_pending,
  output logic        table_request,
  output logic        table_write,
  output logic [5:0]  table_index,
  output logic [27:0] table_write_data,
  input  logic        table_done,
  input  logic [27:0] table_read_data
);

  logic        ring_reset_synced;
  logic        core_reset_ring_synced;
  logic        ring_reset_core_synced;
  logic        ring_reset_n;
  logic        core_reset_ring_n;
  logic        ring_reset_core_n;
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [27:0] request_data;
  logic        acknowledge;
  logic        reply_error;
  logic [31:0] reply_data;

  // ring reset in the ring domain
  mlse_reset_sync ring_reset_sync (
    .clk           (ring_clk),
    .async_reset_n (ring_rst_n),
    .reset_n       (ring_reset_synced)
  );

  // Each side's reset reaches the other side's logic as data, in the node's
  // take, refuse, state and held reply and in the register block's serve and
  // handshake, where it resets only some of the flops that it steers. So it
  // crosses through a plain two-flop synchronizer, which asserts as well as
  // releases on the receiving clock: every flop that samples it sees the same
  // value at the same edge. Each copy reads as a reset while its own side is
  // in reset.

  // core reset in the ring domain
  mlse_sync core_reset_ring_sync (
    .clk      (ring_clk),
    .reset_n  (ring_reset_n),
    .data_in  (rst_n),
    .data_out (core_reset_ring_synced)
  );

  // ring reset in the core domain
  mlse_sync ring_reset_core_sync (
    .clk      (clk),
    .reset_n  (core_rst_n),
    .data_in  (ring_rst_n),
    .data_out (ring_reset_core_synced)
  );

  // In test mode the resets come straight from their pins, so the tester
  // controls them and the synchronizer stages, which are on no scan chain,
  // drop out of the capture logic.
  assign ring_reset_n = test_mode ? ring_rst_n : ring_reset_synced;
  assign core_reset_ring_n = test_mode ? rst_n : core_reset_ring_synced;
  assign ring_reset_core_n = test_mode ? ring_rst_n : ring_reset_core_synced;

  // ring side
  mlse_ring_node node (
    .ring_clk        (ring_clk),
    .ring_reset_n    (ring_reset_n),
    .core_reset_n    (core_reset_ring_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .reply_error     (reply_error),
    .reply_data      (reply_data)
  );

  // core side
  mlse_ring_registers registers (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ring_reset_n     (ring_reset_core_n),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .reply_error      (reply_error),
    .reply_data       (reply_data),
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

endmodule
