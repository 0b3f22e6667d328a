# Kasolite-RAS

Kasolite-RAS is the gray-level stripe rasterizer of one eight-beam group of
a laser mask writer's data path, in IHP SG13G2 at 133 MHz. It takes
fractured trapezoids on a 128-bit valid/ready link, computes the exact area
of each trapezoid in every pixel of a 512-column segment of the eight-row
stripe, and plays each segment four times, once per interleaved pass, as
6-bit intensities for eight beams. Four coverage units, three rotating
segment buffers in six 256x64 SRAM macros and a seventh macro of per-beam
gains are hardened flat as the level `kasolite_ras`.

![kasolite_ras floorplan](doc/kasolite_ras.png)

The sign-off command gives **SIGNOFF PASS** on the final routed layout
(run 014, layout of commit fffb657, RTL frozen at e12f9c0), and the
project's own checks pass on the same layout and its final netlist. Every
target below is met, and `signoff/pending` is empty. Release 1.0 is
commit 5403db0, whose release run gave SIGNOFF PASS (`doc/release.rst`,
`runs/018_release.rst`).

## Targets and results

Figures come from the whole sign-off run 014 (`runs/014_final.rst`) and
the own checks on the same layout, unless the row names another run.
Timing is sign-off's, on the extracted layout with propagated clocks, 5%
derates and 0.23 ns of setup uncertainty, in modes `func` and `shift`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock | 7.52 ns at slow, 1.08 V, 125 C | setup slack +0.521 ns | sign-off slack |
| Hold, slow and fast corners | 0 ns with 0.05 ns uncertainty | +0.272 ns slow, +0.080 ns fast | sign-off slack |
| Clock insertion delay | at most 2.7 ns, both clocks | clk_core mean 1.761, latest 2.028 ns; clk_axi mean 1.719, latest 1.754 ns (slow) | `make clock-check` |
| Clock skew | at most 0.6 ns | 0.483 ns over every sink, macros included (slow); sign-off 0.402 ns | `make clock-check`, sign-off clocks |
| Port budgets | link 3.0, strobe 3.4, beam 3.8, AXI 6.8 ns | met; port registers within 0.108 ns of the mean arrival | sign-off sdc, clocks |
| Render time of a segment | at most 2,048 cycles | 1,648 cycles (workload, 10 segments) | bench run workload |
| Beam-word latency | at most 10 cycles, one value | 9 cycles in all 324 passes of the twelve runs, both directions | bench, `doc/verification.rst` section 3 |
| Outline | 3:2, long side east-west, 53% | 2,152.80 x 1,436.40 um core, 53.19% routed; die 3,170,522 um2 (goal at most 3,250,000) | `make floorplan-check-final`, sign-off goals |
| Pin edges | link, clocks, strobe west; beam east; AXI north | held | `make floorplan-check-final` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met, 0 router violations, DRC (with the kit's extra rules, run 017) and LVS clean | sign-off routing, drc, lvs |
| Static IR drop | 3% per rail | 0.072% at 49.6 mW of workload power | sign-off ir |
| Size | about 30,000 cells (estimate) | 41,688 cells synthesized at four coverage units; the planned size is corrected (specification, section 1.2) | sign-off size |
| Scan | full scan, eight chains | 8,359 flops in 7 + 1 chains, every chain shifts in the final netlist | `make scan-shift CHECK_STAGE=final` |
| Cloned registers | record with slack before and after | margin 0.60 ns derived; no register within it, none cloned | `runs/015_clone_record.rst` |

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan, integration, verification, testbench, design review, release |
| `rtl/` | SystemVerilog, one module per file, top `kasolite_ras` |
| `model/` | reference model, vector generator and its self-test |
| `tb/` | self-checking top-level testbench (twelve runs) and its SRAM model |
| `tests/` | generated vectors (`tests/cases/`), planted faults (`tests/faults/`) and unit testbenches |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | layout stages from floorplan to the routed repair, views, pictures and records |
| `checks/` | the project's own checks (floorplan, scan shift, four-state, clock tree, views) |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool commands, synthesis script and versions (see `tools/README.rst`) |

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off,
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for the checks, pictures and the
GDS merge, the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with pytest.

The test command is:

    make ci

It runs the model's self-test and the vector check, the sign-off groups
lock, design, bench, coverage and mutants, synthesis and the flow through
detailed placement, the floorplan check, the equivalence check of the
placed netlist against the RTL, the early sign-off on the placed DEF, and
the scan-shift and four-state simulations, each with its planted-fault
counterpart.

`make signoff` rebuilds every stage to GDS, the routed repair, the
hand-off views (`make views`: LEF, Liberty at the slow and fast corners,
netlist, SPEF, SDC of both modes and pin order, in `build/flow/views/`),
the pictures and the clone record, runs the whole sign-off, and then the
project's own checks on the final layout and netlist, each beside the
planted fault that it must refuse. Its failures are the next work.

## Not run or not checked

- The density rules were not run; the block holds no fill, and density
  is left to the chip's fill. The SRAM macros are black boxes to DRC and
  LVS.
- The equivalence of the final netlist with the RTL rests for 467 of
  27,139 compare points on 20,000 random cycles, as sign-off's rtl check
  notes.
- The views' models are written for mode `func` at the slow and fast
  corners; the test inputs' long port nets make the models 34 ps
  optimistic in hold on `dft_si` when driven by `sg13g2_buf_4` (run 006),
  which the integration notes give as a margin.
- Timing in shift mode is left to static timing; the scan-shift
  simulation runs without delays.
