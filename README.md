# Kasolite-RAS

Kasolite-RAS is the gray-level stripe rasterizer of one eight-beam group of
a laser mask writer's data path, in IHP SG13G2. It takes fractured
trapezoids on a 128-bit valid/ready link, codes the exact area of each
trapezoid in every pixel of a 512-column segment of the eight-row stripe
as an 8-bit code rounded half up, and plays each segment four times, once
per interleaved pass, as 6-bit intensities for eight beams. Four coverage
units, three rotating segment buffers in six 256x64 SRAM macros and a
seventh macro of per-beam gains are hardened flat.

The design is built as two levels on one outline, with the same ports,
pins and pin order:

- `kasolite_ras_exact`, the block at 133 MHz (`clk_core` 7.52 ns,
  `clk_axi` 15.04 ns), which the statement of work asks for,
- `kasolite_ras_145_exact`, the 145 MHz grade (`clk_core` 6.90 ns,
  `clk_axi` 13.80 ns), with the timing changes of `grade/rtl/`.

Their RTL is release 1.3's (`rtl/` with the patches of `eco/`) with the
exact coverage units of `eco/exact_rtl.patch`; the grade's also takes the
patches of `grade/rtl/`. `make exact-sources g145exact-sources` writes
both copies into the build. The specification, interface, floorplan,
integration notes, verification plan and testbench description are in
`doc/`, and the tools and their versions in `tools/README.rst`.

![kasolite_ras_exact floorplan](doc/kasolite_ras_exact.png)

Neither level is signed off. In the whole sign-off run 049 the 133 MHz
level passes every group of the sign-off command but `equiv`, which leaves
the clone stage's register copies unpaired at its default draw and passes
the same layout at another (a fault of the command, listed with its
evidence), and every own check but the clock-tree check's slew item. The
145 MHz level, which signed off in run 048 on a core 0.9% larger, misses
setup by 0.653 ns, a port buffer, the clock skew limit by 1 ps and its
utilization band on the 133 MHz level's outline. The open items are
listed below and in `signoff/pending`.

## Targets and results

The figures come from run 049 (`runs/049_exact_signoff.rst`): a whole
`make signoff SIGNOFF_OPTIONS=--record` from a clean checkout of commit
82e26bd, which built both levels from RTL, signed each off and ran the own
checks on the same layouts (133 MHz DEF `fbe17f1d...`, 145 MHz DEF
`f4fa5616...`). Timing is sign-off's on the extracted layout, with
propagated clocks, 5% derates and the specification's uncertainties
(setup 0.23 ns, hold 0.05 ns), in modes `func` and `shift` at the slow,
typical and fast corners. Each target is given in the table below.

