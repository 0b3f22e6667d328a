.. ------------------------------------------------------------------
.. integration.rst
.. Kasolite-RAS hand-off views and chip integration
.. ------------------------------------------------------------------

==============================
Kasolite-RAS integration
==============================

1 Design
========

The chip carries four copies of ``kasolite_ras``, a flat hard block in IHP
SG13G2 with signal pins on its west, north and east edges and supply pins
on TopMetal1. Each copy is delivered as the views of section 2, all
written from one routed database. The figures in this document come from
the runs named beside them in ``runs/`` and stand in tables, to be renewed
with each new layout. They are those of the final layout of run 014
(commit fffb657) unless a row names another run. The outline of the views
is given in the table below.

============================ ======================
Figure                       Value
============================ ======================
die (LEF size)               2,172.96 x 1,459.08 um
die area                     3.171 mm2
four copies                  12.68 mm2
============================ ======================

2 Views
=======

The views are built by ``make views`` from ``build/flow/11_eco.odb``
into ``build/flow/views/``, and ``make signoff`` builds them before it
runs the checks. The files are listed in the table below.

=========================== ================================ =============================================
File                        Content                          Written by
=========================== ================================ =============================================
``kasolite_ras.gds``        layout, in ``build/flow/final/`` GDS merge (``make gds``)
``kasolite_ras.lef``        abstract: size, signal pins,     ``flow/finish.tcl``
                            supply pins, obstructions
``kasolite_ras.v``          final netlist, without fill      ``flow/finish.tcl``
``kasolite_ras.slow.spef``  parasitics, slow corner          ``flow/finish.tcl``
``kasolite_ras.fast.spef``  parasitics, fast corner          ``flow/finish.tcl``
``kasolite_ras.func.sdc``   constraints of mode ``func``     ``flow/finish.tcl``
``kasolite_ras.shift.sdc``  constraints of mode ``shift``    ``flow/finish.tcl``
``kasolite_ras.model.sdc``  ``func`` without driving cells,  ``flow/finish.tcl``
                            from which the models are made
``kasolite_ras_slow.lib``   timing model, slow_1p08V_125C    ``flow/timing_model.tcl``, one session
``kasolite_ras_fast.lib``   timing model, fast_1p32V_m40C    ``flow/timing_model.tcl``, one session
``kasolite_ras.pins.csv``   pin order                        ``flow/finish.tcl``, ``flow/pin_order.tcl``
=========================== ================================ =============================================

The constraint files stand alone. They source no file and use no
variable, and each port delay is written against a named register clock
pin of the final netlist (``-reference_pin``), the one nearest the mean
clock arrival at both corners. The driving cell is named without its
library, so each corner takes its own ``sg13g2_buf_4``. The SPEF files
hold the nominal extraction with the capacitance scaled by 1.12 (slow)
and 0.88 (fast). Each timing model is written in a session that holds its
own corner alone.

``make views-check`` holds the views to the layout, and ``make signoff``
runs it after the views. It checks the following:

- Each model is read back into ``sta`` under ``kasolite_ras.model.sdc``
  and its port timing is compared with that of the final netlist and SPEF
  at the same corner. The model may read at most 10 ps better than the
  flat layout, or 50 ps worse.
- Both constraint files are read alone on the final netlist at each
  corner, without a warning.
- The signal pins of the abstract, the pin order and the routed DEF have
  the same names, directions, layers, boxes and edges. The supply pins are
  exactly the DEF's TopMetal1 straps. Metal1 to Metal5 are obstructed over
  the whole die except an opening round each signal pin on its own layer,
  and no wire of another net runs in an opening.

``make views-check-bad`` shows that the check fails on an abstract with
one pin moved and on a fast model put in place of the slow one.

3 Pins
======

Signal pins are 0.72 x 0.20 um on Metal3 on the west and east edges and
0.20 x 0.72 um on Metal2 on the north edge. The south edge holds no pin.
The edges are summarized in the table below. The full order is given in
the Kasolite-RAS floorplan, section 6, and the pin order file is the
reference for a chip script.

====== ====== ===== ================================================ =============================
Edge   Layer  Pins  Interfaces                                       Span (um from the die's
                                                                     south-west corner)
====== ====== ===== ================================================ =============================
west   Metal3 153   test, trapezoid link, clocks and resets,         y 138.92 to 1,049.26
                    scan-start strobe
north  Metal2 107   AXI4-Lite, irq                                   x 69.98 to 680.74
east   Metal3 49    beam output                                      y 487.52 to 971.56
====== ====== ===== ================================================ =============================

The pin order file has one row a signal pin, with the columns in the table
below.

=========== =============================================================
Column      Content
=========== =============================================================
edge        west, north, east or south
order       1 upwards, south to north on the west and east edges, west to
            east on the north edge
pin         port name, bits of a bus as ``name[i]``
direction   input or output
clock       clock of the pin's port delays in the constraints, or the clock
            that a clock pin carries
layer       pin layer
x_min_um    pin box, um from the die's south-west corner
y_min_um
x_max_um
y_max_um
=========== =============================================================

``dft_se`` and ``dft_tm`` are timed against ``clk_core``, and the resets
against the clock of their own synchronizer. Six pins have no timing in
the models: ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]``, which the block
does not read, and ``axi_bresp[0]`` and ``axi_rresp[0]``, which are
always 0. ``dft_se`` and ``dft_tm`` are constant in each mode and have no
timing either.

