.. ------------------------------------------------------------------
.. release.rst
.. Kasolite-RAS releases 1.0 to 2.1
.. ------------------------------------------------------------------

============================
Kasolite-RAS releases
============================

1 Release
=========

Release 1.0 of ``kasolite_ras`` is commit 5403db0. Its RTL was frozen at
commit e12f9c0, and its layout is that of commit fffb657 (run 014), which
the later commits leave unchanged (the same DEF). A first release run was
made from commit 120cda0; the clone stage then learned to count the loads
on Q_N (652d9c0), and the release run was repeated from 5403db0. The release run of the sign-off
command on that layout gave:

::

    signoff run signoff/kasolite_ras.toml --release
    PASS  faults       5 of 5 items passed, 182 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kasolite_ras: 31 passed; not applicable: frozen, rebuilt, levels

No bar held the release, and ``signoff/pending`` is empty. The run is
recorded in ``runs/018_release.rst``.

2 Views
=======

The views are built by ``make views`` (and by ``make signoff``) into
``build/flow/views/``, with the GDS in ``build/flow/final/``. They are
listed in the table below with their sizes for the release layout. The
integration notes give their use.

============================ ============== =========================================
View                         Size (bytes)   Content
============================ ============== =========================================
``kasolite_ras.gds``         73,956,580     layout with the kit's cells and macros
``kasolite_ras.lef``         140,993        abstract
``kasolite_ras.v``           7,177,613      final netlist, without fill
``kasolite_ras_slow.lib``    984,360        timing model, slow_1p08V_125C
``kasolite_ras_fast.lib``    983,379        timing model, fast_1p32V_m40C
``kasolite_ras.slow.spef``   84,919,962     parasitics, slow corner
``kasolite_ras.fast.spef``   84,919,962     parasitics, fast corner
``kasolite_ras.func.sdc``    139,633        constraints of mode ``func``
``kasolite_ras.shift.sdc``   139,942        constraints of mode ``shift``
``kasolite_ras.pins.csv``    23,234         pin order, 309 signal pins
============================ ============== =========================================

3 Open items
============

No target is missed. The items below were not checked, and each is
stated where it applies.

==================================== ==================================================
Item                                 State
==================================== ==================================================
density rules                        not run; the block holds no fill, density is left
                                     to the chip's fill (integration, section 9)
SRAM macros in DRC and LVS           black boxes, the kit's own layout
equivalence, final netlist to RTL    467 of 27,139 compare points on 20,000 random
                                     cycles, the rest proved (sign-off rtl)
models on ``dft_si``                 34 ps optimistic in hold with ``sg13g2_buf_4``
                                     driving (run 006); a margin in integration,
                                     section 5.2
shift-mode timing in simulation      the scan-shift simulation runs without delays;
                                     shift timing is sign-off's static timing
==================================== ==================================================

4 Release 1.1
=============

4.1 Release
-----------

Release 1.1 adds per-beam blanking, the register ``BEAM_BLANK`` at 0x044
(Kasolite-RAS specification, section 6.6). It was made as a functional
ECO on the routed database of release 1.0, as the requirements' rules for
a released design ask. The RTL, testbench, model and vectors of release
1.0 stay as they are, and release 1.1 is their copy in the build with
``eco/rtl.patch``, ``eco/model.patch``, ``eco/vectors.patch`` and
``eco/bench.patch`` applied. The ECO stages are scripted
(``flow/function_eco.tcl``, ``flow/function_repair.tcl``) and start from
the release 1.0 database, whose DEF keeps the SHA-256 of run 014. They
are recorded in ``runs/019_eco.rst``, and the sign-off of their layout in
``runs/020_eco_signoff.rst``.

Release 1.1 is commit 5c3dbf5. A first release run from commit 965eb0e
failed the fault check, because sign-off's copies of the project lacked
the expected words of the newest bench case (``runs/021_eco_release.rst``).
With those named for each fault, the release run of the sign-off command
from 5c3dbf5 gave:

::

    signoff run signoff/kasolite_ras_eco.toml --release
    PASS  faults       4 of 4 items passed, 231 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kasolite_ras_eco: 32 passed; not applicable: rebuilt, levels

No bar held the release. The release 1.0 sign-off still passes on its
unchanged DEF, which ``make`` rebuilds with the SHA-256 of run 014.
``make signoff`` from a clean checkout of 5c3dbf5 rebuilt both releases
with the same DEFs, and both whole sign-off runs and every own check
passed (run 021).

