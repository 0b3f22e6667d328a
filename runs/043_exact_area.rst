.. ------------------------------------------------------------------
.. 043_exact_area.rst
.. Pixel codes against the exactly rounded area
.. ------------------------------------------------------------------

==========================================================
Run 043: pixel codes against the exactly rounded area
==========================================================

The statement of work asks the coverage units for the exact area of the
trapezoid in each pixel, rounded half up to an 8-bit code. The code of
pixel (c, k) must therefore be ``floor(255 * A + 1/2)``, where A is the
area in pixels of the part inside the pixel of the trapezoid that the link
word gives: sides ``xl`` and ``xr``, and each edge the line through ``y0``
at ``xl`` with slope ``s / 2^15``. Every release computes the formula of
specification sections 3.1 to 3.4 instead, and misses this rule.

1 Check
=======

``make coverage-exact`` (commit 3f25f7a) generates 18 segments: flat
slivers 1/256 to 8/256 pixel below a row's top as bottom and as top edge,
over full, partial and three-column spans, edges at slopes from 1/64 to
31/2 in both directions, the failing cases of the sloped and the flat
edge, and 16 segments of random trapezoids within the decoder contract
(2,424 trapezoids in all). The exact area of each pixel is integrated in
rational arithmetic between the points where an edge meets a band limit,
and the pixel areas of each trapezoid must add up to its whole area. That
sum was seen to fail on a first set of directed cases whose edges crossed,
which were then drawn apart. The RTL of releases 1.0, 1.3 and 2.0 renders
the segments in simulation, and the testbench reads the render buffers at
each segment's end.

The check fails on the model and on all three RTL copies with the same
pixels. ``make coverage-exact-formula`` runs the same segments against the
model's formula and passes, so the RTL equals the formula in every pixel.
Lines from the logs:

.. code-block:: text

   2424 trapezoids in 18 segments, 18368 pixels with a code
   directed cases, 565 pixels, formula minus exact: -2: 21, -1: 45, +0: 437, +1: 34, +2: 26, +3: 2
   random cases, 17803 pixels, formula minus exact: -2: 24, -1: 777, +0: 16160, +1: 801, +2: 41
   COVERAGE FAIL: slivers: flat sliver 4/256 high in column 3: 1 pixels, (3, 0) formula 2 exact 4
   COVERAGE FAIL: slivers: rectangle 768 to 1020: 1 pixels, (4, 3) formula 253 exact 251
   COVERAGE FAIL: 1771 of 18368 pixels differ from the exactly rounded area, by up to 3 codes
   coverage-exact-formula: PASS, release_1_0: 18 segments, 18335 pixels with a code equal the
     formula codes; release_1_3: ...; release_2_0: ...

The failing pixels have three causes in the formula. A flat edge carries
the inverse slope 8191, so an edge less than 8/256 pixel below the band's
top gets ``t1 < w`` and is taken to rise through the top at slope 1/32.
The heights passed to the coverage units are truncated to 1/256 pixel at
both ends of each span. And ``t0`` and ``t1`` are truncated and come from
the rounded inverse slope.

2 Cost of the exact code
========================

Where a sloped edge crosses a row limit inside a column's span, the exact
area holds the slope field in its denominator. In the sloped failing case
(``s_bot`` = -1194 = -2 x 597), pixel (244, 2) has the area
67,947,049 / 76,416 in (1/256 pixel) squared, and 76,416 = 2^7 x 597. The
code of such a pixel needs the area divided by each sloped edge's slope
field, exactly enough to round half up, or the same decision by
multiplying each edge's area numerator with the other edge's slope. The
coverage units do this for four pixels a cycle, so each of the eight edge
paths needs its own divider or multiplier, and the render budget leaves
no cycles to share one.

Two trials of this were synthesized alone against the slow cell library
and the technology LEF at 7.52 ns (the synthesis tool of
``tools/README.rst``). The first is one divider of the area numerator
(51 bits) by twice the slope (21 bits), with a 31-bit quotient and the
remainder. The second is one whole exact coverage unit without pipeline
stages: per edge the area numerator ``2H (hi - max(lo, H))+ + b^2 - a^2``
over ``2 |s|`` with H = 2^23 units of 2^-23 pixel, that divider, a second
one for the first 8 bits of the remainder times 255, and the rounding
decided exactly by comparing both edges' remainders crosswise. It was
simulated against the exact area of ``checks/coverage_exact.py`` on
20,000 pixels of random trapezoids within the decoder contract, with no
difference. Its source is given below.

Two other forms avoid the divider. The rounding can be decided by
multiplying each edge's area numerator (51 bits) with the other edge's
slope (20 bits) and comparing the difference with the code's thresholds,
or each trapezoid can carry a reciprocal of each slope to 32 bits, by
which every pixel multiplies its numerator before a correction step. One
multiplier of each form was synthesized the same way. Both meet 7.52 ns,
and each form needs at least eight of them, two for each coverage unit,
beside the squares of the numerators and the threshold or correction
logic.

