// Core side of the ring on clk: the register map, the staged settings and
// the ring's table accesses. We capture a request once its synchronized
// request bit is seen, serve it, and raise the acknowledge with the reply
// held until the ring side drops its request. The ring reset, seen through
// its own synchronizer, returns the handshake to idle and abandons a table
// access that the adaptation has not yet made.
module mlse_ring_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_reset_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [27:0] request_data,
  output logic        acknowledge,
  output logic        reply_error,
  output logic [31:0] reply_data,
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

  // register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_THRESHOLDS = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_CHANGE_SLOT = 8'h04;
  localparam logic [7:0] ADDRESS_DROP_COUNT = 8'h05;
  localparam logic [7:0] ADDRESS_TABLE_INDEX = 8'h06;
  localparam logic [7:0] ADDRESS_TABLE_ENTRY = 8'h07;

  localparam logic [31:0] ID_VALUE = 32'h4D4C_5345;

  // {t2, t1, t0} = {32, 0, -32}
  localparam logic [20:0] THRESHOLDS_RESET = {7'h20, 7'h00, 7'h60};

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    TABLE,
    ANSWER
  } state_t;

  state_t state;

  logic        request_seen;
  logic        captured_write;
  logic [7:0]  captured_address;
  logic [27:0] captured_data;
  logic        known;
  logic        read_only;
  logic        table_entry;
  logic        table_locked;
  logic        refused;
  logic        serve;
  logic        register_write;
  logic        table_start;
  logic [31:0] read_value;
  logic        control_adapt;
  logic [20:0] staged_thresholds;
  logic        change_pending;
  logic        apply;
  logic [15:0] change_slot;
  logic [15:0] next_slot;

  // request from the ring
  mlse_sync request_sync (
    .clk      (clk),
    .reset_n  (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // The ring side holds its request data stable while the request is up,
  // so we load our copy in the idle cycle in which the request is first seen.
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      captured_write <= request_write;
      captured_address <= request_address;
      captured_data <= request_data;
    end
  end

  // decode
  assign known = captured_address <= ADDRESS_TABLE_ENTRY;
  assign read_only = (captured_address == ADDRESS_ID)
                  || (captured_address == ADDRESS_STATUS)
                  || (captured_address == ADDRESS_CHANGE_SLOT);
  assign table_entry = captured_address == ADDRESS_TABLE_ENTRY;
  assign table_locked = control_adapt || adapt_enable;
  assign refused = !known || (captured_write && (read_only || (table_entry && table_locked)));

  // Nothing is written in a cycle in which the ring reset is seen, which is
  // how an access not yet made is abandoned.
  assign serve = (state == ACCESS) && ring_reset_n;
  assign register_write = serve && captured_write && !refused && !table_entry;
  assign table_start = serve && table_entry && !refused;

  // read data
  always_comb begin
    case (captured_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: read_value = {31'd0, control_adapt};
      ADDRESS_THRESHOLDS: read_value = {9'd0, staged_thresholds[20:14], 1'b0, staged_thresholds[13:7], 1'b0, staged_thresholds[6:0]};
      ADDRESS_STATUS: read_value = {slot_number, 11'd0, change_pending, draining, armed, load_done, adapt_enable};
      ADDRESS_CHANGE_SLOT: read_value = {16'd0, change_slot};
      ADDRESS_DROP_COUNT: read_value = {16'd0, drop_count};
      ADDRESS_TABLE_INDEX: read_value = {26'd0, table_index};
      default: read_value = '0;
    endcase
  end

  // handshake and table access
  always_ff @(posedge clk) begin
    if (!rst_n || !ring_reset_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      table_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (table_start) begin
            state <= TABLE;
            table_request <= 1'b1;
          end else begin
            state <= ANSWER;
            acknowledge <= 1'b1;
          end
        end
        TABLE: begin
          if (table_done) begin
            state <= ANSWER;
            table_request <= 1'b0;
            acknowledge <= 1'b1;
          end
        end
        ANSWER: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          acknowledge <= 1'b0;
          table_request <= 1'b0;
        end
      endcase
    end
  end

  // reply, held while the acknowledge is up
  always_ff @(posedge clk) begin
    if (state == ACCESS && !table_start) begin
      reply_error <= refused;
      if (refused || captured_write) begin
        reply_data <= '0;
      end else begin
        reply_data <= read_value;
      end
    end else if (state == TABLE && table_done) begin
      reply_error <= 1'b0;
      if (captured_write) begin
        reply_data <= '0;
      end else begin
        reply_data <= {4'd0, table_read_data};
      end
    end
  end

  // table port
  assign table_write = captured_write;
  assign table_write_data = captured_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_index <= '0;
    end else if (register_write && captured_address == ADDRESS_TABLE_INDEX) begin
      table_index <= captured_data[5:0];
    end
  end

  // drop counter clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_clear <= 1'b0;
    end else begin
      drop_clear <= register_write && captured_address == ADDRESS_DROP_COUNT;
    end
  end

  // Staged settings. A write in a boundary cycle waits for the next
  // boundary, because the staged registers only take it at the end of that
  // cycle.
  assign apply = slot_boundary && change_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_adapt <= 1'b0;
      rearm_pending <= 1'b0;
      staged_thresholds <= THRESHOLDS_RESET;
      change_pending <= 1'b0;
    end else if (register_write && captured_address == ADDRESS_CONTROL) begin
      control_adapt <= captured_data[0];
      rearm_pending <= captured_data[1] || (rearm_pending && !apply);
      change_pending <= 1'b1;
    end else if (register_write && captured_address == ADDRESS_THRESHOLDS) begin
      staged_thresholds <= {captured_data[22:16], captured_data[14:8], captured_data[6:0]};
      rearm_pending <= rearm_pending && !apply;
      change_pending <= 1'b1;
    end else if (apply) begin
      rearm_pending <= 1'b0;
      change_pending <= 1'b0;
    end
  end

  // The change is recorded against the slot that starts at the boundary.
  // The slot counter steps there only if the grid stays live; while the
  // grid is unarmed, and at the boundary that ends a drain, it holds, no
  // slot starts, and the held count is recorded.
  assign next_slot = slot_step ? slot_number + 16'd1 : slot_number;

  // effective settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adapt_enable <= 1'b0;
      thresholds <= THRESHOLDS_RESET;
      change_slot <= '0;
    end else if (apply) begin
      adapt_enable <= control_adapt;
      thresholds <= staged_thresholds;
      change_slot <= next_slot;
    end
  end

endmodule
