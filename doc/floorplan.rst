.. ------------------------------------------------------------------
.. floorplan.rst
.. Kasolite-RAS floorplan, power grid, scan and clocking
.. ------------------------------------------------------------------

=============================
Kasolite-RAS floorplan
=============================

1 Design
========

Kasolite-RAS is hardened flat as the single level ``kasolite_ras``. The
data flows from west to east, so the seven
``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros stand in one column between a
west region, which holds the render logic, and an east region, which holds
the play-out logic. Each segment buffer's even and odd macro face each
other across a channel that holds the buffer's port logic along the pins.
The gain macro sits at the top of the column with its pins facing up.

All coordinates below are in um. Macro and region coordinates count from
the core's south-west corner, and pin coordinates from the die's
south-west corner. The die extends 10.08 um beyond the core on the east and
west and 11.34 um on the north and south, so that the core starts on the
site grid (0.48 um) and on whole rows (3.78 um).

The floorplan is built by ``flow/floorplan.tcl`` from the values in
``flow/settings.tcl``. The scripts find the macros by their master and
then by instance name, so no instance list is written anywhere.

2 Outline
=========

The outline was fixed at RTL freeze from the routed cell area, because
the clock trees, hold buffers and repair after placement add 4 to 7% to
the placed area. Utilization counts standard cells and macros over the
core. The seven macros take 7 x 784.48 x 118.78 = 652,264 um2.

The routed area moved three times while the hold buffers were cut down by
class (section 12), so the outline was derived three times. Each
derivation takes the routed cell area of the run before it, divides cells
and macros by 0.53, sets the core at 3:2 with the long side east-west and
rounds up to whole sites (0.48 um) and rows (3.78 um). The derivations
are given in the table below.

======== ================ ================= ===================== ==============
From run Routed cell area Core              Routed utilization    In run
======== ================ ================= ===================== ==============
006      1,022,932 um2    2,177.76 x        52.42%                007
                          1,451.52
007      1,004,691 um2    2,165.76 x        52.36%                012
                          1,443.96
012      985,430 um2      2,152.80 x        53.19%                013
                          1,436.40
======== ================ ================= ===================== ==============

The first two outlines missed the target band, because the fix that
followed each of them took hold buffers out (section 12). The third
holds. The outline that results is given in the table below.

==================== ======================= ==========================
Figure               Value                   Derivation
==================== ======================= ==========================
core width           2,152.80                4,485 sites of 0.48
core height          1,436.40                380 rows of 3.78
core area            3,092,282 um2           (985,430 + 652,264) / 0.53
                                             = 3,089,989, rounded up
die                  2,172.96 x 1,459.08     core and margins
die area             3,170,523 um2           goal at most 3,250,000
routed cell area     992,617 um2             run 013
utilization          53.19%                  run 013
==================== ======================= ==========================

The floorplan check holds the routed layout of ``make signoff`` to 53%
within half a point (``make floorplan-check-final``). CI checks the placed
layout, which lacks the trees, the hold buffers and the repair after
placement, so it holds that one within 2 points.

3 Macro column
==============

The first placement put 62.42% of the cell area outside the column into
the west region (494,150 um2 west and 297,518 um2 east, run 004). The
width outside the column (784.48) and its two mouths of 20 each is
1,328.32, and the west region takes 62.42% of it, 829.1 um. The column
therefore starts at x = 849.12 (1,769 sites) and ends at 1,633.60.

The macro's pins all lie on one long edge on Metal2, from x = 3.3 to 781.2,
at the south edge in R0. An odd macro (R0) therefore faces down into the
channel below it, and an even macro (MX) faces up into the channel above
it. Each macro's origin is rounded to a whole row. A nominal channel of
110 um then becomes 111.80 um and a nominal pair gap of 12 um becomes
13.52 um.

The macros are placed as given in the table below.

========================== ====== ==================== ===================== ============
Instance                   Orient x                    y                     Pins face
========================== ====== ==================== ===================== ============
u_seg0.u_even.u_macro      MX     849.12 to 1,633.60   64.26 to 183.04       up
u_seg0.u_odd.u_macro       R0     849.12 to 1,633.60   294.84 to 413.62      down
u_seg1.u_even.u_macro      MX     849.12 to 1,633.60   427.14 to 545.92      up
u_seg1.u_odd.u_macro       R0     849.12 to 1,633.60   657.72 to 776.50      down
u_seg2.u_even.u_macro      MX     849.12 to 1,633.60   790.02 to 908.80      up
u_seg2.u_odd.u_macro       R0     849.12 to 1,633.60   1,020.60 to 1,139.38  down
u_gain.u_sram.u_macro      MX     849.12 to 1,633.60   1,152.90 to 1,271.68  up
========================== ====== ==================== ===================== ============

4 Channels, margins and keep-outs
=================================

The vertical stack is given in the table below, from south to north.

===================== ====================== ========= ==========================
Space                 y                      Height    Content
===================== ====================== ========= ==========================
south margin          0 to 64.26             64.26     cells of both regions
seg0 channel          183.04 to 294.84       111.80    seg0 port logic
seg0 to seg1 gap      413.62 to 427.14       13.52     routing
seg1 channel          545.92 to 657.72       111.80    seg1 port logic
seg1 to seg2 gap      776.50 to 790.02       13.52     routing
seg2 channel          908.80 to 1,020.60     111.80    seg2 port logic
seg2 to gain gap      1,139.38 to 1,152.90   13.52     routing
gain channel          1,271.68 to 1,436.40   164.72    gain port logic, cells
===================== ====================== ========= ==========================

The channels were first planned at 90 um (89.12 after rounding, run 002).
The trial global routes of those placements found their crowded gcell
edges in the channels, and with 90-um channels two of three placements
overflowed the tracks in the seg1 channel, where the wires drop to both
macros' pins. The channels were therefore widened to 110 um, and no
placement of three then overflowed (runs 003 and 004). The height that
remains beyond the stack is split between the south margin and the rows
north of the gain macro, which serve as its channel.

