// Shared sizes and schedule constants
package mlse_pkg;

  // survivor depth, 12 to 16; the build uses 16
  localparam int SURVIVOR_DEPTH = 12;

  // first decision on the port, counted from the first sample on the port
  localparam int LATENCY = 246 + SURVIVOR_DEPTH;

  // phase 0 of a slot is cycle T(k)+PHASE_ZERO, behind the port and grid registers
  localparam int PHASE_ZERO = 2;

  localparam int SAMPLE_BITS = 7;
  localparam int WORD_SAMPLES = 16;
  localparam int WORD_BITS = SAMPLE_BITS * WORD_SAMPLES;
  localparam int SEGMENT_SYMBOLS = 256;
  localparam int PAYLOAD_FIRST = 16;
  localparam int PAYLOAD_WORDS = 14;
  localparam int ENGINES = 16;
  localparam int TILES = 8;

  localparam int METRIC_BITS = 12;
  localparam int BRANCH_BITS = 10;
  localparam int ENTRY_BITS = 18;
  localparam int TABLE_BITS = 28;
  localparam int THRESH_BITS = 21;

  localparam int RING_DATA_BITS = 46;
  localparam int TOP_SCAN_CHAINS = 20;
  localparam int TILE_SCAN_CHAINS = 2;

  // first symbol reported by a slot; reports follow every 64 symbols
  localparam int REPORT_BASE = 16;

  // cycles from a word's completion to its drive towards the tile output register
  function automatic int word_wait(input int w);
    case (w)
      0: return 4;
      1: return 3;
      2: return 6;
      3: return 5;
      4: return 8;
      5: return 7;
      6: return 11;
      7: return 9;
      8: return 13;
      9: return 12;
      10: return 15;
      11: return 14;
      12: return 1;
      default: return 0;
    endcase
  endfunction

  // output phase of the read of word w, counted from cycle T(k)+LATENCY-3
  function automatic int word_read_phase(input int w);
    return (w < 7) ? w : w + 1;
  endfunction

endpackage
