# Kasolite-RAS

Kasolite-RAS is the gray-level stripe rasterizer of one eight-beam group of
a laser mask writer's data path, in IHP SG13G2 at 133 MHz. It takes
fractured trapezoids on a 128-bit valid/ready link, computes the area of
each trapezoid in every pixel of a 512-column segment of the eight-row
stripe as an 8-bit code, and plays each segment four times, once per interleaved pass, as
6-bit intensities for eight beams. Four coverage units, three rotating
segment buffers in six 256x64 SRAM macros and a seventh macro of per-beam
gains are hardened flat as the level `kasolite_ras`.

![kasolite_ras floorplan](doc/kasolite_ras.png)

Release 1.1 adds per-beam blanking, the register `BEAM_BLANK`, as a
functional ECO on the routed database of release 1.0. The locked RTL and
testbench of release 1.0 stay as they are. Release 1.1 is their copy with
the patches of `eco/` applied (`make eco-sources`), and the ECO stages
change the release 1.0 database (`make eco-route`, run 019).
Release 1.2 adds 18 groups of spare cells to the routed database of
release 1.1 (`make spares`, run 022), so that a later fix can be made in
the metal layers alone. Its function, pins and outline are those of
release 1.1.
Release 1.3 resets `BEAM_BLANK` to 0xFF, so that every beam stays dark
after an AXI reset until software clears its bits, by a change in the
metal and via layers of release 1.2 alone (`make metal-eco`, run 025).
Software must write `BEAM_BLANK` after every AXI reset before it exposes.
Release 2.0 is the 145 MHz grade: `clk_core` at 6.90 ns and `clk_axi` at
13.80 ns with the function, ports, outline and pins of release 1.3, built
again from RTL (`make g145-gds g145-layout-views`, run 032). Its RTL is the
release 1.3 copy with the timing patches of `grade/rtl/`, which `make
g145-sources` applies in `build/g145/src/`.

![kasolite_ras 145 MHz grade floorplan](doc/kasolite_ras_145.png)

Release 2.1 is the 145 MHz grade signed off against the PDK's own cell
Liberty (revision 0.1.4) at all three corners, where releases 1.0 to 2.0
were signed off against the flow platform's copy (revision 0.1.3). Timed
by sign-off at 0.1.4, every released layout passes (run 035), so release
2.1 is release 2.0's layout signed off again, with its netlist,
placement, clock tree, routing, ports, pins, pin order and outline frozen
and its views written again at 0.1.4 (`make pdk-layout pdk-views`, in
`build/pdk/`).

Release 1.4 is the 133 MHz block of release 1.3 signed off against the
PDK's own cell Liberty (revision 0.1.4) at all three corners, with its
layout, netlist, GDS, abstract and pin order release 1.3's and its timing
models and SPEF written again at 0.1.4 from an extraction with the
technology LEF's cut resistance (`make pdk133-layout pdk133-views`, in
`build/pdk133/`). Its views replace release 1.3's in every chip that
integrates the 133 MHz block (`doc/integration.rst` section 17).

The levels `kasolite_ras_exact` (133 MHz) and `kasolite_ras_145_exact`
(145 MHz) code every pixel as the exact area of the trapezoid inside it,
rounded half up, as the statement of work asks (specification sections 3
and 15). Their RTL is release 1.3's with `eco/exact_rtl.patch`, and the
145 MHz level's also takes the grade's patches (`make exact-sources
g145exact-sources`); the model, vectors and testbench follow by
`eco/exact_model.patch`, `eco/exact_vectors.patch` and
`eco/exact_bench.patch`. Both are laid out from RTL (`make build-exact
build-145exact`, in `build/exact/` and `build/g145exact/`) on one outline,
which the 133 MHz level's routed area sets, and signed off against the
PDK's own cell Liberty (revision 0.1.4) with the limits of
`signoff/kasolite_ras_exact.limits.toml` and
`signoff/kasolite_ras_145_exact.limits.toml`. Their results are given
under "Levels with exact pixel codes" below.

The sign-off command gives **SIGNOFF PASS** on every released layout:
release 1.0 (run 014, layout of commit fffb657, RTL frozen at e12f9c0;
release commit 5403db0, run 018), release 1.1 (run 020, whose layout every
commit since 8f5862a rebuilds; release commit 5c3dbf5, run 021) and
release 1.2 (run 022, whose layout every commit since 76b9dfc rebuilds;
release commit ca36f79, run 023) and release 1.3 (run 025, whose layout
every commit since b06d4bc rebuilds; release commit 1f5364e, run 026),
and on the 145 MHz grade, release 2.0 (run 032, layout of commit
1dabd67; release commit f74a8b1, release run 034 SIGNOFF PASS with 32
passed) and release 2.1 at revision 0.1.4 of the cell library (run 037,
release 2.0's layout; release commit 29b00a2, release run 038 SIGNOFF PASS
with 32 passed) and release 1.4 at revision 0.1.4 (run 039, release 1.3's
layout; release commit ae7e1b6, release run 042 SIGNOFF PASS with 32 passed).
Every target of the specification below is met by these releases but
the pixel code. Releases 1.0 to 2.1 do not code the exact area of the
pixel rounded half up that the statement of work asks for: they compute
the formula of specification section 14, which is up to 3 codes off, and
over random trapezoids within the decoder contract 8.9% of the pixels are
one code off and 0.4% two (run 043). Their layouts are frozen, so the
levels with exact pixel codes are the mend, and `make
coverage-exact-released` fails on the model and the RTL of releases 1.0,
1.3 and 2.0 as a listed miss, which `make signoff` requires to fail. The
project's own checks pass on the seven layouts and their final netlists
but one: since run 040 the clock-tree check also reads the slew at every
pin of both trees, and on every released layout it finds pins over the
150 ps that the tree is built to at the slow corner (worst 0.357 ns, on
the branches below the clock gates and at four macro clock pins). The
specification sets no limit on clock slew and sign-off's clock item
passes, but the check fails, so the miss stands in `signoff/pending`
(`clock_tree_slew`) and `make signoff` fails on it. The other open items of the flow are listed under "Not run or not
checked". The releases are described in `doc/release.rst`.