Three kinds of keep-out are drawn. Rows are cut under each macro and
4.80 um round it, so no cell lies in the halo. Metal1 to Metal4 are closed
over each macro by routing obstructions, except for a 2.0-um strip along
its pins, so no signal crosses the column north-south. The supply nets are
let through these obstructions, because the macro grid lands on the Metal4
supply pins. Soft placement blockages cover the two mouths of the column,
x = 829.12 to 849.12 and 1,633.60 to 1,653.60, over the full height. The
global placer keeps logic out of them, and repair can still put buffers
there.

Signals cross the column east-west in the channels, in the gaps and on
Metal5 over the macros.

5 Placement of the units
========================

The regions of the plan are a west region from x = 0 to 829.12, the
column from 849.12 to 1,633.60 with its channels, and an east region from
1,653.60 to 2,152.80. They are not fences: the placer puts each unit by
its connections. The table below gives where each unit's registers came to
lie in run 013, as the 10th and 90th percentiles of their centers.

================== ========= ==================== ====================
Unit               Registers x                    y
================== ========= ==================== ====================
u_trap_input       808       6 to 236             306 to 994
u_edge_walker      2,620     138 to 536           174 to 1,104
g_coverage         1,063     449 to 881           367 to 1,361
u_accumulator      1,839     657 to 1,667         38 to 571
u_seg0 to u_seg2   417       967 to 1,695         in their channels
u_gain             227       1,090 to 1,924       828 to 1,312
u_axi_regs         167       982 to 1,539         1,338 to 1,418
u_pass_sequencer   182       1,304 to 1,551       956 to 1,410
u_pass_reader      451       1,529 to 1,854       582 to 960
g_lane             577       1,787 to 2,076       669 to 1,111
================== ========= ==================== ====================

The link input lies at the west edge and the edge walker and coverage
units fill the west region, as planned. The accumulator spreads along the
south margin and the seg0 and seg1 channels from the west mouth to the east
mouth, because it reads and writes all three buffers. The configuration
registers lie north of the gain macro beside the gain store and the pass
sequencer, which they feed, and not under the AXI4-Lite pins. Their paths
meet timing there, so no unit is fenced. The README's picture shows the
cells of each unit in their own color.

6 Pins
======

Signal pins are 0.72 x 0.20 um on Metal3 on the west and east edges and
0.20 x 0.72 um on Metal2 on the north edge, each on a routing track. The
south edge holds no pin. Pins are listed in the table below in order along
their edge: south to north on the west and east edges, west to east on the
north edge, with the bits of a bus in ascending order.

====== ==================================================== ===================== ======
Edge   Ports in order                                       First to last pin     Pitch
====== ==================================================== ===================== ======
west   dft_se, dft_tm, dft_si[0:7], dft_so[0:7]             y 139.02 to 210.42    4.20
west   trap_data[0:63]                                      y 434.28 to 698.88    4.20
west   rst_axi_n, clk_axi, clk_core, rst_core_n             y 716.52 to 741.72    8.40
west   trap_data[64:127], trap_valid, trap_ready            y 758.94 to 1,031.94  4.20
west   scan_start                                           y 1,049.16
north  axi_awaddr[0:11], axi_awvalid, axi_awready,          x 70.08 to 680.64     5.76
       axi_wdata[0:31], axi_wstrb[0:3], axi_wvalid,
       axi_wready, axi_bresp[0:1], axi_bvalid, axi_bready,
       axi_araddr[0:11], axi_arvalid, axi_arready,
       axi_rdata[0:31], axi_rresp[0:1], axi_rvalid,
       axi_rready, irq
east   beam_data[0:47], beam_valid                          y 487.62 to 971.46    10.08
====== ==================================================== ===================== ======

The positions are the pins' centers. The clocks and resets sit at the
middle of the west edge (y = 729), the test ports in its south part and
the AXI4-Lite pins in the west half of the north edge. The hand-off views
give every pin with its box and clock (``kasolite_ras.pins.csv``).

7 Power grid
============

The supply nets are ``VDD`` and ``VSS``. The macros' ``VDD!`` and
``VDDARRAY!`` pins join ``VDD`` and their ``VSS!`` pins join ``VSS``. The
grid is built by ``flow/pdn.tcl`` from the layers in the table below.

=========== ============ ====== ======= ======== ================================================
Layer       Direction    Width  Pitch   Offset   Use
=========== ============ ====== ======= ======== ================================================
Metal1      east-west    0.44   3.78    rails    cell rails along every row
TopMetal1   north-south  2.20   75.60   13.60    core straps over the whole core, the block's
                                                 supply pins
Metal5      east-west    2.00   20.00   5.00     macro straps over each macro, crossing its
                                                 Metal4 supply pins
=========== ============ ====== ======= ======== ================================================

