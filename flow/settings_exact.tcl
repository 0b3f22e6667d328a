# ------------------------------------------------------------------
# settings_exact.tcl
# Layout settings of the levels with exact pixel codes
# ------------------------------------------------------------------
# Lengths in um, areas in um2, times in ns. Only what differs from release 1.0 stands here. The cells
# are the PDK's own Liberty (revision 0.1.4), as in settings.tcl.

source flow/lef_cuts.tcl
source flow/clock_slew.tcl

# ==================================================================
# Floorplan
# ==================================================================
# The core is sized from one measured cell area and the stage at which it was measured: the synthesized
# cell area (macros left out), which the floorplan stage prints, or the placed or routed one.
# Both levels share the outline, and the 145 MHz level routes about 0.8 points fuller (run 048:
# 2,205,093 um2 at 53.17% against 2,164,723 um2 at 52.42% on one core), so both cannot lie near the
# middle of 53% within half a point. The core follows the 133 MHz level and aims it at the middle. The
# area is the 133 MHz level's placed area with the three product stages of commit eded45b (2,086,409
# um2, run 048).
set floorplan(cell_area)        2086409
set floorplan(cell_area_stage)  placed
# Routed cell area over the measured one. The 133 MHz level routed at 2,164,723 um2 in run 048
# (1.0375). From synthesis the scan swap adds 16.3 um2 to each register (12.6% in run 045) and
# placement repair about 7%, as for release 1.3 (run 028), which gives 1.257 with that step.
set floorplan(growth)           {plan 1.0 synthesis 1.257 placed 1.0375 routed 1.0}
set floorplan(aspect)           1.5
set outline(aim)                53.0
set floorplan(macro_size)       {784.48 118.78}
# The 145 MHz level takes its outline and pins from this DEF of the floorplan.
set floorplan(write_def)        1

# Core at the aim, 3:2 with the long side east-west. The width is rounded to the
# nearest site and the height then up to whole rows, so the core is never smaller than the target
# area. Run 012's routed area of 985,430 um2 gives release 1.0's core.
lassign $floorplan(macro_size) outline(macro_width) outline(macro_height)
set outline(reference_width)    $floorplan(core_width)
set outline(reference_height)   $floorplan(core_height)
set outline(routed_area)        [expr {$floorplan(cell_area) * [dict get $floorplan(growth) $floorplan(cell_area_stage)]}]
set outline(macro_area)         [expr {$design(macro_count) * $outline(macro_width) * $outline(macro_height)}]
set outline(core_area)          [expr {($outline(routed_area) + $outline(macro_area)) * 100.0 / $outline(aim)}]
set outline(sites)              [expr {round(sqrt($floorplan(aspect) * $outline(core_area)) / $kit(site_width))}]
set floorplan(core_width)       [format %.2f [expr {$outline(sites) * $kit(site_width)}]]
set outline(rows)               [expr {int(ceil($outline(core_area) / $floorplan(core_width) / $kit(row_height) - 1e-9))}]
set floorplan(core_height)      [format %.2f [expr {$outline(rows) * $kit(row_height)}]]

# The west region keeps release 1.0's share of the width beside the column and its two mouths, and
# every space of the stack grows with the height that the seven macros leave free.
set outline(beside_column)      [expr {$outline(reference_width) - $outline(macro_width) - 2 * $floorplan(mouth_width)}]
set outline(west_share)         [expr {($floorplan(column_x) - $floorplan(mouth_width)) / $outline(beside_column)}]
set outline(column_x)           [expr {$floorplan(mouth_width) + $outline(west_share) *
                                       ($floorplan(core_width) - $outline(macro_width) - 2 * $floorplan(mouth_width))}]
set floorplan(column_x)         [format %.2f [expr {round($outline(column_x) / $kit(site_width)) * $kit(site_width)}]]
set outline(stack_scale)        [expr {($floorplan(core_height) - $design(macro_count) * $outline(macro_height)) /
                                       ($outline(reference_height) - $design(macro_count) * $outline(macro_height))}]
foreach name {column_bottom channel pair_gap} {
    set floorplan($name) [format %.2f [expr {$floorplan($name) * $outline(stack_scale)}]]
}

# ==================================================================
# Pins
# ==================================================================
# Every group keeps its edge, layer, order and pitch. Its first pin moves with the core along its
# edge and stays on a routing track.
set outline(groups) {}
foreach group $pins(groups) {
    lassign $group label edge layer start pitch ports
    if {$edge in {north south}} {
        set scale [expr {$floorplan(core_width) / $outline(reference_width)}]
        set track $floorplan(track_x_pitch)
    } else {
        set scale [expr {$floorplan(core_height) / $outline(reference_height)}]
        set track $floorplan(track_y_pitch)
    }
    set start [format %.2f [expr {round($start * $scale / $track) * $track}]]
    lappend outline(groups) [list $label $edge $layer $start $pitch $ports]
}
set pins(groups) $outline(groups)

# ==================================================================
# Routing
# ==================================================================
# The 133 MHz level's products of stage 4 lost 0.145 ns from the global route to the detailed route in
# run 047, and the last repair then reached 0.000 ns, so the global route's repair keeps this margin.
set route(setup_margin)         0.10

# ==================================================================
# Spare groups
# ==================================================================
# The spare groups of release 1.2's rules are placed after detailed placement, and the tree starts
# from there. Their flip-flops keep their clock pins tied.
set cts(input)                  7_spares
set design(tied_clock_pins)     {spare_*/CLK}

# ==================================================================
# Routing
# ==================================================================
# Sign-off reads the technology LEF's cut resistance, so the routed stages take it too.
set route(via_resistance)       $kit(lef_cuts)

# ==================================================================
# Repair on the routed database
# ==================================================================
# The net that release 1.0 routes again belongs to release 1.0's layout alone.
set eco(reroute_nets)           {}
# Largest optimistic hold of the flow against sign-off with the LEF's cuts (0.022 ns, run 036), with
# release 1.0's 0.02 ns for the wires of the repair's own cells.
set eco(hold_margin)            0.042