4.2 Changes
-----------

The changes against release 1.0 are given in the table below (run 020).

=============================== =========================================
Change                          Release 1.1
=============================== =========================================
function                        ``BEAM_BLANK`` (RW, reset 0), latched at
                                each pass start, applied at stage 9
registers                       28 added (8,387)
cells                           367 added, 138 removed, 17 resized in
                                place, none moved
nets routed again               948
spare cells                     none in release 1.0; new cells from the
                                library on the base layers
die, outline, pins, pin order   unchanged
utilization                     53.32% (53.19%)
setup slack, slow               +0.522 ns (+0.521 ns)
hold slack, slow / fast         +0.246 / +0.073 ns (+0.272 / +0.080 ns)
workload power                  49.79 mW (49.62 mW)
AXI4-Lite input setup, slow     4.044 ns (3.561 ns) in the model
=============================== =========================================

4.3 Views
---------

The views of release 1.1 are built by ``make views`` (and by ``make
signoff``) into ``build/eco/flow/views/``, with the GDS in
``build/eco/flow/final/``, under the names of release 1.0. They are
listed in the table below with their sizes. The integration notes,
section 12, give what changed for the chip.

============================ ============== =========================================
View                         Size (bytes)   Content
============================ ============== =========================================
``kasolite_ras.gds``         74,410,734     layout with the kit's cells and macros
``kasolite_ras.lef``         141,683        abstract
``kasolite_ras.v``           7,208,954      final netlist, without fill
``kasolite_ras_slow.lib``    984,946        timing model, slow_1p08V_125C
``kasolite_ras_fast.lib``    982,989        timing model, fast_1p32V_m40C
``kasolite_ras.slow.spef``   85,703,336     parasitics, slow corner
``kasolite_ras.fast.spef``   85,703,336     parasitics, fast corner
``kasolite_ras.func.sdc``    137,883        constraints of mode ``func``
``kasolite_ras.shift.sdc``   138,192        constraints of mode ``shift``
``kasolite_ras.model.sdc``   109,325        ``func`` without driving cells
``kasolite_ras.pins.csv``    23,234         pin order, 309 signal pins, the same
                                            bytes as release 1.0
============================ ============== =========================================

4.4 Open items
--------------

No target is missed, and no list of open items is needed. The items of
section 3 hold for release 1.1 too, with 467 of 27,223 compare points of
the final netlist's equivalence on random cycles. The blanking cases that
no bench run can see are listed in the testbench document, section 10.6.

5 Release 1.2
=============

5.1 Release
-----------

Release 1.2 adds 18 groups of spare cells, so that a later fix of a few
gates and flip-flops can be made in the metal layers alone (Kasolite-RAS
specification, section 13). It was made as a placement-preserving ECO on
the routed database of release 1.1, whose DEF keeps the SHA-256 of run
020, by the scripted stage ``flow/spares.tcl``. The function, ports,
pins, pin order, outline, placement, clock trees and chains of release
1.1 are unchanged, so the block stays a drop-in replacement for the chip.
The stage and its sign-off are recorded in ``runs/022_spares.rst``. The
whole sign-off run gave:

::

    signoff run signoff/kasolite_ras_spares.toml --record
    SIGNOFF PASS kasolite_ras_spares: 31 passed; not applicable: rebuilt, levels, record

Release 1.2 is commit ca36f79. The release run of the sign-off command
from that commit gave:

::

    signoff run signoff/kasolite_ras_spares.toml --release
    PASS  faults       1 of 1 items passed, 300 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kasolite_ras_spares: 32 passed; not applicable: rebuilt, levels

No bar held the release. ``make signoff`` from a clean checkout of ca36f79
rebuilt the three releases with the DEFs of runs 014, 020 and 022, and the
three whole sign-off runs and every own check passed, in 135 minutes (run
023). The release 1.1 run there included the five blanking cases that the
bench gained for release 1.2.

5.2 Changes
-----------

The changes against release 1.1 are given in the table below (run 022).

=============================== =========================================
Change                          Release 1.2
=============================== =========================================
function                        unchanged
spare cells                     18 groups of 17 cells, 306 cells, 4,801
                                um2, 36 of them scan flip-flops on no
                                chain
cells                           306 added, none removed, resized or moved
nets routed again               193 (72 tie nets, 121 neighbours)
die, outline, pins, pin order   unchanged, abstract the same bytes
utilization                     53.47% (53.32%)
setup slack, slow               +0.522 ns (+0.522 ns)
hold slack, slow / fast         +0.246 / +0.073 ns (the same)
clocks                          unchanged, clk_core skew 0.481 ns (slow)
workload power                  49.79 mW (49.79 mW)
=============================== =========================================