Over the whole die the abstract obstructs Metal1 to Metal5, in which the
block routes and places its macros and straps. Each signal pin keeps an
opening of one routing pitch round it on its own layer (0.48 um on Metal2,
0.42 um on Metal3), so the pins are reached from outside the edge.
TopMetal1 carries the supply pins alone and is not obstructed.

4 Clocks
========

``clk_axi`` is ``clk_core`` divided by two outside the block. Its rising
edges must coincide with every other rising edge of ``clk_core`` at the
two pins, because every path between the clocks is timed as a
single-cycle path of 7.52 ns with the edges aligned there. The constraints
allow no offset between the pins.

The port budgets count from the mean clock arrival at the block's
registers. The upstream decoder, which drives the link and the strobe, and
the modulator driver, which takes the beam output, must therefore clock
their port registers at the block's mean arrival, measured from the
block's clock pin. The AXI4-Lite master does the same on ``clk_axi``. The
as-built insertion delay and skew of the routed trees are given in the
table below, in ns from the clock pin, for both modes (run 014, clock tree
check on the final layout). The macros' clock pins are built early on
purpose and lie at the low end of each window.

======== ====== ====== ======= ======= ======= ======= =============
Clock    Corner Sinks  Mean    First   Last    Skew    Macro pins
======== ====== ====== ======= ======= ======= ======= =============
clk_core slow   8,195  1.761   1.545   2.028   0.483   1.545-1.910
clk_core typ    8,195  1.113   0.979   1.305   0.326   0.979-1.242
clk_core fast   8,195  0.745   0.660   0.882   0.221   0.660-0.851
clk_axi  slow   171    1.719   1.657   1.754   0.097
clk_axi  typ    171    1.084   1.025   1.098   0.073
clk_axi  fast   171    0.724   0.668   0.731   0.063
======== ====== ====== ======= ======= ======= ======= =============

The models carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on each clock pin. The views' SPEF comes from
the router's extraction, which puts the mean arrivals slightly earlier
than the clock tree check and sign-off do (43 ps at the slow corner in
run 006).

5 Port timing
=============

5.1 Budgets
-----------

The functional port budgets are given in the table below, in ns after the
mean clock arrival, with minimum delays of 0. Every input is driven by
``sg13g2_buf_4`` and every output loaded with 15 fF. Setup uncertainty is
0.23 ns and hold uncertainty 0.05 ns. In mode ``shift`` both clocks run at
40 ns and every port has 10 ns.

============================== ========= ======= ========
Interface                      Clock     Input   Output
============================== ========= ======= ========
trapezoid link                 clk_core  3.0     3.0
scan-start strobe              clk_core  3.4
beam output                    clk_core          3.8
AXI4-Lite                      clk_axi   6.8     6.8
irq                            clk_axi           3.0
test, chains 0 to 6            clk_core  3.0     3.0
test, chain 7                  clk_axi   3.0     3.0
============================== ========= ======= ========

The resets keep a bound of one core period (7.52 ns) from the pin, clock
latency ignored, and have no hold check.

5.2 As-built port timing
------------------------

The port timing of the models is given in the table below (run 014). Setup
and hold count at the inputs and clock to output at the outputs, in ns
from the clock edge at the block's clock pin, with an ideal input
transition, 15 fF of load, the 5% derates and no uncertainty. Each figure
is the worst over the interface's ports: the largest setup, hold and
latest output, and the earliest output.

============== ====== ======= ======= ========== ==========
Interface      Corner Setup   Hold    Output,    Output,
                                      latest     earliest
============== ====== ======= ======= ========== ==========
trapezoid link slow   -0.445  1.223   2.773      2.363
trapezoid link fast   -0.178  0.485   1.078      0.913
scan-start     slow   -0.140  0.685
scan-start     fast   -0.151  0.359
beam output    slow                   3.279      2.048
beam output    fast                   1.223      0.839
AXI4-Lite      slow   3.561   1.127   3.763      2.178
AXI4-Lite      fast   1.221   0.475   1.425      0.861
test           slow   0.023   1.156   3.352      2.321
test           fast   -0.072  0.466   1.354      0.920
resets         slow   -0.910
resets         fast   -0.376
============== ====== ======= ======= ========== ==========

An input meets its budget when budget + mean arrival + setup is at most
the period less the setup uncertainty, and when the mean arrival is at
least hold + hold uncertainty. The hold times lie below the mean arrival
at every interface, so data launched by a register clocked at the mean
arrival meets them through any wire.

The clock-to-output arcs of the models are written without derates and
their setup and hold arcs with them, so the chip applies its own 5%
derates to the block as to any cell. Each model also lumps the wire
behind a pin into the pin's capacitance, so a driver at the chip sees no
wire resistance. The accuracy of the models against the flat layout at
the slow corner is given in the table below, in ps, model less flat, where
a positive figure is pessimistic (run 014, and run 006 for the rows with
``sg13g2_buf_4``, which the views check leaves out).

================================== ========================== =======
Condition                          Worst port                 Figure
================================== ========================== =======
model constraints, AXI valids      ``axi_arvalid`` hold       +39.8
model constraints, other ports     ``axi_wdata[12]`` hold     +10.1
model constraints, other ports     AXI4-Lite earliest output  -1.4
``sg13g2_buf_4`` driving the pins  ``dft_si[1]`` setup        +39.0
``sg13g2_buf_4`` driving the pins  ``dft_si[1]`` hold         -34.0
================================== ========================== =======