| Target | Limit | `kasolite_ras_exact`, 133 MHz | `kasolite_ras_145_exact`, 145 MHz | Source |
|---|---|---|---|---|
| Pixel code | exact area of the pixel, rounded half up, bit-exact against the model | 18,479 pixels of 2,436 trapezoids exact; unit testbench 235,750 pixels; bench 16 of 16 against the model | the same 18,479 pixels exact; bench 16 of 16 | `make coverage-exact coverage-unit`, sign-off bench |
| Sign-off | SIGNOFF PASS | **SIGNOFF FAIL**, 28 groups passed, failed `equiv` (a fault of the command, see below) | **SIGNOFF FAIL**, 28 groups passed, failed `slack` and `electrical` | `make signoff` |
| Equivalence | final netlist equal to the synthesized netlist and the RTL | sign-off `equiv`: 13 copies unpaired at the default draw (**open**); own check of the final netlist against the RTL: equivalent; sign-off `rtl`: pass | sign-off `equiv`: 14,355 of 14,355 registers proved, 88 copies paired; `rtl`: pass | sign-off equiv, rtl; `make exact-equiv-final` |
| Core clock | 7.52 ns (133 MHz) or 6.90 ns (145 MHz) at slow, 1.08 V, 125 C | setup slack +0.135 ns slow, +2.794 typ, +3.226 fast; shift +23.709 ns | **missed**: setup slack -0.653 ns slow, 157 of 29,735 endpoints (TNS -35.91 ns), in the dividers of the coverage units; +2.093 typ, +2.697 fast; shift +24.414 ns | sign-off slack |
| AXI clock | `clk_core` divided by two | timed with `clk_core`; met within the figures above | timed with `clk_core`; met | sign-off slack |
| Hold | 0 ns with 0.05 ns uncertainty, slow and fast corners | +0.187 ns slow, +0.137 typ, +0.087 fast | +0.282 ns slow, +0.176 typ, +0.071 fast | sign-off slack |
| Port budgets | link 3.0, strobe 3.4, beam 3.8, AXI 6.8 ns (145 MHz: 2.76, 3.12, 3.49, 6.24 ns) | met in both modes at every corner; port registers within 0.155 ns of the mean arrival | met; port registers within 0.156 ns of the mean arrival; **missed**: sign-off's electrical check finds `axi_awaddr[7]` at logic with no port buffer | sign-off sdc, clocks |
| Clock insertion delay | at most 2.7 ns, both clocks | clk_core latest 2.304 ns (mean 2.127), clk_axi 2.174 ns (slow) | clk_core latest 2.490 ns (mean 2.081), clk_axi 1.957 ns (slow) | clock-tree check |
| Clock skew | at most 0.6 ns | clk_core 0.533 ns over every sink, macros included, clk_axi 0.101 ns (slow) | **missed**: clk_core 0.601 ns (slow), clk_axi 0.055 ns | clock-tree check |
| Clock slew | as the tree is built, 150 ps at every tree pin at the slow corner | **missed**: 29 clk_core tree pins over 150 ps, worst 0.285 ns at `clkbuf_4_0__f_clk_core/A`; clk_axi worst 0.166 ns; register pins 70 ps at the typical corner (sign-off) | **missed**: 47 clk_core tree pins over 150 ps, worst 0.330 ns at `clkbuf_3_4_0__000499_/A` | clock-tree check, sign-off clocks |
| Modes, scan | functional and scan shift, full scan | both modes signed off; 14,322 scan flops in 8 chains (7 on clk_core, 1 on clk_axi), every chain shifts in the final netlist | both modes signed off; 14,350 scan flops in 8 chains, every chain shifts in the final netlist | `make exact-scan-shift CHECK_STAGE=final` |
| Outline | rectangle 3:2, long side east-west, 53% within half a point | die 2,843.52 x 1,908.90 um, core 2,823.36 x 1,886.22 um; 52.59% routed (133,738 cells, 2,148,195 um2) | same outline; **missed**: 53.71% routed (141,138 cells, 2,207,927 um2) | floorplan check, sign-off |
| Pin edges | link, clocks and strobe west; beam east; AXI north | held | held; ports, pins, pin order and outline equal to the 133 MHz level's | floorplan check, sign-off frozen |
| Layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1 | 0 nets above Metal5, 0 router violations; DRC and LVS clean | 0 nets above Metal5, 0 router violations; DRC and LVS clean | sign-off routing, drc, lvs |
| Static IR drop | 3% per rail | 0.076% VDD, 0.075% VSS at 104.7 mW of workload power | 0.075% VDD, 0.118% VSS at 114.7 mW | sign-off ir, power |
| Render time | a segment within its 2,048 play-out cycles | 1,645 cycles | 1,645 cycles | bench, sign-off goals |
| Beam-word latency | one value, at most 10 cycles | 9 cycles in every pass, spread 0 | 9 cycles in every pass, spread 0 | bench, sign-off goals |
| Size | about 30,000 cells (estimate); sign-off holds 1.5 times the planned 80,000 | 116,641 cells synthesized, 114,912 counted (buffers and ties aside) | 121,326 synthesized, 119,541 counted | sign-off size |
| Cloned registers | run record with worst slack before and after cloning | 13 registers cloned (`runs/049_clone_record_exact.rst`) | 88 registers cloned (`runs/049_clone_record_145_exact.rst`) | clone stage, `make clone-record` |
| Hand-off views | GDS, netlist, constraints, timing models at both corners, pin order | written; views check passes | written; views check passes, abstract equal in size and pins to the 133 MHz level's | `make exact-views-check` |

## Open items

The items below stand in `signoff/pending` with their figures.

- `kasolite_ras_exact:equiv`: sign-off's `equiv` group pairs the clone
  stage's register copies with their sources at some draws of its sampled
  points and not at others. On run 049's 133 MHz layout it failed at the
  default draw (13 copies without partner, 284 registers unproved) and at
  `--seed 2`, and passed at `--seed 3`; run 048's layout failed at the
  default draw and passed at `--seed 2`. The row's reason starts with
  `tool:`. The own equivalence check of the final netlist against the RTL
  (`make exact-equiv-final`, with its bad case) stands in, and sign-off's
  `rtl` group passes on the same netlist.
