// Adaptation of the level statistics. After reset a sequencer loads the 64
// nominal entries into the table. From then on a report in f0 of a four-cycle
// frame reads its entry, f1 and f2 form the new mean and variance (the square
// waits for f2, because f1 starts with the table's read delay), and f3
// saturates, writes the table and loads the broadcast register. Cycle f1 of
// every frame is the ring's slot for table reads and writes, and a ring write
// broadcasts its entry like a frame does.
module mlse_adaptation
  import mlse_pkg::*;
#(
  parameter int DEPTH = SURVIVOR_DEPTH
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic [1:0]             phase,
  input  logic                   report_valid,
  input  logic [5:0]             report_index,
  input  logic [SAMPLE_BITS-1:0] report_sample,
  input  logic                   adapt_enable,
  input  logic                   table_request,
  input  logic                   table_write,
  input  logic [5:0]             table_index,
  input  logic [TABLE_BITS-1:0]  table_write_data,
  output logic                   table_done,
  output logic [TABLE_BITS-1:0]  table_read_data,
  output logic                   load_done,
  output logic                   tbl_write,
  output logic [5:0]             tbl_index,
  output logic [ENTRY_BITS-1:0]  tbl_entry
);

  // a report is in the merge register in cycle T(k)+17+m+D, with m a multiple of 4
  localparam int MERGE_REPORT_OFFSET = 17;
  localparam int FRAME_START = (MERGE_REPORT_OFFSET - PHASE_ZERO + REPORT_BASE + DEPTH) % 4;
  localparam logic [13:0] NOMINAL_VAR = 14'd1024;

  logic [1:0]            frame_position;
  logic                  frame_f0;
  logic                  frame_f1;

  logic [6:0]            load_count;
  logic                  load_write;
  logic [7:0]            nominal_mean;

  logic                  update;
  logic                  ring_serve;
  logic                  ring_served;
  logic                  ring_read_pending;
  logic                  ring_done_pending;

  logic                  ram_enable;
  logic                  ram_write;
  logic [5:0]            ram_address;
  logic [TABLE_BITS-1:0] ram_write_data;
  logic [TABLE_BITS-1:0] ram_read_data;

  logic                  f1_valid;
  logic [5:0]            f1_index;
  logic signed [6:0]     f1_sample;
  logic signed [13:0]    old_mean;
  logic [13:0]           old_var;
  logic signed [8:0]     error;
  logic [7:0]            error_magnitude;
  logic [8:0]            var_decay;
  logic [13:0]           var_base;

  logic                  f2_valid;
  logic [5:0]            f2_index;
  logic signed [6:0]     f2_sample;
  logic signed [13:0]    f2_mean;
  logic [13:0]           f2_var_base;
  logic [7:0]            f2_error_magnitude;
  logic signed [14:0]    mean_step_full;
  logic signed [8:0]     mean_step;
  logic signed [13:0]    new_mean;
  logic [16:0]           var_sum;

  logic                  f3_valid;
  logic [5:0]            f3_index;
  logic [13:0]           f3_mean;
  logic [16:0]           f3_var_sum;
  logic [13:0]           new_var;

  logic                  broadcast_load;
  logic [TABLE_BITS-1:0] convert_value;
  logic [ENTRY_BITS-1:0] convert_entry;
  logic                  broadcast_clk;

  // frame position
  assign frame_position = phase - 2'(FRAME_START);
  assign frame_f0 = frame_position == 2'd0;
  assign frame_f1 = frame_position == 2'd1;

  // table load
  assign load_done = load_count[6];
  assign load_write = rst_n && !load_done;
  assign nominal_mean = {1'b0, load_count[3:2], 5'd0} - 8'd48;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_count <= '0;
    end else if (!load_done) begin
      load_count <= load_count + 7'd1;
    end
  end

  // frame start and ring slot
  assign update = frame_f0 && report_valid && adapt_enable && load_done;

  // A ring write is held back from a frame that is updating, so that a frame
  // started under the old enable never writes after the ring.
  assign ring_serve = frame_f1 && load_done && table_request && !ring_served && !(table_write && f1_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_served <= 1'b0;
    end else if (ring_serve) begin
      ring_served <= 1'b1;
    end else if (!table_request) begin
      ring_served <= 1'b0;
    end
  end

  // table port
  always_comb begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_address = f3_index;
    ram_write_data = {f3_mean, new_var};
    if (load_write) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = load_count[5:0];
      ram_write_data = {nominal_mean, 6'd0, NOMINAL_VAR};
    end else if (update) begin
      ram_enable = 1'b1;
      ram_address = report_index;
    end else if (ring_serve) begin
      ram_enable = 1'b1;
      ram_write = table_write;
      ram_address = table_index;
      ram_write_data = table_write_data;
    end else if (f3_valid) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
    end
  end

  mlse_table_ram u_table (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // f0 to f1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= update;
    end
  end

  always_ff @(posedge clk) begin
    f1_index <= report_index;
    f1_sample <= report_sample;
  end

  // f1: error and the old variance's decay
  // The error is at most 191 in magnitude, so 8 bits hold it.
  assign old_mean = ram_read_data[27:14];
  assign old_var = ram_read_data[13:0];
  assign error = {{2{f1_sample[6]}}, f1_sample} - {old_mean[13], old_mean[13:6]};
  assign error_magnitude = error[8] ? 8'(-error) : error[7:0];

  // var + ((64 e^2 - var) >>> 6) equals var - ceil(var / 64) + e^2, because
  // 64 e^2 has no fraction bits, so the old variance's part is taken here.
  assign var_decay = {1'b0, old_var[13:6]} + {8'd0, old_var[5:0] != 6'd0};
  assign var_base = old_var - {5'd0, var_decay};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= f1_valid;
    end
  end

  always_ff @(posedge clk) begin
    f2_index <= f1_index;
    f2_sample <= f1_sample;
    f2_mean <= old_mean;
    f2_var_base <= var_base;
    f2_error_magnitude <= error_magnitude;
  end

  // f2: new mean and variance sum
  assign mean_step_full = {{2{f2_sample[6]}}, f2_sample, 6'd0} - {f2_mean[13], f2_mean};
  assign mean_step = 9'(mean_step_full >>> 6);
  assign new_mean = f2_mean + {{5{mean_step[8]}}, mean_step};

  // The square is summed from its folded partial products, a_i a_j for i <= j,
  // which are half the rows of a plain product, with the base added in the
  // same tree. This is the longest path of the unit.
  always_comb begin
    var_sum = {3'd0, f2_var_base};
    for (int i = 0; i < 8; i++) begin
      var_sum = var_sum + (f2_error_magnitude[i] ? 17'(1) << (2 * i) : 17'd0);
      for (int j = i + 1; j < 8; j++) begin
        var_sum = var_sum + ((f2_error_magnitude[i] && f2_error_magnitude[j]) ? 17'(1) << (i + j + 1) : 17'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f3_valid <= 1'b0;
    end else begin
      f3_valid <= f2_valid;
    end
  end

  always_ff @(posedge clk) begin
    f3_index <= f2_index;
    f3_mean <= new_mean;
    f3_var_sum <= var_sum;
  end

  // f3: saturation, table write and the broadcast register
  assign new_var = f3_var_sum > 17'd16383 ? 14'd16383 : f3_var_sum[13:0];

  assign broadcast_load = f3_valid || (ring_serve && table_write);
  assign convert_value = f3_valid ? {f3_mean, new_var} : table_write_data;

  mlse_entry_convert u_convert (
    .table_value (convert_value),
    .entry       (convert_entry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_write <= 1'b0;
    end else begin
      tbl_write <= broadcast_load;
    end
  end

  mlse_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (broadcast_load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    tbl_index <= f3_valid ? f3_index : table_index;
    tbl_entry <= convert_entry;
  end

  // ring completion, with the read data of f2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_read_pending <= 1'b0;
      ring_done_pending <= 1'b0;
      table_done <= 1'b0;
    end else begin
      ring_read_pending <= ring_serve && !table_write;
      ring_done_pending <= ring_serve;
      table_done <= ring_done_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_read_pending) begin
      table_read_data <= ram_read_data;
    end
  end

  // report and table port checks
  one_report_per_frame : assert property (
    @(posedge clk) disable iff (!rst_n)
    !report_valid || frame_f0
  );

  single_table_access : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(f3_valid && (update || ring_serve || load_write))
  );

endmodule