5.3 Views
---------

The views of release 1.2 are built by ``make views`` (and by ``make
signoff``) into ``build/spares/flow/views/``, with the GDS in
``build/spares/flow/final/``, under the names of release 1.0. The
abstract, the pin order and the SDC are the same bytes as those of
release 1.1. The new view is the spare list, ``kasolite_ras.spares.csv``
(20,770 bytes, one line for each spare cell), which the integration
notes, section 13, describe with the steps of a metal-only change. The
other views are listed in the table below with their sizes.

============================ ============== =========================================
View                         Size (bytes)   Content
============================ ============== =========================================
``kasolite_ras.gds``         74,573,928     layout with the kit's cells and macros
``kasolite_ras.v``           7,234,424      final netlist with the spare cells,
                                            without fill
``kasolite_ras_slow.lib``    984,877        timing model, slow_1p08V_125C
``kasolite_ras_fast.lib``    982,996        timing model, fast_1p32V_m40C
``kasolite_ras.slow.spef``   85,973,116     parasitics, slow corner
``kasolite_ras.fast.spef``   85,973,116     parasitics, fast corner
============================ ============== =========================================

5.4 Open items
--------------

No target is missed, and no list of open items is needed. The items of
section 3 hold for release 1.2 too. The kit's extra DRC rules were run
once on the release 1.2 GDS and found nothing (run 022). The spare cells'
function is not simulated, because no bench can reach cells whose outputs
are open, and the spare check holds their connections instead.

6 Release 1.3
=============

6.1 Release
-----------

Release 1.3 resets ``BEAM_BLANK`` to 0xFF, so that every beam stays
blanked after an AXI reset until software clears its bits (Kasolite-RAS
specification, section 6.6). It was made in the metal and via layers of
the release 1.2 DEF alone, whose SHA-256 stays that of run 022, by the
scripted stages ``flow/metal_eco.tcl``, ``flow/metal_splice.py`` and
``flow/metal_final.tcl``. No cell was added, moved, sized or removed, and
the ports, pins, pin order, outline, placement, clock trees and chains of
release 1.2 are unchanged. Software must write ``BEAM_BLANK`` after every
AXI reset before it exposes (integration notes, section 14.1). The stage
and its sign-off are recorded in ``runs/025_metal_eco.rst``. The whole
sign-off run gave:

::

    signoff run signoff/kasolite_ras_metal_eco.toml --record
    SIGNOFF PASS kasolite_ras_metal_eco: 31 passed; not applicable: rebuilt, levels, record

Release 1.3 is commit 1f5364e. The release run of the sign-off command
from that commit gave:

::

    signoff run signoff/kasolite_ras_metal_eco.toml --release
    PASS  faults       3 of 3 items passed, 227 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kasolite_ras_metal_eco: 32 passed; not applicable: rebuilt, levels

No bar held the release. ``make signoff`` from a clean checkout of
1f5364e rebuilt the four releases with their DEFs unchanged and passed
the sign-off of releases 1.0 to 1.2 and every own check in 170 minutes,
but failed the sign-off of release 1.3, because it did not build the
release 1.3 copy and its synthesis. Commit 07ea96c adds them to the
target, and the release 1.3 sign-off of that clean build then passed
(run 026).

6.2 Changes
-----------

The changes against release 1.2 are given in the table below (run 025).

=============================== =========================================
Change                          Release 1.3
=============================== =========================================
function                        ``BEAM_BLANK`` resets to 0xFF
cells                           none added, removed, resized or moved
nets routed again               32, the changed nets alone, new wires on
                                Metal1 to Metal3
masks                           Metal1 to Metal5 and Via1 to Via4 change,
                                no base layer
spares                          none used, 18 groups of 306 cells left
die, outline, pins, pin order   unchanged
utilization                     53.47% (53.47%)
setup slack, slow               +0.522 ns (+0.522 ns)
hold slack, slow / fast         +0.243 / +0.073 ns (+0.246 / +0.073 ns)
clocks                          clk_core skew 0.481 ns (slow), unchanged
workload power                  49.78 mW (49.79 mW)
=============================== =========================================

6.3 Views
---------

