# ------------------------------------------------------------------
# spares.tcl
# Release 1.2 spare groups on the release 1.1 database
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
source flow/after_tree.tcl
source flow/spare_settings.tcl

open_routing_stage $spare(start)

proc plain {name} { return [string map {\\ {}} $name] }

source flow/spare_grid.tcl

# ==================================================================
# Fill
# ==================================================================
# Only the fill cells within reach of a grid point are taken out. The rest stay as they are.
proc near_grid {inst} {
    global grid spare
    set box [$inst getBBox]
    foreach point $grid {
        lassign $point x y
        set dx [expr {max([microns [$box xMin]] - $x, 0.0, $x - [microns [$box xMax]])}]
        set dy [expr {max([microns [$box yMin]] - $y, 0.0, $y - [microns [$box yMax]])}]
        if {hypot($dx, $dy) < $spare(radius)} { return 1 }
    }
    return 0
}

set fill_removed 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" && [near_grid $inst]} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
global_route -start_incremental

source flow/spare_place.tcl

# ==================================================================
# Routing
# ==================================================================
# Only the tie nets are new. The router may still rip up and reroute neighbours where it needs room.
global_route -end_incremental
filler_placement $route(fill_cells)
global_connect
check_placement -verbose -report_file_name [stage_report spares.placement.rpt]
set violations [route_in_detail [stage_report spares.drc.rpt]]
puts "spares: $violations violations left by the router"

# ==================================================================
# Extracted timing and clocks
# ==================================================================
# The tie nets and rerouted neighbours shift parasitics where hold and skew have little room, so the
# stage reads the extraction scaled as sign-off reads it and checks both clocks before it is done.
proc read_extraction {name} {
    global design
    dict for {corner spef} [write_scaled_spef $design(build)/spares/$name] {
        read_spef -corner $corner $spef
    }
}

proc clock_faults {} {
    global cts spare
    set faults {}
    foreach scene $cts(corners) {
        foreach clock [list $cts(core_clock) $cts(axi_clock)] {
            set times [lsort -real [lmap entry [clock_arrivals $clock $scene] {lindex $entry 1}]]
            set skew [expr {[lindex $times end] - [lindex $times 0]}]
            if {[lindex $times end] > $spare(max_insertion)} {
                lappend faults "$clock $scene insertion [format %.3f [lindex $times end]] ns"
            }
            if {$skew > $spare(max_skew)} { lappend faults "$clock $scene skew [format %.3f $skew] ns" }
        }
    }
    return $faults
}

read_extraction routed
report_stage_timing spares_routed
report_clock_tree spares_routed
set setup_routed [sta::worst_slack -max]
set hold_routed [sta::worst_slack -min]
set faults [clock_faults]
if {[llength $faults]} { fail "spares: clocks over their limits: [join $faults {, }]" }

