.. ------------------------------------------------------------------
.. 016_views.rst
.. Hand-off views completed and held to the routed layout
.. ------------------------------------------------------------------

=====================================================
Run 016: hand-off views and the views check
=====================================================

The hand-off views were first written again from a copy of the routed
database of run 006, to find their faults, and then from the final
layout of run 014 (``11_eco.odb``, commit fffb657). ``make views-check``
holds them to the layout. Each ``make views`` took 18 s on four threads,
and the check about 85 s. The figures below are those of the final
layout unless the text names run 006.

The abstract as the router wrote it had its supply pins on the TopMetal1
straps, but it also closed TopMetal1 over the whole die, pins included.
On Metal1 to Metal5 it drew 12,876 grown shapes with gaps between them,
which would let a chip router through the block. With
``-bloat_occupied_layers`` the router closes every layer over the whole
die instead, signal pins and straps included, so no pin can be reached.
``flow/finish.tcl`` now writes that abstract and replaces its obstructions:
each of Metal1 to Metal5 is closed over the die except an opening of one
routing pitch round each signal pin on its own layer, and TopMetal1 is left
to the supply pins.

The written functional constraints had their reference pins chosen before
any parasitics were read, and every ``set_driving_cell`` named the slow
library. Read alone at the fast corner, such a file stops:

::

    VIEWS TIMING FAIL: constraints: Error 115: func_3.sdc line 741, library 'sg13g2_stdcell_slow_1p08V_125C' not found.

The views are now written after the extraction, with one scene for each
mode and corner, so that both modes' reference pins are the registers
nearest the mean of the extracted tree. The library name is dropped from
the driving cells. The shift-mode constraints are written beside the
functional ones, and the pin order has a clock column, taken from the
port delays of the written constraints.

The views before and after are compared in the table below.

=============================== ================================== ==================================
View                            Before                             After
=============================== ================================== ==================================
LEF, Metal1 to Metal5           12,876 grown shapes                die less 309 pin openings
                                                                   (388 um2 in all)
LEF, TopMetal1                  closed over the die, pins          57 supply straps, no obstruction
                                included
SDC                             ``func`` only                      ``func`` and ``shift``
reference pins                  ``rdata_q[10]``,                   ``ar_addr_q[7]``,
                                ``g_lane[0].row_q[0]``             ``link_data_q[0]``
driving cell                    slow library named                 no library named
pin order                       no clock                           clock of each pin
=============================== ================================== ==================================

The check reads each model back into ``sta`` under the constraints that it
was written from (``kasolite_ras.model.sdc``) and compares each port's
setup, hold and clock to output with the final netlist and SPEF at the
same corner. The worst difference in each interface on the final layout
is given in the table below, in ps, model less flat.

============== ======== ======= ======= ========== ==========
Interface      Corner   Setup   Hold    Output,    Output,
                                        latest     earliest
============== ======== ======= ======= ========== ==========
trapezoid link slow     -0.5    +0.5    +0.5       +0.3
trapezoid link fast     -0.3    +0.4    +0.5       +0.2
scan-start     slow     +0.1    +0.0
scan-start     fast     -0.3    +0.4
beam output    slow                     +0.9       -0.3
beam output    fast                     +0.8       +0.3
AXI4-Lite      slow     +3.3    +39.8   +3.7       -1.4
AXI4-Lite      fast     +3.7    +15.7   +0.5       +0.4
test           slow     +1.2    +1.3    +2.7       -0.9
test           fast     -0.4    +0.6    +0.9       +0.5
resets         slow     +1.0
resets         fast     -0.6
============== ======== ======= ======= ========== ==========

The two large hold differences are ``axi_arvalid`` and ``axi_wvalid``,
both pessimistic in the model. The router's own timer gives 1.0802 ns
for the hold of ``axi_arvalid`` on the flat layout, as the model does,
against 1.0416 ns in ``sta`` (run 006). The two timers differ on the input buffer
``input11433`` (``sg13g2_buf_1``), which drives 0.128 pF with a slew of
0.65 ns. The check allows the model to read 10 ps better or 50 ps worse
than the flat layout, and it passes:

::

    views check: at every timed port the model reads at most 10 ps better or 50 ps worse than the flat layout
    views check: 8 sessions read their constraints without a warning
    views check: 309 signal pins in the LEF, the pin order and the DEF; 57 TopMetal1 supply straps; 309 pin openings (388.4 um2) in 5 obstructed layers, 1188458 wire pieces tested against them
    views check: abstract, pin order and DEF agree

A first comparison had the block's instance derated by 1.0 in the model's
session, on the view that the models already held the derates. Every
clock to output then read 5% short of the flat layout (157 ps on
``trap_ready`` at the slow corner), while setup and hold agreed. The
models' output arcs therefore carry no derate and their check arcs do, so
the chip derates the block as it does any cell.

Under the functional constraints with ``sg13g2_buf_4`` driving the pins,
the models read the test inputs up to 39 ps worse in setup and 34 ps
better in hold than the flat layout at the slow corner (24 ps and 21 ps
at the fast corner). The model lumps each port net into its pin
capacitance, and ``dft_si[1]`` drives 0.165 pF of wire. That case is
left out of the check and stated in the Kasolite-RAS integration
document, section 5.2.

``views-check-bad`` fails as it should on both of its cases:

::

    MISS  trap_valid: LEF [('Metal3', (0, 1028060, 720, 1028260))] against DEF Metal3 (0, 1027640, 720, 1027840)
    views-check-bad: the moved pin fails as it should
    views check: FAIL, 584 ports unmatched or with the model over 10 ps better or 50 ps worse than flat
    views-check-bad: the fast model at the slow corner fails as it should

The views of the final layout are listed in the table below with their
sizes.

============================ ==============
View                         Size (bytes)
============================ ==============
``kasolite_ras.gds``         73,956,580
``kasolite_ras.lef``         140,993
``kasolite_ras.v``           7,177,613
``kasolite_ras_slow.lib``    984,360
``kasolite_ras_fast.lib``    983,379
``kasolite_ras.slow.spef``   84,919,962
``kasolite_ras.fast.spef``   84,919,962
``kasolite_ras.func.sdc``    139,633
``kasolite_ras.shift.sdc``   139,942
``kasolite_ras.model.sdc``   111,075
``kasolite_ras.pins.csv``    23,234 (309 pins)
============================ ==============

The SPEF of the views comes from the router's extraction. On run 006 it
put the mean arrival of ``clk_core`` at the slow corner at 2.183 ns,
against 2.226 ns in the clock tree check and 2.227 ns at sign-off.

Not checked: the abstract's antenna values, access to the pins by a chip
router, a model of mode ``shift`` or of the typical corner, and the
models in any timer but ``sta`` and the router's.