The views of release 1.3 are built by ``make views`` (and by ``make
signoff``) into ``build/metal/flow/views/``, with the GDS in
``build/metal/flow/final/``, under the names of release 1.0. The pin
order is the same bytes as that of release 1.2. The abstract holds the
same pins, with the supply pins written first, because the stage's
database is read from the DEF. The SDC takes the input delays of the AXI
ports against ``u_axi_regs.beam_blank_q[6]``, a register on the same
``clk_axi`` leaf net as the ``beam_blank_q[7]`` of release 1.2. The spare
list ``kasolite_ras.spares.csv`` gains the column ``used``, which marks
no spare as used. The views check passed on every view (run 025).

6.4 Open items
--------------

No target is missed, and no list of open items is needed. The items of
section 3 hold for release 1.3 too. The stage builds only the form
without a spare, which every bit allowed. The changed nets were routed
again whole, so the removal of their old wires changed Metal4, Metal5,
Via3 and Via4 as well, where a rip-up that kept the unchanged branches
would have left them as they were. The kit's extra DRC rules were run
once on the release 1.3 GDS and found nothing (run 025). Density rules
were not run.


7 Release 2.0, the 145 MHz grade
================================

7.1 Release
-----------

Release 2.0 is a faster grade of the block: ``clk_core`` at 6.90 ns and
``clk_axi`` at 13.80 ns, with the function, ports, outline, pins and pin
order of release 1.3 (Kasolite-RAS specification, section 11). It was
built again from RTL: the release 1.3 copy with the timing patches of
``grade/rtl/``, synthesized at 6.90 ns and laid out by the stages of
release 1.0 with the capture stage, the macro clocks led against their
capture registers and the spare groups in the placement (floorplan
document, section 17). Releases 1.0 to 1.3 rebuild with their DEFs
unchanged (``0261a147...``, ``37bd90b9...``, ``dbda8f6a...``,
``41754ddd...``). The whole sign-off run on the layout of commit 1dabd67
gave:

::

    signoff run signoff/kasolite_ras_145.toml --record
    PASS  faults       2 of 2 items passed, 224 s
    SIGNOFF PASS kasolite_ras_145: 31 passed; not applicable: rebuilt, levels, record

Release 2.0 is commit f74a8b1. The release run of the sign-off command
from that commit gave:

::

    signoff run signoff/kasolite_ras_145.toml --release
    PASS  faults       2 of 2 items passed, 260 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kasolite_ras_145: 32 passed; not applicable: rebuilt, levels

No bar held the release (run 034). The grade's final DEF has the SHA-256
``c9968565...``. ``make signoff`` from a clean checkout of f74a8b1 rebuilt
the DEFs of releases 1.0 to 1.3 and of the grade unchanged and gave
SIGNOFF PASS for all five, with every own check passing, in 203 minutes. The run is
recorded in ``runs/032_grade_signoff.rst``, with the runs before it in
``runs/027_whatif.rst`` to ``runs/030_second_signoff.rst``.

7.2 Changes
-----------

The changes against release 1.3 are given in the table below (run 032,
release 1.3 in brackets).

=============================== =========================================
Change                          Release 2.0
=============================== =========================================
clocks                          6.90 / 13.80 ns (7.52 / 15.04 ns)
port budgets                    scaled by period (specification, 11.1)
RTL                             accumulator sum in the write cycle from a
                                registered old word, forwarding store of 5
                                entries (6), pass reader select in stage 4
                                and tap swap in stage 5, one-sum gather
cells synthesized, registers    41,825, 8,337 (41,783, 8,387)
cell area, utilization          996,283 um2, 53.31% (1,001,235, 53.47%)
setup slack, slow               +0.251 ns at 6.90 ns (+0.522 at 7.52 ns)
hold slack, slow / fast         +0.395 / +0.115 ns (+0.243 / +0.073 ns)
clocks                          clk_core skew 0.449 ns (0.481 ns)
workload power                  53.16 mW (49.78 mW)
die, outline, pins, pin order   unchanged
spares                          18 groups of 306 cells, placed before the
                                tree
=============================== =========================================

7.3 Views
---------

The views of the grade are built by ``make g145-layout-views`` (and by
``make signoff``) into ``build/g145/flow/views/``, with the GDS in
``build/g145/flow/final/``, under the names of release 1.0: the abstract,
the Liberty models at the slow and fast corners, the final netlist, the
SPEF of both corners, the SDC of both modes, written from the grade's
constraints, and the pin order. The abstract equals release 1.3's in size
and pins, and the views check held the models to the flat layout at both
corners (run 032). The spare list is ``build/g145/flow/final/kasolite_ras.spares.csv``.

