// ------------------------------------------------------------------
// kasolite_ras_tb_pkg.sv
// Register map and pixel arithmetic for the testbench
// ------------------------------------------------------------------

package kasolite_ras_tb_pkg;

  // ==================================================================
  // Register map
  // ==================================================================

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_PASS_ORDER    = 12'h008;
  localparam logic [11:0] REG_PASS_DIR      = 12'h00C;
  localparam logic [11:0] REG_PASS_CFG0     = 12'h010;
  localparam logic [11:0] REG_STATUS        = 12'h020;
  localparam logic [11:0] REG_EVENTS        = 12'h024;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h028;
  localparam logic [11:0] REG_UNDERRUNS     = 12'h02C;
  localparam logic [11:0] REG_STROBE_ERRORS = 12'h030;
  localparam logic [11:0] REG_DROP_COUNT    = 12'h034;
  localparam logic [11:0] REG_SEGMENTS      = 12'h038;
  localparam logic [11:0] REG_RENDER_LAST   = 12'h03C;
  localparam logic [11:0] REG_RENDER_MAX    = 12'h040;
  localparam logic [11:0] REG_GAIN          = 12'h800;

  localparam logic [31:0] ID_VALUE          = 32'h4B52_4153;
  localparam logic [31:0] PASS_ORDER_RESET  = 32'h0000_00E4;

  localparam logic [1:0]  RESP_OKAY         = 2'd0;
  localparam logic [1:0]  RESP_SLVERR       = 2'd2;

  localparam int EVENT_UNDERRUN = 0;
  localparam int EVENT_DROP     = 2;
  localparam int EVENT_SEGMENT  = 3;

  // STATUS holds 3 bits of buffer state each, EMPTY being 2
  localparam logic [2:0]  STATE_EMPTY      = 3'd2;
  localparam logic [31:0] STATUS_ALL_EMPTY = 32'h0000_0092;
  localparam logic [31:0] STATUS_IN_RESET  = 32'h0000_2000;

  // ==================================================================
  // Geometry
  // ==================================================================

  localparam int COLUMNS       = 512;
  localparam int BEAMS         = 8;
  localparam int PASSES        = 4;
  localparam int ZONES         = 64;
  localparam int PASS_CYCLES   = 512;
  localparam int BEAM_LATENCY  = 9;
  localparam int SEGMENT_WIDTH = 131072;

  localparam logic [1:0] CMD_TRAPEZOID   = 2'd0;
  localparam logic [1:0] CMD_SEGMENT_END = 2'd1;

  // rows of the ordered dither, row index first
  localparam int BAYER [4][4] = '{
    '{ 0,  8,  2, 10},
    '{12,  4, 14,  6},
    '{ 3, 11,  1,  9},
    '{15,  7, 13,  5}
  };

  // ==================================================================
  // Integer arithmetic
  // ==================================================================

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int clamp_int(int value, int low, int high);
    return min_int(high, max_int(low, value));
  endfunction

  function automatic int floor_div_256(int value);
    return value >>> 8;
  endfunction

  // ==================================================================
  // Link words
  // ==================================================================

  function automatic logic [127:0] trapezoid_word(int xl, int xr,
                                                  int y0_bot, int s_bot, int i_bot,
                                                  int y0_top, int s_top, int i_top);
    logic [127:0] word;
    word           = '0;
    word[1:0]      = CMD_TRAPEZOID;
    word[19:2]     = xl[17:0];
    word[37:20]    = xr[17:0];
    word[49:38]    = y0_bot[11:0];
    word[69:50]    = s_bot[19:0];
    word[82:70]    = i_bot[12:0];
    word[94:83]    = y0_top[11:0];
    word[114:95]   = s_top[19:0];
    word[127:115]  = i_top[12:0];
    return word;
  endfunction

  function automatic logic [127:0] segment_end_word(logic [125:0] filler);
    return {filler, CMD_SEGMENT_END};
  endfunction

  // Inverse slope field of a slope field, as the decoder makes it.
  function automatic int inverse_slope(int slope);
    longint magnitude;
    longint inverse;
    magnitude = (slope < 0) ? -slope : slope;
    if (magnitude == 0) return 8191;
    inverse = (64'd8388608 * 2 + magnitude) / (2 * magnitude);
    return (inverse > 8191) ? 8191 : int'(inverse);
  endfunction

  // A malformed word is dropped and counted, a degenerate one only discarded.
  function automatic bit word_is_malformed(logic [127:0] word);
    int xl;
    int xr;
    if (word[1:0] == 2'd2 || word[1:0] == 2'd3) return 1'b1;
    if (word[1:0] != CMD_TRAPEZOID) return 1'b0;
    xl = int'(word[19:2]);
    xr = int'(word[37:20]);
    return !(xl <= xr && xr <= SEGMENT_WIDTH);
  endfunction

  // ==================================================================
  // Pixel area
  // ==================================================================

  // Twice the area below one edge inside row band k, in (1/256 px)^2.
  function automatic int edge_area2(int ya, int yb, int inverse, int width, int row);
    int ua;
    int ub;
    int low;
    int high;
    int d0;
    int d1;
    int t0;
    int t1;
    int p;
    int q;
    ua   = ya - 256 * row;
    ub   = yb - 256 * row;
    low  = min_int(ua, ub);
    high = max_int(ua, ub);
    d0   = max_int(0, -low);
    d1   = max_int(0, 256 - low);
    t0   = min_int(width, (d0 * inverse) >>> 8);
    t1   = min_int(width, (d1 * inverse) >>> 8);
    p    = clamp_int(low, 0, 256);
    q    = clamp_int(high, 0, 256);
    return 512 * (width - t1) + (t1 - t0) * (p + q);
  endfunction

  function automatic int edge_height(int walked);
    return clamp_int(walked >>> 15, -4096, 4095);
  endfunction

  // Touched rows and codes of one trapezoid word in the columns it
  // covers. A word that renders nothing gives first > last.
  function automatic void trapezoid_pixels(input logic [127:0] word, output int first, output int last,
                                           ref logic [7:0] rows [COLUMNS], ref logic [63:0] codes [COLUMNS]);
    int xl;
    int xr;
    int y0_bot;
    int y0_top;
    int s_bot;
    int s_top;
    int i_bot;
    int i_top;
    int walk_bot;
    int walk_top;
    int next_bot;
    int next_top;
    int x0;
    int x1;
    int width;
    int ya_bot;
    int yb_bot;
    int ya_top;
    int yb_top;
    int row_low;
    int row_high;
    int area_top;
    int area_bot;
    int cov2;
    int code;

    first = 1;
    last  = 0;
    if (word[1:0] != CMD_TRAPEZOID) return;
    xl     = int'(word[19:2]);
    xr     = int'(word[37:20]);
    if (!(xl < xr && xr <= SEGMENT_WIDTH)) return;
    y0_bot = int'(word[49:38]);
    s_bot  = int'($signed(word[69:50]));
    i_bot  = int'(word[82:70]);
    y0_top = int'(word[94:83]);
    s_top  = int'($signed(word[114:95]));
    i_top  = int'(word[127:115]);
    first  = xl >> 8;
    last   = (xr - 1) >> 8;

    walk_bot = y0_bot <<< 15;
    walk_top = y0_top <<< 15;
    for (int column = first; column <= last; column++) begin
      x0       = max_int(xl, 256 * column);
      x1       = min_int(xr, 256 * column + 256);
      width    = x1 - x0;
      next_bot = walk_bot + s_bot * width;
      next_top = walk_top + s_top * width;
      ya_bot   = edge_height(walk_bot);
      yb_bot   = edge_height(next_bot);
      ya_top   = edge_height(walk_top);
      yb_top   = edge_height(next_top);
      row_low  = max_int(0, floor_div_256(min_int(ya_bot, yb_bot)));
      row_high = min_int(7, floor_div_256(max_int(ya_top, yb_top) - 1));
      rows[column]  = 8'd0;
      codes[column] = 64'd0;
      for (int row = row_low; row <= row_high; row++) begin
        area_top = edge_area2(ya_top, yb_top, i_top, width, row);
        area_bot = edge_area2(ya_bot, yb_bot, i_bot, width, row);
        cov2     = max_int(0, area_top - area_bot);
        code     = (cov2 * 255 + 65536) >>> 17;
        rows[column][row]         = 1'b1;
        codes[column][8*row +: 8] = code[7:0];
      end
      walk_bot = next_bot;
      walk_top = next_top;
    end
  endfunction

  function automatic logic [63:0] add_saturating(logic [63:0] old_word, logic [63:0] codes);
    logic [63:0] sum_word;
    int          sum;
    for (int row = 0; row < BEAMS; row++) begin
      sum = int'(old_word[8*row +: 8]) + int'(codes[8*row +: 8]);
      sum_word[8*row +: 8] = (sum > 255) ? 8'd255 : sum[7:0];
    end
    return sum_word;
  endfunction

  // Adds the codes of one trapezoid word into a segment, saturating.
  task automatic render_word(input logic [127:0] word, ref logic [63:0] segment [COLUMNS]);
    logic [7:0]  rows [COLUMNS];
    logic [63:0] codes [COLUMNS];
    int          first;
    int          last;
    trapezoid_pixels(word, first, last, rows, codes);
    for (int column = first; column <= last; column++)
      segment[column] = add_saturating(segment[column], codes[column]);
  endtask

  // ==================================================================
  // Beam lanes
  // ==================================================================

  function automatic logic [47:0] beam_word(logic [63:0] current, logic [63:0] previous,
                                            logic [63:0] gain, logic [7:0] pass_cfg,
                                            int column);
    logic [47:0] word;
    int offset;
    int phase_x;
    int phase_y;
    int blend;
    int level;
    int threshold;
    int intensity;
    offset  = int'(pass_cfg[3:0]);
    phase_x = int'(pass_cfg[5:4]);
    phase_y = int'(pass_cfg[7:6]);
    for (int beam = 0; beam < BEAMS; beam++) begin
      blend     = (16 - offset) * int'(current[8*beam +: 8]) + offset * int'(previous[8*beam +: 8]);
      level     = (blend * int'(gain[8*beam +: 8]) + 256) >>> 9;
      threshold = BAYER[(beam + phase_y) & 3][(column + phase_x) & 3];
      intensity = min_int(63, (level + threshold) >>> 4);
      word[6*beam +: 6] = intensity[5:0];
    end
    return word;
  endfunction

  // ==================================================================
  // Macro ports
  // ==================================================================

  // Six segment buffer macros and the gain macro
  localparam int MACROS = 7;

  typedef struct packed {
    logic [7:0]  id;
    logic        unknown;
    logic        write;
    logic [7:0]  address;
    logic [63:0] data;
    logic [63:0] bit_mask;
  } macro_access_t;

  typedef struct packed {
    logic [7:0]  address;
    logic [63:0] data;
    logic [7:0]  mask;
    logic        uniform;
  } render_write_t;

  // One trapezoid of a segment in one column
  typedef struct packed {
    logic [35:0] sides;
    int          index;
    logic [7:0]  rows;
    logic [63:0] codes;
  } column_entry_t;

  // The macro model fills these, and the testbench empties the queue
  // at every rising edge of clk_core.
  int            macro_monitors = 0;
  macro_access_t macro_accesses [$];

  function automatic int macro_monitor_register();
    macro_monitors++;
    return macro_monitors - 1;
  endfunction

endpackage