The pitch is the distance between two straps of one net, so straps of
``VDD`` and ``VSS`` alternate every 37.80 um on TopMetal1 and every 10.00
um on Metal5. The offset of the core straps counts from the core's west
edge, and that of the macro straps from the macro's lower edge. Stacked
vias join each rail to each TopMetal1 strap that crosses it. Over a macro,
vias join the Metal5 straps to the macro's Metal4 pins below and to the
TopMetal1 straps above. With six straps of each net a macro, ``VDD`` lands
on both the ``VDD!`` pins (the 38.8 um along the macro's pin edge) and
the ``VDDARRAY!`` pins (the 73.3 um over the array).

The 57 TopMetal1 straps are the block's supply pins, and the chip's
TopMetal2 grid lands on them. The block draws nothing on TopMetal2. Every
stage from the grid on checks that each supply pin of each instance lies
on its net and that both nets pass ``check_power_grid``. Static IR drop is
left to sign-off, which holds each rail to the specification's 3%.

8 Clocks and constraints
========================

The constraints are written by mode, and the common port groups, drive,
load and derates stand in one file that both modes source. They are given
in the table below.

====================== ======== ====================================================
File                   Mode     Content
====================== ======== ====================================================
constraints/func.sdc   func     clocks, dft_se = dft_tm = 0, port budgets, exceptions
constraints/shift.sdc  shift    clocks at 40 ns, dft_se = dft_tm = 1, 10 ns at every
                                port, exceptions
constraints/ports.sdc  both     port groups, uncertainty, drive, load, derates
====================== ======== ====================================================

Both clocks are created on their ports with waveforms that start at 0, so
paths between them are timed as single-cycle paths of 7.52 ns. Every input
is driven by ``sg13g2_buf_4`` and every output is loaded with 15 fF. Setup
uncertainty is 0.23 ns and hold uncertainty 0.05 ns, and cells and nets
take 5% early and late derates. Port budgets count from the mean clock
arrival at the registers through sign-off's ``at_mean_arrival``, so the
same files serve before and after the clock tree (``::clock_tree_built``).

The functional port budgets are given in the table below, with minimum
delays of 0 throughout.

=========================================== ========= ======= ========
Ports                                       Clock     Input   Output
=========================================== ========= ======= ========
trap_valid, trap_data, trap_ready           clk_core  3.0     3.0
scan_start                                  clk_core  3.4
beam_valid, beam_data                       clk_core          3.8
AXI4-Lite ports                             clk_axi   6.8     6.8
irq                                         clk_axi           3.0
dft_se, dft_tm, dft_si[0:6], dft_so[0:6]    clk_core  3.0     3.0
dft_si[7], dft_so[7]                        clk_axi   3.0     3.0
rst_core_n                                  clk_core  3.0
rst_axi_n                                   clk_axi   3.0
=========================================== ========= ======= ========

The only exceptions are on the resets. Both are asserted asynchronously and
reach only the two asynchronous stages of their ``reset_sync``, so their
paths are bounded by ``set_max_delay 7.52 -ignore_clock_latency`` and have
no hold check. There is no false path between the clocks and no clock
group.

The layout flow reads ``constraints/func.sdc`` and then releases the case
analysis on ``dft_se``. The shift paths into SCD are then timed and
repaired at the functional period together with the functional paths,
while sign-off holds each mode by its own case analysis. ``dft_tm`` stays
at 0, because it is a constant in both modes (run 004). Every stage stops
on a name in the constraints that matches nothing and on any line of
``check_setup``.

9 Scan chains
=============

Every flip-flop is swapped for its scan twin (``sg13g2_dfrbp_1`` for
``sg13g2_sdfrbp_1``) right after the floorplan, before the power grid,
because ``scan_replace`` fails on this kit once the grid exists. The scan
enable ``SCE`` of every flop joins ``dft_se``, which repair gives a buffer
tree of its own. The chains are stitched after global placement and cloning. The flops of
each clock are grouped by the clock gate that clocks them, or by the port
for a flop without one (62 groups on ``clk_core`` and 2 on ``clk_axi``),
and the flops of one group are stitched one after another. Within a group,
and from group to group by their centers, the flops are visited in bands
of 50 um across the die, east and west in turn. Each clock's list is then
cut into chains of nearly equal length.

A link between two flops of one gate shares the gate and the tree above
it, so the 5% derates act only on the short branches below the gate. A
link between two gates shares only the upper tree, and the derates on the
rest of both clock paths leave it short of hold at the fast corner. Run
006 was stitched by place alone: 2,025 of its 3,827 links between gates
needed hold buffers (2,298 cells), against 14 of its 4,485 links within a
gate. Stitched by gate, run 013 has 16 hold buffers on scan links
(section 12).

The chains of run 013 are given in the table below.

===== ======== ================= ==========
Chain Clock    Ports             Flops
===== ======== ================= ==========
0-6   clk_core dft_si[i] to      1,170 each
               dft_so[i]         (1,168 in
                                 chain 6)
7     clk_axi  dft_si[7] to      171
               dft_so[7]
===== ======== ================= ==========

No chain crosses a clock. The flops of each ``reset_sync`` stay together
in their own order, so its first stage feeds only its second stage, and no
chain ends on a first stage. Each chain enters through a buffer at its
``dft_si`` pin and leaves through a buffer at its ``dft_so`` pin, which
replaces the tie of the RTL. These buffers are kept through repair. In run
007 repair removed five of the eight input buffers, and because no hold
buffer is added on a net that a port drives, chain 2 reached its first
flop with 4 ps of hold at the fast corner. The floorplan check traces every chain from
pin to pin through the repair's buffers and inverter pairs.

10 Placement
============

The placed figures of run 013 are given in the table below. Timing is at
``slow_1p08V_125C`` with ideal clocks, scan flops, clock gates, 5% derates
and 0.23 ns of setup uncertainty.

======================== ===============================
Figure                   Value
======================== ===============================
cells                    48,282
cell area                949,347 um2
utilization              51.79%
worst setup slack        +0.921 ns (target -0.38 ns)
total negative slack     0
worst hold slack         -0.649 ns, at macro pins
gcell edges over the     0
tracks
gcell edges over         2,006
adjusted capacity
======================== ===============================

The hold misses lie at the macros' data and mask pins, which ask for
1.01 to 1.22 ns of hold at the slow corner. With ideal clocks these pins
cannot meet it. The clock tree places the macro clocks early and delay
cells make up the rest, so hold is judged after the tree. Before the
clock gates are legalized, each is moved to the center of the registers
that it clocks. The placer puts a gate by its enable logic, and in run
008 the DOUT capture gates of seg0 lay in the seg1 channel, a macro pair
away from their registers, whose branch arrived 0.39 ns after the mean
once routed.

11 Cloning
==========

After global placement the clone stage copies each register with 16 or
more loads whose paths come within a margin of failing, and gives each
copy the loads nearest it. The margin is derived from the slack that the
broadcast registers lose between global placement, where the stage
judges them, and the final layout under sign-off's extraction. The
broadcast registers are the pass offset and dither phase of the pass
reader's last stage, the gain bytes of the lanes and the edge parameters
of the stack in the edge walker. Their loss in run 013 is given in the
table below.

================ ========= ============ ============ ============
Group            Registers Worst placed Worst routed Largest loss
================ ========= ============ ============ ============
pass offset      4         +1.372 ns    +0.918 ns    0.454 ns
dither phase     4         +3.626 ns    +3.603 ns    0.023 ns
gain word        64        +2.196 ns    +1.780 ns    0.583 ns
edge parameters  852       +4.522 ns    +3.107 ns    3.054 ns
================ ========= ============ ============ ============

Of the 68 broadcast registers within 3 ns of failing on the final
layout, the largest loss is 0.583 ns (``u_gain.lane_gain_q[20]``), and
over all 924 the 99th percentile is 0.454 ns. The one larger loss (3.054
ns) lies on an edge-parameter register that keeps 3.1 ns of slack. The
margin is therefore 0.60 ns. No register of 16 or more loads comes
within 0.60 ns of failing on this outline (the nearest has +0.773 ns), so
none is cloned. The clone record gives every register with its slacks
(runs, record 015). The stage counts the loads that a register drives
through buffers from Q and from Q_N, because synthesis takes either
output, and a copy drives its loads from the output that they hung on.
On the planned outline the stage copied
``u_trap_input.decode_slope_q[1][6]``, whose loads hang on both outputs
(slack +0.540 to +0.789 ns), and the equivalence check proved that
netlist equal to the RTL.

12 Clock trees
==============

The tree builder builds each clock with leaves of at most 8 sinks (the
Liberty fanout limit), a slew aim of 0.15 ns at the slow corner and a
skew bound of 0.30 ns. The settings follow from the reports:

- At the libraries' own slew aim of 92 ps the tree came out three levels
  deeper and came within 0.05 ns of the insertion limit after routing
  (run 005), so the aim is 0.15 ns.
- The skew bound of 0.30 ns leaves room for the spread that routing adds
  (0.1 to 0.2 ns in runs 005 to 013) and for the macro lead within the
  0.6 ns limit.

The slew aim holds on the tree builder's own wire estimate. Routed, the
trees of every release have pins over 0.15 ns at the slow corner (run
040): the inputs of the buffers at the start of the branches below the
clock gates, where one ``sg13g2_buf_8`` drives a few buffers spread over
a wide area, reach 0.357 ns, and four macro clock pins reach 0.350 ns.
The clock-tree check holds every tree pin to the aim and fails on these
layouts. A new build must check the routed slew of the tree, for example
by buffering those branches near their loads, before it is released.

The macro clock pins are taken off the clock while the tree is built.
Each is then hung, through an ``sg13g2_buf_8`` of its own, on the
ungated ``clk_core`` tree where that tree arrives 0.15 ns ahead of the
registers' mean at the slow corner, among the tree nets with a pin within
400 um of the macro's clock pin. The lead eases the 1.0 to 1.2 ns of hold
on ``A_DIN`` and ``A_BM``. It stays at 0.15 ns because the registers
spread by about 0.3 ns once routed, and a lead of 0.25 ns or more broke
the 0.6 ns of skew (run 005). When the tree builder built the macros a
tree of their own, their arrival drifted up to 0.20 ns after the mean
once routed (run 011).

``clk_axi`` has 171 sinks and a short tree. Delay cells between its port
and its tree bring its mean arrival to that of ``clk_core``, coarse cells
(``sg13g2_dlygate4sd1_1``) first and fine ones (``sg13g2_buf_1``) for
the rest.

The as-built trees of run 013 are given in the table below, from the
clock-tree check on the final layout (``make clock-check``), with
arrivals in ns. Both modes share one tree, and the check gives the same
figures in both.

========= ====== ====== ====== ====== ====== =====================
Clock     Corner Mean   First  Last   Skew   Macros
========= ====== ====== ====== ====== ====== =====================
clk_core  slow   1.761  1.545  2.028  0.483  1.545 to 1.910
clk_axi   slow   1.719  1.657  1.754  0.097
clk_core  typ    1.113  0.979  1.305  0.326  0.979 to 1.242
clk_axi   typ    1.084  1.025  1.098  0.073
clk_core  fast   0.745  0.660  0.882  0.221  0.660 to 0.851
clk_axi   fast   0.724  0.668  0.731  0.063
========= ====== ====== ====== ====== ====== =====================

13 Hold buffers by class
========================

Each hold buffer of the final layout is sorted by the pins that it
finally reaches through other hold buffers. The classes before the
closure (run 006) and after it (run 013) are given in the table below.

========================== ============ ============ ===========================
Class                      Run 006      Run 013      Cause and fix
========================== ============ ============ ===========================
scan links (SCD)           2,319 cells  16 cells     links between clock gates;
                           22,279 um2   152 um2      chains stitched gate by
                                                     gate (section 9)
register data and logic    1,086 cells  431 cells    spread of the register tree;
                           11,280 um2   5,410 um2    macros off the tree builder's
                                                     tree, gates at their
                                                     registers (section 12)
macro data and mask pins   493 cells    466 cells    1.0 to 1.2 ns of hold at the
                           6,149 um2    6,753 um2    macro, of which the lead
                                                     covers 0.15 ns
ports                      9 cells      16 cells     minimum input delay of 0
                           65 um2       116 um2
all                        3,907 cells  929 cells
                           39,774 um2   12,432 um2
========================== ============ ============ ===========================

The macro class stays at about one delay cell a pin. Its hold is set by
the macro's own hold time, and a lead large enough to cover it would
break the 0.6 ns of skew. Hold is repaired after the tree, with 0.10 ns
in hand at both corners, and on the routed database (section 14), not on
global routes: their estimate put the macro clocks up to 0.9 ns late at
the fast corner (run 010), and the delay that repair strung ahead of the
macro pins for it broke setup.

14 Repair on the routed database
================================

After the detailed route, a last stage (``flow/eco.tcl``) reads the
extraction with the capacitance scaled as sign-off reads it (1.12 at the
slow corner, 0.88 at the fast), and repairs slew, capacitance, setup and
hold with margins of 10% and 0.02 ns. Cells that it does not change are
locked while the new and resized ones are legalized, and only the nets
whose pins changed lose their wires and are routed again, with any net
named in ``eco(reroute_nets)``. In run 013 the stage found setup at
-0.313 ns on a long net whose detailed route came out longer than its
global route, added 30 cells and routed 74 nets again, and left setup at
+0.121 ns and hold at +0.036 ns.

15 Release 1.1
==============

Release 1.1 keeps the floorplan of release 1.0: the die, core, macro
column, channels, pins, power grid and clock trees are those of run 014,
and sign-off's frozen check holds them (run 020). The ECO placed its 257
patch cells, 6 leaf buffers and 104 repair cells in the free sites of the
rows, with every cell of release 1.0 locked, so no cell moved. The cell
area grew by 3,817 um2 to 996,434 um2, and the utilization from 53.19% to
53.32%, within half a point of the 53% target and as the plan's review
expected (about 53.3%). The new flip-flops joined the chains of their own
clock gates, which are now 1,170, 1,170, 1,170, 1,170, 1,173, 1,185 and
1,170 flops long on ``clk_core`` and 179 on ``clk_axi`` (run 019).

16 Release 1.2
==============

Release 1.2 keeps the floorplan of release 1.1 and adds groups of spare
cells in the free sites of its rows (Kasolite-RAS specification, section
13). A group of 17 cells takes 266.7 um2 and 70.56 um of row. The room
for spares is what the ceiling of 53.5% routed utilization leaves above
the 53.32% of release 1.1, 0.18 point of the 3,092,300 um2 core or about
5,570 um2. That holds 20 groups, so 18 are placed (4,801 um2), and the
remaining 770 um2 is kept for any repair cells that the routing of the
tie nets might need. The minimum is 16 groups.

The grid points follow the placed cell area in bins of 10 um. The
registers of the AXI block, the pass sequencer and the mapper lanes count
five times their area, because late fixes most often touch them. The
weighted bins are split in turn along the longer side until each part
carries one group's share, and each part's weighted centre then moves to
the nearest bin centre whose 40 um circle is clear of the macro halos, the
macro channels (110 um from each macro's pin edge) and the placement
blockages, and whose 60 um square holds three times the group's area in
free sites and row gaps for both flip-flops. The groups lie west and east
of the macro column, two above the channel of the gain macro and one
below the first macro (run 022).

The result is given in the table below.

======================== ==================================
Figure                   Release 1.2
======================== ==================================
groups                   18, 306 cells, 4,801 um2
farthest cell            30.0 um from its grid point
utilization              53.47% (53.32%)
chains                   unchanged, spare flip-flops on none
======================== ==================================

A metal-only change that takes spares into use is held by two checks.
The mask check (``make mask-check``) compares its GDS with that of
release 1.2 layer by layer, and it fails where any layer differs other
than the drawing, pin, text and label layers of Metal1 to Metal5,
TopMetal1, TopMetal2 and their vias. The spare check reads the change's
record of used spares (``spares_used.csv``). Each listed pin must be on
its listed net, no input of a used spare may stay on a tie net, and each
of its nets must have a driver and a load besides the spare. Every spare
that the record leaves out must still be tied and open.

17 The 145 MHz grade
====================

The grade keeps the floorplan of release 1.3: the die, core, macro
column, channels, halos, pins, pin order, layers and power grid are those
of release 1.0, and sign-off's frozen check holds the ports, pins, pin
order and outline against the release 1.3 DEF. Its trial placement fits
the cell-area budget of the Kasolite-RAS specification, section 11.3
(run 028). The stages are those of release 1.0, run at 6.90 ns with the
settings of ``flow/settings_145.tcl``, which are derived below.

17.1 Capture registers
----------------------

After global placement, a stage of its own finds each macro's read data
register by query, as the one register that the ``A_DOUT`` pin reaches
through buffers or pairs of inverters. It takes the chain out, gives the
register the two-drive scan flip-flop ``sg13g2_sdfrbp_2`` and places it
in the first two rows outside the halo on the macro's pin edge, under its
pin. Adjacent pins take alternate rows, because the flip-flop (19.2 um) is
wider than the pin pitch (11.24 um). The 448 registers are then fixed, so
that no later legalization moves them, and repair may not give them back
the single drive. On the final layout each stands within 40 um of its
pin, which the floorplan check holds.

17.2 Clock trees
----------------

Each macro clock is hung on the register tree through a buffer at the
tap and a second buffer beside ``A_CLK``, which gives the read a clock
edge of about 0.1 ns in place of the 0.35 ns of release 1.3. The tap is
chosen among the ungated nets of ``clk_core`` within 400 um that drive
fewer than 8 loads, the kit's fanout limit, by hanging the buffers on up
to 64 candidates and measuring the arrival. The target is the mean
arrival of the macro's own capture registers. The tree's estimate
overstates the delay of the two buffers and their wire, and once routed
the macro clocks came 0.15 to 0.20 ns earlier than estimated against
0.08 ns for the registers' mean (run 031), so the tree aims at no lead
and routing gives the lead of the read pair budget. The leads on the
final layout are given in the run record of the final run.

17.3 Spare groups
-----------------

The 18 spare groups of section 16 are placed after detailed placement,
before the tree, by the same grid rules (``flow/spares_placed.tcl``).
Their flip-flops keep their clock pins tied and stay off the chains.

17.4 Settings derived for the period
------------------------------------

The table below gives the settings that differ from release 1.0.

============================= =========== ============== ==========================================
Setting                       Release 1.0 Grade          Reason
============================= =========== ============== ==========================================
cell library of the flow      kit (0.1.4) platform       the view that sign-off reads (run 027)
                                          (0.1.3)
placed WNS aim                -0.38 ns    -0.345 ns      5% of the period
capture register drive        (none)      sdfrbp_2       section 17.1
macro clock reference, lead   registers,  capture        section 17.2
                              0.15 ns     registers, 0
clone margin                  0.60 ns     0.60 ns        run 033: 1.35 ns from the grade's record
                                                         made placement worse
hold margin, routed repair    0.02 ns     0.12 ns        sign-off's fast hold 0.099 ns under the
                                                         flow's (run 029)
============================= =========== ============== ==========================================

Moving a macro was not needed. The capture registers stand at their pins
and the capture stage's paths meet timing with the column of release
1.3, so the pairs keep their places.

18 Release 2.1
==============

Release 2.1 is release 2.0's layout signed off again at revision 0.1.4 of
the cell library (Kasolite-RAS specification, section 12). The die, core,
macro column, capture registers, spare groups, clock trees, placement and
wiring are those of section 17, unchanged, and sign-off's frozen check
holds them against release 2.0's DEF (``c9968565...``). The utilization
stays 53.31% (run 032).

18.1 The grade's flow at 0.1.4
------------------------------

The grade's flow at revision 0.1.4 runs with ``GRADE=145pdk``, which reads
``flow/settings_145_pdk.tcl`` over ``flow/settings_145.tcl``. The
settings that differ are given in the table below.

======================== ================= ================== ==========================================
Setting                  Grade at 0.1.3    Grade at 0.1.4     Reason
======================== ================= ================== ==========================================
cell library of the flow platform (0.1.3)  PDK (0.1.4)        the view that release 2.1's sign-off reads
SRAM views               PDK               PDK                the platform's copy states the ``A_DOUT``
                                                              limit in farads (design review, P4)
cut resistance of the    platform's RC     technology LEF,    the cuts that sign-off reads
routed stages            script, 2 ohm on  20 ohm on Via1 to  (specification, section 12.3)
                         Via1 to Via4      Via4
cut resistance of        platform's RC     platform's RC      with the LEF's cuts the first run placed
placement and the tree   script            script             14,927 um2 more and overflowed (run 036)
hold margin, routed      0.12 ns           0.042 ns           0.022 ns measured against sign-off with
repair                                                        the LEF's cuts, plus 0.02 ns (run 036)
======================== ================= ================== ==========================================

The capture-register lookup and the clock-pin arrival are one pair of
procedures in ``flow/after_tree.tcl``, which ``flow/cts.tcl`` and
``flow/useful_skew.tcl`` share. The grade rebuilt from RTL with them gives
release 2.0's DEF unchanged (``c9968565...``).

With the 0.12 ns margin over the 2-ohm extraction, the routed repair of
release 2.0 added 1,413 cells (run 032). Release 2.1 keeps release 2.0's
layout and its repair, so the smaller margin takes effect with the next
build from RTL. That build is the grade's flow again from RTL at 0.1.4,
with the LEF's cuts in the routed stages and the 0.042 ns margin, in
``build/g145_pdk`` (run 036). Its figures against release 2.0 are given
in the table below, with sign-off's timing and power groups at 0.1.4.

============================= ==================== ====================
Figure                        Release 2.0 (run 032) Grade at 0.1.4
                                                   (run 036)
============================= ==================== ====================
setup slow, sign-off          +0.251 ns (0.1.3)    +0.089 ns
hold fast, sign-off           +0.115 ns (0.1.3)    +0.094 ns
flow's hold less sign-off's,  up to +0.104 ns      up to +0.013 ns
worst 100 endpoints
routed repair cells           1,413                509
hold buffers, all stages      2,031 (19,376 um2)   1,602 (17,404 um2)
delay cells                   742                  817
cell area, utilization        996,283 um2, 53.31%  996,136 um2, 53.31%
workload power                53.16 mW (0.1.3)     53.83 mW
============================= ==================== ====================

The grade at 0.1.4 places about 3,000 um2 more than release 2.0 and
repairs more hold at the tree, because of the capacitance ranges of the
new revision. On the same routed database, the margin of 0.12 ns would
have added 1,861 repair cells where 0.042 ns added 509, and 12,877 um2
more cell area (53.72% against 53.31%) (run 036).

18.2 Macro lead
---------------

The tree aims each macro clock at its capture registers' mean arrival
less ``cts(macro_lead)``, measured on the placement estimate. On release
2.0's layout with the LEF's cuts, the routed offset (capture mean less
macro arrival) came out larger than the estimate's by 0.149 ns on average
and by 0.06 to 0.24 ns by macro (``make clock-estimate``, run 036). Most
of the error lies on the capture registers' own clock leaves, which the
estimate puts 0.03 to 0.25 ns early. The rest lies on two long macro
wires that detoured, which the estimate prices at about 2.4 kohm against
0.74 to 0.84 kohm extracted. The error is therefore not only that of the
two buffers and their wire of section 17.2.

Three changes of the estimate were tried on the tree stage's database of
the grade at 0.1.4, and none predicted the lead of each macro better than
the placement estimate. The error of each estimate's offset against the
routed offset is given in the table below (run 036).

======================================= ==================== ====================
Estimate                                Mean error           Range by macro
======================================= ==================== ====================
placement (the tree stage's)            -0.167 ns            -0.42 to -0.09 ns
placement, with the LEF's cuts          -0.170 ns            -0.42 to -0.09 ns
global routes                           -0.146 ns            -0.31 to +0.10 ns
the layout tool's own, at gcell centres +0.028 ns            -0.15 to +0.34 ns
======================================= ==================== ====================

``cts(macro_lead)`` therefore stays 0.0. On the grade's layout at 0.1.4
the routed leads come out 0.055 to 0.431 ns at the slow corner (-0.043 to
+0.206 ns at the fast corner), which the read pair budget allows
(Kasolite-RAS specification, section 12.3). The lead stays an open item
(release document, section 8.4).

18.3 Build folders
------------------

The folders of the grade are given in the table below. Release 2.1's
folder holds a copy that is never made again from its stages, and its own
checks read the copy there with ``BUILD=build/pdk GRADE=145pdk``.

======================= ============================================= ===========================
Folder                  Content                                       Made by
======================= ============================================= ===========================
``build/g145/flow``     release 2.0, the grade at 0.1.3               ``make g145-...``
``build/pdk/flow``      release 2.1, a copy of release 2.0's routed   ``make pdk-layout``,
                        database, DEF, GDS, netlist, spare list and   ``make pdk-views``
                        records, with the views written again at
                        0.1.4
``build/g145_pdk/flow`` the grade's flow from RTL at 0.1.4 (run 036)  ``make g145pdk-...``
======================= ============================================= ===========================

19 Release 1.4
==============

Release 1.4 changes no layout. Its folder holds a copy of release 1.3's
final DEF, GDS, netlist, spare list and records, which is never made
again from its stages, and the databases read from that DEF for the
frozen start and for the views. The folders are given in the table below.

======================= ============================================= ===========================
Folder                  Content                                       Made by
======================= ============================================= ===========================
``build/metal/flow``    release 1.3, the metal-only ECO               ``make metal-eco``
``build/pdk133/flow``   release 1.4, a copy of release 1.3's DEF,     ``make pdk133-layout``,
                        GDS, netlist, spare list and records, with    ``make pdk133-views``
                        the views written again at 0.1.4 with the
                        LEF's cuts
======================= ============================================= ===========================

The sub-make of the copy takes every copied file and the database as old
(``-o``), so that no target in its folder can start a stage of the flow
over the copy. Before this, a picture of the copy ran the flow from
synthesis in its folder and replaced the copied layout (run 039).

20 Levels with exact pixel codes
================================

The two levels with exact pixel codes are built again from RTL:
``kasolite_ras_exact`` at 133 MHz (``GRADE=exact``, ``build/exact``) and
``kasolite_ras_145_exact`` at 145 MHz (``GRADE=145exact``,
``build/g145exact``). Both are signed off at revision 0.1.4 of the cell
library, so synthesis and layout read the PDK's Liberty and the routed
stages take the technology LEF's cuts, as the grade's flow at 0.1.4 does
(section 18.1). The 133 MHz level reads ``flow/settings_exact.tcl``, and
the 145 MHz level reads ``flow/settings_145_exact.tcl``, which takes the
grade's settings at 0.1.4 and then those of the 133 MHz level.

20.1 Outline
------------

The exact coverage units set the size, so the outline of release 1.0 does
not serve and the die bound of 3,250,000 um2 does not apply. Both levels
share one outline, which the 133 MHz level's floorplan derives from one
measured cell area, ``floorplan(cell_area)``, and the stage at which it
was measured, ``floorplan(cell_area_stage)``, by the following rule:

1. The routed cell area is the measured area times the growth of its
   stage, ``floorplan(growth)``.
2. The core area is the routed cell area and the seven macros
   (652,264 um2) over the aim, ``outline(aim)``.
3. The width is the square root of 1.5 times the core area, rounded to
   the nearest site (0.48 um). The height is the core area over the
   width, rounded up to whole rows (3.78 um), so that the core is never
   smaller than the aim asks.

The measured area is the netlist's cell area without the macros, which
the floorplan stage prints (``floorplan: N cells of A um2 in the
netlist``), or a placed or routed cell area. The growth of each stage is
given in the table below.

========== ======= ===================================================
Stage      Growth  Derivation
========== ======= ===================================================
plan       1.0     the plan's estimate is of routed cells
synthesis  1.257   the scan swap adds 16.3 um2 to each register
                   (12.6%) and placement repair about 7%, as for
                   release 1.3 (run 028), and then the placed step
                   (run 045)
placed     1.0375  the 133 MHz level's routed cell area in run 048 over
                   the placed area that sized its core (2,164,723 um2
                   over 2,086,409 um2)
routed     1.0
========== ======= ===================================================

The setting takes the 133 MHz level's placed area of run 048, 2,086,409
um2, with the aim of 53.0%. The outline that the rule gives is in the
table below, as the floorplan writes it (``build/exact/flow/1_floorplan.def``,
run 049).

==================== ======================= ==================================
Figure               Value                   Derivation
==================== ======================= ==================================
core width           2,823.36                5,882 sites of 0.48
core height          1,886.22                499 rows of 3.78
core area            5,325,478 um2           (2,086,409 x 1.0375 + 652,264)
                                             / 0.53 = 5,314,930, rounded up
die                  2,843.52 x 1,908.90     core and the margins of section 1
die area             5,427,995 um2
==================== ======================= ==================================

``floorplan(utilization)`` stays 53.0, and the floorplan check holds the
routed layout of each level to it within half a point
(``make exact-floorplan-check-final`` and
``make g145exact-floorplan-check-final``). Both levels share the outline,
and the 145 MHz level routes about one point fuller than the 133 MHz
level on it, so the two cannot both lie near the middle of the band. The
outline follows the 133 MHz level, which the statement of work asks for.
In run 049 the 133 MHz level routed 133,738 cells of 2,148,195 um2 at
52.59%, and the 145 MHz level 141,138 cells of 2,207,927 um2 at 53.71%,
outside the band (``signoff/pending``).

When the design changes, ``floorplan(cell_area)`` takes the new measured
area with its stage, and both levels are run again from the floorplan.

20.2 Macro column and pins
--------------------------

The column keeps the order, orientations and pin faces of section 3.
The west region keeps release 1.0's share of the width beside the column
and its two mouths, 829.12 of 1,328.32 um (62.42%), rounded to whole
sites. With 2,013.28 um beside the column and its mouths, the west region
runs from x = 0 to 1,256.80, the column from 1,276.80 (2,660 sites) to
2,061.28, and the east region from 2,081.28 to 2,837.76.

The south margin, channels and pair gaps of section 4 grow with the
height that the seven macros leave free, 1,062.32 um against 604.94 um in
release 1.0 (1.756 times), before each origin is rounded to a whole row.
The channels come out at 194.96 um, the pair gaps at 21.08 um and the
south margin at 113.40 um, and the gain macro has 300.80 um of rows above
it. The spare grid keeps its groups out of the scaled channels. The
macros of the floorplan DEF are given in the table below, from the core's
south-west corner.

========================== ====== ====================== ===================== ============
Instance                   Orient x                      y                     Pins face
========================== ====== ====================== ===================== ============
u_seg0.u_even.u_macro      MX     1,276.80 to 2,061.28   113.40 to 232.18      up
u_seg0.u_odd.u_macro       R0     1,276.80 to 2,061.28   427.14 to 545.92      down
u_seg1.u_even.u_macro      MX     1,276.80 to 2,061.28   567.00 to 685.78      up
u_seg1.u_odd.u_macro       R0     1,276.80 to 2,061.28   880.74 to 999.52      down
u_seg2.u_even.u_macro      MX     1,276.80 to 2,061.28   1,020.60 to 1,139.38  up
u_seg2.u_odd.u_macro       R0     1,276.80 to 2,061.28   1,334.34 to 1,453.12  down
u_gain.u_sram.u_macro      MX     1,276.80 to 2,061.28   1,474.20 to 1,592.98  up
========================== ====== ====================== ===================== ============

The pins keep the edges, layers, order and pitches of section 6. The
first pin of each group moves with the core along its edge, by the ratio
of the core heights on the west and east edges and of the core widths on
the north edge (1.318 on each), and stays on its routing track. The pins
of the floorplan DEF are given in the table below, as centers from the
die's south-west corner.

====== ==================================================== ===================== ======
Edge   Ports in order                                       First to last pin     Pitch
====== ==================================================== ===================== ======
west   dft_se, dft_tm, dft_si[0:7], dft_so[0:7]             y 179.76 to 251.16    4.20
west   trap_data[0:63]                                      y 569.10 to 833.70    4.20
west   rst_axi_n, clk_axi, clk_core, rst_core_n             y 941.22 to 966.42    8.40
west   trap_data[64:127], trap_valid, trap_ready            y 997.08 to 1,270.08  4.20
west   scan_start                                           y 1,379.70
north  AXI4-Lite ports and irq, in the order of section 6   x 89.28 to 699.84     5.76
east   beam_data[0:47], beam_valid                          y 639.24 to 1,123.08  10.08
====== ==================================================== ===================== ======

20.3 The 145 MHz level
----------------------

The 145 MHz level drops into the same chip floorplan, so it takes the die,
core and pins of the 133 MHz level's floorplan, which the floorplan stage
of ``GRADE=exact`` writes as ``build/exact/flow/1_floorplan.def``. Its
own floorplan places every pin again at the center that the DEF gives,
and it stops where a port has no pin there or a macro lies elsewhere than
the DEF has it, because the channel mouths and the later stages follow
the settings. The two layouts can therefore run side by side once the
133 MHz floorplan exists (``make build-exact build-145exact``). Sign-off's
frozen check holds the ports, pins, pin order and outline against the
133 MHz level's routed DEF, and the views check holds its abstract to the
133 MHz level's in size and pins. The two floorplan DEFs of run 048 have
the same die, macros and 309 pins
(``floorplan: outline and 309 pins taken from
build/exact/flow/1_floorplan.def``).

20.4 Settings
-------------

The settings that differ from release 1.0 are given in the table below.

============================ ================ ======================= =============================
Setting                      Release 1.0      Levels with exact       Reason
                                              pixel codes
============================ ================ ======================= =============================
outline, column, pins        sections 2 to 6  sections 20.1 and 20.2  exact coverage units
cut resistance of the        platform's RC    technology LEF          the cuts that sign-off reads
routed stages                script                                   (section 18.1)
hold margin, routed repair   0.02 ns          0.042 ns                section 18.1
nets routed again            one              none                    release 1.0's router notch
spare groups                 none             placed before the tree  section 17.3
clock tree slew              0.15 ns          0.11 ns, leaf clusters  leaves built to 0.15 ns reached
                                              within 150 um, tree     0.170 ns once routed
                                              nets held to 0.12 ns
                                              on global routes
clk_axi root wire            the port drives  a sg13g2_buf_16 every   the balance cell beside the port
                             it through the   300 um from the port    drove the 870 um wire at 0.690 ns
                             balance cells    to the root buffer      (run 048)
upper clock nets             default rule     double width and        a buf_16 drove 0.465 ns into a
                                              spacing where the net   load 960 um away (run 048); an
                                              reads over 0.25 ns on   added cell made the latest
                                              global routes and its   register 0.2 ns later at the
                                              driver cannot grow      tree stage
macro clock buffer trials    none             8 nets at both levels   each buffer is hung on the
                                                                      nets nearest its target arrival
                                                                      and the passes start from the
                                                                      best
setup margin, global-route   0.0 ns           0.10 ns at 133 MHz,     the product paths lost up to
repair                                        0.15 ns at 145 MHz      0.15 ns to detailed routing
                                                                      (runs 047 and 048)
============================ ================ ======================= =============================

The 145 MHz level adds the grade's settings of sections 17.4 and 18.1.
The build folders are given in the table below.

======================== ============================================= ==================================
Folder                   Content                                       Made by
======================== ============================================= ==================================
``build/exact/flow``     the 133 MHz level, with its floorplan DEF     ``make exact-...``,
                                                                       ``make build-exact``
``build/g145exact/flow`` the 145 MHz level                             ``make g145exact-...``,
                                                                       ``make build-145exact``
======================== ============================================= ==================================