7.4 Open items
--------------

The kit's extra DRC rules, which the sign-off runs leave out, were run
once on a copy of the grade's GDS (same SHA-256, ``073ca3b4...``) from a
copy of the configuration with ``extra_rules = true``:

::

    PASS  drc          3 of 3 items passed, 4308 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
        note: density was not checked

No target is missed, and no list of open items is needed. The items of
section 3 hold for the grade too. The README lists what was not run for
the grade.

8 Release 2.1
=============

8.1 Release
-----------

Release 2.1 is the 145 MHz grade signed off against the PDK's own cell
library, revision 0.1.4, at the three corners, with the function, RTL,
ports, outline, pins, pin order and targets of release 2.0 (Kasolite-RAS
specification, section 12). Release 2.0 passes at 0.1.4 at every corner
and mode (run 035), so release 2.1 is release 2.0's layout signed off
again, with its netlist, placement, clock tree, routing, ports, pins, pin
order and outline frozen, and its views written again at 0.1.4. No ECO
was made, nothing was rebuilt, no released database changed and no
release is listed open.

``make pdk-layout`` builds release 2.0's layout where it is missing and
copies its routed database, DEF, GDS, netlist, spare list and records into
``build/pdk/flow``. ``make pdk-views`` writes the views there. The
sign-off configuration is ``signoff/kasolite_ras_145_pdk.toml``, on the
specification ``signoff/kasolite_ras_145_pdk.limits.toml``. The whole
sign-off run (run 037, with ``--record``, layout and configuration of
commit b0165ec) gave:

::

    PASS  frozen       19 of 19 items passed
    PASS  faults       3 of 3 items passed, 436 s
    SIGNOFF PASS kasolite_ras_145_pdk: 31 passed; not applicable: rebuilt, levels, record

Release 2.1 is commit 29b00a2. The release run of the sign-off command
from that commit (run 038, ``signoff run signoff/kasolite_ras_145_pdk.toml
--release``) gave:

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  faults       3 of 3 items passed, 573 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kasolite_ras_145_pdk: 32 passed; not applicable: rebuilt, levels

``make signoff`` from a clean checkout builds and signs off release 2.1
after the other five, with its own checks and ``make fault-revisions``.
From a clean checkout of 29b00a2 it rebuilt all six DEFs with unchanged
SHA-256 and took 268 minutes, beside the release run, CI and the kit's
extra DRC rules. Releases 1.0, 1.1, 1.3, 2.0 and 2.1 gave SIGNOFF PASS,
every own check and bad case passed, and ``make fault-revisions`` passed.
Release 1.2's fault check crashed when the machine's disk filled, so the
run ended ``signoff: FAIL``. Once space was freed, release 1.2's whole
sign-off ran again in the same checkout and gave SIGNOFF PASS with 31
passed.

8.2 Changes
-----------

The changes against release 2.0 are given in the table below, with
release 2.0 in brackets. The slacks are those of release 2.0's layout
timed by sign-off at both revisions (run 035).

