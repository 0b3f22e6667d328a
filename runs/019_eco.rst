.. ------------------------------------------------------------------
.. 019_eco.rst
.. Release 1.1 blanking ECO on the release 1.0 database
.. ------------------------------------------------------------------

=====================================================
Run 019: blanking ECO on the routed database
=====================================================

Release 1.1 adds the blanking register ``BEAM_BLANK`` (specification,
section 6.6) as a functional ECO on the final routed database of release
1.0 (``build/flow/11_eco.odb``, run 014). The RTL change is
``eco/rtl.patch``. Release 1.0 has no spare cells, so the ECO places new
cells from the standard-cell library and changes every layer that its
nets need. ``make`` still builds release 1.0 first, and its DEF has the
SHA-256 of run 014 (``0261a1477e67...cff4``).

The stages were run first as the trial run that gave the goals of the
ECO's sign-off (E5), and then again on a new machine in the session of
2026-12-24 from the committed files. Both gave the same final DEF
(SHA-256 ``37bd90b91a9b...7848``), so every figure below holds for both.

1 Stages
========

The ECO follows the steps of the plan. Each step finds its objects by
query, and nothing is named by hand.

- ``make eco-synth`` synthesizes the patched copy with the release script:
  41,747 cells, 8,387 registers.
- ``make eco-cones`` (``flow/eco_cones.py``) simulates both netlists on
  the same 10,240 random values of every register, macro output and input
  port, matched by name. Every endpoint in the changed modules is proved
  with a solver, 2,245 proofs over 2,154 cut points. It found 57 changed
  endpoints (48 ``beam_data_q`` inputs, 8 ``rdata_q`` inputs and the
  enable of ``u_axi_regs.u_config_gate``, which is finding E1), 28 new
  registers and 229 new gates.
- ``make function-eco`` (``flow/function_eco.tcl``) adds the cones with
  every start cell locked, removes the 138 gates that then drive nothing,
  swaps each new flip-flop for its scan twin and stitches it after
  placement next to the nearest flip-flop of its own clock gate, never
  inside a ``reset_sync`` pair (E6), and hangs it on a leaf of its clock
  branch. Where no leaf within reach had room under the fanout of 8, a
  new leaf buffer goes on the branch net above (six buffers). Insertion
  and skew are checked on the global routes before any net is routed
  again (E2). Only the 573 nets whose pins changed are routed again.
- ``make eco-route`` (``flow/function_repair.tcl``) reads the extraction
  scaled as sign-off scales it and repairs every failing endpoint, old or
  new (E2). A cell of release 1.0 that the repair moved goes back to its
  place, and one that it resized and that no longer fits keeps its
  master. A second round may only add cells.

The stage's record lines give the counts:

::

    eco cones: 57 changed endpoints, 28 new registers, 229 new gates
    function eco: 263 cells added, 138 removed, 28 scan links, 6 clock buffers, 573 nets routed again
    function eco: 0 violations left by the router
    function repair: setup -1.580 ns and hold 0.036 ns before, 104 cells added, 17 resized, 6 put back
        in place, 4 kept their master for want of room, 203 nets to route again
    function repair: 0 violations left by the router

The router left no violation, so no Metal1 notch had to be found and
routed again (the routed repair of release 1.0 needs that, run 013).

2 Repair
========

After the cones were routed, the slow-corner setup slack on the scaled
extraction was -1.580 ns, on the AXI read path from ``axi_araddr[7]``
through the read decode, which now has a seventeenth register, to
``u_axi_regs.rdata_q[3]``. The new cells of the read multiplexer loaded
start cells of the decode (a ``sg13g2_nor4_1`` then took 2.06 ns), and
the repair buffered that path, since the gate itself had no room to grow
in place. The flow's timing on the scaled extraction is given in the
table below, in ns.

======================== ========== ========== ==========
Figure                   Release    Cones      After
                         1.0        routed     repair
======================== ========== ========== ==========
setup, slow              +0.121     -1.580     +0.131
setup total, slow        0          -6.751     0
hold, slow               +0.202     +0.184     +0.184
hold, fast               +0.036     +0.036     +0.078
======================== ========== ========== ==========

The release 1.0 column is the flow's record of its own routed repair
(``build/flow/reports/eco.figures``). The flow reads hold about 40 ps
worse than sign-off at the fast corner.

Sign-off's own figures, by mode and corner and against release 1.0, are
in run 020.