- `clock_tree_slew`: the clock-tree check's slew item fails on both levels
  (above). The clk_axi root (0.690 ns in run 048) is mended. The upper
  clk_core nets span the core, and the fixes that would sharpen them
  further (repeaters, copies of their drivers, a shorter distance between
  the tree builder's cells) each made the latest register 0.2 to 1.0 ns
  later at the tree stage (run 049, section 1).
- `kasolite_ras_145_exact:slack`: the 145 MHz level misses setup by
  0.653 ns at the slow corner. Its placement on the shared outline came
  out 0.851 ns short with ideal clocks, in the first stage of the
  coverage units' dividers, where run 048's placement on a core 0.9%
  larger had +0.222 ns with the same netlist; the repairs at the tree,
  global route and routed stages did not close it.
- `kasolite_ras_145_exact:electrical`: the setup repair of the
  detailed-placement stage took out the buffer of `axi_awaddr[7]`, so the
  port meets logic directly.
- `floorplan_145exact_utilization`: the 145 MHz level routes at 53.71% on
  the 133 MHz level's outline, outside 53% within half a point.
- `clock_tree_skew_145exact`: the 145 MHz level's clk_core skew is 0.601
  ns at the slow corner, against 0.6 ns; the double-width rule on its
  upper nets took it from 0.412 ns (run 048).

## Earlier releases

Releases 1.0 to 2.1 (`doc/release.rst`) compute the pixel codes by the
formula of specification section 14, which is up to 3 codes off the
exact area. Their RTL (`rtl/`, locked), testbench (`tb/`, locked),
patches (`eco/`, `grade/`), ECO, spare and metal stages (`flow/`),
sign-off configurations (`signoff/`) and records (`runs/`) stay in the
tree, outside `make signoff` and CI, and their targets (`build-1.0` to
`build-2.1`, `signoff-1.0` to `signoff-2.1`) are kept. `make signoff` at
commit db9af8a builds and signs them off beside the two levels. The last
whole run of the seven releases, from a clean checkout of 0979727 (run
044), rebuilt every released DEF with its released SHA-256 and gave
SIGNOFF PASS for each, with the clock-tree check's slew item failing on
every release (worst 0.357 ns, run 040).

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan, integration, verification, testbench, design review, release notes |
| `rtl/`, `tb/` | RTL and self-checking testbench of release 1.0 (locked), one module per file, top `kasolite_ras` |
| `eco/` | patches of the RTL, model, vectors and testbench: releases 1.1 and 1.3, and the exact pixel codes |
| `grade/` | timing patches of the 145 MHz grade's RTL |
| `designs/` | design descriptions of each patched copy for sign-off |
| `model/` | reference model, vector generator and its self-test |
| `tests/` | generated vectors (`tests/cases/`), planted faults (`tests/faults/`) and unit testbenches |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | layout stages and their settings, views, pictures and records |
| `checks/` | the project's own checks (floorplan, scan shift, four-state, clock tree, views, spares, pixel codes) |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool commands, synthesis script and versions (`tools/README.rst`) |

## Building and testing

The project needs the machine's `signoff` command, which is its
sign-off; the synthesis, layout, simulation and equivalence tools named
in `tools/README.rst`; OpenROAD and KLayout for the own checks, pictures
and the GDS merge; the IHP SG13G2 kit in `$PDK_ROOT`; `patch`; and Python
3 with pytest.

The test command is:

    make ci

It runs, for each level, sign-off's lock, design, bench, coverage and
mutants groups, and synthesis and the flow through detailed placement
with the floorplan check, the equivalence check of the placed netlist
against the RTL, the early sign-off on the placed DEF, and the
scan-shift and four-state simulations of the placed netlist, each beside
its planted-fault counterpart. It also runs the levels' model self-test
and vector check, `make coverage-exact` and the coverage unit testbench
with its bad copy (`doc/verification.rst` section 10.6). On a clean clone of commit ece67c2, with the machine otherwise quiet, it took 29 minutes (38 minutes for 96575e8 beside a sign-off run), over the aim of 20 minutes, because each level's synthesis at the highest effort takes 10 to 18 minutes before its flow can start.

`make signoff` builds both levels from RTL to GDS with the hand-off views
(LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC of both
modes and pin order, in `build/exact/flow/views/` and
`build/g145exact/flow/views/`), the pictures and the clone records, signs
each level off, and runs its own checks on the final layout and netlist,
each beside the planted fault that it must refuse: floorplan, clock tree,
views, spare groups, the equivalence of the final netlist, scan shift and
four-state. Beside them `make coverage-exact coverage-unit
coverage-unit-bad` must pass and `make coverage-exact-released` must
fail. The target fails if any sign-off or own check fails, and names the
level. It stops at its start when the build folder's disk has less free
space than `SIGNOFF_DISK_GB` (35 GB). `SIGNOFF_OPTIONS=--record` writes
each run's figures to `runs/signoff.csv`. Run 049 took 185 minutes and 19 GB of disk.

`make build-exact build-145exact` builds the two layouts alone, and
`make exact-TARGET` or `g145exact-TARGET` runs any flow target in a level's
folder (`exact-place`, `g145exact-clock-check` and so on).

## Not run or not checked

- The kit's extra DRC rules and the density rules were not run on either
  layout (`extra_rules = false` above 10,000 cells); the SRAM macros are
  black boxes to DRC and LVS.
- Sign-off's `lock` group was not applicable in run 049, which ran in a
  clean checkout outside the folder that holds the locked files; CI runs
  it in the project's own checkout.
- The equivalence of the 133 MHz level's final netlist rests on the own
  check of that netlist against the RTL and on sign-off's `rtl` group,
  because sign-off's `equiv` pairs its cloned registers only at some
  draws (open items).
- The 145 MHz level was laid out once on this outline. Its placement came
  out 0.851 ns short of the clock with ideal clocks, where run 048's, on a
  core 0.9% larger, had +0.222 ns, and no repair after it closed the gap
  (run 049, section 4). No second layout was made.
- The pixel-code check holds 2,436 trapezoids in 18 segments; the unit
  testbench of the coverage unit was run at seeds 1 to 4.
- The views' models are written for mode `func` at the slow and fast
  corners; no model is written at the typical corner.