The hold of ``axi_arvalid`` and ``axi_wvalid`` differs between the
router's timer, which wrote the models, and ``sta`` on one weakly driven
input net. The test inputs have long nets behind their pins (0.165 pF on
``dft_si[1]``), so the chip must keep 35 ps of hold margin on ``dft_si``
beyond what the models give.

6 Resets
========

Each reset is asserted asynchronously and released through a
synchronizer of its own domain (Kasolite-RAS specification, section 9.2).
The minimum low times count clock cycles, so the clock of each reset must
run while it is low. The two resets are independent, and either may be
asserted alone. At power-up both must be held for their minimum times,
and the gain memory must be written before the first segment plays.

=========== ======================= =================================================
Reset       Minimum low time        Effect of this reset alone
=========== ======================= =================================================
rst_core_n  8 cycles of clk_core    render and play-out return to idle, all three buffers
            (60.2 ns)               are cleared, counters, events, edge column and render
                                    figures are cleared, trap_ready and beam_valid are low;
                                    configuration registers and gain memory keep their content
rst_axi_n   4 cycles of clk_axi     the AXI slave and every configuration register return
            (60.2 ns)               to their reset values and irq falls; a pass in progress
                                    finishes with the settings it latched
=========== ======================= =================================================

A gain-window access around a core reset can end with SLVERR, at the
edges given in the interface document, section 2.2. A link
word in the first cycle after ``rst_core_n`` rises waits for
``trap_ready``, and a strobe in any of the first four cycles is lost and
not counted.

7 Beam alignment
================

The first beam word of a pass is presented exactly 9 cycles of
``clk_core`` after its strobe. The strobe is sampled at edge 0, and
``beam_valid`` is high after edge 9. The 512 words of the pass follow in
consecutive cycles. The latency is the same for every pass, position,
order and direction, so the modulator driver can align each pass to the
strobe that it sends by a fixed count. Strobes exactly 512 cycles apart
play back to back, and a strobe during a pass is ignored
(Kasolite-RAS specification, section 6).

8 Power
=======

The supply nets are ``VDD`` and ``VSS``. Their pins are the core straps on
TopMetal1, which run north-south over the whole core and on which the
chip's TopMetal2 grid lands. The block draws nothing on TopMetal2. The
straps are given in the table below (run 014, abstract).

====== ====== ======= ======= ============================ ======================
Net    Straps Width   Pitch   First strap, x (um)          Extent, y (um)
====== ====== ======= ======= ============================ ======================
VSS    29     2.20    75.60   22.58 to 24.78               10.71 to 1,448.37
VDD    28     2.20    75.60   60.38 to 62.58               11.12 to 1,447.96
====== ====== ======= ======= ============================ ======================

Straps of ``VDD`` and ``VSS`` alternate every 37.80 um. The power of one
copy and its static drop are given in the table below (run 014, sign-off
at the typical corner with the bench's workload, mode ``func``).

============================ ============
Figure                       Value
============================ ============
power                        49.62 mW
internal                     39.70 mW
switching                    9.90 mW
leakage                      0.014 mW
clock network                7.84 mW
macros                       14.71 mW
static IR drop, worst rail   0.072% (0.86 mV)
============================ ============

The drop is measured from the straps, each fed over its whole length. It
adds to the chip's own drop down to TopMetal1, and the two together must
stay within the specification's 3% per rail.

9 Keep-outs and fill
====================

TopMetal2 over the block is free for the chip, which must land its grid
on the TopMetal1 straps and may route signals there. The block holds no
metal fill and no active fill, only filler cells in its rows, and its
density was not checked. The chip's fill must therefore cover the block's
area, with the block's GDS merged, and meet the density rules there.

10 Placement of the copies
==========================

A copy may be placed R0, MX, MY or R180. These keep its cell rows
east-west and its straps north-south, across the chip's TopMetal2 grid.
A rotation by 90 degrees turns the straps parallel to that grid and is
not allowed. The outline includes margins of 10.08 um (east and west) and
11.34 um (north and south) between the block's edge and its core.

Copies should stand in a column, north edge to south edge and in one
orientation, so that the link, strobe and beam pins of every copy stay
free on the west and east edges. The channel between two copies then
carries only the 107 AXI4-Lite wires of the lower copy. At 0.42 um they
take 45 um of tracks on one horizontal layer, or 23 um on two, so a
channel of 30 um is recommended. A halo of 10 um round each copy, kept
free of the chip's cells, leaves the track in front of each pin open to
the chip's router, as the block's own margin does inside the edge.

11 Not checked
==============

The following were not checked for the hand-off:

- the density rules, over the block alone and merged into a chip, and
  the kit's extra DRC rules merged into a chip (over the block alone they
  found nothing, run 017)
- the antenna values of the abstract, which the router wrote for 205 of
  the 309 signal pins
- the models and constraints in a timer other than the router's and
  ``sta``
- a model of mode ``shift`` or of the typical corner, none of which was
  written
- access to the pins by a chip router, the placement of section 10 and
  the chip's IR drop

12 Release 1.1
==============