3 Clock loads
=============

The 28 new flip-flops hang on 18 nets of the existing trees: 12 leaf
nets that had room, and the branch nets of the six new leaf buffers
(``eco_clkbuf_0`` to ``eco_clkbuf_5``). ``make eco-leaf-hold``
(``flow/eco_leaf_hold.tcl``) times the 224 registers of release 1.0 that
lie below those nets (896 data, scan and reset pins), on each release's
own scaled extraction, with the scan enable free as in the flow. The
worst slack at each corner is given in the table below, in ns.

=========== ========= ========= ========================================
Check       Release   Release   Worst pin
            1.0       1.1
=========== ========= ========= ========================================
hold, slow  +0.299    +0.184    ``u_pass_reader.column_5_q[0]/SCD``
hold, fast  +0.128    +0.090    ``u_pass_reader.column_5_q[0]/SCD``
setup, slow +1.125    +0.767    ``level_q[8]/SCE`` (1.0),
                                ``blend_q[10]/SCE`` (1.1), in lanes
setup, fast +3.006    +2.865
=========== ========= ========= ========================================

The loaded leaves lost up to 38 ps of hold at the fast corner, which
stays above the block's worst hold of +0.078 ns. The insertion and skew
of both clocks before and after, from the project's clock-tree check, are
in run 020.

4 Changes
=========

The changes against release 1.0, as sign-off's frozen check counts them
and the goals bound them (E5), are given in the table below. The goals
carry 10% over the trial run for removed cells, which the cone
comparison fixes, and 25% for added cells and rerouted nets, which follow
the extraction and the router.

================ ======= ======= ===================================================
Figure           Run     Goal    Content
================ ======= ======= ===================================================
cells_added      367     460     257 patch cells (28 flip-flops), 6 leaf buffers,
                                 104 repair cells
cells_removed    138     152     gates that drove nothing once the 57 endpoints
                                 took their new cones
cells_resized    17      -       start cells resized in place by the repair
cells_moved      0       0       every start cell kept its place
nets_rerouted    948     1,185   573 of the ECO stage, the rest from the repair and
                                 the router's rip-up
================ ======= ======= ===================================================

The final layout has 51,836 cells and 996,434 um2 of cell area, 53.32% of
the core (53.19% in release 1.0), against the 53.3% that finding E3
expects. The die, core, pins and power grid are those of release 1.0.

The eight scan chains after the ECO are given in the table below. The
lengths come from ``build/eco/flow/reports/scan_stitch.rpt``, which traces
each chain from its scan input to its scan output.

======= ========= ============ ============ =========
Chain   Clock     Release 1.0  Release 1.1  Added
======= ========= ============ ============ =========
0 - 3   clk_core  1,170 each   1,170 each   0
4       clk_core  1,170        1,173        3
5       clk_core  1,170        1,185        15
6       clk_core  1,168        1,170        2
7       clk_axi   171          179          8
total             8,359        8,387        28
======= ========= ============ ============ =========

Each of the 20 new ``clk_core`` flip-flops joined the chain of the
nearest flip-flop of its own clock gate, so they went to the chains that
pass the lanes and the pass reader. The 8 bits of ``BEAM_BLANK`` joined
chain 7 next to the other configuration registers. The chains are no
longer balanced (1,170 to 1,185 on ``clk_core``), which lengthens a scan
load by 15 shift cycles.

5 Picture
=========

``make eco-picture`` (``flow/eco_picture.py``) draws the region that the
changed cells span, with the patch cells red, the leaf buffers blue, the
repair cells orange and the removed cells outlined green
(``runs/019_eco_region.png``). The patch cells lie in the lanes' row
above the upper macro column and in the AXI block on the right. The
repair cells are spread over the die, because hold and slew buffers were
added wherever the extraction asked for them, so the region is nearly
the whole die.

.. image:: 019_eco_region.png

6 Unchecked
===========

- The cone comparison proves every endpoint in the changed modules, but
  takes the 16,038 endpoints outside them as equal on the random values
  alone. Sign-off's equivalence check of the ECO's netlist against the
  patched RTL (run 020) is the proof for the whole design.
- The timing of section 3 is the flow's, with the scan enable free. The
  hold and setup of each mode and corner are sign-off's, in run 020.
- The router's own netlist update was not used (tools document,
  section 3), so the ECO does not depend on it.
