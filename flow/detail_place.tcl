# ------------------------------------------------------------------
# detail_place.tcl
# Legal placement, setup repair before the tree, placed views
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

open_stage $design(build)/6_scan_stitch.odb
set_dont_use $kit(dont_use)
set_routing_layers -signal $place(min_layer)-$place(max_layer)

# Cells added since the grid was built join the supply nets.
global_connect

# ==================================================================
# Clock gates
# ==================================================================
# Each clock gate is moved to the center of the registers that it clocks, and legalization then
# finds it a site. The placer puts a gate by its enable logic: in run 008 the DOUT capture gates of
# seg0 lay in the seg1 channel, a macro pair away from their registers, and once routed that branch
# arrived 0.39 ns after the mean of clk_core.
set moved 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $scan(clock_gate)} continue
    set xs {}
    set ys {}
    foreach iterm [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] {
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set box [[$load getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} { fail "clock gate [$inst getName] clocks nothing" }
    set box [$inst getBBox]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - ([$box xMax] - [$box xMin]) / 2}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - ([$box yMax] - [$box yMin]) / 2}]
    $inst setLocation $x $y
    incr moved
}
puts "placement: $moved clock gates moved to the center of their registers"

# ==================================================================
# Repair and legalization
# ==================================================================
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin)
detailed_placement
optimize_mirroring
global_connect

# ==================================================================
# Checks
# ==================================================================
check_placement -verbose -report_file_name [stage_report detail_place.placement.rpt]
check_macros detail_place
check_supplies detail_place
check_constraints detail_place

# ==================================================================
# Results
# ==================================================================
estimate_parasitics -placement
set wns [report_stage_timing detail_place]

set areas [design_areas]
dict with areas {}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set file [open [stage_report detail_place.figures] w]
puts $file [format "cells            %d" $cells]
puts $file [format "cell_area_um2    %.1f" $cell_area]
puts $file [format "macro_area_um2   %.1f" $macro_area]
puts $file [format "core_area_um2    %.1f" $core_area]
puts $file [format "utilization_pct  %.2f" $utilization]
puts $file [format "wns_ns           %.3f" $wns]
puts $file [format "tns_ns           %.3f" [sta::total_negative_slack -max]]
puts $file [format "hold_ns          %.3f" [sta::worst_slack -min]]
puts $file [format "wns_target_ns    %.3f" $place(wns_target)]
close $file
puts [format "placement: %d cells, %.0f um2, utilization %.2f%%, worst slack %.3f ns (target %.2f)" \
    $cells $cell_area $utilization $wns $place(wns_target)]

save_stage 7_detail_place 1
file copy -force $design(build)/7_detail_place.def $design(build)/$design(top).placed.def

# ==================================================================
# Congestion
# ==================================================================
# Trial global routes after the database is saved: one at the full capacity of the tracks gives the
# overflow, and one with the stage's layer adjustments counts the gcell edges that run crowded.
proc congested_edges {name adjustments} {
    global place
    foreach {layer adjustment} $adjustments { set_global_routing_layer_adjustment $layer $adjustment }
    set report [stage_report $name]
    file delete $report
    global_route -allow_congestion -congestion_report_file $report
    if {![file exists $report]} { return 0 }
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}

set layers [lmap {layer adjustment} $place(layer_adjustment) {list $layer 0}]
set overflow [congested_edges detail_place.overflow.rpt [concat {*}$layers]]
set crowded [congested_edges detail_place.congestion.rpt $place(layer_adjustment)]
set file [open [stage_report detail_place.figures] a]
puts $file [format "overflow_edges   %d" $overflow]
puts $file [format "crowded_edges    %d" $crowded]
close $file
puts "placement: $overflow gcell edges over the tracks, $crowded over the adjusted capacity"