Release 1.1 adds the blanking register ``BEAM_BLANK`` at 0x044 (RW,
reset 0), in which bit k blanks beam k from the next pass on
(Kasolite-RAS specification, section 6.6, and interface document,
section 2). A blanked beam presents 0 in every word of its pass, and
``beam_valid``, the latency of 9 cycles and the other beams are as in
release 1.0. An AXI reset alone clears the register, and the pass in
progress keeps its mask. Software that never writes ``BEAM_BLANK`` sees
release 1.0. The change was made as an ECO on the routed layout of
release 1.0 (runs 019 and 020), so everything that this document gives
for release 1.0 holds for release 1.1 except the items of this section.

12.1 Views
----------

The views of release 1.1 are built by ``make views`` beside those of
release 1.0, into ``build/eco/flow/views/`` with the GDS in
``build/eco/flow/final/``, under the same file names. The die, the
outline, the ports, the pins, their layers and places, the pin order
(``kasolite_ras.pins.csv``, the same bytes) and the supply straps are
unchanged, which sign-off's frozen check confirms. The abstract differs
only in the antenna values of six pins whose nets were routed again
(``axi_araddr[6]`` to ``axi_araddr[9]``, ``axi_rdata[5]`` and
``trap_data[71]``). The chip's floorplan and routing can therefore take
the new views in place of the old ones without change.

12.2 Clocks and port timing
---------------------------

The clock trees of release 1.1 are given in the table below (run 020,
clock-tree check on the final layout, both modes alike), in ns from the
clock pin.

======== ====== ====== ======= ======= ======= ======= =============
Clock    Corner Sinks  Mean    First   Last    Skew    Macro pins
======== ====== ====== ======= ======= ======= ======= =============
clk_core slow   8,215  1.762   1.546   2.027   0.481   1.546-1.909
clk_core typ    8,215  1.114   0.980   1.304   0.325   0.980-1.241
clk_core fast   8,215  0.746   0.661   0.881   0.221   0.661-0.851
clk_axi  slow   179    1.741   1.663   1.775   0.112
clk_axi  typ    179    1.100   1.029   1.118   0.089
clk_axi  fast   179    0.735   0.670   0.750   0.079
======== ====== ====== ======= ======= ======= ======= =============

The port timing of the release 1.1 models is given in the table below, in
the terms of section 5.2. The read decode now has a seventeenth register,
which adds 0.48 ns to the worst AXI4-Lite setup at the slow corner. The
hold of the link fell by 62 ps and the latest test output came 91 ps
later, on nets that the ECO routed again. The other figures moved by
less than 35 ps.

============== ====== ======= ======= ========== ==========
Interface      Corner Setup   Hold    Output,    Output,
                                      latest     earliest
============== ====== ======= ======= ========== ==========
trapezoid link slow   -0.445  1.161   2.773      2.363
trapezoid link fast   -0.178  0.471   1.078      0.913
scan-start     slow   -0.147  0.692
scan-start     fast   -0.154  0.362
beam output    slow                   3.277      2.062
beam output    fast                   1.223      0.839
AXI4-Lite      slow   4.044   1.159   3.753      2.209
AXI4-Lite      fast   1.354   0.476   1.425      0.871
test           slow   0.023   1.156   3.443      2.321
test           fast   -0.072  0.466   1.387      0.920
resets         slow   -0.910
resets         fast   -0.376
============== ====== ======= ======= ========== ==========

Every interface still meets its budget of section 5.1. The AXI4-Lite
inputs need 6.8 + 1.741 + 4.044 = 12.585 ns against 14.81 ns at the slow
corner, and their hold of 1.159 ns lies below the mean arrival of
1.741 ns less the hold uncertainty.

12.3 Power
----------

The workload power of one copy is 49.79 mW (49.62 mW in release 1.0), and
the static drop 0.072% on the worst rail (run 020). The drop on ``VDD``
is 0.057%.

13 Release 1.2
==============

Release 1.2 adds 18 groups of spare cells to the layout of release 1.1,
so that a later fix of a few gates and flip-flops can be made in the
metal layers alone (Kasolite-RAS specification, section 13, and
floorplan document, section 16). The function, ports, pins, pin order,
outline, placement, clock trees and timing are those of release 1.1, and
sign-off's frozen check holds them (run 022). The views are built by
``make views`` into ``build/spares/flow/views/`` with the GDS in
``build/spares/flow/final/``. The abstract and the pin order are the same
bytes as those of release 1.1, the timing of section 12.2 holds, and the
workload power stays 49.79 mW.

13.1 Spare list
---------------

The spare list ``kasolite_ras.spares.csv`` is a view of its own. It has one
line for each spare cell, with the columns given in the table below, in um
of the block's own coordinates.

============== ==============================================================
Column         Content
============== ==============================================================
group          group number, 00 to 17
grid_x_um,     grid point of the group, which every cell of the group lies
grid_y_um      within 40 um of
instance       ``spare_<group>_<cell>``: inv0, inv1, nand0, nand1, nor0,
               nor1, aoi, oai, mux, xor, buf, flop0, flop1, tie0 to tie3
master         library cell
x_um, y_um     lower-left corner of the placed cell
orientation    placement orientation
============== ==============================================================

Every input of a spare gate or flip-flop is tied low by one of its group's
four ``sg13g2_tielo`` cells, on the nets ``spare_<group>_low0`` to
``spare_<group>_low3``, eight inputs to a tie cell. Every output is open.
The spare flip-flops (``sg13g2_sdfrbp_1``) have their clock, reset, data
and scan pins tied low and are on no chain, so the clock trees and the
chains of release 1.1 are unchanged.

13.2 A metal-only change
------------------------

A fix takes the cells of the nearest group and changes only the metal and
via layers:

