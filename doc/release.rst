.. ------------------------------------------------------------------
.. release.rst
.. Kasolite-RAS release 1.0
.. ------------------------------------------------------------------

============================
Kasolite-RAS release 1.0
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