## Targets and results

Figures come from the whole sign-off runs 014 (`runs/014_final.rst`),
020 (`runs/020_eco_signoff.rst`), 022 (`runs/022_spares.rst`) and 025
(`runs/025_metal_eco.rst`) and the own checks on the same layouts,
unless the row names another run. Timing is sign-off's, on the extracted
layout with propagated clocks, 5% derates and 0.23 ns of setup
uncertainty, in modes `func` and `shift`.

| Target | Limit | Release 1.0 (run 014, commit 5403db0) | Release 1.1 (run 020, commit 5c3dbf5) | Release 1.2 (run 022, commit ca36f79) | Release 1.3 (run 025, commit 1f5364e) | Source |
|---|---|---|---|---|---|---|
| Core clock | 7.52 ns at slow, 1.08 V, 125 C | setup slack +0.521 ns | setup slack +0.522 ns | +0.522 ns | +0.522 ns | sign-off slack |
| Hold, slow and fast corners | 0 ns with 0.05 ns uncertainty | +0.272 ns slow, +0.080 ns fast | +0.246 ns slow, +0.073 ns fast | +0.246 ns slow, +0.073 ns fast | +0.243 ns slow, +0.073 ns fast | sign-off slack |
| Clock insertion delay | at most 2.7 ns, both clocks | clk_core mean 1.761, latest 2.028 ns; clk_axi mean 1.719, latest 1.754 ns (slow) | clk_core mean 1.762, latest 2.027 ns; clk_axi mean 1.741, latest 1.775 ns (slow) | unchanged: clk_core mean 1.762, latest 2.027 ns; clk_axi mean 1.741, latest 1.775 ns (slow) | unchanged: clk_core mean 1.762, latest 2.027 ns; clk_axi mean 1.741, latest 1.774 ns (slow) | `make clock-check` |
| Clock skew | at most 0.6 ns | 0.483 ns over every sink, macros included (slow); sign-off 0.402 ns | 0.481 ns (slow); clk_axi 0.112 ns | 0.481 ns (slow); clk_axi 0.112 ns | 0.481 ns (slow); clk_axi 0.112 ns | `make clock-check`, sign-off clocks |
| Port budgets | link 3.0, strobe 3.4, beam 3.8, AXI 6.8 ns | met; port registers within 0.108 ns of the mean arrival | met; within 0.110 ns; AXI input setup 4.044 ns (slow) | met, as release 1.1; within 0.110 ns | met, as release 1.2; within 0.110 ns | sign-off sdc, clocks; `doc/integration.rst` section 12 |
| Render time of a segment | at most 2,048 cycles | 1,648 cycles (workload, 10 segments) | 1,648 cycles | 1,648 cycles | 1,648 cycles | bench run workload |
| Beam-word latency | at most 10 cycles, one value | 9 cycles in all 324 passes of the twelve runs, both directions | 9 cycles in all 568 passes, masks set, every order of the four passes in both directions | 9 cycles, bench of release 1.1 | 9 cycles in all 600 passes, also with every beam blanked from reset | bench, `doc/testbench.rst` sections 10 and 11 |
| Pixel code | exact area of the pixel, rounded half up (statement of work, Function) | **missed**: the formula of specification section 14, up to 3 codes off; 8.9% of random pixels within the decoder contract one code off, 0.4% two (run 043) | missed, as release 1.0 | missed, as release 1.0 | missed, as release 1.0 | `make coverage-exact-released` |
| Outline | 3:2, long side east-west, 53% | 2,152.80 x 1,436.40 um core, 53.19% routed; die 3,170,522 um2 (goal at most 3,250,000) | same outline, 53.32% routed | same outline, 53.47% routed with 18 spare groups | same outline, 53.47% routed | `make floorplan-check-final`, sign-off goals |
| Pin edges | link, clocks, strobe west; beam east; AXI north | held | unchanged (frozen ports, pins, pin order) | unchanged (frozen ports, pins, pin order) | unchanged (frozen ports, pins, pin order) | `make floorplan-check-final`, sign-off frozen |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met, 0 router violations, DRC (with the kit's extra rules, run 017) and LVS clean | met, 0 router violations, DRC and LVS clean | met, 0 router violations, DRC (with the kit's extra rules) and LVS clean | met, new wires on Metal1 to Metal3 only, 0 router violations, DRC (with the kit's extra rules) and LVS clean | sign-off routing, drc, lvs |
| Static IR drop | 3% per rail | 0.072% at 49.6 mW of workload power | 0.072% at 49.8 mW | 0.072% at 49.8 mW | 0.072% at 49.8 mW | sign-off ir |
| Size | about 30,000 cells (estimate) | 41,688 cells synthesized at four coverage units; the planned size is corrected (specification, section 1.2) | 41,740 cells | 41,740 cells, 306 spare cells added | 41,783 cells synthesized; no cell added | sign-off size |
| Scan | full scan, eight chains | 8,359 flops in 7 + 1 chains, every chain shifts in the final netlist | 8,387 flops, chains of 1,170 to 1,185 and 179, every chain shifts | 8,387 flops, chains unchanged; 36 spare flops on no chain | 8,387 flops, chains unchanged | `make scan-shift CHECK_STAGE=final` |
| Cloned registers | record with slack before and after | margin 0.60 ns derived; no register within it, none cloned | no clone stage in the ECO | no clone stage | no clone stage | `runs/015_clone_record.rst` |

The ECO of release 1.1 has its own goals, bounded from its trial run with
the margins given in `signoff/kasolite_ras_eco.toml`, and a frozen table
that keeps ports, pins, pin order, outline, placement and clock tree of
release 1.0. Its results are given in the table below (run 020).

| Figure | Goal | Result |
|---|---|---|
| cells added | at most 460 | 367 (257 patch cells with 28 flops, 6 leaf buffers, 104 repair cells) |
| cells removed | at most 152 | 138 dead gates |
| cells moved | 0 | 0 |
| cells resized in place | - | 17 |
| nets routed again | at most 1,185 | 948 |
| frozen ports, pins, pin order, outline, placement, clock tree | no change but the listed exceptions | 0 other changes |

Release 1.2 adds 18 groups of spare cells on the routed database of
release 1.1 (`doc/floorplan.rst` section 16, `doc/integration.rst`
section 13). Its goals and frozen table are in
`signoff/kasolite_ras_spares.toml`, and its results in the table below
(run 022).

| Figure | Goal | Result |
|---|---|---|
| cells added | at most 336 | 306 spare cells, no repair cell |
| cells removed | 0 | 0 |
| cells moved | 0 | 0 |
| nets routed again | at most 241 | 193 (72 tie nets, 121 neighbours) |
| frozen ports, netlist, pins, pin order, outline, placement, clock tree | no change but `spare_*` | 0 other changes |
| spare groups | at least 16, every cell within 40 um of its grid point | 18, farthest cell 30.0 um (`make spare-check`) |

Release 1.3 changes only the metal and via layers of release 1.2
(`doc/integration.rst` section 14). Its goals and frozen table are in
`signoff/kasolite_ras_metal_eco.toml`, and its results in the table below
(run 025).

| Figure | Goal | Result |
|---|---|---|
| cells added, removed, moved, resized | 0 each | 0 each |
| nets routed again | at most 32, the changed nets | 32 (8 new), on Metal1 to Metal3 |
| frozen ports, pins, pin order, outline, base layers, placement, clock tree | no change, no exception | 0 changes |
| frozen layers TopMetal1, TopVia1 | no change | 0 changes |
| masks changed (XOR against release 1.2) | none below Metal1 | Metal1 to Metal5 and Via1 to Via4; no base layer (`make mask-check`) |
| spares used | from the nearest groups where a bit needs one | none: every bit took the form without a spare |

The 145 MHz grade has targets of its own, which `signoff/kasolite_ras_145.limits.toml`
holds. Its results are given in the table below, from the whole sign-off
run 032 (`runs/032_grade_signoff.rst`) and the own checks on the same
layout, layout of commit 1dabd67 (final DEF SHA-256 `c9968565...`).

| Target | Limit | Release 2.0 (run 032) | Source |
|---|---|---|---|
| Core clock | 6.90 ns at slow, 1.08 V, 125 C | setup slack +0.251 ns; typ +2.500, fast +2.770 ns; shift +23.730 ns | sign-off slack |
| AXI clock | 13.80 ns, divided by two | met, clk_axi paths +7.9 ns or more in the what-if; crossings timed single-cycle at 6.90 ns | sign-off slack |
| Hold | 0 ns with 0.05 ns uncertainty | +0.395 ns slow, +0.231 ns typ, +0.115 ns fast | sign-off slack |
| Clock insertion delay | at most 2.7 ns | clk_core mean 1.848, latest 2.154 ns; clk_axi mean 1.906, latest 1.924 ns (slow) | `make g145-clock-check` |
| Clock skew | at most 0.6 ns | 0.449 ns over every sink, macros included (slow); sign-off 0.449 ns | `make g145-clock-check`, sign-off clocks |
| Port budgets | link 2.76, strobe 3.12, beam 3.49, AXI 6.24, others 2.76 ns | met; port registers within 0.117 ns of the mean arrival | sign-off sdc, clocks |
| Render time of a segment | at most 2,048 cycles | 1,648 cycles | bench run workload |
| Beam-word latency | exactly 9 cycles, spread 0 | 9 cycles in every pass, spread 0 | bench, sign-off goals |
| Outline | release 1.3's where the area fits; 53% within half a point; die at most 3,250,000 um2 | release 1.3's outline and pins; 53.31% routed; die 3,170,522 um2 | `make g145-floorplan-check-final`, sign-off goals and frozen |
| Pins, pin order, layers | identical to release 1.3 | 0 changes (frozen); abstract equal to release 1.3's | sign-off frozen, `make g145-views-check` |
| Static IR drop | 3% per rail | 0.083% at 53.16 mW of workload power | sign-off ir |
| Size | about 30,000 cells (estimate) | 41,825 cells synthesized | sign-off size |
| Spare groups | at least 16 | 18 groups, 306 cells, farthest 30.0 um | `make g145-spare-check` |
| Layers, DRC, LVS | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met, 0 router violations; DRC with the kit's extra rules (4,308 s) and LVS clean | sign-off routing, drc, lvs |
| Scan | eight chains | 8,337 flops, every chain shifts in the final netlist | `make g145-scan-shift CHECK_STAGE=final` |

Release 2.1 keeps the targets of release 2.0 and is timed against the
PDK's Liberty at the three corners (`signoff/kasolite_ras_145_pdk.limits.toml`).
Its results are given in the table below, from the whole sign-off run 037
(`runs/037_pdk_signoff.rst`) and the own checks on the same layout at
0.1.4, layout of release 2.0 (final DEF SHA-256 `c9968565...`), release
commit 29b00a2.

| Target | Limit | Release 2.1 (run 037) | Source |
|---|---|---|---|
| Core clock | 6.90 ns at slow, 1.08 V, 125 C | setup slack +0.031 ns; typ +2.484, fast +2.769 ns; shift +23.571 ns | sign-off slack |
| Hold | 0 ns with 0.05 ns uncertainty | +0.383 ns slow, +0.203 ns typ, +0.083 ns fast | sign-off slack |
| Clock insertion delay | at most 2.7 ns | clk_core mean 1.847, latest 2.153 ns; clk_axi mean 1.905, latest 1.923 ns (slow) | `make clock-check BUILD=build/pdk GRADE=145pdk` |
| Clock skew, clock slew | skew at most 0.6 ns; slew as the tree is built, 150 ps | skew 0.450 ns over every sink, macros included (slow); slew 117.6 ps at the 8,338 register clock pins at the typical corner (sign-off's clock item), but 0.356 ns at the slow corner at `clkbuf_2_0__f__00480_/A`, 466 tree pins over 150 ps (clock-tree check, run 040: **missed**) | clock-tree check, sign-off clocks |
| Port budgets | as release 2.0 | met; port registers within 0.117 ns of the mean arrival | sign-off sdc, clocks |
| Render time, latency | at most 2,048 cycles; exactly 9, spread 0 | 1,648 cycles; 9 in every pass | bench, sign-off goals |
| Outline, pins, layers | release 2.0's, frozen | 0 changes in 19 frozen items against release 2.0 (netlist, placement, clock tree, every layer, pins, pin order, outline); 53.31%; abstract equal to release 1.3's | sign-off frozen, `make views-check` |
| Static IR drop | 3% per rail | 0.084% at 53.67 mW of workload power | sign-off ir |
| DRC, LVS | no violation | clean, 0 router violations; the kit's extra rules on a copy of this GDS (SHA-256 `073ca3b4...`): pass, 3 of 3, 3,972 s |  sign-off drc, lvs |
| Planted fault between revisions | passes at 0.1.3, fails at 0.1.4 | +0.110 ns at 0.1.3, -0.110 ns at 0.1.4 | `make fault-revisions` |

Every released layout was timed by sign-off at revision 0.1.4 (run 035,
`runs/035_pdk_timing.rst`) and passes at every corner in both modes. The
worst slack of mode `func` at 0.1.3 (the release's sign-off) and at 0.1.4
is given below, in ns.

| Release | DEF SHA-256 | Setup slow | Hold slow | Hold fast |
|---|---|---|---|---|
| 1.0 | `0261a147...` | +0.521 / +0.327 | +0.272 / +0.233 | +0.080 / +0.064 |
| 1.1 | `37bd90b9...` | +0.522 / +0.327 | +0.246 / +0.219 | +0.073 / +0.063 |
| 1.2 | `dbda8f6a...` | +0.522 / +0.327 | +0.246 / +0.219 | +0.073 / +0.063 |
| 1.3 | `41754ddd...` | +0.522 / +0.327 | +0.243 / +0.217 | +0.073 / +0.063 |
| 2.0 | `c9968565...` | +0.251 / +0.031 | +0.395 / +0.383 | +0.115 / +0.083 |

Release 1.4 keeps the targets of release 1.3 and is timed against the
PDK's Liberty at the three corners (`signoff/kasolite_ras_pdk.limits.toml`).
Its results are given in the table below, from the whole sign-off run 039
(`runs/039_pdk133_signoff.rst`) and the own checks on the same layout at
0.1.4, layout of release 1.3 (final DEF SHA-256 `41754ddd...`), release
commit ae7e1b6.

| Target | Limit | Release 1.4 (run 039) | Source |
|---|---|---|---|
| Core clock | 7.52 ns at slow, 1.08 V, 125 C | setup slack +0.327 ns; typ +2.632, fast +2.997 ns; shift +23.915 ns | sign-off slack |
| Hold | 0 ns with 0.05 ns uncertainty | +0.217 ns slow, +0.142 ns typ, +0.063 ns fast | sign-off slack |
| Clock insertion delay | at most 2.7 ns | clk_core mean 1.762, latest 2.027 ns; clk_axi mean 1.741, latest 1.774 ns (slow) | `make clock-check BUILD=build/pdk133 GRADE=pdk` |
| Clock skew | at most 0.6 ns | 0.481 ns over every sink, macros included (slow); clk_axi 0.112 ns | clock-tree check |
| Clock slew | as the tree is built, 150 ps | 0.357 ns at `clkbuf_2_0__f__00485_/A`, 233 of 11,615 clk_core tree pins and 30 of 255 clk_axi pins over 150 ps at the slow corner (**missed**, run 040); register clock pins pass sign-off's clock item at the typical corner | clock-tree check, sign-off clocks |
| Port budgets | link 3.0, strobe 3.4, beam 3.8, AXI 6.8 ns | met | sign-off sdc, clocks |
| Render time, latency | at most 2,048 cycles; at most 10, one value | 1,648 cycles; 9 in every pass | bench, sign-off goals |
| Outline, pins, layers | release 1.3's, frozen | 0 changes in 19 frozen items against release 1.3 (netlist, placement, clock tree, every layer, pins, pin order, outline); 53.47% | sign-off frozen, `make floorplan-check-final` |
| Views | GDS, abstract, netlist, pin order equal to release 1.3's; models' clock insertion within 25 ps of the layout | equal byte for byte; insertion arcs within 1.4 ps at both corners | `make views-check views-check-same` |
| Static IR drop | 3% per rail | 0.074% at 50.28 mW of workload power | sign-off ir |
| DRC, LVS | no violation | clean, 0 router violations | sign-off drc, lvs |
| Planted fault between revisions | passes at 0.1.3, fails at 0.1.4 | +0.097 ns at 0.1.3, -0.097 ns at 0.1.4 | `make fault-revisions-133` |

The chip must time its top against the cell-library revision of the
block's sign-off (`doc/integration.rst` sections 16 and 17).

### Levels with exact pixel codes

![kasolite_ras_exact floorplan](doc/kasolite_ras_exact.png)

Figures come from run 048 (`runs/048_exact_layouts.rst`): the layouts of
commit 0cc59f1 (RTL of commit eded45b), the flow's last repair and the
own checks on the same layouts, and the whole sign-off runs named in the
table. The two levels share one outline, 2,857.92 x 1,916.46 um.

| Target | Limit | `kasolite_ras_exact`, 133 MHz | `kasolite_ras_145_exact`, 145 MHz | Source |
|---|---|---|---|---|
| Pixel code | exact area of the pixel, rounded half up | met: 18,479 pixels of 2,436 trapezoids exact in the RTL; unit testbench 235,750 pixels | met, as the 133 MHz level | `make coverage-exact coverage-unit` |
| Sign-off | SIGNOFF PASS | **SIGNOFF FAIL** (run 048, 29 passed, failed `equiv`): 815 registers' next states not proved against the synthesized netlist, behind 30 registers of `scale_s2_q` that the clone stage copied; the RTL check (`rtl`) and gate-level simulation (`gatesim`) pass | **SIGNOFF PASS** (run 048, with `--record`): 31 passed | `signoff run` |
| Core clock | 7.52 ns and 6.90 ns at slow, 1.08 V, 125 C | flow +0.027 ns slow setup, +2.550 ns fast; sign-off setup +0.108 ns, hold +0.088 ns | flow +0.028 ns, +2.470 ns fast; sign-off setup +0.090 ns, hold +0.092 ns | flow's last repair, sign-off slack |
| Hold | 0 ns with 0.05 ns uncertainty | flow +0.268 ns slow, +0.091 ns fast | flow +0.291 ns slow, +0.093 ns fast | flow's last repair, sign-off slack |
| Clock insertion, skew | at most 2.7 ns, at most 0.6 ns | clk_core latest 2.573 ns, skew 0.455 ns; clk_axi latest 2.304 ns (slow) | clk_core latest 2.443 ns, skew 0.412 ns; clk_axi latest 2.335 ns (slow) | clock-tree check |
| Clock slew | as the tree is built, 150 ps | **missed**: 31 clk_core tree pins over 150 ps at the slow corner, worst 0.465 ns at `clkbuf_3_1__f_clk_core/A`, and the clk_axi root input at 0.690 ns | **missed**: 30 clk_core tree pins over 150 ps at the slow corner, worst 0.244 ns at `u_accumulator.g_macro[1].u_buffer_word_gate.u_cell/CLK`; clk_axi within 150 ps | clock-tree check |
| Render time, latency | at most 2,048 cycles; at most 10 (133 MHz) and exactly 9 (145 MHz), one value | 1,645 cycles; 9 in every pass | 1,645 cycles; 9 in every pass | bench, sign-off goals |
| Outline | 3:2, 53% within half a point | **missed**: 52.42% routed (135,647 cells, 2,164,723 um2) | 53.17% routed (139,199 cells, 2,205,093 um2) on the same outline, pins and pin order | `make exact-floorplan-check-final`, `make g145exact-floorplan-check-final`, sign-off frozen |
| Size | 80,000 cells planned, at most 1.5 times that without buffers and ties | 116,648 cells synthesized, 114,912 counted | 121,333 synthesized, 119,541 counted | sign-off size |
| Layers, DRC, LVS | no violation | 0 router violations; DRC and LVS clean (sign-off; the kit's extra rules not run) | 0 router violations; DRC and LVS clean (sign-off; the kit's extra rules not run) | sign-off routing, drc, lvs |

The 145 MHz level routes about 1 point fuller than the 133 MHz level on
one core, so both cannot lie within half a point of 53%. The core follows
the 133 MHz level, aimed at 52.65% from its measured area, and came out
at 52.42% after three sizings from measured areas (runs 046 to 048), so
the miss stands in `signoff/pending` (`floorplan_exact_utilization`).

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan, integration, verification, testbench, design review, release |
| `rtl/` | SystemVerilog of release 1.0, one module per file, top `kasolite_ras` (locked) |
| `eco/` | release 1.1, release 1.3 and exact-code patches of the RTL, model, vectors and testbench, applied to copies in the build |
| `grade/` | timing patches of the 145 MHz grade's RTL (release 2.0), applied after those of release 1.3 to a copy in the build |
| `designs/` | design descriptions of the release 1.1 copy (also release 1.2's), the release 1.3 copy (also release 1.4's), the 145 MHz grade and the two levels with exact pixel codes for sign-off |
| `model/` | reference model, vector generator and its self-test |
| `tb/` | self-checking top-level testbench (twelve runs) and its SRAM model (release 1.0, locked) |
| `tests/` | generated vectors (`tests/cases/`), planted faults (`tests/faults/`) and unit testbenches |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | layout stages from floorplan to the routed repair, the release 1.1 ECO stages, the release 1.2 spare stage, the release 1.3 metal stage, the settings of the grade at 0.1.4 and of release 1.4's views, the LEF's cut resistance, the correlation with sign-off, views, pictures and records |
| `checks/` | the project's own checks (floorplan, scan shift, four-state, clock tree, views, spares, mask XOR, pixel codes against the exact area) |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool commands, synthesis script and versions (see `tools/README.rst`) |

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off,
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for the checks, pictures and the
GDS merge, the IHP SG13G2 kit in `$PDK_ROOT`, `patch`, and Python 3 with
pytest and z3-solver (the ECO's cone comparison installs it when missing).

The test command is:

    make ci

It runs the model's self-test and the vector check, the sign-off groups
lock, design, bench, coverage and mutants of releases 1.0, 1.1 and 1.3
(1.1 and 1.3 on their patched copies), the lock and design groups of
release 1.2, whose bench, coverage and mutants are those of release 1.1,
and of release 1.4, whose are those of release 1.3,
each release's groups beside the others, and synthesis and the flow through detailed placement,
the floorplan check, the equivalence check of the placed netlist against
the RTL, the early sign-off on the placed DEF, and the scan-shift and
four-state simulations, each with its planted-fault counterpart. For the
145 MHz grade it runs the lock, design and bench groups on its patched
copy, and its own synthesis and flow through detailed placement with the
floorplan check, the equivalence check of its placed netlist and its early
sign-off. For release 2.1 it runs the lock and design groups, and the
grade's flow at revision 0.1.4 (`g145pdk-*`, in `build/g145_pdk/`) through
detailed placement with the same checks. For the levels with exact pixel
codes it runs the exact model's self-test and vector check, `make
coverage-exact coverage-unit coverage-unit-bad`, and the lock, design and
bench groups of both levels; their layouts, which take about 25 minutes
each, run in `make signoff` alone.

`make signoff` rebuilds the seven releases from a clean checkout and
signs each off. Release 1.0 is built from RTL to GDS with the routed
repair, the hand-off views (LEF, Liberty at the slow and fast corners,
netlist, SPEF, SDC of both modes and pin order, in `build/flow/views/`),
the pictures and the clone record. Release 1.1 follows on its database
(the patched copy, its synthesis, the ECO stages, GDS, views and picture,
and the committed frozen table checked against the ECO's record), release
1.2 on release 1.1's (the spare stage), release 1.3 on release 1.2's DEF
(the metal stage) and release 1.4 on release 1.3's DEF (the copy, its
frozen start and its views at 0.1.4, in `build/pdk133/`). Beside this
chain the 145 MHz grade is built from its patched copy (`build/g145/`),
and release 2.1 copies its layout (`build/pdk/`). Each release is signed
off as soon as it is built, three releases at a time (`SIGNOFF_JOBS`),
and its own checks run on its final layout and netlist, each beside the
planted fault that it must refuse: floorplan, clock tree, views, scan
shift and four-state on every release, the spare check on releases 1.2 to
2.1, the mask XOR of release 1.3 against release 1.2, the views of
release 1.4 against release 1.3's, and the planted fault at both
revisions of releases 2.1 and 1.4 (`make fault-revisions`,
`make fault-revisions-133`). The two levels with exact pixel codes are
built from RTL (`make build-exact build-145exact`) and signed off with the
own checks of release 2.0 (`make signoff-exact signoff-145exact`). Beside
them, `make coverage-exact coverage-exact-formula coverage-unit
coverage-unit-bad` must pass and `make coverage-exact-released` must
fail (listed as `rtl`). The target
fails if any sign-off or own check fails, and names the releases. It stops at its start when the build
folder's disk has less free space than a whole run was measured to need
(`SIGNOFF_DISK_GB`, 35 GB: run 041 used 31.8 GB). Its failures are the next work.

`make pdk-timing` times the five released layouts with sign-off's timing
group at revision 0.1.4 (run 035). `make g145pdk-eco` runs the grade's flow
from RTL at 0.1.4, and `make g145pdk-correlation-signoff
g145pdk-correlation` compares it with sign-off endpoint by endpoint (run
036).

## Not run or not checked

For the pixel codes (runs 043 and 045):

- `make coverage-exact` holds 2,436 trapezoids in 18 segments (flat
  slivers 1/256 to 8/256 pixel below a row's top as bottom and as top
  edge, edges at slopes from 1/64 to 31/2 and the steepest fields, the
  failing cases, and random trapezoids within the decoder contract) to the
  exact area rounded half up. It passes on the exact model and on the RTL
  of both levels with exact codes (18,479 pixels). On releases 1.0, 1.3
  and 2.0 the same check, `make coverage-exact-released`, fails: 1,813 of
  18,482 pixels differ, by up to 3 codes, and `make
  coverage-exact-formula` passes there, so that RTL equals its formula in
  every pixel.
- The unit testbench of the exact coverage unit (`make coverage-unit`)
  passed 235,750 pixels at seed 1; it was run at seeds 1 to 4, not more.
  Its bad copy, codes rounded down, fails (`make coverage-unit-bad`).
- The comment banner of `rtl/coverage_unit.sv` and the model's docstrings
  still speak of the exact area, because both files are locked; the
  released RTL computes the formula of specification section 14.

For the levels with exact pixel codes (run 048):

- `make signoff` as a whole (the seven releases and the two levels) was
  not run; each level was built by `make build-exact build-145exact` and
  signed off by its own targets and whole `signoff run`s.
- The 133 MHz level's `equiv` group fails behind 30 cloned registers
  (`equiv_exact_clones`), its routed utilization is 52.42%
  (`floorplan_exact_utilization`), and the clock-tree check fails its
  slew item on both levels (`clock_tree_slew`).
- The kit's extra DRC rules and the density rules were not run on either
  layout (`extra_rules = false` above 10,000 cells).
- CI runs the exact levels' model, vectors, coverage, unit testbench and
  bench groups, not their layouts, which take about 25 minutes each.

For release 1.4:

- `make signoff` of the seven releases on a new machine, from a clean
  checkout of 0979727 (run 044): 102 minutes, 30 GB. All seven DEFs were
  built again with their released SHA-256, every level gave SIGNOFF PASS
  (release 1.0 with 31 passed, the others with 32), and every own check
  and bad case passed but the clock-tree check on every release and the
  coverage check (`rtl`), the two items of `signoff/pending`. The run
  therefore ended `signoff: FAIL`.
- `make signoff` of the seven releases from a clean checkout of ae7e1b6
  (run 041), with the machine otherwise quiet until its last 10 minutes,
  when the release run 042 started: 179 minutes, at most 31.8 GB of disk.
  All seven levels gave SIGNOFF PASS (release 1.0 with 30 passed, the
  others with 31), all seven DEFs were built again with their released
  SHA-256, and every own check and bad case passed but the clock-tree
  check, whose slew item fails on every release. The run therefore ended
  `signoff: FAIL` and is no whole-project pass. Two earlier clean runs of
  the same session stopped on the new parallel ordering (undeclared
  report files, and release 2.0 signed off before release 1.3 existed),
  both mended before run 041.
- The clock-tree check fails on every released layout on its slew item
  (run 040): at the slow corner 218 to 466 tree pins per release lie over
  the 150 ps that the tree is built to, worst 0.357 ns at the start of the
  branches below the clock gates, with four macro clock pins at up to
  0.350 ns and 68 register clock pins in release 1.3. Sign-off's own
  extraction gives the same slews. The specification's constraints set no
  clock-path slew limit, and sign-off's clock item (register clock pins,
  typical corner) passes. The released layouts are frozen, so the miss
  stays open in `signoff/pending` until the next build from RTL, whose
  tree must check its routed slew.
- The slew item's bad case (the limit tightened to 0.05 ns) is refused,
  but so is the layout at 150 ps, so the bad case shows only that the
  tightened run fails.
- The clock-tree check leaves out clock-gate enables and mux selects,
  which lie on data nets and reach 1.16 ns at the slow corner; sign-off's
  electrical check holds them to the Liberty's limits.
- The views' clock insertion arcs are compared with the layout on the
  views' own extraction (the flow's, with the LEF's cuts), not on
  sign-off's.
- The flow writes no timing model at the typical corner.
- The kit's extra DRC rules were not run on release 1.4; its GDS equals
  release 1.3's byte for byte, on which they passed (run 026). The density
  rules were not run.
- The views of releases 1.0 to 1.3 stay as they were, written with the
  platform's 2-ohm cuts; release 1.4's replace release 1.3's for the chip.

For release 2.1 and the grade's flow at revision 0.1.4:

- `make signoff` of the six designs from a clean checkout of the release
  commit 29b00a2 rebuilt all six DEFs with unchanged SHA-256 (release 1.0
  `0261a147...` to release 2.1 `c9968565...`, release 2.0's). Releases
  1.0, 1.1 and 1.3 gave SIGNOFF PASS and their own checks passed. Release
  1.2's fault check crashed when the machine's disk filled (sign-off read
  an empty report of the fault's copy), so that run ended SIGNOFF FAIL with
  30 passed; after space was freed, release 1.2's whole sign-off was run
  again in the same checkout and gave SIGNOFF PASS with 31 passed.
  Releases 2.0 and 2.1 gave SIGNOFF PASS (31 passed each), every own check
  and bad case of the six designs passed, and `make fault-revisions`
  passed. The run took 268 minutes beside the release run, CI and the
  extra DRC, and ended `signoff: FAIL` because of release 1.2's crashed
  fault check alone.
- The macro clocks' lead is still set against a measured bias of the
  tree's estimate: the placement estimate puts each macro's offset on its
  capture registers 0.167 ns short of the routed one on average (0.09 to
  0.42 ns by macro), and neither the LEF's cuts in the estimate, nor the
  estimate on global routes, nor the layout tool's gcell-centre estimate
  predicts it better (run 036). `cts(macro_lead)` stays 0.0, which gave
  routed leads of 0.055 to 0.431 ns at the slow corner on the grade at
  0.1.4.
- The flow's setup stays 0.07 to 0.11 ns pessimistic against sign-off
  over sign-off's worst 100 endpoints, not within 25 ps: the layout
  tool's extractor gives 2.7% more capacitance than sign-off's from the
  same rules. Input ports differ by 0.03 to 0.06 ns (the flow picks the
  port budget's reference pin before extraction) and output ports read
  0.04 to 0.09 ns pessimistic (run 036). Hold agrees within 25 ps on 89 to
  100 of the worst 100 at every corner.
- The LEF's cut resistance is taken by the routed stages alone. With it in
  every estimate the first run at 0.1.4 placed 14,927 um2 more and
  overflowed at global route (run 036), so placement and the tree keep the
  platform's cuts.
- The smaller hold margin (0.042 ns) and the LEF's cuts take effect with
  the next build from RTL. Release 2.1 is release 2.0's layout and keeps
  its 0.12 ns repair; the grade's flow at 0.1.4 (`build/g145_pdk`) is no
  release and has had sign-off's timing and power groups and CI's placement
  checks only.
- Release 2.1's frozen check starts from release 2.0's DEF written into an
  OpenROAD database, because sign-off refuses a start byte-equal to the
  final DEF (run 037).
- The hand-off views of releases 1.0 to 2.0 were written from the flow's
  extraction with the platform's 2-ohm cuts, so their `clk_core` tree
  reads about 0.17 ns earlier at the slow corner than sign-off's
  extraction; release 2.1's views take the LEF's cuts
  (`doc/integration.rst` section 16.1).
- The density rules were not run.

For the 145 MHz grade (release 2.0):

- `make signoff` of the five designs from a clean checkout of f74a8b1
  rebuilt all five DEFs with unchanged SHA-256 (release 1.0 `0261a147...`
  to the grade's `c9968565...`) and passed in 203 minutes: SIGNOFF PASS
  for each of the five, and every own check and bad case. It ran outside
  the sign-off's lock folder, so lock was not applicable there; the
  release run 034 compared the lock.
- The routed repair of the grade keeps a fixed hold margin of 0.12 ns to
  cover the difference between its extraction and sign-off's on fast hold
  (0.099 ns in run 029). That added about 970 delay cells (14,000 um2).
  Run 036 traced the difference to the platform's cut resistance; the
  grade's flow at 0.1.4 takes the LEF's cuts and a margin of 0.042 ns.
- The clone margin derived again from the grade's record (1.35 ns) made
  placement worse in a trial (run 033), so the grade keeps 0.60 ns; the
  registers that it would have cloned meet timing by 0.729 ns or more.
- The clock stage aims each macro clock at no lead because of a measured
  bias of its estimate (run 031), which run 036 located mostly on the
  capture registers' clock leaves and found no better estimate for; it
  stays open (see release 2.1). The capture-register lookup is now one
  procedure that `flow/cts.tcl` and `flow/useful_skew.tcl` share, and the
  grade rebuilt with it gives the same DEF.
- The bench's twelve runs took 50 s of simulation on the grade's copy,
  over sign-off's aim of 40 s.
- The equivalence of the grade's final netlist with its RTL rests for
  1,106 of 27,082 compare points on 20,000 random cycles, as sign-off's
  rtl check notes (release 1.x: 467); the final netlist is proved equal
  to its synthesis in full.
- The grade's capture-register hazard is held by the floorplan check
  (each register within 40 um of its pin, with a moved register as its bad
  case), not by a sign-off fault: moving a routed register in the DEF
  opens its wires, which sign-off would report as a routing fault.

For releases 1.0 to 1.3:

- The density rules were not run; the block holds no fill, and density
  is left to the chip's fill. The SRAM macros are black boxes to DRC and
  LVS.
- The equivalence of the final netlist with the RTL rests for 467 of
  27,139 compare points (467 of 27,223 in release 1.1) on 20,000 random
  cycles, as sign-off's rtl check notes.
- The ECO's cone comparison proves the endpoints of the changed modules
  and takes the others as equal on random values; sign-off's equivalence
  of the release 1.1 netlist to its synthesis is the full proof.
- The bench of releases 1.1 to 1.3 sees a core reset in mid-pass, a
  `BEAM_BLANK` write during and just after the AXI reset, a read in the
  cycle of its own write, ignored strobes and underruns with a new mask,
  and orders that repeat a pass. Three rules stay out of its sight
  (`doc/testbench.rst` section 10.6): a mask latched at an underrun or an
  ignored strobe changes only copies that the next pass loads again, the
  core reset's clear of the copies shows only as the next pass's own mask,
  and no run has a write accepted just before `rst_axi_n` falls.
- The bench's twelve runs take about 53 s of simulation (release 1.3: 39
  to 53 s as the machine's load varied), over sign-off's aim of 40 s, so gate-level simulation and mutants run slower; no run
  alone is near the aim.
- The spare cells of release 1.2 are not simulated, because their outputs
  are open; the spare check holds their ties, open outputs and places.
- The repair branch of the spare stage has run only on a copy with a raised
  hold margin (run 024), because no endpoint failed after the tie nets were
  routed (run 022). A release that needed it would fail sign-off's frozen
  check, whose exception covers only the spare cells.
- `make signoff` from a clean checkout of release 1.3's commit 1f5364e
  failed release 1.3's sign-off because it did not build the release 1.3
  copy; commit 07ea96c builds it, and release 1.3's sign-off of that clean
  build then passed (run 026). No whole clean-checkout run of 07ea96c or
  later has been made.
- In release 1.3 the reset_axi sweep of AXI resets around a strobe sees a
  dark pass where release 1.1's saw the reset value of `PASS_CFG`, since
  the reset mask blanks it (`doc/testbench.rst` section 11); passes after
  a mid-pass AXI reset and a clear of `BEAM_BLANK` still carry that value.
- The release 1.3 stage builds only the form without a spare, which every
  bit allowed; the form with a spare, and the cutting of used spare inputs
  from their tie nets, has not run.
- Release 1.3 routed its 32 changed nets again whole. Their old wires ran
  up to Metal5, so Metal4, Metal5, Via3 and Via4 changed by removal alone;
  a rip-up that kept the unchanged branches would have left those four
  masks as they were.
- The new flip-flops left the `clk_core` chains 1,170 to 1,185 long, so a
  scan load takes 15 shift cycles more than in release 1.0 and 12 more
  than balanced chains of 1,173 would.
- The views' models are written for mode `func` at the slow and fast
  corners; the test inputs' long port nets make the models 34 ps
  optimistic in hold on `dft_si` when driven by `sg13g2_buf_4` (run 006),
  which the integration notes give as a margin.
- Timing in shift mode is left to static timing; the scan-shift
  simulation runs without delays.