1. The spare inputs that the fix uses are cut from their tie net and wired
   to their new drivers. A tie cell whose loads are all taken stays in
   place with an open output.
2. The used outputs are wired to their loads, and the old drivers of those
   loads are left open or kept as they are.
3. A spare flip-flop's clock pin joins a leaf net of its clock that has
   fewer than eight sinks, or the group's ``sg13g2_buf_2`` is first put on
   a branch net as a new leaf buffer. Its reset joins the domain's
   synchronized reset. The flip-flop is then joined to the chain of its
   clock between two neighbours of its clock-gate group, and the chain's
   new length is given to the scan-shift check.
4. The changed nets are routed incrementally and the layout is signed off
   again with a ``[frozen]`` table that keeps ``base_layers``, so that no
   cell or fill moves.

A fix may draw cells from more than one group, and the notes of its
release name each group that it used. A fix that needs a cell kind that
the groups lack, or more cells of a kind than the groups still hold, needs
new base layers.

14 Release 1.3
==============

Release 1.3 resets ``BEAM_BLANK`` to 0xFF, so that every beam stays
blanked after an AXI reset until software clears the bits of the beams
that it will use (specification, section 6.6, and interface document,
section 2.3). The change is made in the metal and via layers of release
1.2 alone. Every cell, fill included, keeps its master and place, and the
ports, pins, pin order, outline, clock trees and chains are those of
release 1.2, which sign-off's frozen check holds (run 025). The views are
built by ``make views`` into ``build/metal/flow/views/`` with the GDS in
``build/metal/flow/final/``.

14.1 Software
-------------

Software must write ``BEAM_BLANK`` after every AXI reset before it
exposes. This is the one change of behaviour. Software written for
release 1.0, 1.1 or 1.2 that never writes the register gets dark beams,
not exposure. Writes, reads, the latch of the mask at each pass start and
a core reset behave as in release 1.1.

14.2 Changed nets and masks
---------------------------

Each bit of ``BEAM_BLANK`` took the form without a spare cell. The input
of the bit's next-state gate that took the write data moved to the other
output of the write data flip-flop, and the read multiplexer and the
core's copy register moved to the other output of the bit's flip-flop. The
32 changed nets lie in the AXI register area, within x 1,016 to 1,483 um
and y 1,264 to 1,424 um of the block. They were routed again whole on
Metal1 to Metal3, with every other wire held as it was. Their old wires
also ran on Metal4 and Metal5, so removing them changes those layers too.
The masks that change are given in the table below, from the
layer-by-layer comparison of the release 1.3 GDS with the release 1.2 GDS
(run 025).

=================== =========================================================
Masks               Release 1.3
=================== =========================================================
Metal1 to Metal5    changed: new wires on Metal1 to Metal3, old wires
                    removed on Metal1 to Metal5
Via1 to Via4        changed: new Via1 and Via2, old vias removed on Via1
                    to Via4
TopVia1, TopMetal1  unchanged, with the power grid
Cont and below      unchanged (Activ, GatPoly, Cont, implants and wells)
=================== =========================================================

The block holds no metal fill of its own (section 9). At the chip, only
the Metal1 to Metal5 fill over the block is drawn again, around the new
wires. The Activ and GatPoly fill over the block stay as on the masks
already made, because a full refill would redraw them and change base
masks.

14.3 Spares
-----------

No spare cell was used. All 18 groups and their 306 cells stay as in
release 1.2, tied and with open outputs, and the spare list marks each as
unused in its column ``used``.

15 Release 2.0, the 145 MHz grade
=================================

Release 2.0 is a faster grade of the block for a chip that exposes about
9% faster. Its function, registers, ports and cycle behaviour are those
of release 1.3, so software and the beam alignment of section 7 are
unchanged, ``BEAM_BLANK`` included. It is built again from RTL, and its
views are built by ``make g145-layout-views`` into
``build/g145/flow/views/``, with the GDS in ``build/g145/flow/final/``,
under the names of release 1.0.

15.1 Footprint and pins
-----------------------

The grade keeps the outline, pins, pin order, layers and power straps of
release 1.3, so it drops into the chip floorplan of release 1.x without
moving the four copies or their channels. The die is 2,172.96 by
1,459.08 um, and the abstract has the size and the 311 pins of release
1.3's, shape for shape (views check). Sign-off's frozen check holds the
ports, pins, pin order and outline against the release 1.3 DEF.

15.2 Clocks
-----------

``clk_core`` runs at 6.90 ns and ``clk_axi`` at 13.80 ns, still
``clk_core`` divided by two with rising edges aligned at the pins. The
chip's clock generator and the neighbours that close the link, strobe and
beam halves must run at the same periods. The as-built trees are given in
the table below, in ns from the clock pin, for both modes (clock tree
check on the final layout, run 032). The macro clocks lead their own
capture registers by up to 0.20 ns at the slow corner.

======== ====== ====== ======= ======= ======= ======= =============
Clock    Corner Sinks  Mean    First   Last    Skew    Macro pins
======== ====== ====== ======= ======= ======= ======= =============
clk_core slow   8,166  1.848   1.705   2.154   0.449   1.747-2.083
clk_core typ    8,166  1.198   1.110   1.413   0.303   1.156-1.381
clk_core fast   8,166  0.825   0.763   0.984   0.221   0.794-0.975
clk_axi  slow   179    1.906   1.853   1.924   0.072
clk_axi  typ    179    1.215   1.175   1.230   0.055
clk_axi  fast   179    0.820   0.792   0.832   0.040
======== ====== ====== ======= ======= ======= ======= =============

