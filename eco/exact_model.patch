# ------------------------------------------------------------------
# exact_model.patch
# Exact model and self-test: codes of the exact area
# ------------------------------------------------------------------
diff -ruN a/model/kasolite_model.py b/model/kasolite_model.py
--- a/model/kasolite_model.py
+++ b/model/kasolite_model.py
@@ -19,6 +19,8 @@
 COVERAGE_UNITS = 4
 SEGMENT_WIDTH  = COLUMNS * 256
 STRIPE_HEIGHT  = ROWS * 256
+ROW_SHIFT      = 23
+ROW_HEIGHT     = 1 << ROW_SHIFT
 PASS_CYCLES    = 512
 BEAM_LATENCY   = 9
 RENDER_MARGIN  = 64
@@ -190,40 +192,45 @@
 
 
 def edge_walk(y0, slope, xl, xr):
-    """(column, width, ya, yb) of every column of the span xl to xr."""
+    """(column, width, ya, yb) of every column of the span xl to xr, as wrapped 32-bit positions
+    in 2^-23 pixel."""
     position = y0 << 15
     spans = []
     for column in range(xl >> 8, ((xr - 1) >> 8) + 1):
         width = min(xr, 256 * column + 256) - max(xl, 256 * column)
-        start = clamp(position >> 15, -4096, 4095)
+        start = position
         position = wrap32(position + slope * width)
-        spans.append((column, width, start, clamp(position >> 15, -4096, 4095)))
+        spans.append((column, width, start, position))
     return spans
 
 
 def touched_rows(bottom, top):
