`timescale 1ns/1ps
// Unit bench of the trellis engine, driven through mlse_tile.
// Both engines get a few segments (kept, dropped, a truncated one, an idle gap,
// three word-load schedules), with thresholds per segment and table broadcasts
// during the segments, one burst of them making many equal branch metrics. The
// expected words and reports are computed here from the plan's formulas
// (slicer, branch metrics, add-compare-select, register exchange) and the
// tile-edge schedule, and compared with the tile outputs in every cycle.
module engine_tb;
  import mlse_pkg::*;

  parameter int DEPTH = SURVIVOR_DEPTH;
  localparam int NCYC = 1900;
  localparam int NSEG = 12;

  logic                   clk = 1'b0;
  logic                   rst_n;
  logic [WORD_BITS-1:0]   feed_data;
  logic [1:0]             feed_start;
  logic [1:0]             feed_load;
  logic [1:0]             feed_keep;
  logic [1:0]             feed_mark;
  logic                   tbl_write;
  logic [5:0]             tbl_index;
  logic [ENTRY_BITS-1:0]  tbl_entry;
  logic [THRESH_BITS-1:0] tbl_thresh;
  logic [31:0]            dec_word;
  logic                   dec_word_valid;
  logic                   dec_report_valid;
  logic [5:0]             dec_report_index;
  logic [SAMPLE_BITS-1:0] dec_report_sample;
  logic [1:0]             scan_out;

  mlse_tile #(.DEPTH(DEPTH)) dut (
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (2'b00),
    .*
  );

  // stimulus and expected outputs, one entry per cycle
  logic [WORD_BITS-1:0]   s_data  [NCYC];
  logic [1:0]             s_start [NCYC];
  logic [1:0]             s_load  [NCYC];
  logic [1:0]             s_keep  [NCYC];
  logic [1:0]             s_mark  [NCYC];
  logic                   s_bus   [NCYC];
  logic                   s_rst   [NCYC];
  logic                   s_tw    [NCYC];
  logic [5:0]             s_ti    [NCYC];
  logic [ENTRY_BITS-1:0]  s_te    [NCYC];
  logic [THRESH_BITS-1:0] s_th    [NCYC];
  logic                   e_wv    [NCYC];
  logic [31:0]            e_w     [NCYC];
  logic                   e_rv    [NCYC];
  logic [5:0]             e_ri    [NCYC];
  logic [SAMPLE_BITS-1:0] e_rs    [NCYC];

  // segments: engine, start, length, keep, load schedule (0 plan, 1 deadline, 2 earliest),
  // samples (0 small noise, 1 large noise, 2 all zero), mark group x
  int g_eng [NSEG] = '{0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1};
  int g_s   [NSEG] = '{40, 56, 296, 312, 552, 568, 808, 824, 908, 1080, 1290, 1336};
  int g_len [NSEG] = '{256, 256, 256, 256, 256, 256, 100, 256, 256, 256, 256, 256};
  int g_keep[NSEG] = '{1, 1, 0, 1, 1, 1, 0, 0, 1, 1, 1, 1};
  int g_var [NSEG] = '{0, 0, 0, 0, 1, 0, 1, 0, 2, 0, 0, 2};
  int g_kind[NSEG] = '{0, 0, 0, 0, 1, 1, 0, 0, 0, 0, 2, 0};
  int g_x   [NSEG] = '{0, 0, 1, 1, 2, 2, 3, 3, 0, 1, 2, 3};
  logic [THRESH_BITS-1:0] g_th [NSEG];
  int y   [NSEG][256];
  int tx  [NSEG][256];
  int sl  [NSEG][256];
  int bm  [NSEG][256][4][4];
  int dec [NSEG][256];
  logic [ENTRY_BITS-1:0] tbl [64];
  int errors = 0;
  int words = 0;
  int reports = 0;

  function automatic int sx(input logic [7:0] v, input int bits);
    return (int'(v) ^ (1 << (bits - 1))) - (1 << (bits - 1));
  endfunction

  function automatic int metric(input int yy, input logic [ENTRY_BITS-1:0] e);
    int d;
    int v;
    d = yy - sx(e[17:10], 8);
    v = ((d * d) >> e[9:7]) + int'(e[6:0]);
    return (v > 1023) ? 1023 : v;
  endfunction

  // a < b modulo 4096
  function automatic bit lt12(input int a, input int b);
    return ((a - b) & 4095) >= 2048;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] entry(input int mean, input int shift, input int bias);
    return {8'(mean), 3'(shift), 7'(bias)};
  endfunction

  function automatic int noise(input int amp);
    return $urandom_range(2 * amp) + $urandom_range(2 * amp) - 2 * amp;
  endfunction

  // a word on the shared feed bus
  task automatic put(input int t, input int g, input int j, input bit first);
    if (s_bus[t]) $fatal(1, "bench: feed bus collision in cycle %0d", t);
    s_bus[t] = 1'b1;
    for (int i = 0; i < 16; i++) s_data[t][7 * i +: 7] = 7'(y[g][16 * j + i]);
    if (first) s_start[t][g_eng[g]] = 1'b1;
    else s_load[t][g_eng[g]] = 1'b1;
  endtask

  task automatic expect_word(input int t, input logic [31:0] w);
    if (e_wv[t]) $fatal(1, "bench: two words expected in cycle %0d", t);
    e_wv[t] = 1'b1;
    e_w[t] = w;
  endtask

  task automatic build();
    int t;
    int ls;
    int tw;
    int pm [4];
    int npm [4];
    int dd [4];
    int surv [4][32];
    int nsurv [4][32];
    int best;
    for (int c = 0; c < NCYC; c++) begin
      s_data[c] = {4{28'($urandom)}};
      s_start[c] = '0;
      s_load[c] = '0;
      s_keep[c] = '0;
      s_mark[c] = '0;
      s_bus[c] = 1'b0;
      s_rst[c] = (c < 8);
      s_tw[c] = 1'b0;
      s_ti[c] = 6'($urandom);
      s_te[c] = 18'($urandom);
      s_th[c] = 21'($urandom);
      e_wv[c] = 1'b0;
      e_w[c] = '0;
      e_rv[c] = 1'b0;
      e_ri[c] = '0;
      e_rs[c] = '0;
    end
    // samples, thresholds and slicer decisions of every segment
    for (int g = 0; g < NSEG; g++) begin
      g_th[g] = {7'(32 + noise(3)), 7'(noise(3)), 7'(-32 + noise(3))};
      for (int n = 0; n < 256; n++) begin
        tx[g][n] = $urandom_range(3);
        y[g][n] = (g_kind[g] == 2) ? 0 : -48 + 32 * tx[g][n] + noise((g_kind[g] == 1) ? 12 : 4);
        y[g][n] = (y[g][n] > 63) ? 63 : (y[g][n] < -64) ? -64 : y[g][n];
        sl[g][n] = int'(y[g][n] >= sx(8'(g_th[g][6:0]), 7)) + int'(y[g][n] >= sx(8'(g_th[g][13:7]), 7))
                 + int'(y[g][n] >= sx(8'(g_th[g][20:14]), 7));
      end
      s_th[g_s[g]] = g_th[g];
    end
    // feed: word 0 with feed_start, then words 1 to 15 by the segment's schedule
    for (int g = 0; g < NSEG; g++) put(g_s[g], g, 0, 1'b1);
    for (int g = 0; g < NSEG; g++) begin
      for (int j = 1; j < 16; j++) begin
        t = (g_var[g] == 1) ? g_s[g] + 16 * j - 1 : (g_var[g] == 2) ? g_s[g] + ((j == 1) ? 1 : 16 * j - 16)
          : (j == 14) ? g_s[g] + 222 : (j == 15) ? g_s[g] + 239 : g_s[g] + 17 * j - 16;
        // another word on the bus then: any free cycle that the next-word register allows
        for (int a = g_s[g] + ((j == 1) ? 1 : 16 * j - 16); s_bus[t] && a < g_s[g] + 16 * j; a++) t = a;
        if (t < g_s[g] + g_len[g]) put(t, g, j, 1'b0);
      end
      if (g_keep[g] != 0) begin
        s_keep[g_s[g] + 14][g_eng[g]] = 1'b1;
        for (int i = 0; i < 4; i++) s_mark[g_s[g] + 17 + 64 * i + 4 * g_x[g]][g_eng[g]] = 1'b1;
      end
    end
    // table broadcasts: sparse random ones; a burst of coarse (shift 7) entries
    // that gives many equal candidates, then a burst back to nominal; a burst
    // that favours staying in a state, so that with all-zero samples states 1
    // and 2 tie for best with unmerged survivors, then back to nominal
    for (int c = 30; c < NCYC - 10; c += 23) begin
      if (c < 470 || (c > 940 && c < 1200) || c > 1630) begin
        s_tw[c] = 1'b1;
        s_te[c] = entry(-48 + 32 * ((int'(s_ti[c]) >> 2) % 4) + noise(4), 2 + $urandom_range(4), $urandom_range(5));
      end
    end
    for (int i = 0; i < 64; i++) begin
      s_tw[480 + i] = 1'b1;
      s_ti[480 + i] = 6'(i);
      s_te[480 + i] = entry(-48 + 32 * ((i >> 2) % 4) + 6 * ((i >> 4) - 1), 7, 0);
      s_tw[870 + i] = 1'b1;
      s_ti[870 + i] = 6'(i);
      s_te[870 + i] = entry(-48 + 32 * ((i >> 2) % 4), 4, 2);
      s_tw[1210 + i] = 1'b1;
      s_ti[1210 + i] = 6'(i);
      s_te[1210 + i] = entry(-48 + 32 * ((i >> 2) % 4), 4, (((i >> 4) == ((i >> 2) % 4)) ? 0 : 127));
      s_tw[1560 + i] = 1'b1;
      s_ti[1560 + i] = 6'(i);
      s_te[1560 + i] = entry(-48 + 32 * ((i >> 2) % 4), 4, 2);
    end
    // single-cycle poisoned entries on the sent path of segment 0, symbols 100 to 140:
    // written in cycle S+n, used by symbol n only (select in S+2+n), set back to nominal in S+n+1
    for (int n = 100; n <= 140; n += 4) begin
      t = g_s[0] + n;
      if (!s_tw[t] && !s_tw[t + 1]) begin
        s_tw[t] = 1'b1;
        s_ti[t] = 6'({2'(tx[0][n - 1]), 2'(tx[0][n]), 2'(sl[0][n - 2])});
        s_te[t] = entry(120, 0, 127);
        s_tw[t + 1] = 1'b1;
        s_ti[t + 1] = s_ti[t];
        s_te[t + 1] = entry(-48 + 32 * tx[0][n], 4, 2);
      end
    end
    // branch metrics with the table as it stands in each select cycle (broadcast + 2)
    for (int i = 0; i < 64; i++) tbl[i] = entry(-48 + 32 * ((i >> 2) % 4), 4, 2);
    for (int c = 0; c < NCYC; c++) begin
      if (c >= 2 && s_tw[c - 2]) tbl[s_ti[c - 2]] = s_te[c - 2];
      for (int g = 0; g < NSEG; g++) begin
        int n = c - g_s[g] - 2;
        if (n >= 0 && n < g_len[g]) begin
          ls = (n < 2) ? 0 : sl[g][n - 2];
          for (int p = 0; p < 4; p++)
            for (int k = 0; k < 4; k++) bm[g][n][p][k] = metric(y[g][n], tbl[16 * p + 4 * k + ls]);
        end
      end
    end
    // add-compare-select and register exchange; expected words and reports
    for (int g = 0; g < NSEG; g++) begin
      if (g_keep[g] == 0) continue;
      for (int c = 0; c < 4; c++) pm[c] = 0;
      for (int n = 0; n < 256; n++) begin
        for (int c = 0; c < 4; c++) begin
          dd[c] = 0;
          npm[c] = (pm[0] + bm[g][n][0][c]) & 4095;
          for (int p = 1; p < 4; p++) begin
            if (lt12((pm[p] + bm[g][n][p][c]) & 4095, npm[c])) begin
              npm[c] = (pm[p] + bm[g][n][p][c]) & 4095;
              dd[c] = p;
            end
          end
        end
        best = 0;
        for (int c = 1; c < 4; c++) if (lt12(npm[c], npm[best])) best = c;
        for (int c = 0; c < 4; c++) begin
          pm[c] = npm[c];
          nsurv[c][0] = c;
          for (int i = 1; i < DEPTH; i++) nsurv[c][i] = surv[dd[c]][i - 1];
        end
        for (int c = 0; c < 4; c++) for (int i = 0; i < DEPTH; i++) surv[c][i] = nsurv[c][i];
        if (n >= DEPTH - 1) dec[g][n - DEPTH + 1] = surv[best][DEPTH - 1];
      end
      for (int w = 0; w < 14; w++) begin
        logic [31:0] wd;
        for (int i = 0; i < 16; i++) wd[2 * i +: 2] = 2'(dec[g][16 + 16 * w + i]);
        expect_word(g_s[g] + 40 + DEPTH + 16 * w + word_wait(w), wd);
      end
      for (int i = 0; i < 4; i++) begin
        int m = 16 + 64 * i + 4 * g_x[g];
        tw = g_s[g] + 9 + m + DEPTH;
        if (e_rv[tw]) $fatal(1, "bench: two reports expected in cycle %0d", tw);
        e_rv[tw] = 1'b1;
        e_ri[tw] = {2'(dec[g][m - 1]), 2'(dec[g][m]), 2'(sl[g][m - 2])};
        e_rs[tw] = 7'(y[g][m]);
      end
    end
  endtask

  // cycle c runs from rising edge c to rising edge c+1
  int cyc = 0;

  task automatic drive(input int c);
    rst_n <= ~s_rst[c];
    feed_data <= s_data[c];
    feed_start <= s_start[c];
    feed_load <= s_load[c];
    feed_keep <= s_keep[c];
    feed_mark <= s_mark[c];
    tbl_write <= s_tw[c];
    tbl_index <= s_ti[c];
    tbl_entry <= s_te[c];
    tbl_thresh <= s_th[c];
  endtask

  initial begin
    build();
    rst_n = 1'b0;
    feed_data = '0;
    feed_start = '0;
    feed_load = '0;
    feed_keep = '0;
    feed_mark = '0;
    tbl_write = 1'b0;
    tbl_index = '0;
    tbl_entry = '0;
    tbl_thresh = '0;
  end

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    if (cyc > 10) begin
      if ({dec_word_valid, dec_word} !== {e_wv[cyc], e_w[cyc]}) begin
        errors++;
        if (errors < 10) $display("cycle %0d: word %b %h, expected %b %h", cyc, dec_word_valid, dec_word, e_wv[cyc], e_w[cyc]);
      end
      if ({dec_report_valid, dec_report_index, dec_report_sample} !== {e_rv[cyc], e_ri[cyc], e_rs[cyc]}) begin
        errors++;
        if (errors < 10) $display("cycle %0d: report %b %h %h, expected %b %h %h", cyc, dec_report_valid,
                                  dec_report_index, dec_report_sample, e_rv[cyc], e_ri[cyc], e_rs[cyc]);
      end
      words += int'(e_wv[cyc]);
      reports += int'(e_rv[cyc]);
    end
    if (scan_out !== 2'b00) errors++;
    if (cyc == NCYC - 2) begin
      $display("engine_tb (D=%0d): %0d words, %0d reports checked", DEPTH, words, reports);
      $display("engine_tb: %0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
      if (errors != 0) $fatal(1, "engine_tb: %0d mismatches", errors);
      $finish;
    end
    drive(cyc + 1);
    cyc <= cyc + 1;
  end

endmodule