The mean arrivals lie about 0.09 ns later than release 1.3's at the slow
corner. The port registers of the neighbours must follow the block's mean
arrival, as in section 4.

15.3 Port budgets
-----------------

Each port budget keeps the fraction of the period that it takes in
release 1.x, rounded up to 10 ps. The budgets are given in the table
below, in ns after the mean clock arrival, with minimum delays of 0, the
same drivers, loads and uncertainty as section 5.1, and mode ``shift``
unchanged.

============================== ========= ======= ========
Interface                      Clock     Input   Output
============================== ========= ======= ========
trapezoid link                 clk_core  2.76    2.76
scan-start strobe              clk_core  3.12
beam output                    clk_core          3.49
AXI4-Lite                      clk_axi   6.24    6.24
irq                            clk_axi           2.76
test, chains 0 to 6            clk_core  2.76    2.76
test, chain 7                  clk_axi   2.76    2.76
============================== ========= ======= ========

The resets keep a bound of one core period (6.90 ns) from the pin, clock
latency ignored, and have no hold check.

15.4 Power
----------

The supply pins are the TopMetal1 straps of section 8, unchanged. The
power of one copy on the bench's workload at 6.90 ns and its static drop
are given in the table below (run 032, sign-off at the typical corner,
mode ``func``, release 1.3 at 7.52 ns in brackets).

============================ ====================== =================
Figure                       Release 2.0            (release 1.3)
============================ ====================== =================
power                        53.16 mW               (49.78 mW)
internal                     42.86 mW
switching                    10.29 mW
leakage                      0.014 mW
clock network                8.24 mW
macros                       16.04 mW
static IR drop, worst rail   0.083% (1.0 mV)        (0.072%)
============================ ====================== =================

The four copies draw about 213 mW at the faster clock, 13 mW more than
release 1.x's.

15.5 What the chip changes
--------------------------

- The chip's clock generator gives ``clk_core`` at 6.90 ns and
  ``clk_axi`` at 13.80 ns, divided by two with rising edges aligned at the
  block's pins.
- The decoder, the strobe source and the modulator driver close their
  halves of each link within the budgets of section 15.3, from the block's
  mean clock arrival of section 15.2.
- The chip's timing reads the grade's Liberty models, and its layout the
  grade's GDS and abstract, which fits the place of each release 1.x copy
  unchanged.
- Software, the register map, the beam-word latency of 9 cycles and the
  render budget of 2,048 cycles are unchanged.

16 Release 2.1
==============

Release 2.1 is release 2.0 signed off again against the PDK's own cell
library, revision 0.1.4, where releases 1.0 to 2.0 were signed off
against the flow platform's copy, revision 0.1.3 (Kasolite-RAS
specification, section 12). Its layout is release 2.0's, so the GDS, the
final netlist and the abstract equal release 2.0's, and section 15 holds
for release 2.1 except the items of this section. The footprint, pins,
port budgets, power straps and software are unchanged.

16.1 Views
----------

The views are built by ``make pdk-views`` into ``build/pdk/flow/views/``,
with the GDS in ``build/pdk/flow/final/``, under the names of release
1.0. The Liberty models and the SPEF of both corners are written again at
0.1.4, from an extraction that takes the technology LEF's cut
resistance, by ``flow/finish.tcl`` and ``flow/timing_model.tcl`` with one
corner a session. The abstract equals release 1.3's in size and pins
(views check), as release 2.0's does.

The models of release 2.1 differ from release 2.0's as the table below
gives, as the mean change over each group's tables in ns (``make
pdk-views-compare``, ``flow/views_compare.py``, on the views of commit
29b00a2). The clock-tree paths move most, and they
move because of the cut resistance, not the revision: sign-off, which
always read the LEF's cuts, gives the same mean ``clk_core`` arrival at
both revisions (1.848 and 1.847 ns, slow), while the views of releases
1.0 to 2.0 were written from the flow's extraction with the platform's
2-ohm cuts. A top timed on release 2.0's models therefore sees
``clk_core`` about 0.17 ns earlier at the slow corner than the block's
sign-off does.

====================== ========================= ========= =========
Arc                    Ports                     Slow      Fast
====================== ========================= ========= =========
clock tree, latest     ``clk_core``              +0.176    +0.155
clock tree, earliest   ``clk_core``              +0.084    +0.078
clock tree, latest     ``clk_axi``               +0.064    +0.054
clock to output        ``beam_*``                +0.128    +0.125
clock to output        ``trap_*``                +0.094    +0.127
clock to output        ``axi_*``                 +0.044    +0.042
setup                  ``trap_*``                -0.049    -0.077
hold                   ``trap_*``                +0.098    +0.117
setup                  ``scan_start``            -0.095    -0.101
hold                   ``scan_start``            +0.150    +0.144
setup / hold           ``axi_*``                 +0.025 /  +0.007 /
                                                 +0.072    +0.055
====================== ========================= ========= =========

16.2 Cell-library revision
--------------------------

The revision of the cell library at which each release's layout and views
were made, and against which it was signed off, is given in the table
below.

