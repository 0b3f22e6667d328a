// ------------------------------------------------------------------
// coverage_unit_exact_tb.sv
// Self-checking testbench of the exact coverage unit
// ------------------------------------------------------------------

`timescale 1ns/1ps

module coverage_unit_exact_tb;

  localparam int TAG_WIDTH   = 7;
  localparam int ROW_HEIGHT  = 1 << 23;
  localparam int MAX_LATENCY = 64;

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------

  logic                 clk;
  logic                 rst_n;
  logic                 test_enable;
  logic                 in_valid;
  logic [TAG_WIDTH-1:0] in_tag;
  logic [2:0]           in_row;
  logic [8:0]           in_width;
  logic [31:0]          in_bot_start;
  logic [31:0]          in_bot_end;
  logic [19:0]          in_bot_slope;
  logic [31:0]          in_top_start;
  logic [31:0]          in_top_end;
  logic [19:0]          in_top_slope;
  logic [38:0]          in_scale;
  logic                 out_valid;
  logic [TAG_WIDTH-1:0] out_tag;
  logic [7:0]           out_code;

  coverage_unit #(
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .in_valid     (in_valid),
    .in_tag       (in_tag),
    .in_row       (in_row),
    .in_width     (in_width),
    .in_bot_start (in_bot_start),
    .in_bot_end   (in_bot_end),
    .in_bot_slope (in_bot_slope),
    .in_top_start (in_top_start),
    .in_top_end   (in_top_end),
    .in_top_slope (in_top_slope),
    .in_scale     (in_scale),
    .out_valid    (out_valid),
    .out_tag      (out_tag),
    .out_code     (out_code)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ------------------------------------------------------------------
  // Exact reference
  // ------------------------------------------------------------------

  typedef logic signed [127:0] wide_t;

  function automatic wide_t wide_min(wide_t a, wide_t b);
    return (a < b) ? a : b;
  endfunction

  function automatic wide_t wide_max(wide_t a, wide_t b);
    return (a > b) ? a : b;
  endfunction

  function automatic wide_t wide_clamp(wide_t value, wide_t low, wide_t high);
    return wide_min(high, wide_max(low, value));
  endfunction

  // Area below one edge in the band of the row, as N / (2 * scale).
  function automatic void edge_area(input int y, input int slope, input int row, input int width,
                                    output wide_t doubled, output wide_t scale);
    wide_t height;
    wide_t ua;
    wide_t ub;
    wide_t lo;
    wide_t hi;
    wide_t a;
    wide_t b;
    height = wide_t'(ROW_HEIGHT);
    ua     = wide_t'(y) - wide_t'(row) * height;
    ub     = ua + wide_t'(slope) * wide_t'(width);
    lo     = wide_min(ua, ub);
    hi     = wide_max(ua, ub);
    if (slope == 0) begin
      doubled = wide_t'(2) * wide_t'(width) * wide_clamp(ua, 0, height);
      scale   = 1;
    end else begin
      a       = wide_clamp(lo, 0, height);
      b       = wide_clamp(hi, 0, height);
      doubled = (b - a) * (b + a) + wide_t'(2) * height * wide_max(0, hi - wide_max(lo, height));
      scale   = (slope < 0) ? -wide_t'(slope) : wide_t'(slope);
    end
  endfunction

  typedef struct {
    int row;
    int width;
    int bot_y;
    int bot_slope;
    int top_y;
    int top_slope;
  } pixel_t;

  typedef enum int {AWAY, ON_STEP, JUST_BELOW, JUST_ABOVE} step_t;

  // Rounded code, and where the scaled area lies against the half step.
  // Within 2^-31 of a code counts as just below or just above.
  function automatic int pixel_code(input pixel_t pixel, output step_t step);
    wide_t bot_doubled;
    wide_t bot_scale;
    wide_t top_doubled;
    wide_t top_scale;
    wide_t difference;
    wide_t scale;
    wide_t scaled;
    wide_t divisor;
    wide_t fraction;
    edge_area(pixel.bot_y, pixel.bot_slope, pixel.row, pixel.width, bot_doubled, bot_scale);
    edge_area(pixel.top_y, pixel.top_slope, pixel.row, pixel.width, top_doubled, top_scale);
    difference = top_doubled * bot_scale - bot_doubled * top_scale;
    scale      = top_scale * bot_scale;
    scaled     = wide_t'(255) * difference + (wide_t'(1) <<< 31) * scale;
    divisor    = (wide_t'(1) <<< 32) * scale;
    fraction   = scaled % divisor;
    if (scaled < 0) begin
      step = AWAY;
      return 0;
    end
    if (fraction == 0) begin
      step = ON_STEP;
    end else if (fraction >= divisor - (divisor >>> 31)) begin
      step = JUST_BELOW;
    end else if (fraction <= (divisor >>> 31)) begin
      step = JUST_ABOVE;
    end else begin
      step = AWAY;
    end
    return int'(scaled / divisor);
  endfunction

  // ------------------------------------------------------------------
  // Piecewise reference in floating point
  // ------------------------------------------------------------------

  // The clamped edge is linear between its crossings of the band's
  // bottom and top, so trapezoids between the crossings integrate it
  // exactly. Double precision leaves about 1e-13 of a code.
  function automatic real band_height(real ua, real slope, real t);
    real value;
    value = ua + slope * t;
    if (value < 0.0) begin
      return 0.0;
    end else if (value > real'(ROW_HEIGHT)) begin
      return real'(ROW_HEIGHT);
    end
    return value;
  endfunction

  function automatic real area_below(int y, int slope, int row, int width);
    real ua;
    real s;
    real points [4];
    real swap;
    int  count;
    real area;
    ua        = real'(y) - real'(row) * real'(ROW_HEIGHT);
    s         = real'(slope);
    points[0] = 0.0;
    count     = 1;
    if (slope != 0) begin
      for (int side = 0; side < 2; side++) begin
        real crossing;
        crossing = (real'(side * ROW_HEIGHT) - ua) / s;
        if (crossing > 0.0 && crossing < real'(width)) begin
          points[count] = crossing;
          count++;
        end
      end
    end
    points[count] = real'(width);
    count++;
    for (int i = 1; i < count; i++) begin
      for (int j = i; j > 0 && points[j] < points[j-1]; j--) begin
        swap        = points[j];
        points[j]   = points[j-1];
        points[j-1] = swap;
      end
    end
    area = 0.0;
    for (int i = 1; i < count; i++) begin
      area += 0.5 * (band_height(ua, s, points[i-1]) + band_height(ua, s, points[i]))
              * (points[i] - points[i-1]);
    end
    return area / 2147483648.0;
  endfunction

  // Returns -1 where the scaled area lies too close to a half step to tell.
  function automatic int piecewise_code(pixel_t pixel);
    real covered;
    real value;
    covered = area_below(pixel.top_y, pixel.top_slope, pixel.row, pixel.width)
              - area_below(pixel.bot_y, pixel.bot_slope, pixel.row, pixel.width);
    if (covered < 0.0) begin
      covered = 0.0;
    end
    value = 255.0 * covered + 0.5;
    if (value - $floor(value) < 1.0e-7 || $ceil(value) - value < 1.0e-7) begin
      return -1;
    end
    return int'($floor(value));
  endfunction

  // ------------------------------------------------------------------
  // Stimulus helpers
  // ------------------------------------------------------------------

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic int slope_field(int value);
    return (value <<< 12) >>> 12;
  endfunction

  function automatic int height(int y);
    return y <<< 15;
  endfunction

  function automatic pixel_t make_pixel(int row, int width, int bot_y, int bot_slope,
                                        int top_y, int top_slope);
    pixel_t pixel;
    pixel.row       = row;
    pixel.width     = width;
    pixel.bot_y     = bot_y;
    pixel.bot_slope = bot_slope;
    pixel.top_y     = top_y;
    pixel.top_slope = top_slope;
    return pixel;
  endfunction

  function automatic int special_width();
    case ($urandom_range(7))
      0:       return 1;
      1:       return 256;
      2:       return 255;
      3:       return 2;
      4:       return 128;
      default: return random_range(1, 256);
    endcase
  endfunction

  // Left and right heights in 1/256 pixel, often near a row boundary.
  function automatic int contract_height();
    case ($urandom_range(7))
      0:       return 0;
      1:       return 2048;
      2, 3:    return 256 * random_range(0, 8) + random_range(-8, 8);
      default: return random_range(0, 2048);
    endcase
  endfunction

  // Slope from the heights at both sides, kept below 16 in magnitude. The
  // quotient is truncated toward zero, so the walked right height stays
  // between the two given heights.
  function automatic int contract_slope(int left_height, int right_height, int length);
    longint slope;
    case ($urandom_range(9))
      0:       return 0;
      1:       return 1;
      2:       return -1;
      default: begin
        slope = (longint'(right_height - left_height) <<< 15) / length;
        if (slope > (1 << 19) - 1) begin
          slope = (1 << 19) - 1;
        end else if (slope < -(1 << 19) + 1) begin
          slope = -(1 << 19) + 1;
        end
        return int'(slope);
      end
    endcase
  endfunction

  // One column of a trapezoid that the decoder could send.
  function automatic pixel_t contract_pixel();
    pixel_t pixel;
    int     left;
    int     right;
    int     length;
    int     column;
    int     start;
    int     heights [4];
    int     low_row;
    int     high_row;
    longint bot_walk;
    longint top_walk;
    longint bot_end;
    longint top_end;

    left = random_range(0, 131071);
    case ($urandom_range(3))
      0:       length = random_range(1, 16);
      1:       length = random_range(1, 300);
      2:       length = random_range(1, 4096);
      default: length = random_range(1, 131072 - left);
    endcase
    if (left + length > 131072) begin
      length = 131072 - left;
    end
    right = left + length;

    foreach (heights[index]) begin
      heights[index] = contract_height();
    end
    if ($urandom_range(9) != 0) begin
      if (heights[0] > heights[2]) begin
        {heights[0], heights[2]} = {heights[2], heights[0]};
      end
      if (heights[1] > heights[3]) begin
        {heights[1], heights[3]} = {heights[3], heights[1]};
      end
    end
    pixel.bot_slope = contract_slope(heights[0], heights[1], length);
    pixel.top_slope = contract_slope(heights[2], heights[3], length);

    case ($urandom_range(3))
      0:       column = left >> 8;
      1:       column = (right - 1) >> 8;
      default: column = random_range(left >> 8, (right - 1) >> 8);
    endcase
    start       = (256 * column > left) ? 256 * column : left;
    pixel.width = ((256 * column + 256 < right) ? 256 * column + 256 : right) - start;

    bot_walk    = longint'(height(heights[0])) + longint'(pixel.bot_slope) * (start - left);
    top_walk    = longint'(height(heights[2])) + longint'(pixel.top_slope) * (start - left);
    bot_end     = bot_walk + longint'(pixel.bot_slope) * pixel.width;
    top_end     = top_walk + longint'(pixel.top_slope) * pixel.width;
    pixel.bot_y = int'(bot_walk);
    pixel.top_y = int'(top_walk);

    // mostly a touched row
    low_row  = int'(((bot_walk < bot_end) ? bot_walk : bot_end) >>> 23);
    high_row = int'((((top_walk > top_end) ? top_walk : top_end) + ROW_HEIGHT - 1) >>> 23) - 1;
    if (low_row < 0) begin
      low_row = 0;
    end
    if (high_row > 7) begin
      high_row = 7;
    end
    if (low_row <= high_row && $urandom_range(3) != 0) begin
      pixel.row = random_range(low_row, high_row);
    end else begin
      pixel.row = random_range(0, 7);
    end
    return pixel;
  endfunction

  // Positions within a few rows of the band, any slope.
  function automatic pixel_t near_pixel();
    pixel_t pixel;
    pixel.row       = random_range(0, 7);
    pixel.width     = special_width();
    pixel.bot_y     = pixel.row * ROW_HEIGHT + random_range(-2 * ROW_HEIGHT, 3 * ROW_HEIGHT);
    pixel.top_y     = pixel.row * ROW_HEIGHT + random_range(-2 * ROW_HEIGHT, 3 * ROW_HEIGHT);
    pixel.bot_slope = slope_field(int'($urandom));
    pixel.top_slope = slope_field(int'($urandom));
    if ($urandom_range(3) == 0) begin
      pixel.bot_slope = pixel.bot_slope >>> random_range(0, 19);
      pixel.top_slope = pixel.top_slope >>> random_range(0, 19);
    end
    return pixel;
  endfunction

  // Every field at random. Widths stay within the walker's 1 to 256.
  function automatic pixel_t field_pixel();
    pixel_t pixel;
    pixel.row       = random_range(0, 7);
    pixel.width     = special_width();
    pixel.bot_y     = int'($urandom);
    pixel.top_y     = int'($urandom);
    pixel.bot_slope = slope_field(int'($urandom));
    pixel.top_slope = slope_field(int'($urandom));
    return pixel;
  endfunction

  function automatic pixel_t random_pixel();
    case ($urandom_range(19))
      0, 1, 2: return near_pixel();
      3, 4:    return field_pixel();
      5:       return step_pixel();
      default: return contract_pixel();
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Directed pixels
  // ------------------------------------------------------------------

  pixel_t directed [$];

  function automatic void add_widths(pixel_t pixel);
    int widths [4] = '{1, 2, 255, 256};
    foreach (widths[index]) begin
      pixel.width = widths[index];
      directed.push_back(pixel);
    end
    pixel.width = random_range(3, 254);
    directed.push_back(pixel);
  endfunction

  initial begin
    automatic int extremes [4]  = '{-(1 << 19), (1 << 19) - 1, 1, -1};
    automatic int near_flat [3] = '{0, 1, -1};
    automatic int outside [6]   = '{32'h8000_0000, 32'h7fff_ffff, 32'hc000_0000, 32'h4000_0000,
                                    32'h7fff_ff00, 32'h8000_0100};

    for (int row = 0; row < 8; row++) begin
      int base;
      int top;
      base = row * ROW_HEIGHT;
      top  = base + ROW_HEIGHT;

      // flat and nearly flat edges within 8/256 of a row boundary
      for (int offset = -8; offset <= 8; offset++) begin
        foreach (near_flat[index]) begin
          int slope;
          slope = near_flat[index];
          add_widths(make_pixel(row, 0, base + height(offset), slope, top, 0));
          add_widths(make_pixel(row, 0, top + height(offset), slope, top + ROW_HEIGHT, 0));
          add_widths(make_pixel(row, 0, base - ROW_HEIGHT, 0, top + height(offset), slope));
          add_widths(make_pixel(row, 0, base - ROW_HEIGHT, 0, base + height(offset), slope));
          add_widths(make_pixel(row, 0, base + height(offset), slope, top + height(offset), slope));
        end
      end

      // full and empty
      add_widths(make_pixel(row, 0, base, 0, top, 0));
      add_widths(make_pixel(row, 0, 32'h8000_0000, 0, 32'h7fff_ffff, 0));
      add_widths(make_pixel(row, 0, base, 0, base, 0));
      add_widths(make_pixel(row, 0, top, 0, top + ROW_HEIGHT, 0));
      add_widths(make_pixel(row, 0, base - ROW_HEIGHT, 0, base, 0));
      add_widths(make_pixel(row, 0, base + ROW_HEIGHT / 2, 0, base + ROW_HEIGHT / 2, 0));

      // extreme and unit slopes through the band
      foreach (extremes[index]) begin
        int slope;
        slope = extremes[index];
        add_widths(make_pixel(row, 0, base - ROW_HEIGHT, 0, base + ROW_HEIGHT / 2, slope));
        add_widths(make_pixel(row, 0, base + ROW_HEIGHT / 2, slope, top + ROW_HEIGHT, 0));
        add_widths(make_pixel(row, 0, base, slope, top, slope));
        add_widths(make_pixel(row, 0, base + 1, slope, top - 1, -slope));
        add_widths(make_pixel(row, 0, top, slope, base, -slope));
        add_widths(make_pixel(row, 0, base - 3 * ROW_HEIGHT, slope, top + 3 * ROW_HEIGHT, slope));
      end

      // edges that cross the whole band within the span
      add_widths(make_pixel(row, 0, base - ROW_HEIGHT / 2, 1 << 16, top + ROW_HEIGHT, 0));
      add_widths(make_pixel(row, 0, top + ROW_HEIGHT / 2, -(1 << 16), top + ROW_HEIGHT, 0));
      add_widths(make_pixel(row, 0, base - ROW_HEIGHT, 0, base - ROW_HEIGHT / 2, 1 << 16));
      add_widths(make_pixel(row, 0, base - ROW_HEIGHT, 0, top + ROW_HEIGHT / 2, -(1 << 16)));
      add_widths(make_pixel(row, 0, base - (1 << 20), (1 << 19) - 1, top + (1 << 20), -(1 << 19)));
      add_widths(make_pixel(row, 0, base - ROW_HEIGHT / 2, 1 << 16,
                            top + ROW_HEIGHT / 2, -(1 << 16)));

      // edges far outside the band, and positions whose line leaves the 32-bit range
      foreach (outside[index]) begin
        int position;
        position = outside[index];
        foreach (extremes[choice]) begin
          add_widths(make_pixel(row, 0, position, extremes[choice], top + ROW_HEIGHT, 0));
          add_widths(make_pixel(row, 0, base - ROW_HEIGHT, 0, position, extremes[choice]));
          add_widths(make_pixel(row, 0, position, extremes[choice], position, -extremes[choice]));
        end
        add_widths(make_pixel(row, 0, position, 0, base + ROW_HEIGHT / 3, 0));
        add_widths(make_pixel(row, 0, base + ROW_HEIGHT / 3, 0, position, 0));
      end

      // top below bottom
      add_widths(make_pixel(row, 0, base + 3 * ROW_HEIGHT / 4, 0, base + ROW_HEIGHT / 4, 0));
      add_widths(make_pixel(row, 0, top + ROW_HEIGHT, 0, base - ROW_HEIGHT, 0));
      add_widths(make_pixel(row, 0, base, 1 << 15, top, -(1 << 15)));
      add_widths(make_pixel(row, 0, top, -(1 << 15), base, 1 << 15));
      add_widths(make_pixel(row, 0, base + ROW_HEIGHT / 2, 12345, base + ROW_HEIGHT / 2 - 1, 12345));
    end
    add_half_steps();
  end

  // ------------------------------------------------------------------
  // Half steps
  // ------------------------------------------------------------------

  // A flat strip of 2^30 (1/256 pixel x 2^-23 pixel) is half a pixel, and
  // 255/2 rounds up to 128. Under an edge of slope 510p^2 that rises from
  // below the band to 2^16 pr inside it, the triangle is r^2/510 of a
  // pixel, so the code of an odd r sits exactly on the half step
  // (r^2 + 1)/2, and its complement on 256 - (r^2 + 1)/2.
  pixel_t half_steps [$];

  function automatic void add_half_steps();
    int pairs [8][2]   = '{'{1, 1}, '{3, 2}, '{5, 3}, '{7, 4}, '{9, 5}, '{11, 6}, '{13, 7}, '{15, 8}};
    int slivers [8][2] = '{'{1, 3}, '{1, 1000}, '{1, (1 << 19) - 1}, '{1, -3}, '{1, -1000},
                           '{1, -(1 << 19) + 1}, '{5000, (1 << 19) - 1}, '{70000, -255}};
    int residues [6]   = '{1, 17, 4089, (1 << 24) - 7, (1 << 24) - 15, (1 << 24) - 4095};
    for (int row = 0; row < 8; row += 7) begin
      int base;
      int top;
      base = row * ROW_HEIGHT;
      top  = base + ROW_HEIGHT;
      for (int shift = 0; shift <= 22; shift += 2) begin
        int lift;
        lift = (1 << 22) - ((1 << 22) >> shift);
        half_steps.push_back(make_pixel(row, 256, base + lift, 0, base + lift + (1 << 22), 0));
      end
      half_steps.push_back(make_pixel(row, 128, base, 0, top, 0));
      half_steps.push_back(make_pixel(row, 128, base - ROW_HEIGHT, 0, top + ROW_HEIGHT, 0));
      half_steps.push_back(make_pixel(row, 256, base - 5, 0, base + (1 << 22), 0));
      foreach (pairs[index]) begin
        int r;
        int p;
        int peak;
        int slope;
        r     = pairs[index][0];
        p     = pairs[index][1];
        peak  = (1 << 16) * p * r;
        slope = 510 * p * p;
        half_steps.push_back(make_pixel(row, 256, base - ROW_HEIGHT, 0, base + peak - 256 * slope, slope));
        half_steps.push_back(make_pixel(row, 256, base - ROW_HEIGHT, 0, base + peak, -slope));
        half_steps.push_back(make_pixel(row, 256, base + peak - 256 * slope, slope, top, 0));
        half_steps.push_back(make_pixel(row, 256, base + peak, -slope, top + ROW_HEIGHT, 0));
      end
    end

    for (int row = 0; row < 8; row++) begin
      foreach (residues[index]) begin
        directed.push_back(steep_pair(row, residues[index], 256, 1'b0));
        directed.push_back(steep_pair(row, residues[index], 65 + 27 * row, 1'b1));
      end
    end

    foreach (half_steps[index]) begin
      directed.push_back(half_steps[index]);
      foreach (slivers[choice]) begin
        directed.push_back(nudge(half_steps[index], 0, slivers[choice][0], slivers[choice][1]));
        directed.push_back(nudge(half_steps[index], 1, slivers[choice][0], slivers[choice][1]));
      end
    end
  endfunction

  // A half-step pixel with one edge moved by a sliver of area, which puts
  // the exact code just below or just above the step. A flat edge outside
  // the band is swapped for an edge of the given slope that reaches
  // sliver into it at one end, a flat edge inside the band is tilted by
  // one, and a sloped edge is made one steeper.
  function automatic pixel_t nudge(pixel_t pixel, int top_edge, int sliver, int slope);
    int base;
    int top;
    int y;
    int edge_slope;
    int direction;
    base       = pixel.row * ROW_HEIGHT;
    top        = base + ROW_HEIGHT;
    y          = top_edge ? pixel.top_y : pixel.bot_y;
    edge_slope = top_edge ? pixel.top_slope : pixel.bot_slope;
    direction  = (slope < 0) ? -1 : 1;
    if (edge_slope != 0) begin
      edge_slope += (edge_slope < 0) ? -1 : 1;
    end else if (!top_edge && y <= base) begin
      y          = (slope > 0) ? base + sliver - slope * pixel.width : base + sliver;
      edge_slope = slope;
    end else if (top_edge && y >= top) begin
      y          = (slope > 0) ? top - sliver : top - sliver - slope * pixel.width;
      edge_slope = slope;
    end else begin
      edge_slope = direction;
    end
    if (top_edge) begin
      pixel.top_y     = y;
      pixel.top_slope = edge_slope;
    end else begin
      pixel.bot_y     = y;
      pixel.bot_slope = edge_slope;
    end
    return pixel;
  endfunction

  // Both edges have the slope m = 255 * 2^11 and cross the whole band. The
  // bottom edge starts at lo below the band and the top edge at a inside
  // it, so 255 times the area is 2^12 (a - lo) - a^2 / 2^12 in units of
  // 2^-31. Where a^2 is d short of or d past a multiple of 2^24, lo can be
  // chosen to put the code d / 2^12 of a unit above or below a half step.
  // The residue must be 1 modulo 8 to have a square root modulo 2^24.
  function automatic pixel_t steep_pair(int row, int residue, int width, bit descending);
    localparam int SLOPE = 255 << 11;
    longint root;
    longint quotient;
    int     low;
    pixel_t pixel;

    root = 1;
    for (int bits = 3; bits < 24; bits++) begin
      if (((root * root - residue) & ((64'd1 << (bits + 1)) - 1)) != 0) begin
        root += longint'(1) << (bits - 1);
      end
    end
    root     = root & ((1 << 23) - 1);
    quotient = (root * root - residue) >>> 24;
    if (residue > (1 << 23)) begin
      quotient++;
    end
    low = int'(((root - quotient + (1 << 18)) & ((1 << 19) - 1)) - (1 << 19));

    pixel = make_pixel(row, width, row * ROW_HEIGHT + low, SLOPE,
                       row * ROW_HEIGHT + int'(root), SLOPE);
    if (descending) begin
      pixel.bot_y     += SLOPE * width;
      pixel.top_y     += SLOPE * width;
      pixel.bot_slope  = -SLOPE;
      pixel.top_slope  = -SLOPE;
    end
    return pixel;
  endfunction

  function automatic pixel_t step_pixel();
    int slope;
    int offset;
    if ($urandom_range(1)) begin
      offset = 8 * random_range(0, 511) + (($urandom_range(1) != 0) ? 1 : 7);
      return steep_pair(random_range(0, 7), (offset & 7) == 1 ? offset : (1 << 24) - offset,
                        random_range(65, 256), 1'($urandom_range(1)));
    end
    slope = random_range(1, (1 << random_range(1, 19)) - 1);
    if ($urandom_range(1)) begin
      slope = -slope;
    end
    return nudge(half_steps[$urandom_range(half_steps.size() - 1)], int'($urandom_range(1)),
                 random_range(1, 1 << random_range(0, 16)), slope);
  endfunction

  // ------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------

  typedef struct {
    logic [TAG_WIDTH-1:0] tag;
    int                   code;
    int unsigned          cycle;
    pixel_t               pixel;
  } expected_t;

  expected_t   pending [$];
  int unsigned cycle;
  int unsigned sent;
  int unsigned passed;
  int unsigned failed;
  int unsigned steps [4];
  int unsigned reference_checked;
  int          latency;
  bit          code_seen [256];

  // Mismatches are listed as they come and fail the run once at the end,
  // because a simulator may stop at the first $error.
  task automatic record_mismatch(input string what, input longint expected, input longint seen);
    failed++;
    if (failed <= 20) begin
      $display("mismatch at cycle %0d: %s expected %0d, seen %0d", cycle, what, expected, seen);
    end
  endtask

  function automatic string describe(pixel_t pixel);
    return $sformatf("row %0d width %0d bottom %0d/%0d top %0d/%0d", pixel.row, pixel.width,
                     pixel.bot_y, pixel.bot_slope, pixel.top_y, pixel.top_slope);
  endfunction

  // Outputs are checked at the falling edge, half a cycle after they change.
  task automatic check_outputs();
    expected_t item;
    int        seen_latency;

    if ($isunknown(out_valid)) begin
      record_mismatch("known out_valid", 1, 0);
    end else if (out_valid) begin
      if (pending.size() == 0) begin
        record_mismatch("results pending at out_valid", 1, 0);
      end else begin
        item         = pending.pop_front();
        seen_latency = int'(cycle - item.cycle);
        if (latency == 0) begin
          latency = seen_latency;
          $display("latency %0d cycles, from the first result", latency);
        end
        if (seen_latency != latency) begin
          record_mismatch("latency", latency, seen_latency);
        end
        if ($isunknown(out_tag) || out_tag !== item.tag) begin
          record_mismatch("out_tag", longint'(item.tag), longint'(out_tag));
        end else if ($isunknown(out_code) || int'(out_code) != item.code) begin
          record_mismatch("out_code", item.code, longint'(out_code));
          if (failed <= 20) begin
            $display("  pixel %s", describe(item.pixel));
          end
        end else begin
          passed++;
          code_seen[item.code] = 1'b1;
        end
      end
    end

    // a result that should have come by now
    while (pending.size() != 0
           && cycle - pending[0].cycle >= int'((latency != 0) ? latency : MAX_LATENCY)) begin
      item = pending.pop_front();
      record_mismatch("result after cycles", (latency != 0) ? latency : MAX_LATENCY,
                      longint'(cycle - item.cycle));
    end
  endtask

  // ------------------------------------------------------------------
  // Driver
  // ------------------------------------------------------------------

  logic [TAG_WIDTH-1:0] next_tag;

  task automatic drive_pixel(input pixel_t pixel, input logic valid);
    in_valid     = valid;
    in_tag       = valid ? next_tag : TAG_WIDTH'($urandom);
    in_row       = 3'(pixel.row);
    in_width     = 9'(pixel.width);
    in_bot_start = 32'(pixel.bot_y);
    in_bot_end   = 32'(pixel.bot_y + pixel.bot_slope * pixel.width);
    in_bot_slope = 20'(pixel.bot_slope);
    in_top_start = 32'(pixel.top_y);
    in_top_end   = 32'(pixel.top_y + pixel.top_slope * pixel.width);
    in_top_slope = 20'(pixel.top_slope);
    in_scale     = 39'(slope_scale(pixel.bot_slope)) * 39'(slope_scale(pixel.top_slope));
  endtask

  // The walker gives the end of the span as the start plus s * w, wrapped
  // to 32 bits, and the link input the product of both slope magnitudes,
  // with 1 for a flat edge.
  function automatic longint slope_scale(input int slope);
    longint magnitude;
    magnitude = (slope < 0) ? -longint'(slope) : longint'(slope);
    return (magnitude == 0) ? 1 : magnitude;
  endfunction

  // One cycle: check what the unit shows, then present the next input.
  task automatic step(input pixel_t pixel, input logic valid);
    expected_t item;
    step_t     step;
    int        other;

    // fields as the unit sees them
    pixel.row       = pixel.row & 7;
    pixel.width     = pixel.width & 511;
    pixel.bot_slope = slope_field(pixel.bot_slope);
    pixel.top_slope = slope_field(pixel.top_slope);

    @(negedge clk);
    check_outputs();
    drive_pixel(pixel, valid);
    if (valid) begin
      item.tag   = next_tag;
      item.code  = pixel_code(pixel, step);
      item.cycle = cycle;
      item.pixel = pixel;
      pending.push_back(item);
      next_tag++;
      sent++;
      steps[step]++;

      // the exact reference against the piecewise one
      other = piecewise_code(pixel);
      if (other >= 0) begin
        reference_checked++;
        if (other != item.code) begin
          record_mismatch("piecewise reference", other, item.code);
          if (failed <= 20) begin
            $display("  pixel %s", describe(pixel));
          end
        end
      end
    end
    cycle++;
  endtask

  task automatic idle(input int cycles);
    for (int count = 0; count < cycles; count++) begin
      step(field_pixel(), 1'b0);
    end
  endtask

  // ------------------------------------------------------------------
  // Test sequence
  // ------------------------------------------------------------------

  int unsigned pixels;
  int unsigned codes;

  initial begin
    if (!$value$plusargs("pixels=%d", pixels)) begin
      pixels = 200000;
    end

    cycle       = 0;
    sent        = 0;
    passed      = 0;
    failed      = 0;
    steps       = '{default: 0};
    latency     = 0;
    next_tag    = '0;
    rst_n       = 1'b0;
    test_enable = 1'b0;
    drive_pixel(field_pixel(), 1'b0);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(4);

    // directed pixels back to back, then with gaps
    foreach (directed[index]) begin
      step(directed[index], 1'b1);
    end
    $display("%0d directed pixels, %0d on a half step, %0d just below, %0d just above",
             directed.size(), steps[ON_STEP], steps[JUST_BELOW], steps[JUST_ABOVE]);
    idle(4);
    foreach (directed[index]) begin
      step(directed[index], 1'b1);
      idle(index % 5);
    end

    // random pixels, single gaps and streaks of in_valid low
    for (int unsigned count = 0; count < pixels; count++) begin
      step(random_pixel(), 1'b1);
      case ($urandom_range(63))
        0, 1, 2: idle(1);
        3:       idle($urandom_range(2, 8));
        4:       idle($urandom_range(9, 40));
        default: ;
      endcase
    end
    idle(MAX_LATENCY);

    // scan enable holds the gate open without changing results
    test_enable = 1'b1;
    for (int count = 0; count < 2000; count++) begin
      step(random_pixel(), 1'($urandom_range(1)));
    end
    idle(MAX_LATENCY);
    test_enable = 1'b0;

    // reset with a full pipeline empties it
    for (int count = 0; count < 6; count++) begin
      step(random_pixel(), 1'b1);
    end
    #2;
    rst_n = 1'b0;
    drive_pixel(field_pixel(), 1'b0);
    sent -= pending.size();
    pending.delete();
    @(negedge clk);
    if (out_valid !== 1'b0) begin
      record_mismatch("out_valid in reset", 0, longint'(out_valid));
    end
    #2;
    rst_n = 1'b1;
    idle(MAX_LATENCY);
    for (int count = 0; count < 1000; count++) begin
      step(random_pixel(), 1'b1);
    end
    idle(MAX_LATENCY);

    codes = 0;
    foreach (code_seen[index]) begin
      codes += code_seen[index];
    end
    $display("%0d passed, %0d failed, %0d of 256 codes seen", passed, failed, codes);
    $display("%0d on a half step, %0d just below, %0d just above",
             steps[ON_STEP], steps[JUST_BELOW], steps[JUST_ABOVE]);
    $display("piecewise reference agreed on %0d pixels away from a half step", reference_checked);
    if (latency == 0) begin
      record_mismatch("results", sent, 0);
    end
    if (passed != sent) begin
      record_mismatch("pixels checked", sent, passed);
    end
    if (failed == 0) begin
      $display("COVERAGE UNIT PASS: %0d pixels", passed);
    end else begin
      $display("COVERAGE UNIT FAIL");
      $error("coverage unit: %0d mismatches", failed);
    end
    $finish;
  end

endmodule
