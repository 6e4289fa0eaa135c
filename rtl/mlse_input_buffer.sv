// Input buffer and feed sequencer. Every word on the grid register is written
// in its own phase, and the fixed phase table reads one word a cycle from the
// other bank for the engine that needs it next. The read word goes through the
// feed register to all tiles, and the per-engine strobes are registered so that
// they reach the tile edge together with the word they describe.
module mlse_input_buffer
  import mlse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  // opens the SRAMs' clock gates; 0 where an instance leaves it open
  input  logic                 test_mode = 1'b0,
  input  logic [3:0]           phase,
  input  logic [4:0]           slot,
  input  logic                 live,
  input  logic                 arm_event,
  input  logic                 port_valid,
  input  logic [WORD_BITS-1:0] port_data,
  input  logic [ENGINES-1:0]   kept,
  output logic [WORD_BITS-1:0] feed_data,
  output logic [ENGINES-1:0]   feed_start,
  output logic [ENGINES-1:0]   feed_load,
  output logic [ENGINES-1:0]   feed_keep,
  output logic [ENGINES-1:0]   feed_mark
);

  localparam int RAM_BITS = 64;
  localparam int BANK_BITS = 2 * RAM_BITS;

  logic                 write_enable;
  logic                 write_bank;
  logic [7:0]           write_address;
  logic [BANK_BITS-1:0] write_word;
  logic                 read_bank;
  logic [2:0]           read_pair;
  logic [4:0]           read_slot;
  logic [7:0]           read_address;
  logic [1:0]           bank_enable;
  logic [1:0]           bank_write;
  logic [7:0]           bank_address [2];
  logic [BANK_BITS-1:0] bank_data [2];
  logic                 read_bank_q;

  logic [3:0]           read_engine;
  logic                 read_start;
  logic                 start_issue;
  logic                 load_issue;
  logic [ENGINES-1:0]   started;
  logic [3:0]           strobe_engine;
  logic                 strobe_start;
  logic                 strobe_load;
  logic [3:0]           keep_engine;
  logic [3:0]           mark_engine;
  logic                 mark_phase;

  // write side
  assign write_enable = port_valid && live;
  assign write_bank = phase[0];
  assign write_address = {slot, phase[3:1]};
  assign write_word = {{(BANK_BITS - WORD_BITS){1'b0}}, port_data};

  // read table
  always_comb begin
    case (phase)
      4'd0: begin
        read_pair = 3'd7;
        read_slot = slot - 5'd15;
      end
      4'd1: begin
        read_pair = 3'd0;
        read_slot = slot;
      end
      4'd15: begin
        read_pair = 3'd7;
        read_slot = slot - 5'd13;
      end
      default: begin
        read_pair = 3'((phase - 4'd1) >> 1);
        read_slot = slot + 5'd2 - {1'b0, phase};
      end
    endcase
  end

  assign read_bank = ~phase[0];
  assign read_address = {read_slot, read_pair};

  // two banks of two macros
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = write_enable && (write_bank == 1'(b));
    assign bank_enable[b] = bank_write[b] || (read_bank == 1'(b));
    assign bank_address[b] = bank_write[b] ? write_address : read_address;

    for (genvar h = 0; h < 2; h++) begin : g_half
      mlse_input_ram u_ram (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (bank_enable[b]),
        .write      (bank_write[b]),
        .address    (bank_address[b]),
        .write_data (write_word[h*RAM_BITS +: RAM_BITS]),
        .read_data  (bank_data[b][h*RAM_BITS +: RAM_BITS])
      );
    end
  end

  // feed register
  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
  end

  always_ff @(posedge clk) begin
    feed_data <= bank_data[read_bank_q][WORD_BITS-1:0];
  end

  // Loads go only to engines whose latest slot was started, so that stale
  // slots left from before a re-arm are not fed. The arming cycle itself
  // already reads by the new phase, so it issues no load either.
  assign read_engine = read_slot[3:0];
  assign read_start = phase == 4'd1;
  assign start_issue = read_start && live;
  assign load_issue = !read_start && !arm_event && started[read_engine];

  always_ff @(posedge clk) begin
    if (!rst_n || arm_event) begin
      started <= '0;
    end else if (read_start) begin
      started[read_engine] <= live;
    end
  end

  // strobe pipeline, matching the macro and feed register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_engine <= '0;
      strobe_start <= 1'b0;
      strobe_load <= 1'b0;
    end else begin
      strobe_engine <= read_engine;
      strobe_start <= start_issue;
      strobe_load <= load_issue;
    end
  end

  // keep and mark selection
  // A slot's keep is known in phase 0 of the next slot. Its mark i is due in
  // phase 4q+3 of slot k+1+4i, where q = (k div 4) mod 4, so in each such phase
  // exactly one engine qualifies: upper bits q, lower bits those of slot-1.
  assign keep_engine = slot[3:0] - 4'd1;
  assign mark_engine = {phase[3:2], keep_engine[1:0]};
  assign mark_phase = phase[1:0] == 2'd3;

  // strobe registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_start <= '0;
      feed_load <= '0;
      feed_keep <= '0;
      feed_mark <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        feed_start[e] <= strobe_start && strobe_engine == 4'(e);
        feed_load[e] <= strobe_load && strobe_engine == 4'(e);
        feed_keep[e] <= phase == 4'd0 && keep_engine == 4'(e) && kept[e];
        feed_mark[e] <= mark_phase && mark_engine == 4'(e) && kept[e];
      end
    end
  end

endmodule
