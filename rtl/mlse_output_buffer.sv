// Output buffer of the core. The tiles' outputs are merged into one register,
// whose word is written into the decision buffer in the slot that the write
// table gives its word. The read table fetches each word just before the
// gearbox needs it, and the output register sends 28-bit beats at a constant
// latency, valid only for slots whose word 0 was written as a kept word.
module mlse_output_buffer
  import mlse_pkg::*;
#(
  parameter int DEPTH = SURVIVOR_DEPTH,
  // buses into the merge register (one per tile column at the top)
  parameter int SOURCES = TILES
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic [3:0]               phase,
  input  logic [4:0]               slot,
  input  logic                     arm_event,
  input  logic [SOURCES-1:0][31:0]   tile_word,
  input  logic [SOURCES-1:0]         tile_word_valid,
  input  logic [SOURCES-1:0]         tile_report_valid,
  input  logic [SOURCES-1:0][5:0]    tile_report_index,
  input  logic [SOURCES-1:0][SAMPLE_BITS-1:0] tile_report_sample,
  output logic                     report_valid,
  output logic [5:0]               report_index,
  output logic [SAMPLE_BITS-1:0]   report_sample,
  output logic [27:0]              decision_data,
  output logic                     decision_valid,
  output logic                     decision_sop
);

  localparam int LAT = LATENCY - SURVIVOR_DEPTH + DEPTH;
  localparam int BEAT_BITS = 28;
  localparam int NO_WORD = PAYLOAD_WORDS;

  // word 0 of a slot would be in the merge register in cycle T(k)+48+D with no wait
  localparam int MERGE_OFFSET = 48;

  // schedule, counted in cycles from T(k)
  function automatic int write_cycle(input int w);
    return MERGE_OFFSET + DEPTH + 16 * w + word_wait(w);
  endfunction

  function automatic int read_cycle(input int w);
    return LAT - 3 + word_read_phase(w);
  endfunction

  function automatic int phase_of(input int cycle);
    return (cycle - PHASE_ZERO) % 16;
  endfunction

  function automatic int slots_behind(input int cycle);
    return (cycle - PHASE_ZERO) / 16;
  endfunction

  function automatic int write_word_at(input int p);
    int found;
    found = NO_WORD;
    for (int w = 0; w < PAYLOAD_WORDS; w++) begin
      if (phase_of(write_cycle(w)) == p) begin
        found = w;
      end
    end
    return found;
  endfunction

  function automatic int read_word_at(input int p);
    int found;
    found = NO_WORD;
    for (int w = 0; w < PAYLOAD_WORDS; w++) begin
      if (phase_of(read_cycle(w)) == p) begin
        found = w;
      end
    end
    return found;
  endfunction

  // Beat b is formed in cycle T(k)+L-1+b. By then the words read in output
  // phases up to b are in the gearbox, the newest in the upper half, so the
  // beat starts at bit 28b of the payload less the first bit of the lower word.
  function automatic int beat_of(input int p);
    return (p - phase_of(LAT - 1) + 16) % 16;
  endfunction

  function automatic int beat_offset(input int b);
    int words;
    words = 0;
    for (int w = 0; w < PAYLOAD_WORDS; w++) begin
      if (word_read_phase(w) <= b) begin
        words++;
      end
    end
    return BEAT_BITS * b - 32 * (words - 2);
  endfunction

  logic [15:0]      write_on_table;
  logic [3:0]       write_word_table [16];
  logic [4:0]       write_behind_table [16];
  logic [15:0]      read_on_table;
  logic [3:0]       read_word_table [16];
  logic [4:0]       read_behind_table [16];
  logic [5:0]       beat_offset_table [16];
  logic [15:0]      beat_first_table;

  logic [31:0]      merge_word;
  logic             merge_word_valid;
  logic [31:0]      tile_word_or;
  logic             tile_word_valid_or;
  logic             tile_report_valid_or;
  logic [5:0]       tile_report_index_or;
  logic [SAMPLE_BITS-1:0] tile_report_sample_or;

  logic             write_on;
  logic [3:0]       write_word;
  logic [4:0]       write_slot;
  logic             write_enable;
  logic             read_on;
  logic [3:0]       read_word;
  logic [4:0]       read_slot;
  logic             read_enable;
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [7:0]       bank_address [2];
  logic [31:0]      bank_data [2];
  logic [31:0]      record;
  logic [4:0]       window_slot;
  logic             window_valid;

  logic             gear_load;
  logic             gear_bank;
  logic             gear_clk;
  logic [63:0]      gear;
  logic [5:0]       beat_offset_now;
  logic [BEAT_BITS-1:0] beat_data;

  // phase tables
  for (genvar p = 0; p < 16; p++) begin : g_table
    localparam int WRITE_WORD = write_word_at(p);
    localparam int READ_WORD = read_word_at(p);

    assign write_on_table[p] = WRITE_WORD != NO_WORD;
    assign write_word_table[p] = 4'(WRITE_WORD);
    assign write_behind_table[p] = 5'(slots_behind(write_cycle(WRITE_WORD)));
    assign read_on_table[p] = READ_WORD != NO_WORD;
    assign read_word_table[p] = 4'(READ_WORD);
    assign read_behind_table[p] = 5'(slots_behind(read_cycle(READ_WORD)));
    assign beat_offset_table[p] = 6'(beat_offset(beat_of(p)));
    assign beat_first_table[p] = beat_of(p) == 0;
  end

  // merge register
  always_comb begin
    tile_word_or = '0;
    tile_word_valid_or = 1'b0;
    tile_report_valid_or = 1'b0;
    tile_report_index_or = '0;
    tile_report_sample_or = '0;
    for (int t = 0; t < SOURCES; t++) begin
      tile_word_or = tile_word_or | tile_word[t];
      tile_word_valid_or = tile_word_valid_or | tile_word_valid[t];
      tile_report_valid_or = tile_report_valid_or | tile_report_valid[t];
      tile_report_index_or = tile_report_index_or | tile_report_index[t];
      tile_report_sample_or = tile_report_sample_or | tile_report_sample[t];
    end
  end

  always_ff @(posedge clk) begin
    merge_word <= tile_word_or;
    report_index <= tile_report_index_or;
    report_sample <= tile_report_sample_or;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_word_valid <= 1'b0;
      report_valid <= 1'b0;
    end else begin
      merge_word_valid <= tile_word_valid_or;
      report_valid <= tile_report_valid_or;
    end
  end

  // write and read of this phase
  assign write_on = write_on_table[phase];
  assign write_word = write_word_table[phase];
  assign write_slot = slot - write_behind_table[phase];
  assign write_enable = write_on && merge_word_valid;

  assign read_on = read_on_table[phase];
  assign read_word = read_word_table[phase];
  assign read_slot = slot - read_behind_table[phase];
  assign read_enable = read_on && !arm_event && record[read_slot];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = write_enable && write_word[0] == 1'(b);
    assign bank_enable[b] = bank_write[b] || (read_enable && read_word[0] == 1'(b));
    assign bank_address[b] = bank_write[b] ? {write_slot, write_word[3:1]} : {read_slot, read_word[3:1]};

    mlse_decision_ram u_ram (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (merge_word),
      .read_data  (bank_data[b])
    );
  end

  // kept record of word 0
  // The record is cleared when the grid arms, because slots from before the
  // re-arm alias the new slot numbers. The arming cycle already looks up by
  // the new numbers, so its lookups are masked too.
  always_ff @(posedge clk) begin
    if (!rst_n || arm_event) begin
      record <= '0;
    end else if (write_on && write_word == 4'd0) begin
      record[write_slot] <= merge_word_valid;
    end
  end

  assign window_slot = slot - 5'(slots_behind(LAT - 2));

  always_ff @(posedge clk) begin
    if (!rst_n || arm_event) begin
      window_valid <= 1'b0;
    end else if (phase == 4'(phase_of(LAT - 2))) begin
      window_valid <= record[window_slot];
    end
  end

  // gearbox
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gear_load <= 1'b0;
    end else begin
      gear_load <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    gear_bank <= read_word[0];
  end

  mlse_clock_gate u_gear_gate (
    .clk         (clk),
    .enable      (gear_load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (gear_clk)
  );

  always_ff @(posedge gear_clk) begin
    gear <= {bank_data[gear_bank], gear[63:32]};
  end

  assign beat_offset_now = beat_offset_table[phase];
  assign beat_data = gear[beat_offset_now +: BEAT_BITS];

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_data <= '0;
      decision_valid <= 1'b0;
      decision_sop <= 1'b0;
    end else begin
      decision_data <= window_valid ? beat_data : '0;
      decision_valid <= window_valid;
      decision_sop <= window_valid && beat_first_table[phase];
    end
  end

  // merge checks
  single_word_driver : assert property (
    @(posedge clk) disable iff (!rst_n)
    (tile_word_valid & (tile_word_valid - 1'b1)) == '0
  );

  single_report_driver : assert property (
    @(posedge clk) disable iff (!rst_n)
    (tile_report_valid & (tile_report_valid - 1'b1)) == '0
  );

  word_in_write_phase : assert property (
    @(posedge clk) disable iff (!rst_n)
    !merge_word_valid || write_on
  );

endmodule