-    first = max(0, min(bottom) // 256)
-    last = min(ROWS - 1, (max(top) - 1) // 256)
+    first = max(0, min(bottom) >> ROW_SHIFT)
+    last = min(ROWS - 1, (max(top) - 1) >> ROW_SHIFT)
     return range(first, last + 1)
 
 
-def edge_area(ya, yb, inverse, width, row):
-    """Twice the area below the edge inside the band of the row, in (1/256 pixel)^2."""
-    ua = ya - 256 * row
-    ub = yb - 256 * row
+def edge_area(ya, slope, width, row):
+    """(N, m) of one edge in the band of the row: the area below the edge is N / (2 m) in
+    2^-31 pixel^2. The edge is the straight line through ya, which is not wrapped."""
+    ua = ya - (row << ROW_SHIFT)
+    if slope == 0:
+        return 2 * width * clamp(ua, 0, ROW_HEIGHT), 1
+    ub = ua + slope * width
     low = min(ua, ub)
     high = max(ua, ub)
-    d0 = max(0, -low)
-    d1 = max(0, 256 - low)
-    t0 = min(width, (d0 * inverse) >> 8)
-    t1 = min(width, (d1 * inverse) >> 8)
-    p = clamp(low, 0, 256)
-    q = clamp(high, 0, 256)
-    return 512 * (width - t1) + (t1 - t0) * (p + q)
+    a = clamp(low, 0, ROW_HEIGHT)
+    b = clamp(high, 0, ROW_HEIGHT)
+    return (b - a) * (b + a) + 2 * ROW_HEIGHT * max(0, high - max(low, ROW_HEIGHT)), abs(slope)
 
 
 def pixel_code(bottom_area, top_area):
-    return (max(0, top_area - bottom_area) * 255 + 65536) >> 17
+    """Code of the area between the edges, rounded half up. Each area is an (N, m) pair."""
+    bottom_n, bottom_m = bottom_area
+    top_n, top_m = top_area
+    scale = top_m * bottom_m
+    rounded = 255 * (top_n * bottom_m - bottom_n * top_m) + (1 << 31) * scale
+    return 0 if rounded < 0 else rounded // (scale << 32)
 
 
 @dataclass(frozen=True)
@@ -243,8 +250,8 @@
     for (column, width, bot_a, bot_b), (_, _, top_a, top_b) in zip(bottoms, tops):
         codes = []
         for row in touched_rows((bot_a, bot_b), (top_a, top_b)):
-            bottom_area = edge_area(bot_a, bot_b, command.i_bot, width, row)
-            top_area = edge_area(top_a, top_b, command.i_top, width, row)
+            bottom_area = edge_area(bot_a, command.s_bot, width, row)
+            top_area = edge_area(top_a, command.s_top, width, row)
             codes.append((row, pixel_code(bottom_area, top_area)))
         result.append(ColumnPixels(column, width, (bot_a, bot_b), (top_a, top_b), tuple(codes)))
     return result
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -3,6 +3,7 @@
 # Self-test of the reference model
 # ------------------------------------------------------------------
 
+import math
 import random
 from fractions import Fraction
 
@@ -76,62 +77,80 @@
 def test_edge_walk_spans():
     spans = edge_walk(100, 32768, 300, 900)
     assert [span[:2] for span in spans] == [(1, 212), (2, 256), (3, 132)]
-    assert spans[0][2:] == (100, 312)
-    assert spans[1][2:] == (312, 568)
-    assert spans[2][2:] == (568, 700)
+    assert spans[0][2:] == (100 << 15, 312 << 15)
+    assert spans[1][2:] == (312 << 15, 568 << 15)
+    assert spans[2][2:] == (568 << 15, 700 << 15)
 
 
-def test_edge_walk_wraps_and_clamps():
+def test_edge_walk_wraps():
     spans = edge_walk(4095, (1 << 19) - 1, 0, 40 * 256)
-    assert spans[0][2:] == (4095, 4095)
-    negative = [span for span in spans if span[3] == -4096]
+    assert spans[0][2] == 4095 << 15
+    negative = [span for span in spans if span[3] < 0]
     assert negative
     first = negative[0][0]
     position = (4095 << 15) + ((1 << 19) - 1) * 256 * (first + 1)
     assert position >= 1 << 31
-    assert model.wrap32(position) < 0
+    assert negative[0][3] == model.wrap32(position) == position - (1 << 32)
+    assert all(later[2] == earlier[3] for earlier, later in zip(spans, spans[1:]))
 
 
 def test_full_and_empty_pixel():
-    assert model.pixel_code(0, 131072) == 255
-    assert model.pixel_code(0, 0) == 0
+    assert model.pixel_code((0, 1), (1 << 32, 1)) == 255
+    assert model.pixel_code((0, 1), (0, 1)) == 0
     assert pixels_of([flat(0, 256, 0, 256)])[0] == [255, 0, 0, 0, 0, 0, 0, 0]
 
 
 def test_half_pixel_under_horizontal_edge():
-    assert edge_area(128, 128, 8191, 256, 0) == 65536
+    assert edge_area(128 << 15, 0, 256, 0) == (2 * 256 * (128 << 15), 1)
     assert pixels_of([flat(0, 256, 0, 128)])[0][0] == 128
 
 
 def test_diagonal_edge_through_pixel():
-    assert edge_area(0, 256, 256, 256, 0) == 65536
+    # N / (2 m) = 2^46 / 2^16 is half of the pixel's 2^31
+    assert edge_area(0, 32768, 256, 0) == (1 << 46, 32768)
     assert pixels_of([model.trapezoid(0, 256, (0, 0), (0, 256))])[0][0] == 128
 
 
-def test_t0_t1_clamps():
-    # steep edge entering at 25 and leaving at 89
-    assert edge_area(-100, 300, 64, 256, 0) == 512 * (256 - 89) + (89 - 25) * 256
-    # flat edge, t1 clamped to the width
-    assert edge_area(0, 100, 8191, 256, 0) == 256 * 100
-    # edge below the band, t0 and t1 both clamped
-    assert edge_area(-300, -200, 8191, 256, 0) == 0
-    # edge above the band, t0 = t1 = 0
-    assert edge_area(300, 400, 8191, 256, 0) == 512 * 256
-    # a flat edge close under the band top counts as rising at slope 1/32
-    assert edge_area(251, 251, 8191, 256, 0) == 512 * (256 - 159) + 159 * 502
+def test_edge_area_clamps():
+    unit = model.ROW_HEIGHT
+    # slope 2 from 64/256 below the band, entering it at 32 and leaving it at 160
+    n, m = edge_area(-(64 << 15), 2 << 15, 256, 0)
+    assert Fraction(n, 2 * m) == (160 - 32) * unit / 2 + (256 - 160) * unit
+    # edges wholly below and above the band
+    assert edge_area(-(300 << 15), 100, 256, 0) == (0, 100)
+    assert edge_area(300 << 15, 100, 256, 0) == (2 * unit * 100 * 256, 100)
+    # a flat edge 5/256 under the band top is exactly that high
+    assert edge_area(251 << 15, 0, 256, 0) == (2 * 256 * (251 << 15), 1)
+    # the line above the band counts at the band's full height
+    assert edge_area(2047 << 15, 1 << 18, 256, 7)[0] == (unit - (255 << 15)) * (unit + (255 << 15)) \
+        + 2 * unit * ((255 << 15) + (1 << 26) - unit)
+
+
+def test_code_rounds_half_up():
+    # with m = 255, N = 2^31 is exactly half a code
+    assert model.pixel_code((0, 1), (1 << 31, 255)) == 1
+    assert model.pixel_code((0, 1), ((1 << 31) - 1, 255)) == 0
+    assert model.pixel_code((0, 255), (3 << 31, 255)) == 2
+    assert model.pixel_code((1 << 32, 1), (0, 1)) == 0
 
 
 def test_crossing_edges_clamp_at_zero():
-    assert model.pixel_code(100000, 20000) == 0
+    assert model.pixel_code((100000, 1), (20000, 1)) == 0
     crossing = pixels_of([model.trapezoid(0, 8 * 256, (0, 1024), (1024, 0))])
     assert crossing[0][:4] == [191, 255, 255, 191]
     assert crossing[7] == [0] * 8
 
 
 def test_touched_rows_and_updates():
-    assert list(model.touched_rows((512, 512), (512, 512))) == []
-    assert list(model.touched_rows((600, 600), (600, 600))) == [2]
-    assert list(model.touched_rows((-50, 20), (2047, 5000))) == list(range(8))
+    def rows(bottom, top):
+        return list(model.touched_rows(bottom, top))
+
+    assert rows((512 << 15, 512 << 15), (512 << 15, 512 << 15)) == []
+    assert rows((600 << 15, 600 << 15), (600 << 15, 600 << 15)) == [2]
+    assert rows((-50 << 15, 20 << 15), (2047 << 15, 5000 << 15)) == list(range(8))
+    # a top one step of 2^-23 pixel above a row boundary touches the row above it
+    assert rows((0, 0), (512 << 15, (512 << 15) + 1)) == [0, 1, 2]
+    assert rows(((512 << 15) - 1, 600 << 15), (700 << 15, 700 << 15)) == [1, 2]
     pixels, updates = model.render([flat(0, 512, 600, 600)])
     assert updates == 2 and pixels[0] == [0] * 8
 
@@ -177,6 +196,147 @@
 
 
 # ------------------------------------------------------------------
+# Codes against the exact area
+# ------------------------------------------------------------------
+# The reference clips the trapezoid's polygon to the pixel square in exact fractions and takes
+# its area by the shoelace formula, in (1/256 pixel)^2.
+def field_height(y0, slope, xl, x):
+    return y0 + Fraction(slope * (x - xl), 1 << 15)
+
+
+def clip(points, axis, limit, keep_above):
+    kept = []
+    for index, current in enumerate(points):
+        previous = points[index - 1]
+        current_in = current[axis] >= limit if keep_above else current[axis] <= limit
+        previous_in = previous[axis] >= limit if keep_above else previous[axis] <= limit
+        if current_in != previous_in:
+            t = (limit - previous[axis]) / (current[axis] - previous[axis])
+            kept.append(tuple(start + t * (end - start) for start, end in zip(previous, current)))
+        if current_in:
+            kept.append(current)
+    return kept
+
+
+def shoelace(points):
+    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2
+
+
+def clipped_code(command, column, row):
+    xl, xr = Fraction(command.xl), Fraction(command.xr)
+    polygon = [(xl, field_height(command.y0_bot, command.s_bot, command.xl, command.xl)),
+               (xr, field_height(command.y0_bot, command.s_bot, command.xl, command.xr)),
+               (xr, field_height(command.y0_top, command.s_top, command.xl, command.xr)),
+               (xl, field_height(command.y0_top, command.s_top, command.xl, command.xl))]
+    for axis, limit, keep_above in ((0, 256 * column, True), (0, 256 * column + 256, False),
+                                    (1, 256 * row, True), (1, 256 * row + 256, False)):
+        polygon = clip(polygon, axis, limit, keep_above)
+        if not polygon:
+            return 0
+    return math.floor(shoelace(polygon) * 255 / 65536 + Fraction(1, 2))
+
+
+def within_contract(command):
+    ends = [field_height(y0, slope, command.xl, x) for x in (command.xl, command.xr)
+            for y0, slope in ((command.y0_bot, command.s_bot), (command.y0_top, command.s_top))]
+    return all(0 <= height <= model.STRIPE_HEIGHT for height in ends) and ends[0] <= ends[1] and ends[2] <= ends[3]
+
+
+def exact_misses(command):
+    """Pixels whose code or touched row differs from the clipped area, and the pixels compared."""
+    misses = []
+    compared = 0
+    for column in model.trapezoid_columns(command):
+        codes = dict(column.codes)
+        for row in range(model.ROWS):
+            wanted = clipped_code(command, column.column, row)
+            compared += 1
+            if codes.get(row, 0) != wanted:
+                misses.append((column.column, row, codes.get(row), wanted))
+    return misses, compared
+
+
+def assert_exact(commands):
+    misses = []
+    compared = 0
+    for command in commands:
+        assert within_contract(command), command
+        found, count = exact_misses(command)
+        misses += [(command, miss) for miss in found]
+        compared += count
+    assert not misses, f"{len(misses)} of {compared} pixels miss the exact code, first {misses[:3]}"
+    return compared
+
+
+def inverse_field(slope):
+    return 8191 if slope == 0 else min(8191, model.round_half_up(Fraction(1 << 23, abs(slope))))
+
+
+def fields(xl, xr, bottom, bottom_slope, top, top_slope):
+    """Command of the given heights and slope fields, with the inverse slopes that the decoder sends."""
+    return Command(model.TRAPEZOID, xl, xr, bottom, bottom_slope, inverse_field(bottom_slope),
+                   top, top_slope, inverse_field(top_slope))
+
+
+def flat_fields(xl, xr, bottom, top):
+    return fields(xl, xr, bottom, 0, top, 0)
+
+
+def test_slivers_exact():
+    commands = []
+    spans = ((0, 256), (40, 190), (100, 572))
+    for row in range(model.ROWS):
+        row_top = 256 * row + 256
+        for depth in range(1, 9):
+            for start, end in spans:
+                xl, xr = 256 * row + start, 256 * row + end
+                commands += [
+                    flat_fields(xl, xr, row_top - depth, row_top),
+                    flat_fields(xl, xr, row_top - depth, min(2048, row_top + 256)),
+                    flat_fields(xl, xr, row_top - 256, row_top - depth),
+                    flat_fields(xl, xr, max(0, row_top - 512), row_top - depth),
+                ]
+    assert assert_exact(commands) == 10240
+
+
+def test_slopes_exact():
+    commands = []
+    slopes = (1, -1, 512, -512, 1 << 10, -(1 << 10), 1 << 15, -(1 << 15), 15 << 15, -(15 << 15),
+              (1 << 19) - 1, -(1 << 19))
+    for slope in slopes:
+        for offset in (0, 77, 255):
+            rise = abs(slope) * 300 >> 15
+            width = 300 if rise <= 1500 else max(1, (1500 << 15) // abs(slope))
+            xl = 256 * 20 + offset
+            base = 100 if slope > 0 else 1900
+            for other in (0, slope, -slope):
+                candidates = [fields(xl, xl + width, base, slope, base + 40, other),
+                              fields(xl, xl + width, base - 60, other, base, slope)]
+                commands += [command for command in candidates if within_contract(command)]
+    assert len(commands) > 150
+    assert_exact(commands)
+
+
+def random_exact_trapezoid(rng):
+    while True:
+        width = rng.choice((rng.randint(1, 255), rng.randint(1, 4 * 256)))
+        xl = rng.randint(0, model.SEGMENT_WIDTH - width)
+        scale = rng.choice((0, 1 << 10, 1 << 16, (1 << 19) - 1))
+        slopes = [rng.randint(-scale, scale) for _ in range(2)]
+        bottom = rng.randint(0, 2048)
+        top = rng.randint(bottom, 2048)
+        command = fields(xl, xl + width, bottom, slopes[0], top, slopes[1])
+        if within_contract(command):
+            return command
+
+
+def test_random_trapezoids_exact():
+    rng = random.Random(17)
+    commands = [random_exact_trapezoid(rng) for _ in range(1000)]
+    assert assert_exact(commands) > 10000
+
+
+# ------------------------------------------------------------------
 # Stacks and render work
 # ------------------------------------------------------------------
 def test_stack_grouping():
