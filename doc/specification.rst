.. ------------------------------------------------------------------
.. specification.rst
.. Kasolite-RAS block datasheet and functional specification
.. ------------------------------------------------------------------

===================================
Kasolite-RAS stripe rasterizer
===================================

1 Design
========

Kasolite-RAS renders fractured trapezoids into gray-level pixels for one
eight-beam group of a laser mask writer. It takes trapezoids from the
upstream decoder on a 128-bit valid/ready link, computes the area of each
trapezoid in every pixel of a 512-column segment of the eight-row stripe
as an 8-bit code (section 3), and plays each rendered segment out four times, once per
interleaved pass, as 6-bit intensities for eight acousto-optic beams. The
chip carries four copies of the block. One copy is hardened flat as the
level ``kasolite_ras`` in IHP SG13G2 at 133 MHz (7.52 ns). The levels
``kasolite_ras_exact`` (133 MHz) and ``kasolite_ras_145_exact`` (145 MHz)
are the same block with the exact pixel codes of section 3 (section 15).

A segment holds 512 columns by 8 rows of 8-bit coverage codes. Column c is
kept in the even or the odd macro of its segment buffer at word c/2 (c
even) or (c-1)/2 (c odd), with beam row k in byte k. Three segment buffers
rotate, so that one segment renders while another plays out and the third
is cleared or waits.

The RTL was frozen at commit e12f9c0. A later change to it needs a reason
from a report, a review or a failing test, named in its commit.

Release 1.0 is this RTL. Release 1.1 adds per-beam blanking (section 6.6)
as an ECO on the release 1.0 layout. Its RTL change is the patch
``eco/rtl.patch``, which the build applies to a copy of the sources, so
``rtl/`` keeps release 1.0. Release 1.2 adds spare cells and keeps the
function of release 1.1. Release 1.3 resets ``BEAM_BLANK`` to 0xFF, as a
change in the metal layers of release 1.2, and its RTL change is the patch
``eco/metal_rtl.patch`` on top of release 1.1's. Text that holds for one
release only names that release.

Sections 1 to 10 describe the block with exact pixel codes. Releases 1.0
to 2.1 compute their codes by the formula of section 14 in place of
sections 3.1 to 3.4, with a shorter coverage pipeline, and are otherwise
as described here.

The data flows from west to east. The render units (link input, edge
walker, coverage units, accumulator) sit in the west region, the seven
macros form one column in the middle, and the play-out units (pass reader,
eight mapper lanes, beam output) sit in the east region. The floorplan and
the power grid are given in the Kasolite-RAS floorplan document.

1.1 Units
---------

The design contains the units below, one module per file. The sizing
parameter ``COVERAGE_UNITS`` (N) is 4.

============================ ==================== ===========================================================
Unit                         Module               Function
============================ ==================== ===========================================================
Link input                   ``trap_input``       link register, two-entry skid buffer, decode, drop count,
                                                  first and last column products, product of the slope
                                                  magnitudes
Edge walker                  ``edge_walker``      stack of up to four trapezoids, column stepping, packing
                                                  of touched pixels onto the N coverage units
Coverage units               ``coverage_unit``    exact area of one trapezoid in one pixel per cycle,
                                                  rounded half up to an 8-bit code
Accumulator                  ``accumulator``      gather of a column update, saturating read-modify-write,
                                                  write buffers and forwarding store
Segment buffers (3)          ``segment_buffer``   port logic of one even/odd macro pair, DOUT capture,
                                                  clear engine
Bank and pass sequencer      ``pass_sequencer``   buffer states, strobe handling, pass order and direction,
                                                  column counter, counters and events
Pass reader                  ``pass_reader``      both taps of a column, buffer select, tap swap, edge column
Mapper lanes (8)             ``beam_lane``        blend, gain, rounding, 4x4 ordered dither, 6-bit code,
                                                  blanking (release 1.1)
Gain store                   ``gain_store``       gain macro port, zone reads, configuration accesses
Configuration                ``axi_regs``         AXI4-Lite slave on ``clk_axi``, registers, interrupt
Wrappers                     ``sram_256x64``,     kit SRAM, ``sg13g2_slgcp_1`` clock gate, reset
                             ``clock_gate``,      synchronizer
                             ``reset_sync``
============================ ==================== ===========================================================

1.2 Size
--------

