.. ------------------------------------------------------------------
.. 013_third_outline.rst
.. Third outline, first whole sign-off run of the closure
.. ------------------------------------------------------------------

=====================================================
Run 013: third outline and a whole sign-off run
=====================================================

The outline was derived from the routed area of run 012e (core
2,152.80 x 1,436.40 um, die 2,172.96 x 1,459.08 um) and the flow was run
from synthesis to GDS. The routed utilization came to 53.19%. The routed
repair stage found setup at -0.313 ns and added 30 cells.

A whole sign-off run (``signoff run signoff/kasolite_ras.toml --record``)
then failed on two checks:

::

    FAIL  routing      5 of 6 items passed, 414 s
        fail rules/Metal_Spacing/Metal1: 1 in .../routing/violations.txt:
             u_accumulator.g_macro[0].port_din_q[5] at 1014.423 254.935 um
    FAIL  faults       3 of 5 items passed, 173 s
        fail forward_store_short: no item of bench went from pass to fail
        fail read_held_behind_write: no item of bench went from pass to fail

The routing fault is a notch between the router's own patches at the Q
pin of that flop, which the router's check does not report. The repair
stage was first changed to lock every cell that it does not change
during legalization and to route again only the nets whose pins changed,
but the notch stood, because that net was not among them. The net is now
named in ``eco(reroute_nets)``, and routed again the notch is gone (run
014).

The two faults need test cases that make their schedules, which the bench
lacked (testbench, section 9). All other checks passed: setup +0.511 ns
and hold +0.080 ns over both modes and corners, power 49.6 mW, IR drop,
DRC, LVS, equivalence, gate-level simulation and mutants.
