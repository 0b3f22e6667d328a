.. ------------------------------------------------------------------
.. 007_scan_by_gate.rst
.. Hold buffers by class, scan chains stitched by clock gate
.. ------------------------------------------------------------------

=====================================================
Run 007: hold buffers by class, scan by clock gate
=====================================================

The routed layout of run 006 held 3,907 hold buffers (39,774 um2), and
the fast-corner hold slack was +0.004 ns. Each hold buffer was traced to
the pins that it finally reaches through other hold buffers and sorted by
class, with the result in the table below.

==================================== ======= ==========
Class (pins reached)                 Cells   Area (um2)
==================================== ======= ==========
scan links (SCD), alone or with a D  2,319   22,279
register data and logic              1,086   11,280
macro pins (A_DIN, A_BM, A_ADDR...)  493     6,149
ports                                9       65
==================================== ======= ==========

The scan links were then split by whether both flops of a link sit below
the same clock gate. Of 4,485 links within a gate, 14 had hold buffers. Of
3,827 links between gates, 2,025 had them (2,298 cells). The clock
arrivals of such pairs differ by only 0.05 ns or less at the fast corner,
so skew is not the cause. A link between two gates shares only the upper
tree, and the 5% derates on the rest of both clock paths leave a direct
Q-to-SCD link short of hold.

The scan stitch was changed to visit the flops gate by gate (62 groups on
``clk_core``), in bands within each group. Run 007 also took the first
outline derived from the routed area of run 006 (2,177.76 x 1,451.52 um)
and made the rest of the flow as before.

========================= ============ ============
Figure                    Run 006      Run 007
========================= ============ ============
hold buffers, scan links  2,319        18
hold buffers, in all      3,907        1,941
hold buffer area          39,774 um2   21,940 um2
routed cell area          1,022,932    1,004,691
setup (flow, slow)        +0.432 ns    +0.565 ns
hold (flow, fast)         +0.030 ns    +0.004 ns
utilization               55.30%       52.42%
========================= ============ ============

Two faults remained. The utilization fell below the half-point band,
because the outline had been derived before the scan fix took 18,000 um2
of buffers out. The worst hold path ran from ``dft_si[2]`` straight into
the first flop of chain 2: repair had removed the input buffer of five
chains, and no hold buffer is added on a net that a port drives. The scan
port buffers are now kept through repair (run 008 on).