=========== ========================= ============= ============
Release     Layout                    Views         Sign-off
=========== ========================= ============= ============
1.0 to 1.3  0.1.4                     0.1.4         0.1.3
2.0         0.1.3                     0.1.3         0.1.3
2.1         0.1.3, release 2.0's      0.1.4         0.1.4
=========== ========================= ============= ============

The chip must time its top against the same revision as the block's
sign-off, 0.1.4 for release 2.1. Revision 0.1.4 gives 199 input pins
capacitance ranges about 10% either side of the nominal, which the
maximum analysis reads at the top and the minimum analysis at the
bottom (Kasolite-RAS specification, section 12.1). A top timed at 0.1.3
therefore reads the paths at the block's pins more optimistic in both
setup and hold than the block was closed against.

16.3 Clocks
-----------

The clocks and their periods are those of section 15.2. The trees at
0.1.4 are given in the table below, in ns from the clock pin, for both
modes alike (clock-tree check on release 2.1's layout, ``make
clock-check`` with ``BUILD=build/pdk GRADE=145pdk``, run 037). Every figure lies
within 2 ps of release 2.0's, so the port registers of the neighbours keep
following the mean arrival of section 15.2.

======== ====== ====== ======= ======= ======= ======= =============
Clock    Corner Sinks  Mean    First   Last    Skew    Macro pins
======== ====== ====== ======= ======= ======= ======= =============
clk_core slow   8,166  1.847   1.703   2.153   0.450   1.746-2.082
clk_core typ    8,166  1.197   1.109   1.412   0.303   1.155-1.380
clk_core fast   8,166  0.824   0.762   0.983   0.221   0.794-0.975
clk_axi  slow   179    1.905   1.852   1.923   0.071
clk_axi  typ    179    1.214   1.174   1.229   0.055
clk_axi  fast   179    0.820   0.791   0.831   0.040
======== ====== ====== ======= ======= ======= ======= =============

17 Release 1.4
==============

Release 1.4 is the 133 MHz block of sections 1 to 14, release 1.3's
layout signed off again against the PDK's own cell library, revision
0.1.4, with its views written again from an extraction with the
technology LEF's cut resistance (Kasolite-RAS specification, section 13).
Its function, RTL, netlist, layout, ports, pins, pin order, outline,
power straps and software are release 1.3's, and sections 1 to 14 hold
for release 1.4 except the items of this section.

17.1 Views
----------

The views are built by ``make pdk133-views`` into
``build/pdk133/flow/views/``, with the GDS in ``build/pdk133/flow/final/``,
under the names of release 1.0. The GDS, the abstract, the final netlist
and the pin order equal release 1.3's byte for byte, which the views
check holds (``make views-check-same``). The Liberty models of the slow
and fast corners and the SPEF of both corners are written again at
0.1.4, with Via1 to Via4 at 20 ohm a cut, TopVia1 at 4 ohm and TopVia2 at
2.2 ohm, by ``flow/finish.tcl`` and ``flow/timing_model.tcl`` with one
corner a session. The flow writes no model at the typical corner.

Release 1.4's views replace release 1.3's in every chip that integrates
the 133 MHz block. The layout is the same, but release 1.3's models and
SPEF came from the flow's extraction with the platform's 2-ohm cuts, a
tenth of the LEF's, so they give the clock trees and the paths at the
pins earlier than the block has them. Sign-off always read the LEF's
cuts. A top closed on release 1.3's views therefore closes its links
against a clock arrival that the block does not have.

The models of release 1.4 differ from release 1.3's as the table below
gives, as the mean change over each group's tables in ns, release 1.4
less release 1.3 (``make pdk133-views-compare``, run 039).

====================== ========================= ========= =========
Arc                    Ports                     Slow      Fast
====================== ========================= ========= =========
clock tree, latest     ``clk_core``              +0.061    +0.099
clock tree, earliest   ``clk_core``              +0.080    +0.054
clock tree, latest     ``clk_axi``               +0.038    +0.044
clock tree, earliest   ``clk_axi``               +0.022    +0.025
clock to output        ``beam_*``                +0.055    +0.067
clock to output        ``trap_*``                +0.046    +0.051
clock to output        ``axi_*``                 +0.044    +0.048
clock to output        ``irq``                   +0.036    +0.041
clock to output        ``dft_so``                +0.059    +0.067
setup                  ``trap_*``                -0.037    -0.042
hold                   ``trap_*``                +0.043    +0.050
setup                  ``scan_start``            -0.070    -0.073
hold                   ``scan_start``            +0.080    +0.085
setup                  ``axi_*``                 -0.021    -0.027
hold                   ``axi_*``                 +0.029    +0.036
setup                  ``rst_core_n``            -0.037    -0.042
setup                  ``rst_axi_n``             -0.019    -0.023
setup / hold           ``dft_si``                -0.033 /  -0.040 /
                                                 +0.040    +0.049
====================== ========================= ========= =========

At an ideal edge on the clock pin the model's insertion arcs move as the
table below gives, in ns (entry at input transition 0).

======== ============= ================= =================
Clock    Arc           Slow, 1.3 / 1.4   Fast, 1.3 / 1.4
======== ============= ================= =================
clk_core earliest      1.434 / 1.501     0.576 / 0.642
clk_core latest        1.983 / 2.020     0.786 / 0.886
clk_axi  earliest      1.621 / 1.642     0.637 / 0.661
clk_axi  latest        1.745 / 1.781     0.717 / 0.759
======== ============= ================= =================