The statement of work estimates the block at about 30,000 standard cells.
The first synthesis gave 41,753 cells at N = 4 and 46,177 at N = 5 (run
000), so N is 4, the count nearer the estimate, and N = 3 is ruled out by
the render budget (design review, R3). The planned size is corrected from
that synthesis, and no function is added or cut to reach a number. The
sign-off limits plan 60,000 cells, and the size check holds the
synthesized netlist to 1.5 times that. The frozen RTL synthesizes to
41,688 cells (sign-off's count) with 8,359 registers.

Release 1.1 adds 28 flip-flops and a gate in front of each lane's output
register. The flip-flops are the 8 bits of ``BEAM_BLANK`` on ``clk_axi``
behind the configuration clock gate, the 8 bits of the mask latched in the
pass sequencer, 4 first-column markers in the pass reader for stages 5 to
8, and one stage-9 copy of its bit in each of the 8 lanes. Synthesis of
the patched RTL gives 41,747 cells and 8,387 registers, against 41,695
cells in synthesis's own report of release 1.0. The registers of both
releases are given by unit in the table below.

============================ =========== ===========
Unit                         Release 1.0 Release 1.1
============================ =========== ===========
``u_edge_walker``            2,620       2,620
``u_accumulator``            1,839       1,839
``g_coverage`` (4 units)     1,063       1,063
``u_trap_input``             808         808
``g_lane`` (8 lanes)         577         585
``u_pass_reader``            451         455
``u_seg0`` to ``u_seg2``     417         417
``u_gain``                   227         227
``u_pass_sequencer``         182         190
``u_axi_regs``               167         175
``u_reset_core``,            8           8
``u_reset_axi``
Total                        8,359       8,387
============================ =========== ===========

Most of the difference to the estimate lies in registers. The edge walker
holds a four-entry trapezoid bank and its walk copy, the accumulator a
nine-entry update queue and the six-entry forwarding store, and the link
input its skid buffer and product pipeline. After the scan swap each
register takes 68.9 um2, so the registers alone take about 576,000 um2.

The exact pixel codes make the coverage units the largest part of the
block. The sign-off limits of the levels with exact pixel codes plan
80,000 cells, and the size check holds the synthesized netlist, buffers
and ties aside, to 1.5 times that, 120,000 cells. At the highest synthesis
effort the levels synthesize to the sizes in the table below (run 045).
One exact coverage unit takes about 21,000 cells.

=========================== ========= ================
Level                       Cells     Area with macros
=========================== ========= ================
``kasolite_ras_exact``      116,648   2,394,951 um2
``kasolite_ras_145_exact``  121,333   2,430,432 um2
=========================== ========= ================

The 133 MHz level holds 14,309 registers. Sign-off's size check counts
114,912 and 119,541 cells without buffers and ties. Section 15.4 gives how the RTL
comes to this size.

2 Link word
===========

Each transfer on the link carries one command in ``trap_data[127:0]``. A
transfer takes place at a rising edge of ``clk_core`` at which both
``trap_valid`` and ``trap_ready`` are high. The field map is given in the
table below. Bit positions are inclusive.

========== ============ ======= ===================================================
Bits       Field        Format  Meaning
========== ============ ======= ===================================================
1:0        ``cmd``      code    0 trapezoid, 1 segment end, 2 and 3 reserved
19:2       ``xl``       u10.8   left side, in 1/256 pixel from the segment's left edge
37:20      ``xr``       u10.8   right side
49:38      ``y0_bot``   u4.8    bottom edge height at the left side, 1/256 pixel
69:50      ``s_bot``    s5.15   bottom edge slope dy/dx
82:70      ``i_bot``    u5.8    bottom edge inverse slope, magnitude of dx/dy
94:83      ``y0_top``   u4.8    top edge height at the left side
114:95     ``s_top``    s5.15   top edge slope
127:115    ``i_top``    u5.8    top edge inverse slope
========== ============ ======= ===================================================

A format uM.F is unsigned with M integer and F fraction bits, and sM.F is
two's complement with M integer bits including the sign. Heights count
upward from the bottom of row 0, so the stripe spans 0 to 2,048 in 1/256
pixel and row k spans 256k to 256k + 256.

2.1 Commands
------------

A trapezoid command is accepted when ``xl <= xr <= 131072``. A trapezoid
with ``xl == xr <= 131072`` touches no pixel and is discarded without being
counted. A trapezoid whose sides break the rule, and every command with a
reserved code, is dropped and counted as malformed (register
``DROP_COUNT`` and event ``DROP``). A malformed command is counted when it
leaves the link register or skid buffer of the link input for decode,
which can be some cycles after its transfer while the walker waits for a
buffer (section 5.2). A segment end command closes the segment that is
being rendered; its other fields are ignored. A segment end with no
trapezoid before it renders an all-zero segment.

2.2 Decoder contract
--------------------

The decoder fractures every figure to the stripe and to the segment, so
every vertex lies inside both, and it cuts the stripe into slabs at vertex
positions. The trapezoids of one slab share their sides and are sent one
after another, in any order. Heights at both sides lie within 0 to 2,048.
The decoder sends no edge steeper than 16. Such an edge crosses the whole
stripe within half a pixel, and the decoder represents it by a side.
Within the contract no walked position wraps and the top edge never lies
below the bottom edge, so the code of section 3.4 is the exact area of
the trapezoid in the pixel, rounded half up. The design computes the
formulas of section 3 on any field values.

The decoder also sends each edge's inverse slope,
``min(8191, round(256 / |s|))`` in its own units, where 8191 stands for
every edge shallower than 1/32. The fields are carried in the link word
and read only by releases 1.0 to 2.1 (section 14). The link input of the
levels with exact pixel codes does not decode them.

The contract also bounds the render work of a segment, which section 7
defines.

3 Rendering
===========

3.1 Columns and edge positions
------------------------------

A trapezoid with ``xl < xr`` covers columns ``c_first = xl >> 8`` to
``c_last = (xr - 1) >> 8``. In column c it spans ``x0 = max(xl, 256c)``
to ``x1 = min(xr, 256c + 256)``, of width ``w = x1 - x0`` (1 to 256).

Each edge is walked in a 32-bit two's complement position Y in units of
2^-23 pixel, which wraps on overflow. A height y in 1/256 pixel is the
position ``y << 15``, and one row is ``H = 2^23`` high. At the left side
``Y = y0 << 15``. At the end of each column's span, Y is the value at its
start plus ``s * w`` (the slope field times the width), and the next
column starts with that value. Middle columns therefore add ``s << 8``.
Each column thus gives, for each edge, the position Ya at x0 and Yb at
x1, both signed 32-bit values as the walk leaves them. Nothing is clamped
or truncated.

Areas are counted in units of 2^-31 pixel^2, which is 1/256 pixel wide
and 2^-23 pixel high, so a full pixel is 2^31.

3.2 Touched pixels
------------------

In column c, a trapezoid touches the rows k in 0 to 7 with

    k >= floor(min(Ya_bot, Yb_bot) / 2^23)   and   k <= ceil(max(Ya_top, Yb_top) / 2^23) - 1

where the floor and the ceiling are taken exactly on the signed 32-bit
positions. The area formula is evaluated only at touched pixels. Every
other pixel receives nothing from that trapezoid. A pixel that the
formula gives 0 is still touched and counts as a pixel update.

3.3 Area below one edge in one pixel
------------------------------------

For pixel row k and one edge with slope field s (signed 20 bits), the
values below are computed as exact integers. ``ub`` is the height at x1
of the straight line through Ya with slope s. It is not wrapped, so it
differs from ``Yb - k * 2^23`` where the walk wrapped.

::

    ua    = Ya - k * 2^23          ub = ua + s * w
    lo    = min(ua, ub)            hi = max(ua, ub)
    a     = clamp(lo, 0, H)        b  = clamp(hi, 0, H)
    above = max(0, hi - max(lo, H))

    s != 0:   N = (b - a) * (b + a) + 2H * above      m' = |s|
    s == 0:   N = 2 * w * clamp(ua, 0, H)             m' = 1

The area below the edge inside the band of row k is ``N / (2 m')``. Where
the edge runs inside the band, over a length of ``(b - a) / m'``, it adds
the trapezoid ``(b^2 - a^2) / (2 m')``. Where it runs above the band, over
``above / m'``, the band is full and adds ``H * above / m'``. A flat edge
has no crossing and gives w times its clamped height.

3.4 Pixel code
--------------

The code of the pixel follows from both edges' N and m':

::

    M    = m'_top * m'_bot
    D    = N_top * m'_bot - N_bot * m'_top
    X    = 255 * D + 2^31 * M
    code = 0                          if X < 0
           floor(X / (2^32 * M))      otherwise

With ``A = N / (2 m') / 2^31``, the area below an edge in pixels, the code
is ``floor(255 * max(0, A_top - A_bot) + 1/2)``, always 0 to 255, and a
full pixel gives 255. Within the decoder contract no position wraps and
the edges never cross, so ``A_top - A_bot`` is the exact area of the
trapezoid inside the pixel, with sides xl and xr and each edge the
straight line through y0 at xl with slope ``s / 2^15``. The code is then
that area rounded half up to 8 bits, as the statement of work asks. Where
the top edge lies below the bottom edge inside a pixel, the code is that
of the net area ``max(0, A_top - A_bot)``, not of the area drawn between
the edges.

For ``X >= 0`` the code equals ``floor((X >> 32) / M)``, and ``X >> 32``
is below ``256 * M``, so a division to eight quotient bits gives it. The
values of sections 3.3 and 3.4 fit the widths below, as the coverage unit
holds them, so the computation never overflows. The positions reach
-2^31 and the row offset 7 * 2^23, so ``ua`` needs at least 33 bits.

========== =========== ===============================================
Value      Width       Range
========== =========== ===============================================
ua         34 signed   -2,206,203,904 to 2,147,483,647
ub, lo, hi 34 signed   -2,340,421,632 to 2,281,701,119
a, b       24 unsigned 0 to 2^23
above      28 unsigned 0 to 2^27
N          52 unsigned 0 to 2^51
m'         20 unsigned 1 to 2^19
M          39 unsigned 1 to 2^38
D          72 signed   -2^70 to 2^70
X          81 signed   -255 * 2^70 + 2^69 to 255 * 2^70 + 2^69
X >> 32    47 unsigned 0 to 255.5 * M, below 2^46, taken where X >= 0
quotient   8 unsigned  0 to 255
========== =========== ===============================================

3.5 Stacks and packing
----------------------

The edge walker takes trapezoids in arrival order and groups up to four
consecutive ones with equal ``xl`` and ``xr`` into a stack. A stack is
closed by the fourth trapezoid, by a following command with other sides,
by a segment end, or when the link input holds no further command at the
time the walker needs one. The rendered pixels do not depend on how
trapezoids are grouped, only the render time does.

The walker steps all trapezoids of a stack through their common columns
together. In each column it lists the stack's touched pixels, trapezoid
by trapezoid in stack order and row by row upward within each. Cycle m of
the column sends list entries mN to mN + N - 1 to coverage units 0 to
N - 1. A column with P touched pixels therefore takes ``max(1, ceil(P/N))``
cycles, and two entries of one cycle may lie in the same row.

3.6 Accumulation
----------------

The accumulator gathers the codes of one stack column into a column update
of eight bytes and a byte mask. Codes in the same row add with saturation
at 255, and a row is in the mask when the stack touched it. The update is
then applied to the column word of the render buffer by a saturating
read-modify-write of the masked bytes:

    new[k] = min(255, old[k] + gathered[k])

A column update with an empty mask makes no memory access. Saturating
addition of non-negative codes does not depend on order, so a segment's
content depends only on its trapezoids, not on their order or grouping.

The write of a column update enables byte k of the macro word (bits 8k to
8k + 7 of ``A_BM``) exactly when at least one trapezoid of the stack
touches row k in that column by the rule of section 3.2, also where the
row's code is 0. Rows that only other stacks touch are left out, so the
mask follows the stacks as the link timing closes them (section 3.5). The
write data holds the sum in all eight bytes, and a byte outside the mask
carries its old value, so a wider mask stores the same content and shows
only at the macro pins. The bytes that each kind of macro write enables
are listed in the table below.

=================== ============================ ==========================================
Write               Macro                        Bytes enabled
=================== ============================ ==========================================
column update       even or odd of the render    rows that the stack touches in the column
                    buffer
clear               both of the clearing buffer  all eight
configuration write gain                         4h to 4h + 3 of half h, where the
                                                 ``axi_wstrb`` bit of the byte is set
=================== ============================ ==========================================

4 Accumulator schedule
======================

Each column update reads its word from the even or odd macro of the render
buffer and writes the sum back on the same macro. Cycles are counted at the
macro pins. A read presented in cycle t returns its word in the DOUT
capture register in cycle t + 2, the sum is formed in cycle t + 2, and its
write is due in cycle t + 3. Consecutive columns of a stack alternate
between the two macros.

4.1 Write buffer and held reads
-------------------------------

Reads go first. In each cycle and for each macro:

1. A write that falls due while the macro has a read in that cycle is
   placed in the macro's one-entry write buffer.
2. When the write buffer is full and a further write falls due, the
   buffered write is performed, the new write enters the buffer, and a
   read for that macro in that cycle is held for one cycle. This is the
   only case in which a read is held.
3. A buffered write is performed in the first cycle in which the macro has
   neither a read nor a write falling due.

A write falls due 3 cycles after its read and leaves the buffer at the
latest when the next write for that macro falls due. When a read is held
in the cycle in which a write enters the buffer, the next read on that
macro comes one cycle later, so its write falls due 4 cycles later. A
write is therefore performed at most 4 cycles after it fell due, that is
at most 7 cycles after its read.

4.2 Forwarding store
--------------------

A read presented in cycle r sees every write performed before cycle r. A
sum formed in cycle a and written in cycle w is missing from the macro
word of every read presented in cycles up to w, and such a read forms its
own sum in cycle r + 2 <= w + 2. Each sum must therefore remain visible
until cycle w + 1 at the adder, and a sum formed in cycle a can be needed
up to cycle ``a + 1 + 4 + 1``, six cycles after it was formed. The
forwarding store holds the sums of the last six cycles with their column
and macro, and the adder takes the newest matching sum in place of the
macro word. Every sum contains all earlier sums of its column, so the
newest one is complete. Six entries are enough for every schedule that
section 4.1 permits. The testbench compares every segment with the
reference model, including re-reads of a column at every distance from 1
to 7 cycles and with delayed writes.

5 Segment buffers
=================

5.1 Buffer states
-----------------

Each buffer is in one of the states in the table below. Each macro serves
one role at a time, so render, play-out and clear never meet on a macro.

========== ===== ==============================================================
State      Code  Meaning and next state
========== ===== ==============================================================
FREE       0     no content; goes to CLEARING in the next cycle
CLEARING   1     the clear engine writes zero to both macros in 256 cycles;
                 then EMPTY
EMPTY      2     cleared; the lowest-numbered EMPTY buffer goes to RENDER when
                 the walker needs a buffer for a new segment
RENDER     3     receives the column updates of one segment; goes to FULL when
                 the segment end has passed and every write is done
FULL       4     complete; the oldest FULL buffer goes to OUTPUT at a segment's
                 first strobe
OUTPUT     5     plays four passes; goes to FREE after the last column of the
                 fourth pass has been read
========== ===== ==============================================================

A core reset puts every buffer in FREE, so all three are cleared. The
render time of a segment is counted from the cycle its buffer enters RENDER
to the cycle it enters FULL. The last value and the largest value since
the last clear are registers ``RENDER_LAST`` and ``RENDER_MAX``.

5.2 Back-pressure
-----------------

When the walker holds the first command of a new segment and no buffer is
EMPTY, it waits. The link input then fills its skid buffer and lowers
``trap_ready``. A segment end with no EMPTY buffer therefore waits as
well, and nothing is lost.

6 Play-out
==========

6.1 Passes and strobes
----------------------

Each segment is played in four passes, one per strobe on ``scan_start``.
A strobe is a cycle in which ``scan_start`` is sampled high. A pass reads
512 columns in consecutive cycles, one column per cycle, and presents one
beam word per cycle for 512 cycles, with ``beam_valid`` high.

At a segment's first strobe, the oldest FULL buffer enters OUTPUT and the
registers ``PASS_ORDER`` and ``PASS_DIR`` are latched for the whole
segment. Position i (0 to 3) of the segment plays pass
``PASS_ORDER[2i+1:2i]``, and pass p plays in reverse, starting at column
511, when ``PASS_DIR[p]`` is 1. At each strobe, the pass's own register
``PASS_CFG[p]`` (offset and dither phase) is latched, together with the
pass number p, which selects the gain row. In release 1.1 the blanking
register ``BEAM_BLANK`` is latched at the same strobe (section 6.6). A pass
finishes with the settings that it latched, whatever is written meanwhile.

A strobe is handled as below.

- A strobe sampled while a pass is still reading columns (fewer than 512
  cycles after the previous strobe that started a pass) is ignored and
  counted in ``STROBE_ERRORS`` (event ``STROBE``). Strobes exactly 512
  cycles apart play back to back.
- Otherwise, when the segment in OUTPUT has positions left, the next
  position plays.
- Otherwise, when a buffer is FULL after the edge that samples the strobe
  (edge 0, section 6.2), the oldest one starts its first position. A
  buffer that becomes FULL at edge 1 or later is not seen by that strobe.
- Otherwise the strobe underruns. Nothing is played, ``beam_valid`` stays
  low, and the strobe is counted in ``UNDERRUNS`` (event ``UNDERRUN``).

The segment in OUTPUT goes to FREE after its fourth position.

6.2 Beam-word latency
---------------------

The first beam word of a pass is presented 9 cycles after the strobe: the
strobe is sampled at edge 0, and ``beam_valid`` is high after edge 9. The
latency is the same for every pass, position, order and direction. The
stages are listed in the table below.

==== ==================================================================
Edge Register stage
==== ==================================================================
0    strobe input register, west edge
1    sequencer: pass start, read addresses, pass settings, blanking mask
     (release 1.1)
2    macro captures the addresses
3    DOUT capture registers
4    buffer select, tap swap, edge column
5    transport to the east region
6    two-tap blend
7    gain multiply, first half
8    gain multiply, second half, rounding
9    dither, 6-bit code, blanking (release 1.1), output register at the
     east edge
==== ==================================================================

The pass settings travel with the columns. Each stage's copy of a setting
loads when column 0 of the new pass reaches it, so the last columns of one
pass and the first of the next never share a setting.

The blanking mask of release 1.1 does not travel with the columns. The
sequencer latches it into one copy on ``clk_core`` at edge 1, and a
marker of the pass's first column (column 511 in a reverse pass) follows
stages 5 to 8 in the pass reader. Each lane keeps a stage-9 copy of its
bit, which it loads when the first column of the new pass enters stage 9,
and that column itself takes the sequencer's copy as it enters. The
sequencer's copy is read 8 cycles after it is latched, and the next pass
latches a new one no earlier than 512 cycles later. The last word of one
pass and the first of the next therefore each use their own pass's mask,
also when the passes play back to back.

6.3 Taps and the edge column
----------------------------

Output column c (0 to 511, counted in the stripe, whatever the direction)
blends the pixels of columns c and c - 1. Both are read in one cycle, one
from each macro: the even macro at word ``c >> 1`` and the odd macro at
word ``(c - 1) >> 1``. For column 0 the second tap is the edge column,
which is column 511 of the segment played before. The pass reader keeps
the last column of the segment in play-out and makes it the edge column
at the next segment's first pass. Both are cleared to zero by a core
reset and by a write of 1 to ``CTRL.STRIPE_START``, which marks the
start of a new stripe. A strobe that underruns does not change them. A
pass that reads column 511 after the write keeps it again, and a write
during a pass clears the edge column that the pass uses, so
``CTRL.STRIPE_START`` must be written while no pass plays, after the last
pass of one stripe and before the first strobe of the next.

6.4 Beam lane arithmetic
------------------------

Lane k computes the intensity of beam row k from ``cur = P[c][k]``,
``prev = P[c-1][k]``, the pass offset f (0 to 15, in 1/16 pixel), the gain
byte g of beam k in the gain word of the pass and zone, and the dither
phase (px, py):

::

    blend = (16 - f) * cur + f * prev           12 bits
    prod  = blend * g                           20 bits
    level = (prod + 256) >> 9                   11 bits, rounded half up
    t     = BAYER[(k + py) & 3][(c + px) & 3]
    out   = min(63, (level + t) >> 4)           6 bits

The gain byte is u1.7, so 128 is unity. With unity gain, code 255 gives
``level`` 1,020 and intensity 63. The dither matrix is given below, with
the row index first.

::

    BAYER = [[ 0,  8,  2, 10],
             [12,  4, 14,  6],
             [ 3, 11,  1,  9],
             [15,  7, 13,  5]]

Lane k drives ``beam_data[6k+5:6k]``.

6.5 Gain memory
---------------

The gain macro holds word ``p * 64 + z`` for pass p and zone z, with the
gain of beam k in byte k. Column c lies in zone ``c >> 3``. The gain store
reads each zone's word before the zone's first column reaches the gain
stage, and it grants configuration reads and writes in the other cycles.
When a configuration write and a play-out read of the same word fall in
one cycle, the play-out read goes first and returns the old word. The
gain memory is not initialized. It must be written before use.

6.6 Beam blanking
-----------------

Release 1.1 adds the register ``BEAM_BLANK``, in which bit k switches
beam k off (interface document, section 2). Release 1.0 can already darken
a beam with a gain byte of 0, but that takes 256 gain writes, one per gain
word, and they land at no defined column while passes play (section 6.5).
The beam's calibrated gains must then be written again to bring it back.
``BEAM_BLANK`` switches a beam off or on with one write, exactly at a pass
boundary, and leaves the gain memory as it is.

``BEAM_BLANK`` is a pass setting. It is latched at each strobe that starts
a pass, together with ``PASS_CFG[p]``, and applied at stage 9 (section
6.2). When bit k of the latched mask is 1, lane k presents 0 on
``beam_data[6k+5:6k]`` for every word of that pass. ``beam_valid``, the
latency of 9 cycles, the words of the beams that are not blanked and every
other register behave as in release 1.0, also when beam 0 is blanked. A
strobe that is ignored or underruns latches no mask, so it changes
nothing. The pass that a write of ``BEAM_BLANK`` reaches is given in the
interface document, section 3.1.

In releases 1.1 and 1.2, ``BEAM_BLANK`` resets to 0, so every beam is live
as soon as ``rst_axi_n`` is released. No reset clears the gain memory, so
a strobe that comes before software has written the gains exposes the
mask blank with the gains that the memory powered up with. Release 1.3
resets ``BEAM_BLANK`` to 0xFF. A pass that latches the reset value
presents 0 on every lane for every word, with ``beam_valid`` and the
latency of 9 cycles unchanged, so the modulator driver stays aligned to
the strobe. Software must write ``BEAM_BLANK`` after every AXI reset before
it exposes. Software that never writes it gets dark beams. Writes, reads,
the latch at each pass start and the behaviour under a core reset are
those of release 1.1.

The register's flip-flops of release 1.3 hold the complement of the
visible bits and reset low, as in release 1.2, and the visible value is
their inverse. The netlist and the RTL of release 1.3 so correspond
register for register.

7 Throughput
============

A segment's four passes take 2,048 cycles, and the next segment must be
rendered within them. The render work of a segment is the sum over its
stacks of ``max(T, C)``, where T is the stack's number of trapezoids and
C the sum over its columns of ``max(1, ceil(P/N))``, and a stack of one
column counts at least 2. The decoder contract is that a segment has at
most 6,144 pixel updates and a render work of at most 1,792 cycles. The
design then renders every segment within its render work plus 64 cycles,
which is within 2,048 cycles.

The stack of one column counts double because its read and write fall on
one macro, and a run of such stacks on one column parity runs at one
update in two cycles. The 64 cycles cover the fill and drain of the
walker, coverage and accumulator pipelines, the ten stages of each
coverage unit included (section 10.1), and the held reads at the joints
of stacks. The bench's render time of the 133 MHz level with exact codes
(figure ``bench_render_cycles``) is 1,645 cycles (run 048).

8 Configuration
===============

The AXI4-Lite slave runs on ``clk_axi``. The registers, the gain window
and the order of colliding requests are given in the Kasolite-RAS
interface document. The configuration registers are read by the core at
each strobe. ``clk_axi`` is ``clk_core`` divided by two outside the
block, with its rising edges on every other rising edge of ``clk_core``,
so every path between the clocks is a single-cycle path of 7.52 ns and no
synchronizer is needed. A value written over AXI is seen by the core
whole, either before or after the write.

Gain-window accesses cross to the core through a four-phase handshake. The
AXI side raises a request with its word, half, data and strobes and holds
them until the core raises an acknowledge. The core performs the access in
a free cycle of the gain macro, returns read data with the acknowledge,
and lowers the acknowledge after the request falls.

9 Clocks, resets and modes
==========================

9.1 Clocks
----------

======== =========== =================================================
Clock    Period      Registers
======== =========== =================================================
clk_core 7.52 ns     render, segment buffers, play-out, gain store
clk_axi  15.04 ns    AXI4-Lite slave and configuration registers
======== =========== =================================================

9.2 Resets
----------

Each reset input is asserted asynchronously and released through a
``reset_sync`` of its own domain, which gives two resets:

- the port reset, asserted at once and released at the second clock edge
  after the input rises,
  used only by the registers that drive ``trap_ready``, ``beam_valid``,
  ``beam_data``,
  ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
  ``axi_rvalid`` and ``irq``, so that no port accepts or offers a transfer
  while its logic is in reset;
- the clocked reset, asserted at the third clock edge after the input
  falls at the latest and released two edges after the port reset, used
  by every other register.

No port-reset register lies in the combinational fan-in of a register
that drives a macro pin or feeds the other clock domain. A register in
that fan-in therefore changes only at clock edges, so no macro write and
no transfer between the clocks is cut inside a setup window.

The minimum length of each reset is given in the table below. It covers
both synchronizer stages of both resets, the pipelines that must empty,
and the handshake between the clocks.

=========== ======================= =================================================
Reset       Minimum low time        Effect of this reset alone
=========== ======================= =================================================
rst_core_n  8 cycles of clk_core    render and play-out return to idle, all three buffers
            (60.2 ns)               go to FREE and are cleared, counters, events, edge
                                    column and render figures are cleared, trap_ready and
                                    beam_valid are low; configuration registers and gain
                                    memory keep their content
rst_axi_n   4 cycles of clk_axi     the AXI slave and every configuration register return
            (60.2 ns)               to their reset values and irq falls; a pass in progress
                                    finishes with the settings it latched
=========== ======================= =================================================

The clocked core reset holds the strobe register until the fourth
``clk_core`` edge after ``rst_core_n`` rises, so a strobe in any of the
first four cycles after the rise is lost and not counted.

In releases 1.1 and 1.2, an AXI reset alone returns ``BEAM_BLANK`` to 0,
and in release 1.3 to 0xFF. A pass in progress finishes with the mask that
it latched, and the next pass gets the reset value unless software has
written the register. A core reset ends the
pass and clears the core's copies of the mask, which are the sequencer's
latched copy and the lanes' stage-9 copies, together with the first-column
markers. ``BEAM_BLANK`` keeps its value through a core reset, as every
configuration register does.

A gain-window access that the core reset refuses is answered with SLVERR
and has no effect. The interface document, section 2.2, gives the
``clk_axi`` edge at which a read and a write are checked. An access that
is outstanding when the core's reset begins is ended with SLVERR. Its
word holds either its old or its new value, and no other word changes. An
AXI reset during a gain-window access lets the core side complete the
access, whose acknowledge is then discarded. The AXI side issues no new
request until the acknowledge is low.

9.3 Modes
---------

In mode ``func``, ``dft_se`` and ``dft_tm`` are 0. In mode ``shift``, both
are 1 and both clocks run at 40 ns. ``dft_tm`` holds both resets released,
``dft_se`` enables every clock gate and forces every macro enable low, and
eight scan chains shift from ``dft_si[i]`` to ``dft_so[i]``: seven on
``clk_core`` and one on ``clk_axi``. In the RTL, ``dft_so`` is tied low and
``dft_si`` is unused. The chains are inserted in the layout flow.

10 Unit interfaces
==================

The internal connections between units are listed below by unit. Vector
widths use N for ``COVERAGE_UNITS``. Every output listed here comes from a
register unless it is marked combinational.

10.1 Coverage unit
------------------

============== ===== ====== ================================================
Port           Dir   Width  Meaning
============== ===== ====== ================================================
clk            in    1      ``clk_core``
rst_n          in    1      clocked core reset
test_enable    in    1      ``dft_se``, to the unit's clock gate
in_valid       in    1      a cycle of the walker's output is present
in_tag         in    TAG    carried unchanged to ``out_tag``
in_row         in    3      pixel row k
in_width       in    9      span width w, 1 to 256
in_bot_start   in    32     bottom edge position Ya at x0, signed
in_bot_end     in    32     bottom edge position Yb at x1, signed, as walked
in_bot_slope   in    20     bottom edge slope field s, signed
in_top_start   in    32     top edge position Ya at x0
in_top_end     in    32     top edge position Yb at x1
in_top_slope   in    20     top edge slope field
in_scale       in    39     M of the trapezoid, ``m'_top * m'_bot``
out_valid      out   1      ``in_valid`` delayed by the unit's latency
out_tag        out   TAG    ``in_tag`` delayed by the same latency
out_code       out   8      code of section 3.4 for that input
============== ===== ====== ================================================

``TAG`` is the parameter ``TAG_WIDTH``. The latency is the localparam
``LATENCY`` of the module, 10 cycles, and ``UNIT_LATENCY`` of the top
level equals it. Inputs are valid in every cycle in which ``in_valid`` is
high, and the unit computes on every such cycle. The edge walker drives
the inputs from its outputs ``unit_bot_start``, ``unit_bot_end``,
``unit_bot_slope``, ``unit_top_start``, ``unit_top_end``,
``unit_top_slope`` (32 and 20 bits a unit) and ``unit_scale`` (39 bits a
unit), with the slope fields and M of the trapezoid carried through its
bank, walk, pack and lane registers. The link input computes M once per
command, from the decoded slope fields, in its product stage.

The unit takes ub from the walked end of the span, in place of forming
``s * w`` itself. ``|s * w|`` is at most 2^27, so ``ub`` is
``Yb - k * 2^23`` in its low 32 bits, and its upper bits follow from
those of ``ua``, the sign of s and the carry out of the low 32 bits,
whether or not the walk wrapped. The stages are given in the table below.

===== ==================================================================
Stage Register stage
===== ==================================================================
1     ends of each edge in the row band (34 bits), a and b, ``above``,
      the factors ``b - a`` and ``b + a`` (w and 2a for a flat edge),
      and m'
2     N of each edge
3     first part of D, the products of bits 17:0 of each N with the
      other edge's m', and bits 51:18 of each N
4     second part, the products of bits 34:18
5     third part, the products of bits 51:35
6     D and X, registered as ``X >> 32`` and the sign of X
7     quotient bits 7 and 6 of the restoring division by M
8     quotient bits 5 and 4
9     quotient bits 3 and 2
10    quotient bits 1 and 0, and the code cleared where X < 0
===== ==================================================================

10.2 Render units and the sequencer
-----------------------------------

The edge walker and the accumulator agree with the sequencer on one render
buffer at a time, as listed below.

================= ================== ====== ================================================
Signal            From, to           Width  Meaning
================= ================== ====== ================================================
seg_request       walker, sequencer  1      the walker holds the first command of a new
                                            segment and has no render buffer
render_active     sequencer, walker  1      a buffer is in RENDER
render_buf        sequencer, all     2      number of the buffer in RENDER
seg_done          accumulator,       1      one-cycle pulse: the segment end has passed the
                  sequencer, walker         accumulator and every write is performed
drop_event        trap_input, seq.   1      pulse per malformed command
================= ================== ====== ================================================

The walker raises ``seg_request`` only after the previous segment's
``seg_done``, and starts sending pixels once ``render_active`` is high.
The sequencer moves the buffer to FULL in the cycle after ``seg_done``.

10.3 Accumulator and segment buffers
------------------------------------

The accumulator drives one port for each macro of the render buffer
(``acc_even_*`` and ``acc_odd_*``). The segment buffer in RENDER passes
them to its macros through its role multiplexer.

================= ===== ====== ================================================
Signal            Dir   Width  Meaning
================= ===== ====== ================================================
acc_even_men      out   1      access to the even macro in this cycle
acc_even_wen      out   1      the access is a write (else a read)
acc_even_addr     out   8      word
acc_even_din      out   64     write data
acc_even_mask     out   8      byte write mask
acc_even_q        in    64     render buffer's even DOUT capture register,
                               valid 2 cycles after a read
acc_odd_*         -     -      the same for the odd macro
================= ===== ====== ================================================

10.4 Configuration to the core
------------------------------

The configuration registers drive the core domain directly, as listed
below. Pulses from ``clk_axi`` last one cycle of ``clk_axi``, that is two
cycles of ``clk_core``.

==================== ====== ========= ================================================
Signal               Width  From      Meaning
==================== ====== ========= ================================================
cfg_pass_order       8      axi_regs  ``PASS_ORDER``
cfg_pass_dir         4      axi_regs  ``PASS_DIR``
cfg_pass_cfg         32     axi_regs  ``PASS_CFG0`` to ``PASS_CFG3``, 8 bits each
cfg_beam_blank       8      axi_regs  ``BEAM_BLANK`` (release 1.1)
cfg_stripe_start     1      axi_regs  pulse, write of 1 to ``CTRL.STRIPE_START``
cfg_event_clear      4      axi_regs  pulse, bits written 1 to ``EVENTS``
cfg_render_clear     1      axi_regs  pulse, write to ``RENDER_MAX``
gain_req             1      axi_regs  gain access request
gain_write           1      axi_regs  the access is a write
gain_word            8      axi_regs  gain word
gain_half            1      axi_regs  0 for bytes 0 to 3, 1 for bytes 4 to 7
gain_wdata           32     axi_regs  write data
gain_wstrb           4      axi_regs  byte strobes
gain_ack             1      gain_st.  acknowledge
gain_rdata           32     gain_st.  read data, valid while ``gain_ack`` is high
core_in_reset        1      reset     1 while the clocked core reset is asserted
status_buffers       9      sequencer state of buffer b in bits 3b+2:3b
status_playing       1      sequencer a pass is reading columns
status_events        4      core      sticky events UNDERRUN, STROBE, DROP, SEGMENT
status_underruns     16     sequencer ``UNDERRUNS``
status_strobe_errors 16     sequencer ``STROBE_ERRORS``
status_drops         16     core      ``DROP_COUNT``
status_segments      16     sequencer ``SEGMENTS``
status_render_last   16     sequencer ``RENDER_LAST``
status_render_max    16     sequencer ``RENDER_MAX``
==================== ====== ========= ================================================

The core keeps the events and counters. An event is set by its pulse and
cleared by ``cfg_event_clear``, and a set in the same cycle wins.
Counters saturate at 65,535.

11 The 145 MHz grade
====================

Release 2.0 is a faster grade of the block. Its function, registers, ports
and cycle behaviour are those of release 1.3, with the pixel codes of
section 14, and it is built again from RTL with the timing changes of
section 11.4. This section gives what
differs: the clocks and port budgets, the read of each macro as a pair of
stages, the cell-area budget that decides the outline, and the pipeline.

11.1 Clocks and port budgets
----------------------------

``clk_core`` runs at 6.90 ns (144.9 MHz) at ``slow_1p08V_125C``, and
``clk_axi`` stays divided by two and synchronous, at 13.80 ns. Each port
budget keeps the fraction of the period that it takes in release 1.x,
rounded up to 10 ps, because the decoder and the modulator driver of the
faster chip close their halves of each link at the same clock. The budgets
are given in the table below, with what each path class loses against
release 1.x. The shift mode keeps 40 ns and 10 ns at every port, and the
uncertainty stays 0.23 ns for setup and 0.05 ns for hold.

=========================== =========== ============ =============
Budget                      Release 1.x Grade        Loss
=========================== =========== ============ =============
``clk_core`` period         7.52 ns     6.90 ns      0.62 ns
``clk_axi`` period          15.04 ns    13.80 ns     1.24 ns
Crossings, single cycle     7.52 ns     6.90 ns      0.62 ns
Trapezoid link, both ways   3.00 ns     2.76 ns      0.38 ns
``scan_start``              3.40 ns     3.12 ns      0.34 ns
Beam outputs                3.80 ns     3.49 ns      0.31 ns
AXI4-Lite, on ``clk_axi``   6.80 ns     6.24 ns      0.68 ns
Other ports (``irq``, test) 3.00 ns     2.76 ns      0.38 ns
=========================== =========== ============ =============

The loss of a port path is that of the period less what the outside takes
more of it. The beam-word latency stays exactly 9 cycles, the render time
of a segment at most 2,048 cycles, and the tree limits of 2.7 ns insertion
and 0.6 ns skew are unchanged.

11.2 Read pair budget
---------------------

``A_DOUT`` of each macro goes straight into a capture register, and the
latency is fixed, so no RTL change can shorten the read stage. The read is
budgeted as a pair: the read into the capture register, and the capture
register to its next register. The capture register stands beside its
``A_DOUT`` pin, and the wire to the logic that reads it hangs on its
``Q``. The first stage then needs a macro clock that is not late against
its capture registers, with a sharp edge at ``A_CLK``, and the second an
RTL that lets the capture register drive one register near its loads.
The table below gives the first stage at the slow corner from the
Liberty, with 5% derates, where the macro clock leads its capture
registers by L (nominal). The read is taken at a clock edge of 120 ps
from a buffer beside ``A_CLK`` and 5 fF of load, and the setup at a data
edge of 70 ps.

========================================== ================ ==============
Part                                       Value            Release 1.3
                                                            (run 027)
========================================== ================ ==============
Read, ``A_CLK`` to ``A_DOUT`` (derated)    5.467 ns         5.531 ns
Wire to the capture register (31 um most)  0.005 ns         0.692 ns
Setup of ``sg13g2_sdfrbp_2``               0.331 ns         0.510 ns
Setup uncertainty                          0.230 ns         0.230 ns
Derates on the unshared clock branches     0.090 ns         0.032 ns net
(0.9 ns each side)                                          of a 0.11 ns
                                                            lead
Macro clock lead                           -L               (see above)
Total                                      6.123 ns - L     6.996 ns
Slack at 6.90 ns                           0.777 ns + L     -0.096 ns
========================================== ================ ==============

On the final layout the macro clocks lead their capture registers by
-0.01 to 0.20 ns at the slow corner (floorplan document, section 17), so
the first stage keeps at least 0.77 ns for placement spread and wire. The lead costs the macro's input paths as much:
``A_MEN`` and ``A_WEN`` need 0.31 to 0.85 ns of setup and keep at least
1.066 ns of slack at 6.90 ns in release 1.3 (run 027), and the setup of
``A_ADDR``, ``A_DIN`` and ``A_BM`` is negative. Their hold of 1.0 to 1.2
ns eases by L.

In the second stage the capture register drives up to 700 um of wire to
the region that it serves, about 145 fF. The clock-to-output of
``sg13g2_sdfrbp_2`` is then 0.766 ns derated, where ``sg13g2_sdfrbp_1``
would take 1.02 ns, and the wire's own delay is about 0.03 ns. With the
setup at a 0.4 ns edge (0.45 ns) and the uncertainty, a capture register
that feeds one register keeps 5.4 ns at 6.90 ns before clock skew, and
every capture register's output stage must keep at least 0.35 ns before
any skew is spent. In the RTL of the grade each capture register reaches
a register through the buffer and word selects alone, never through an
addition (section 11.4), and its output stage kept 2.9 ns in trial
placement.

11.3 Cell-area budget and outline
---------------------------------

The grade keeps the outline, pins and pin order of release 1.3 where its
area fits them at the utilization target, so that it drops into the chip
floorplan of release 1.x. The target is 53% within half a point. The core
of release 1.3 is 2,152.80 by 1,436.40 um (3,092,282 um2), of which the
seven macros take 652,264 um2, so at the 53.5% ceiling the cells may take
1,002,107 um2, spare groups, clock trees, hold and routed repair included.
Release 1.3 uses 1,001,230 um2. The table below gives the budget of the
trial placement, which has no tree, hold buffers, routed repair or spare
groups yet. The tree, hold and repair are estimated from release 1.0,
whose cells grew from 949,347 um2 placed to 992,617 um2 routed (4.56% of
the placed area),
and each spare group of section 13 takes 266.4 um2.

======================================== =============== ===============
Part                                     18 spare groups 16 spare groups
======================================== =============== ===============
Cells at 53.5% of the release 1.3 core   1,002,107 um2   1,002,107 um2
Spare groups                             4,796 um2       4,263 um2
Tree, hold and routed repair (4.56%)     43,495 um2      43,518 um2
Placed cells, at most                    953,816 um2     954,326 um2
======================================== =============== ===============

Where the trial placement of the grade, with the RTL changes in, exceeds
this, the outline is derived again at 53% from the grade's area, 3:2 with
the long side east-west, with the pins on the same edges, in the same
order and at the same relative positions, and the die within 3,250,000
um2. The decision and its figures are in the run record of the outline
decision, and the integration notes give the footprint.

11.4 Pipeline of the grade
--------------------------

The 145 MHz grade runs ``clk_core`` at 6.90 ns with the function, ports
and cycle behaviour of release 1.3. Two units change their internal
pipelines so that no stage carries a long select and an addition at
once, and so that the DOUT capture registers, which stand at their macro
pins, drive only a select and a register. The reads and writes at every
macro pin, the beam words and their latency of 9 cycles, the AXI
responses and ``trap_ready`` are those of release 1.3 in every cycle.

The changed stages are listed in the table below. Cycle t is the cycle
in which a render read is presented at the macro pins, and the play-out
edges are those of section 6.2.

=============== ============ ============================== ==============================
Unit            Stage        Release 1.3                    145 MHz grade
=============== ============ ============================== ==============================
Accumulator     t + 2        sum formed, write decided      old word registered, write
                capture                                     decided
Accumulator     t + 3 sum    (none)                         sum formed, write data, store
                                                            entry 0
Accumulator     gather       chain of selected adds         one sum of masked codes
Pass reader     edge 4       buffer select, tap swap, edge  buffer select
                             column
Pass reader     edge 5       transport to the east region   tap swap, edge column,
                                                            transport
=============== ============ ============================== ==============================

11.4.1 Accumulator
~~~~~~~~~~~~~~~~~~

The write of each column update is still decided in the capture stage,
in cycle t + 2, by the rules of section 4.1, so its enable, address and
byte mask reach the macro pins in cycle t + 3 as in release 1.3. In the
same cycle the capture stage loads the old word of the update into
``old_word_q``. The old word is the newest of the following:

1. the sum formed in cycle t + 2 for the same column (near match),
2. the newest sum of the same column in the forwarding store,
3. the render buffer's capture register of the column's macro.

Both matches are made one cycle ahead, in cycle t + 1, against the sum
stage and against the store as it stands after its next shift, and they
are registered.

The sum is formed in the sum stage, cycle t + 3, from ``old_word_q`` and
the gathered bytes, and it is the cycle of the write that falls due. A
write performed directly takes the sum onto the write data pins
(``acc_even_din``, ``acc_odd_din``) in that cycle, so the write data is
valid only in the cycle of a write and is not held in a register. A
write that enters the write buffer takes its sum into the buffer's word
in cycle t + 3, and the buffer is performed at the earliest in cycle
t + 4. The sum also enters store entry 0.

Each row of the gather adds the codes of the coverage units that hit it
as one sum of masked terms. The result and the byte mask are those of
section 3.6.

11.4.2 Forwarding store
~~~~~~~~~~~~~~~~~~~~~~~

A sum formed in cycle s belongs to an update read in cycle s - 3, and
its write falls due in cycle s. By section 4.1 the write is performed in
a cycle w <= s + 4. A read presented in cycle r sees every write
performed before r, and the macro cannot read in cycle w, so a read that
misses the write is presented in a cycle r <= w - 1 and forms its own sum
in cycle r + 3 <= w + 2 <= s + 6. Each sum can therefore be needed up to
six cycles after it was formed, as in release 1.3.

The old word of an update whose sum is formed in cycle s' is fixed in
cycle s' - 1. The sum of cycle s' - 1 is taken as it is formed, and the
sums of cycles s' - 2 to s' - 6 come from the store, which then holds
them in entries 0 to 4. The store therefore holds the sums of the last
5 cycles (``FORWARD_DEPTH`` = 5) with their columns, against 6 in
release 1.3. Every sum contains all earlier sums of its column, so the
newest match is complete, and a near match takes precedence over the
store.

11.4.3 Pass reader
~~~~~~~~~~~~~~~~~~

The stages of section 6.2 change at edges 4 and 5 as given in the table
below. The other edges are unchanged, and the first beam word of a pass
is presented 9 cycles after the strobe.

==== ==================================================================
Edge Register stage
==== ==================================================================
4    buffer select into the even and odd word registers, tap selects
5    tap swap, edge column, transport to the east region
==== ==================================================================

The buffer select is decoded one-hot as the pass settings load into
stage 3. The kept last column and the edge column of section 6.3 load
and are read in stage 5. A write of 1 to ``CTRL.STRIPE_START`` reaches
them one cycle later than in release 1.3, together with the columns, so
that it clears them between the same two columns.

11.4.4 Figures
~~~~~~~~~~~~~~

The figures of the release 1.3 testbench on the grade's RTL are given in
the table below. The render figure is the largest ``RENDER_MAX`` of the
workload and is unchanged, because the schedule at the macro pins is
that of release 1.3.

============================ =========== ===============
Figure                       Release 1.3 145 MHz grade
============================ =========== ===============
Render figure, cycles        1,648       1,648
Render limit, cycles         2,048       2,048
Beam-word latency, cycles    9           9
Forwarding store entries     6           5
Registers after synthesis    8,387       8,337
============================ =========== ===============

The registers that the grade adds and removes are listed in the table
below.

=============== ========================================== ===========================
Unit            Added                                      Removed
=============== ========================================== ===========================
Accumulator     ``sum_valid_q``, ``sum_column_q``,         ``port_din_q`` (2 x 64),
                ``sum_bytes_q``, ``old_word_q``,           store entry 5 (74)
                ``forward_near_q``, ``buffer_load_q``,
                ``port_buffer_q``
Pass reader     ``even_4_q``, ``odd_4_q``,                 ``cur_4_q``, ``prev_4_q``,
                ``buffer_select_3_q`` (one-hot),           ``buffer_3_q``
                ``cur_select_4_q``, ``prev_select_4_q``,
                ``segment_start_4_q``, ``last_4_q``,
                ``stripe_start_4_q``
=============== ========================================== ===========================

12 Release 2.1: the grade on the PDK's cell library
===================================================

Release 2.1 is the 145 MHz grade of section 11 signed off against the
PDK's own standard-cell Liberty. Releases 1.0 to 2.0 were signed off
against the flow platform's copy of that Liberty, revision 0.1.3 (June
2025), while the PDK installed carries revision 0.1.4 (November 2025).
Release 2.1 keeps the function, RTL, ports, outline, pins, pin order and
targets of release 2.0, with ``clk_core`` at 6.90 ns and ``clk_axi`` at
13.80 ns. Its cells are timed with the PDK's Liberty at
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

Its sign-off specification,
``signoff/kasolite_ras_145_pdk.limits.toml``, holds the limits of release
2.0 and three corner entries that name the PDK's Liberty. A project file
cannot set another library for these corners, and sign-off refuses one
that tries. The sign-off configuration is
``signoff/kasolite_ras_145_pdk.toml``. Only the cell library changes.
Sign-off reads its SRAM view as for release 2.0, and the flow keeps the
PDK's SRAM views, because the platform's copy states the ``A_DOUT``
capacitance limit in farads inside a picofarad library (design review,
P4).

12.1 Released layouts at revision 0.1.4
---------------------------------------

The two revisions differ in the input capacitance of the cells, and
hardly in their delays. Revision 0.1.3 gives 199 input pins of 75 cells a
capacitance range of one value, the nominal, and revision 0.1.4 widens
each of them to a range that brackets the nominal by about 10% each way.
The maximum analysis loads a driver with the top of its fanout's ranges
and the minimum analysis with the bottom, so setup reads slower and hold
reads earlier. The changes of nominal capacitance and of the timing
tables are given in the table below (``flow/liberty_compare.py``, run
035).

=============================== ==============================================
Figure                          Revision 0.1.4 against 0.1.3
=============================== ==============================================
nominal capacitance moved       26, 23 and 25 pins (slow, typical, fast), by
                                more than 0.1% only on ``RESET_B`` of
                                ``sg13g2_sdfrbp_1`` (-4.2%) and
                                ``sg13g2_sdfrbp_2`` (+5.7%)
timing tables changed           10 cells, 62 of 384 arcs at the slow corner
largest delay entry change      4.2 ps (-0.23%)
mean delay entry change         -0.0002%
=============================== ==============================================

Sign-off's timing group was run on each released DEF with the corners at
0.1.4 (``make pdk-timing``, through ``signoff/kasolite_ras_at_pdk.toml``,
run 035). Every release passes in both modes at every corner, and no
endpoint is negative. The worst slack of mode ``func`` is given in the
table below, in ns at 0.1.3 / 0.1.4.

=========== ============ ================ ================ ================
Release     DEF          Setup slow       Hold slow        Hold fast
=========== ============ ================ ================ ================
1.0         0261a147     +0.521 / +0.327  +0.272 / +0.233  +0.080 / +0.064
1.1         37bd90b9     +0.522 / +0.327  +0.246 / +0.219  +0.073 / +0.063
1.2         dbda8f6a     +0.522 / +0.327  +0.246 / +0.219  +0.073 / +0.063
1.3         41754ddd     +0.522 / +0.327  +0.243 / +0.217  +0.073 / +0.063
2.0         c9968565     +0.251 / +0.031  +0.395 / +0.383  +0.115 / +0.083
=========== ============ ================ ================ ================

Setup at the typical and fast corners loses about 0.03 ns. At the slow
corner the loss is spread over the design, and the classes that lose most
lose 0.27 to 0.32 ns at their worst endpoint. In release 2.0 these are
``u_edge_walker.pack_last_cycle_q`` and ``pack_offset_q``,
``u_accumulator.gather_q``, ``u_trap_input.product_first_end_q`` and the
coverage units' ``crossing_q``. The macros are still timed by their own
Liberty, whose 128 read arcs (``A_CLK`` to ``A_DOUT``) stand in the
timing tables at each corner.

The layouts and views of releases 1.0 to 1.3 were made by a flow that
already read revision 0.1.4, and only their sign-off read 0.1.3. Release
2.0 was synthesized, laid out and its views written at 0.1.3, because
``flow/settings_145.tcl`` takes the platform's copy.

12.2 Closure of the grade
-------------------------

The method of release 2.1 follows from release 2.0's layout timed by
sign-off at revision 0.1.4 at every corner in both modes, as the table
below gives.

====== ============================ =================================================
Branch Release 2.0 at 0.1.4         Release 2.1
====== ============================ =================================================
1      passes                       release 2.0's layout signed off again at 0.1.4,
                                    with its netlist, placement, clock tree, routing,
                                    ports, pins, pin order and outline frozen, and its
                                    views written again at 0.1.4
2      fails on a few endpoints by  a timing ECO on release 2.0's routed database
       less than about 0.1 ns       that resizes and buffers the failing paths and
                                    holds placement and tree otherwise, with sign-off
                                    goals on cells added, removed, moved and resized
                                    and on nets routed again, each bounded from a
                                    trial run with its margin beside it
3      fails more widely            the grade built again from RTL at 0.1.4 by the
                                    flow of section 12.3, in a build folder of its own
====== ============================ =================================================

Release 2.0 passes (section 12.1), so release 2.1 takes the first branch.
No ECO is made and nothing is rebuilt, no released database changes, and
no release is listed open.

A planted fault must pass sign-off's slack group at 0.1.3 and fail it at
0.1.4 whichever branch is taken, so that the sign-off is seen to read the
new revision. ``tests/faults/uncertainty_between_revisions.patch`` raises
the setup uncertainty of ``constraints/func_145.sdc`` by release 2.0's
slow setup slack at 0.1.3 less half of what that slack loses at 0.1.4,
0.251 - 0.220 / 2 = 0.141 ns (run 035), from 0.23 to 0.371 ns. Release 2.0's layout
then keeps about +0.11 ns under release 2.0's configuration (0.1.3) and
about -0.11 ns under release 2.1's (0.1.4).

12.3 Flow against sign-off
--------------------------

The flow reads sign-off's cell Liberty, extraction rules and capacitance
scaling. Its routed stages must also take the cut resistance of the
technology LEF, which sign-off reads: Via1 to Via4 20 ohm a cut, TopVia1
4 ohm and TopVia2 2.2 ohm. The platform's RC script gives Via1 to Via4
2 ohm, so a stack from Metal5 to Metal1 reads 8 ohm in place of 80. The
global routes, the routed hold repair, any ECO and the views read the
LEF's cuts. Placement and the tree keep the platform's, as release 2.0
did, because with the LEF's cuts in every estimate the grade placed
14,927 um2 more and its global route overflowed (run 036).

``make correlation`` times a routed database with the flow's own
extraction at the slow, typical and fast corners and compares it endpoint
by endpoint with sign-off's timing tables, over sign-off's and the flow's
worst 100 setup and hold endpoints at each corner
(``flow/correlation.tcl``, ``flow/correlation_report.py``). The table
below gives the flow's hold slack less sign-off's on release 2.0's layout,
over sign-off's worst 100 hold endpoints (run 036).

====== ===================== ========== ============= =============
Corner Cuts                  Mean (ns)  Largest (ns)  Within 25 ps
====== ===================== ========== ============= =============
fast   platform, 2 ohm       +0.026     +0.104        63 of 100
fast   LEF                   +0.001     +0.010        99 of 100
typ    LEF                   +0.001     +0.014        99 of 100
slow   LEF                   +0.001     +0.022        99 of 100
====== ===================== ========== ============= =============

The cut resistance is the cause of the fast-hold gap. With 2-ohm cuts the
flow's summed net resistance was a median 17% of sign-off's, and with the
LEF's cuts 99.5%. On the worst crossings, from ``clk_axi`` to
``clk_core`` with no common clock path, the ``clk_core`` capture arrival
at the fast corner is 0.734 ns with 2-ohm cuts, 0.874 ns with the LEF's
and 0.870 ns on sign-off's extraction.

The differences below stay outside 25 ps, and run 036 lists them:

- Setup reads 0.07 to 0.10 ns pessimistic in the flow, because the layout
  tool's extractor gives 2.7% more capacitance than sign-off's from the
  same rules file. Register paths timed on sign-off's SPEF match to a
  median of 0.000 ns.
- Input-port paths differ by 0.03 to 0.06 ns. The flow picks the port
  budget's reference clock pin once, before extraction, for all corners,
  where sign-off picks it at each corner after extraction.
- Output ports read 0.04 to 0.09 ns pessimistic in the layout tool's
  timer.
- The flow times 8,403 scan-enable endpoints that sign-off holds by case
  analysis.

The routed hold repair keeps as its margin the largest optimistic
difference at any corner with the LEF's cuts, 0.022 ns, plus release 1.0's allowance of
0.02 ns for the wires of the repair's own cells, 0.042 ns in all. Release
2.0 kept 0.12 ns over the 2-ohm extraction (floorplan document, section
17.4). Release 2.1 is release 2.0's layout, so the smaller margin takes
effect with the next build from RTL (floorplan document, section 18).
On the grade's flow at 0.1.4 the flow's hold is at most 13 ps optimistic
over sign-off's worst 100 hold endpoints at any corner, and its setup is
0.07 to 0.11 ns pessimistic (run 036).

The tree aims each macro clock at its capture registers' mean arrival
less ``cts(macro_lead)``, measured on the placement estimate. The
estimate understates the routed lead by a bias that none of three changes
of the estimate removed (floorplan document, section 18.2). The lead
therefore stays 0.0 in the estimate, and the routed layout gets about
0.15 ns of lead, 0.06 ns at the worst macro. The read pair budget of
section 11.2 allows this, because the first stage keeps 0.777 ns + L and
``A_MEN`` and ``A_WEN`` keep at least 1.066 ns. The lead follows from a
measured bias, not from a calibrated estimate, and stays an open item.

12.4 Views, sign-off and integration
------------------------------------

``make pdk-layout`` copies release 2.0's routed database, DEF, GDS,
netlist, spare list and records into ``build/pdk/flow``. ``make
pdk-views`` writes the views there at 0.1.4 by ``flow/finish.tcl`` and
``flow/timing_model.tcl``, one corner a session, with the LEF's cut
resistance in the extraction. The abstract equals release 1.3's in size
and pins, which the views check holds.

The frozen check of release 2.1 starts from release 2.0's DEF and keeps
the ports, netlist, clock tree, placement, base layers, pins, pin order
and outline, and the layers Metal1 to TopMetal1 with their vias. Sign-off
refuses a start whose bytes equal the final DEF's, so the start is
release 2.0's DEF written into an OpenROAD database by ``make
pdk-layout`` (run 037). Sign-off
plants the fault of section 12.2, which must fail the slack group, beside
release 2.0's faults ``g145_forward_distance_two`` and ``pin_moved``.
``make fault-revisions`` applies it in a copy of the project and runs the
slack group at both revisions. The own checks of release 2.0 run on
release 2.1's layout at 0.1.4 (verification document, section 7).

The chip must time its top against the revision of the block's sign-off,
0.1.4 for release 2.1 (integration notes, section 16).

13 Release 1.4: the block on the PDK's cell library
===================================================

Release 1.4 is the 133 MHz block of sections 1 to 10 with the pixel codes
of section 14, release 1.3 as last changed, signed off against the PDK's own standard-cell Liberty,
revision 0.1.4, at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, with its views written again at 0.1.4 from an
extraction with the technology LEF's cut resistance. Its function, RTL,
netlist, layout, ports, pins, pin order, outline and targets are release
1.3's. Releases 1.0 to 1.3 were laid out against revision 0.1.4 and
signed off against the platform's copy, revision 0.1.3, and their views
were written from the flow's extraction with the platform's 2-ohm cuts.
Timed by sign-off at 0.1.4, release 1.3 passes at every corner in both
modes (section 12.1: setup +0.327 ns at the slow corner, hold +0.217 ns
slow and +0.063 ns fast).

The sign-off specification, ``signoff/kasolite_ras_pdk.limits.toml``,
holds release 1.3's limits and the three corner entries of release 2.1,
each with ``extra_lib = []``, so that a project file can add no Liberty
to them. The SRAM macros take their Liberty from the configuration's
macro entry. The sign-off configuration is ``signoff/kasolite_ras_pdk.toml``,
which signs off with sign-off's own extraction and sets no extraction
rules of its own.

13.1 Views
----------

``make pdk133-layout`` copies release 1.3's final DEF (SHA-256
``41754ddd...``), GDS, final netlist, spare list and records into
``build/pdk133/flow`` and reads the DEF into a database, with nothing else
done. ``make pdk133-views`` writes the views there: the Liberty models
of the slow and fast corners and the SPEF of each corner at 0.1.4, from
the routed extraction with the LEF's cuts (``flow/settings_pdk.tcl``),
and the SDC, abstract, netlist and pin order. The LEF's cut values are
stated once, in ``flow/lef_cuts.tcl``, which the settings of release 1.4
and of the grade at 0.1.4 and the clock estimate read.

The GDS, abstract, final netlist and pin order must equal release 1.3's,
which the views check holds byte for byte. The SDC views change only in
the reference pin of ``clk_core``, which the port budgets take at the
register nearest the mean extracted arrival. The views check also holds
each model's clock insertion arcs to the flat layout in the model's own
convention: an ideal edge at the clock pin with no driving cell, the
earliest sink in the minimum analysis and the latest in the maximum, no
derates, and the model's own extraction and corner. They must agree
within 25 ps for both clocks at both corners.

13.2 Sign-off
-------------

The final layout of release 1.4 is the copy of release 1.3's DEF. The
start of its frozen table is that DEF read into an OpenROAD database and
written out, with nothing else done, because sign-off refuses a start
whose bytes equal the final DEF's. The metal-only stage's own database is
not used, because it is written after extraction and lacks the router's
patches that the DEF carries. The table keeps the ports, netlist, clock
tree, placement, base layers, pins, pin order and outline, and every
layer from Metal1 to TopMetal1 with its vias, with no exception.

Sign-off plants the faults of release 1.3 on release 1.4's copy
(``feedback_on_other_output``, ``blank_feedback_inverted`` and
``fill_cell_moved``), a pin moved by one track (``pin_moved``), which
frozen must catch, and a fault that must pass at 0.1.3 and fail at 0.1.4.
``tests/faults/uncertainty_between_revisions_133.patch`` raises the setup
uncertainty of ``constraints/func.sdc`` by release 1.3's slow setup slack
at 0.1.3 less half of what that slack loses at 0.1.4, 0.522 - 0.195 / 2 =
0.4245 ns, from 0.23 to 0.6545 ns. ``make fault-revisions-133`` applies
it in a copy of the project and runs the slack group at both revisions.

The project's own checks run on release 1.4's layout at 0.1.4: the
floorplan check (53% within half a point), the clock-tree check, the scan
shift of the eight chains and the four-state simulation of the final
netlist, the views check and the spare check with the spares that release
1.3 took into use, each beside the bad case that it must refuse. The
clock-tree check reads the slew at every pin of both trees (buffers,
clock gates, muxes and the register and macro clock pins) at the three
corners in both modes, against the 150 ps that the tree is built to at
the slow corner.

13.3 Whole runs
---------------

``make signoff`` builds and signs off the two levels of section 15 from
a clean checkout, the 145 MHz level's sign-off after the 133 MHz level's.
The releases keep their own targets outside it. It stops at its start
when the build folder's disk has less room than a whole run was measured
to need (``SIGNOFF_DISK_GB``), because a run that fills the disk fails
part way, and a run that fails for want of disk or time is a failed run,
not a pass of its parts.

14 Pixel codes of releases 1.0 to 2.1
=====================================

Releases 1.0 to 2.1 compute the pixel code by the formula of this
section in place of sections 3.1 to 3.4. Their coverage units take
heights of 13 bits and the inverse slope fields, their latency is 5
cycles, and the accumulator's update queue has nine entries. Everything
else is as sections 1 to 10 give.

14.1 Edge heights and touched pixels
------------------------------------

The walk of section 3.1 is the same. The height passed to the coverage
units at each end of the span is

    y = clamp(Y >>> 15, -4096, 4095)

in 1/256 pixel, where ``>>>`` is an arithmetic shift. Each column thus
gives, for each edge, ``ya`` at x0 and ``yb`` at x1. In column c, a
trapezoid touches the rows k in 0 to 7 with

    k >= floor(min(ya_bot, yb_bot) / 256)   and   k <= floor((max(ya_top, yb_top) - 1) / 256)

14.2 Area of one edge in one pixel
----------------------------------

For pixel row k and one edge of the trapezoid, the values below are
computed in integers. ``I`` is the edge's inverse slope field.

::

    ua = ya - 256k              ub = yb - 256k
    lo = min(ua, ub)            hi = max(ua, ub)
    d0 = max(0, -lo)            d1 = max(0, 256 - lo)
    t0 = min(w, (d0 * I) >> 8)  t1 = min(w, (d1 * I) >> 8)
    p  = clamp(lo, 0, 256)      q  = clamp(hi, 0, 256)
    A2 = 512 * (w - t1) + (t1 - t0) * (p + q)

A2 approximates twice the area below the edge inside the pixel's row
band, in units of (1/256 pixel)^2. The lengths t0 and t1 run from the end
of the span at which the edge is lowest: t0 to where the edge enters the
row band and t1 to where it leaves through the band's top. Over
``w - t1`` the band is full, and over ``t1 - t0`` the edge rises from p to
q. A flat edge has the largest I, so that t1 reaches w and the second
term alone remains, except within 8/256 pixel below the band's top, where
A2 is up to two codes too large, so that the pixel loses up to two codes
under such a bottom edge and gains up to two under such a top edge. All
values fit the widths below, so the formula never overflows.

========== =========== =================================
Value      Width       Range
========== =========== =================================
ua, ub     14 signed   -5,888 to 4,095
d0, d1     13 unsigned 0 to 6,144
d * I      26 unsigned products of 13 x 13 bits
t0, t1     9 unsigned  0 to 256
A2         18 unsigned 0 to 131,072
========== =========== =================================

14.3 Pixel code
---------------

The pixel's doubled area is the difference of its two edges, clamped at
zero, which also defines the result where the edges cross:

::

    cov2 = max(0, A2_top - A2_bot)
    code = (cov2 * 255 + 65536) >> 17

The code is cov2 rounded half up to 8 bits, so a full pixel
(``cov2 = 131072``) gives 255.

The code is not the exact area of the pixel rounded half up, which the
statement of work asks for. The heights of section 14.1 are truncated to
1/256 pixel, t0 and t1 are truncated and come from the rounded inverse
slope, and a flat edge within 8/256 pixel below the band's top is taken
to rise through it, so the code of a pixel can differ from
``floor(255 * A + 1/2)`` for its exact area A by up to 3. In the coverage
check of run 043, 1,771 of 18,368 pixels differ by up to 3 codes. Of its
17,803 pixels of random trapezoids within the decoder contract, 777 are
one code low, 801 one code high and 65 two codes off. The miss stays an
open item of releases 1.0 to 2.1, and the levels of section 15 compute
the exact code.

14.4 Coverage unit inputs
-------------------------

The coverage unit of releases 1.0 to 2.1 takes the inputs below in place
of ``in_bot_start`` to ``in_scale`` of section 10.1. Its ``out_code`` is
the code of section 14.3.

============== ===== ====== ================================================
Port           Dir   Width  Meaning
============== ===== ====== ================================================
in_bot_ya      in    13     bottom edge y at x0, signed
in_bot_yb      in    13     bottom edge y at x1, signed
in_bot_inv     in    13     bottom edge inverse slope I
in_top_ya      in    13     top edge y at x0
in_top_yb      in    13     top edge y at x1
in_top_inv     in    13     top edge inverse slope
============== ===== ====== ================================================

15 Levels with exact pixel codes
================================

The levels ``kasolite_ras_exact`` and ``kasolite_ras_145_exact`` compute
the exact pixel codes of sections 3.1 to 3.4. Each is built again from
RTL with this change alone, the 133 MHz level on release 1.3 and the
145 MHz level on the grade of section 11, whose port budgets and pipeline
it keeps. Both are signed off against the PDK's own cell library,
revision 0.1.4, at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The clocks and sign-off limits of each level are
given in the table below.

========================== ======== ======== ==============================================
Level                      clk_core clk_axi  Limits
========================== ======== ======== ==============================================
``kasolite_ras_exact``     7.52 ns  15.04 ns ``signoff/kasolite_ras_exact.limits.toml``
``kasolite_ras_145_exact`` 6.90 ns  13.80 ns ``signoff/kasolite_ras_145_exact.limits.toml``
========================== ======== ======== ==============================================

The sign-off configurations are ``signoff/kasolite_ras_exact.toml`` and
``signoff/kasolite_ras_145_exact.toml``.

15.1 Sources
------------

The change is carried as the patches below, which the build applies to
copies of the sources. ``make exact-sources`` applies the patches of
releases 1.1 and 1.3 and then these to ``build/exact/src``, and ``make
g145exact-sources`` applies those of releases 1.1 and 1.3, the grade's
and then these to ``build/g145exact/src``. ``make exact-TARGET`` and
``make g145exact-TARGET`` run any target of release 1.0 on those copies,
as ``make g145-TARGET`` does for the grade.

=========================== ==================================================================
Patch                       Change
=========================== ==================================================================
``eco/exact_rtl.patch``     ``coverage_unit.sv``: the exact code in 10 stages (section 10.1).
                            ``edge_walker.sv``: the 32-bit positions at both ends of the span
                            and the slope field to the lanes, touched rows from the 32-bit
                            positions, and M of each trapezoid carried through bank, walk, pack
                            and lanes. ``trap_input.sv``: the inverse slope fields no longer
                            decoded, and M computed once per command.
                            ``kasolite_ras.sv``: ``UNIT_LATENCY`` 10 and the wiring
``eco/exact_model.patch``   the model's codes and touched rows, and the self-test's exact-area
                            tests
``eco/exact_vectors.patch`` the test vectors that the patched model generates
``eco/exact_bench.patch``   the testbench package's codes and touched rows, and the bench's
                            file list on ``build/exact/src``
=========================== ==================================================================

``make build-exact`` and ``make build-145exact`` lay both levels out, and
``make signoff`` builds and signs off the two levels alone.

15.2 Outline
------------

The exact coverage units set the size, so neither the outline of release
1.3 nor the die bound of 3,250,000 um2 applies. The outline is derived in
the floorplan document, section 20, from the 133 MHz level's cell area
with a 3:2 aspect, aimed at 53%, within half a point of which the 133 MHz
level must route. The 145 MHz level takes the die, core and pins of the
133 MHz level, so that both drop into the same chip floorplan. Its routed
area is about 2.5% larger, so on the shared core it lies above that half
point.

15.3 Coverage pipeline
----------------------

The coverage unit computes the code in 10 stages (section 10.1), against
5 in releases 1.0 to 2.1, and ``UNIT_LATENCY`` of the top level is 10. The
accumulator's update queue holds the updates in flight through the
coverage units, and its depth follows the latency as ``LATENCY + 4``,
14 entries against 9. The render time of each segment grows by the five
added stages, which the 64 cycles of section 7 cover. The beam-word
latency of section 6.2 is unchanged.

15.4 Size
---------

The exact code needs two products of an edge's N (52 bits) with the other
edge's m' (20 bits) in every pixel, and a division by M. Synthesis of the
plan's form, with both products in one stage and the product of both
slope magnitudes formed in every unit, gave 127,794 cells, and pipelined
dividers of 39 steps for each edge took 28,000 to 39,000 cells a unit
(run 045). The RTL therefore forms M once per trapezoid in the link
input, takes the end of the span from the walker in place of forming
``s * w`` in each unit, splits the two products of D on three parts of N
over stages 3 to 5, adds the parts in stage 6 beside X, and
divides to eight quotient bits only. Both
levels are synthesized at the highest effort. The sizes are given in
section 1.2.