=============================== =========================================
Change                          Release 2.1
=============================== =========================================
cell library of sign-off        PDK's own, 0.1.4 (platform's copy, 0.1.3)
layout                          release 2.0's, DEF ``c9968565...``
views                           written again at 0.1.4 with the LEF's cut
                                resistance (0.1.3, platform's cuts)
setup slack, slow               +0.031 ns (+0.251 ns)
hold slack, slow / fast         +0.383 / +0.083 ns (+0.395 / +0.115 ns)
planted faults                  3, the revision fault added (2)
function, RTL, die, outline,    unchanged
pins, pin order
=============================== =========================================

8.3 Views
---------

The views of release 2.1 are built by ``make pdk-views`` (and by ``make
signoff``) into ``build/pdk/flow/views/``, with the GDS in
``build/pdk/flow/final/``, under the names of release 1.0. The GDS, the
final netlist and the abstract equal release 2.0's. The Liberty models and
the SPEF of both corners are written again at 0.1.4 (integration notes,
section 16). The spare list is ``build/pdk/flow/final/kasolite_ras.spares.csv``.

8.4 Open items
--------------

No target is missed. The items below stay open, and those of section 3
hold for release 2.1 too.

==================================== ==================================================
Item                                 State
==================================== ==================================================
macro lead                           0.0 in the tree's estimate, from a measured bias
                                     that three changes of the estimate did not remove
                                     (floorplan document, section 18.2)
routed hold margin of 0.042 ns       takes effect with the next build from RTL, as
                                     release 2.1 keeps release 2.0's repair (run 036)
kit's extra DRC rules                run once on a copy of release 2.1's GDS
                                     (SHA-256 ``073ca3b4...``, release 2.0's) from a
                                     copy of the configuration with
                                     ``extra_rules = true``: pass, 3 of 3, 3,972 s,
                                     density not checked
clock-tree slew                      over the tree's 150 ps at 466 pins at the slow
                                     corner, worst 0.356 ns; measured since run 040
==================================== ==================================================

9 Release 1.4
=============

9.1 Release
-----------

Release 1.4 is the 133 MHz block of release 1.3 signed off against the
PDK's own cell library, revision 0.1.4, at the three corners, with its
views written again at 0.1.4 from an extraction with the technology LEF's
cut resistance (Kasolite-RAS specification, section 13). Its function,
RTL, netlist, layout, ports, pins, pin order, outline and targets are
release 1.3's. Release 1.3 passes at 0.1.4 at every corner and mode (run
035), so no layout changed.

``make pdk133-layout`` copies release 1.3's DEF, GDS, netlist, spare list
and records into ``build/pdk133/flow`` and reads the DEF into the
databases of the frozen start and of the views. ``make pdk133-views``
writes the views there. The sign-off configuration is
``signoff/kasolite_ras_pdk.toml``, on the specification
``signoff/kasolite_ras_pdk.limits.toml``. The whole sign-off run (run 039,
with ``--record``, layout and configuration of commit 66a0639) gave:

::

    PASS  frozen       19 of 19 items passed, 585 s
    PASS  faults       5 of 5 items passed, 514 s
    SIGNOFF PASS kasolite_ras_pdk: 31 passed; not applicable: rebuilt, levels, record

Release 1.4 is commit ae7e1b6. The release run of the sign-off command
from that commit (run 042, ``signoff run signoff/kasolite_ras_pdk.toml
--release``) gave:

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  faults       5 of 5 items passed, 398 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kasolite_ras_pdk: 32 passed; not applicable: rebuilt, levels

``make signoff`` from a clean checkout builds and signs off release 1.4
after release 1.3, with its own checks and ``make fault-revisions-133``.
From a clean checkout of ae7e1b6 it rebuilt all seven DEFs with unchanged
SHA-256 in 179 minutes, and every level gave SIGNOFF PASS, but the
clock-tree check failed on every release (run 041).

9.2 Changes
-----------

The changes against release 1.3 are given in the table below, with
release 1.3 in brackets.

=============================== =========================================
Change                          Release 1.4
=============================== =========================================
cell library of sign-off        PDK's own, 0.1.4 (platform's copy, 0.1.3)
layout                          release 1.3's, DEF ``41754ddd...``
views                           Liberty and SPEF written again at 0.1.4
                                with the LEF's cut resistance (0.1.4,
                                platform's cuts); SDC with a new
                                ``clk_core`` reference pin
setup slack, slow               +0.327 ns (+0.522 ns)
hold slack, slow / fast         +0.217 / +0.063 ns (+0.243 / +0.073 ns)
planted faults                  5, the moved pin and the revision fault
                                added (3)
function, RTL, die, outline,    unchanged
pins, pin order, GDS, abstract,
netlist
=============================== =========================================

9.3 Views
---------

The views of release 1.4 are built by ``make pdk133-views`` (and by
``make signoff``) into ``build/pdk133/flow/views/``, with the GDS in
``build/pdk133/flow/final/``, under the names of release 1.0. The GDS,
abstract, final netlist and pin order equal release 1.3's byte for byte.
The Liberty models and SPEF of both corners and the SDC are written
again (integration notes, section 17). Release 1.4's views replace
release 1.3's in every chip that integrates the 133 MHz block.

9.4 Open items
--------------

No target of the specification is missed. The items below stay open,
and those of section 6.4 hold for release 1.4 too.

==================================== ==================================================
Item                                 State
==================================== ==================================================
clock-tree slew                      over the tree's 150 ps at 233 of 11,615
                                     ``clk_core`` tree pins and 30 of 255 ``clk_axi``
                                     pins at the slow corner, worst 0.357 ns; the
                                     clock-tree check fails on every released layout
                                     (run 040, ``signoff/pending``)
kit's extra DRC rules                not run on release 1.4, whose GDS equals release
                                     1.3's, on which they passed (run 026)
==================================== ==================================================