================================== ====== ============ ==================
Trial                              Cells  Area (um2)   Delay at 7.52 ns
================================== ====== ============ ==================
present coverage unit (5 stages)   3,428  42,633       met
51-by-21-bit divider alone         8,231  85,156       missed by 65.3 ns
exact coverage unit, one stage     35,313 346,522      missed by 122.1 ns
51-by-20-bit multiplier alone      4,313  46,447       met
51-by-32-bit multiplier alone      6,895  72,676       met
================================== ====== ============ ==================

The die limit of 3,250,000 um2 (``die_area_um2``) at 53% utilization,
within half a point, leaves about 43,000 um2 of cells above release 1.3's
1,653,000 um2 of cells and macros (a core of 2,180 x 1,455 um in a die
with release 1.3's margins). Eight dividers alone take about 681,000 um2
before the ten or more pipeline stages that they need at 7.52 ns, and four
exact units about 1,386,000 um2, 16 and 32 times that. Eight multipliers
of the cross-multiplied form take about 372,000 um2 and eight of the
reciprocal form about 581,000 um2, 9 and 14 times that, before the rest
of either form.
The grade has the same die limit at a shorter period. The mend was
therefore not made, and the miss stands in ``signoff/pending``
(``coverage_exact_area``).

.. code-block:: systemverilog

   module exact_core (
     input  logic               clk,
     input  logic [2:0]         row,
     input  logic [8:0]         width,
     input  logic signed [31:0] bot_ya, bot_yb, top_ya, top_yb,
     input  logic [19:0]        bot_m, top_m,
     output logic [7:0]         code
   );
     localparam logic signed [33:0] H = 34'sd8388608;
     logic signed [31:0] ya_q [2]; logic signed [31:0] yb_q [2]; logic [19:0] m_q [2];
     logic [2:0] row_q; logic [8:0] w_q;
     always_ff @(posedge clk) begin
       ya_q[0] <= bot_ya; yb_q[0] <= bot_yb; ya_q[1] <= top_ya; yb_q[1] <= top_yb;
       m_q[0] <= bot_m; m_q[1] <= top_m; row_q <= row; w_q <= width;
     end
     logic [31:0] quot [2]; logic [20:0] rem [2]; logic [7:0] q2 [2]; logic [20:0] r2 [2];
     logic flat [2]; logic [31:0] flat_area [2];
     for (genvar e = 0; e < 2; e++) begin : g_e
       logic signed [33:0] ua, ub, lo, hi, a, b, over;
       logic [50:0] num;
       logic [20:0] den;
       assign ua = 34'(ya_q[e]) - 34'({row_q, 23'd0});
       assign ub = 34'(yb_q[e]) - 34'({row_q, 23'd0});
       assign lo = ua < ub ? ua : ub;
       assign hi = ua < ub ? ub : ua;
       assign a = lo < 0 ? 34'sd0 : (lo > H ? H : lo);
       assign b = hi < 0 ? 34'sd0 : (hi > H ? H : hi);
       assign over = hi > H ? hi - (lo > H ? lo : H) : 34'sd0;
       assign num = 51'({over[27:0], 24'd0}) + 51'((b[23:0] - a[23:0]) * (b[23:0] + a[23:0]));
       assign den = {m_q[e], 1'b0};
       assign flat[e] = (m_q[e] == 0);
       assign flat_area[e] = 32'(w_q) * 32'(a[23:0]);
       assign quot[e] = flat[e] ? flat_area[e] : 32'(num / den);
       assign rem[e]  = flat[e] ? 21'd0 : 21'(num % den);
       assign q2[e]   = flat[e] ? 8'd0 : 8'((29'(rem[e]) * 29'd255) / den);
       assign r2[e]   = flat[e] ? 21'd0 : 21'((29'(rem[e]) * 29'd255) % den);
     end
     logic signed [42:0] z;
     logic below;
     logic [19:0] mc [2];
     assign mc[0] = flat[0] ? 20'd1 : m_q[0];
     assign mc[1] = flat[1] ? 20'd1 : m_q[1];
     assign below = (41'(r2[1]) * 41'(mc[0])) < (41'(r2[0]) * 41'(mc[1]));
     assign z = 43'sd255 * (43'(quot[1]) - 43'(quot[0])) + 43'(q2[1]) - 43'(q2[0]) + 43'sd1073741824 - 43'(below);
     always_ff @(posedge clk) code <= z < 0 ? 8'd0 : (z[42:39] != 0 ? 8'd255 : z[38:31]);
   endmodule

The divider trial registers a 51-bit numerator and a 21-bit divisor and
then ``quot <= 32'(n_q / d_q); rem <= 21'(n_q % d_q);``, and each
multiplier trial registers its two operands and then ``p <= x_q * y_q;``. Inputs ``*_ya``
and ``*_yb`` are the walker's full 32-bit heights at both ends of the
span, and ``*_m`` the magnitudes of the slope fields.

3 Not done
==========

No RTL, model, testbench or layout was changed, so no release changes.
The comment banner of ``rtl/coverage_unit.sv`` and the docstrings of the
model's ``edge_area`` still speak of the exact area, because both files
are locked. The coverage check does not run in CI, since it fails.
