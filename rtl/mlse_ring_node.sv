// Ring node on ring_clk. Every packet goes through an input and an output
// register, so a packet that passes leaves two cycles after it entered. We
// take a request with hop count 0 when the handshake towards the core is
// idle, and send its reply once the core has dropped its acknowledge, in the
// first cycle with nothing to pass on.
module mlse_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        core_reset_n,
  input  logic        ring_in_valid,
  input  logic [45:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [45:0] ring_out_data,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [27:0] request_data,
  input  logic        acknowledge,
  input  logic        reply_error,
  input  logic [31:0] reply_data
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    REPLY
  } state_t;

  state_t state;

  logic        acknowledge_seen;
  logic        input_valid;
  logic [45:0] input_data;
  logic [3:0]  input_hop;
  logic [1:0]  input_kind;
  logic        input_request;
  logic        addressed;
  logic        pass;
  logic        free;
  logic        busy;
  logic        take;
  logic        refuse;
  logic        send;
  logic        held_error;
  logic [31:0] held_data;

  // acknowledge from the core
  mlse_sync acknowledge_sync (
    .clk      (ring_clk),
    .reset_n  (ring_reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // input register
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    input_data <= ring_in_data;
  end

  // packet decode
  assign input_hop = input_data[45:42];
  assign input_kind = input_data[41:40];
  assign input_request = input_valid && !input_kind[1];
  assign addressed = input_request && (input_hop == 4'd0);
  assign pass = input_valid && !addressed;
  assign free = !pass;

  // A request that finds a transfer open, or the acknowledge of the last one
  // still high, is dropped without a reply.
  assign busy = (state != IDLE) || acknowledge_seen;
  assign take = addressed && !busy && core_reset_n;
  assign refuse = addressed && !busy && !core_reset_n;
  assign send = (state == REPLY) && !acknowledge_seen && free;

  // transfer state
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= REQUEST;
            request <= 1'b1;
          end else if (refuse) begin
            state <= REPLY;
          end
        end
        REQUEST: begin
          if (!core_reset_n || acknowledge_seen) begin
            state <= REPLY;
            request <= 1'b0;
          end
        end
        REPLY: begin
          if (send) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
          request <= 1'b0;
        end
      endcase
    end
  end

  // request data, held from the take until the next one
  always_ff @(posedge ring_clk) begin
    if (take || refuse) begin
      request_write <= input_kind[0];
      request_address <= input_data[39:32];
      request_data <= input_data[27:0];
    end
  end

  // Reply held for the ring. It is preset to an error while idle, which is
  // the answer when the core is in reset, and it turns into an error if the
  // core reset arrives before the reply has left.
  always_ff @(posedge ring_clk) begin
    if (state == IDLE || !core_reset_n) begin
      held_error <= 1'b1;
      held_data <= '0;
    end else if (state == REQUEST && acknowledge_seen) begin
      held_error <= reply_error;
      held_data <= reply_data;
    end
  end

  // output register
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (pass) begin
      ring_out_valid <= 1'b1;
      if (input_request) begin
        ring_out_data <= {input_hop - 4'd1, input_data[41:0]};
      end else begin
        ring_out_data <= input_data;
      end
    end else if (send) begin
      // The core reset can be seen in the very cycle of the send, as it
      // clears the core's acknowledge too, before the held reply has turned
      // into an error. The reply then leaves as one.
      ring_out_valid <= 1'b1;
      if (core_reset_n) begin
        ring_out_data <= {4'd0, 1'b1, held_error, request_address, held_data};
      end else begin
        ring_out_data <= {4'd0, 2'b11, request_address, 32'd0};
      end
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end
  end

endmodule