The SDC views are written again, because the register that each port
budget refers to is chosen on the extraction. Only the ``clk_core``
reference pin changed, from ``u_trap_input.decode_end_q$_DFF_PP0_/CLK``
to ``u_accumulator.store_word_q[0][32]$_DFF_PP0_/CLK``, on 394 lines of
each of the files ``kasolite_ras.func.sdc``, ``kasolite_ras.shift.sdc``
and ``kasolite_ras.model.sdc``. No other line changed, and the
``clk_axi`` reference pin stays ``u_axi_regs.beam_blank_q[6]$_DFFE_PP0P_/CLK``.

The clock insertion arcs (``min_clock_tree_path``,
``max_clock_tree_path``) assume an ideal edge at the block's clock pin:
no driving cell, no input transition and no derate. The earliest arc is
the earliest register or macro clock pin in the minimum analysis, and the
latest arc the latest one in the maximum analysis. The chip adds its own
driver's delay and slew and its own derates. The views check holds both
arcs of both clocks to the flat layout in this convention within 25 ps
at each corner (run 040).

17.2 Cell-library revision
--------------------------

The revision of the cell library at which each release's layout and views
were made, and against which it was signed off, is given in the table
below. It extends the table of section 16.2.

=========== ========================= ============= ============
Release     Layout                    Views         Sign-off
=========== ========================= ============= ============
1.0 to 1.3  0.1.4                     0.1.4         0.1.3
1.4         0.1.4, release 1.3's      0.1.4         0.1.4
2.0         0.1.3                     0.1.3         0.1.3
2.1         0.1.3, release 2.0's      0.1.4         0.1.4
=========== ========================= ============= ============

The views of releases 1.0 to 1.3 were written at 0.1.4 but with the
platform's 2-ohm cuts, and those of releases 1.4 and 2.1 with the LEF's.
The chip must time its top against 0.1.4 for release 1.4, as for release
2.1 (section 16.2).

17.3 Clocks
-----------

The clocks, their periods and the trees are release 1.3's (section 4).
The trees at 0.1.4 are given in the table below, in ns from the clock pin,
for both modes alike (clock-tree check on release 1.4's layout, ``make
clock-check`` with ``BUILD=build/pdk133 GRADE=pdk``, run 039). The port
registers of the neighbours keep following the mean arrival of section 4.

======== ====== ====== ======= ======= ======= ======= =============
Clock    Corner Sinks  Mean    First   Last    Skew    Macro pins
======== ====== ====== ======= ======= ======= ======= =============
clk_core slow   8,215  1.762   1.546   2.027   0.481   1.546-1.909
clk_core typ    8,215  1.114   0.980   1.304   0.325   0.980-1.241
clk_core fast   8,215  0.746   0.661   0.881   0.221   0.661-0.851
clk_axi  slow   179    1.741   1.662   1.774   0.112
clk_axi  typ    179    1.099   1.028   1.117   0.089
clk_axi  fast   179    0.734   0.670   0.749   0.079
======== ====== ====== ======= ======= ======= ======= =============

These figures are measured from a ``sg13g2_buf_4`` on the clock port, as
the port budgets are, and are not the model's insertion arcs, which
assume an ideal edge (section 17.1). The slew at the start of the
branches below the clock gates and at four macro clock pins reaches 0.357
ns at the slow corner, above the 150 ps that the tree is built to (run
040). The models and SPEF carry these slews, and the chip needs no
action for them.

18 Levels with exact pixel codes
================================

The levels ``kasolite_ras_exact`` (133 MHz) and ``kasolite_ras_145_exact``
(145 MHz) replace the releases wherever the chip needs the exact pixel
codes. Both have release 1.3's ports, function and register map, and
both share one outline, pins and pin order, so either drops into the same
chip floorplan. The outline differs from the releases': the die is
2,843.52 x 1,908.90 um and the core 2,823.36 x 1,886.22 um (run 049).

18.1 Views
----------

``make signoff`` (or ``make build-exact build-145exact``) writes the
views of section 2 into ``build/exact/flow/views/`` and
``build/g145exact/flow/views/``, with the GDS in each level's
``flow/final/``. Both levels are timed against revision 0.1.4 of the cell
library, and their SPEF and models take the technology LEF's cut
resistance, as release 2.1's do (section 16).

18.2 Clocks
-----------

The trees of the 133 MHz level are given in the table below, in ns from
the clock pin, for both modes alike (clock-tree check of run 049). The
port registers of the neighbours follow the mean arrival, as in
section 4.

======== ====== ====== ======= ======= ======= ======= =============
Clock    Corner Sinks  Mean    First   Last    Skew    Macro pins
======== ====== ====== ======= ======= ======= ======= =============
clk_core slow   14,150 2.127   1.771   2.304   0.533   1.771-2.052
clk_core typ    14,150 1.368   1.138   1.527   0.389   1.138-1.300
clk_core fast   14,150 0.936   0.780   1.081   0.301   0.780-0.880
clk_axi  slow   179    2.147   2.073   2.174   0.101
clk_axi  typ    179    1.392   1.343   1.410   0.067
clk_axi  fast   179    0.959   0.923   0.978   0.055
======== ====== ====== ======= ======= ======= ======= =============

The slew at 29 pins of the clk_core tree reaches 0.285 ns at the slow
corner, above the 150 ps that the tree is built to. The models and SPEF
carry these slews, and the chip needs no action for them. The 145 MHz
level is not signed off in run 049 (README), so its views are not given
here as a hand-off.