# ==================================================================
# Repair
# ==================================================================
# A failing endpoint is mended by new buffers alone: every cell of the start is kept from resizing
# and moving, the new cells are legalized with the others locked, and the nets whose pins changed
# are routed again.
set repair_cells {}
set repaired 0
if {$setup_routed < $spare(setup_margin) || $hold_routed < $spare(hold_margin)} {
    set repaired 1
    proc net_pins {} {
        set signatures {}
        foreach net [[block] getNets] {
            if {[$net isSpecial]} continue
            set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
            foreach bterm [$net getBTerms] { lappend pins [list port [$bterm getName]] }
            dict set signatures [$net getName] [lsort $pins]
        }
        return $signatures
    }
    proc cell_state {inst} { return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] }

    set before [net_pins]
    remove_fillers
    set present {}
    foreach inst [[block] getInsts] { dict set present [$inst getName] [cell_state $inst] }
    global_route -start_incremental

    # Cells that carried dont-touch before keep it afterwards.
    set held {}
    foreach inst [[block] getInsts] {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }

    # Options of the repair beyond OpenROAD's come from the tool layer, when it gives a hook.
    set spare(repair_options) {}
    if {[info exists ::env(LAYOUT_HOOKS)]} {
        source $::env(LAYOUT_HOOKS)
    }
    repair_timing -setup -hold -setup_margin $spare(setup_margin) -hold_margin $spare(hold_margin) \
        -max_utilization $spare(max_utilization) -skip_buffer_removal {*}$spare(repair_options)
    foreach inst $held { $inst setDoNotTouch 0 }

    set locked {}
    foreach inst [[block] getInsts] {
        if {[dict exists $present [$inst getName]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
        } else {
            lappend repair_cells $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_connect

    # Start cells unchanged
    set changed {}
    dict for {name state} $present {
        set inst [[block] findInst $name]
        if {$inst eq "NULL" || [cell_state $inst] ne $state} { lappend changed [plain $name] }
    }
    if {[llength $changed]} {
        fail "spares: repair moved, resized or removed [llength $changed] cells, such as [lrange $changed 0 4]"
    }
    set unplaced [lmap inst $repair_cells {expr {[$inst isPlaced] ? [continue] : [plain [$inst getName]]}}]
    if {[llength $unplaced]} { fail "spares: [llength $unplaced] repair cells unplaced, such as [lrange $unplaced 0 4]" }

    set after [net_pins]
    set rerouted 0
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr rerouted
    }
    global_route -end_incremental
    filler_placement $route(fill_cells)
    global_connect
    check_placement -verbose -report_file_name [stage_report spares_repair.placement.rpt]
    set violations [route_in_detail [stage_report spares_repair.drc.rpt]]
    puts [format "spares: repair added %d cells, %d nets to route again, %d violations left by the router" \
        [llength $repair_cells] $rerouted $violations]
} else {
    puts [format "spares: no repair, setup %.3f ns and hold %.3f ns on the extraction" $setup_routed $hold_routed]
}

# ==================================================================
# Final database
# ==================================================================
# The views' scripts read 11_eco.odb of their build folder. The DEF is written before the last
# extraction, which drops the router's patches.
set final $design(build)/final
file mkdir $final
save_stage 14_spares
file copy -force $design(build)/14_spares.odb $design(build)/11_eco.odb
write_def $final/$design(top).def
write_verilog -remove_cells $route(fill_cells) $final/$design(top).v
set file [open $final/$design(top).drc.count w]
puts $file $violations
close $file
file copy -force $spare(start_chains) [stage_report scan_stitch.rpt]

source flow/spare_records.tcl

set file [open [stage_report spares.rpt] w]
foreach entry $spare_cells { puts $file "added    [[lindex $entry 1] getName] [[[lindex $entry 1] getMaster] getName]" }
foreach inst $repair_cells { puts $file "repair   [plain [$inst getName]] [[$inst getMaster] getName]" }
close $file

# ==================================================================
# Checks and results
# ==================================================================
check_placement -verbose -report_file_name [stage_report spares.final_placement.rpt]
check_macros spares
check_supplies spares
# The spare flops have their clock pins tied low, so the timer lists them as unclocked. Those pins
# and the input ports that reach nothing are expected. Anything else in the report stops the stage.
with_output_to_variable report { check_setup -verbose }
set file [open [stage_report spares.check_setup.rpt] w]
puts $file $report
close $file
set unexpected {}
set section ""
foreach line [split $report \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (is|are) \d+ (unclocked register/latch pins?|unconstrained endpoints?)\.$} $line]} {
        set section $line
    } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name] &&
              ([string match {spare_*/CLK} $name] || [is_idle_input $name])} {
        continue
    } else {
        lappend unexpected $line
    }
}
if {[llength $unexpected]} { fail "spares: check_setup reports [join [lrange $unexpected 0 9] {; }]" }
set antenna_nets [check_antennas -report_file [stage_report spares.antenna.rpt]]

read_extraction final
report_stage_timing spares
report_clock_tree spares
if {$repaired && ([sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0)} {
    fail [format "spares: setup %.3f ns and hold %.3f ns still fail after repair" [sta::worst_slack -max] [sta::worst_slack -min]]
}
report_routed_figures spares $violations $antenna_nets [list spare_groups $spare(groups) repair_cells [llength $repair_cells]]
set final_areas [design_areas]
set final_utilization [expr {100.0 * ([dict get $final_areas cell_area] + [dict get $final_areas macro_area]) /
                             [dict get $final_areas core_area]}]
if {$final_utilization > $spare(max_utilization)} {
    fail [format "spares: utilization %.3f%% is over %.1f%%" $final_utilization $spare(max_utilization)]
}
set faults [clock_faults]
if {[llength $faults]} { fail "spares: clocks over their limits: [join $faults {, }]" }
if {$violations || $antenna_nets} {
    fail "spares: $violations router violations and $antenna_nets antenna nets left"
}
