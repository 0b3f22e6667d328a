# ------------------------------------------------------------------
# eco.tcl
# Repair on the routed database, final views
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
source flow/after_tree.tcl

open_routing_stage $design(build)/10_route.odb

# ==================================================================
# Extracted parasitics
# ==================================================================
# Each corner reads the extraction with its capacitance scaled, as the hand-off views and sign-off do.
proc read_extraction {name} {
    global design
    dict for {corner spef} [write_scaled_spef $design(build)/eco/$name] {
        read_spef -corner $corner $spef
    }
}

read_extraction routed
report_stage_timing eco_before
set hold_before [sta::worst_slack -min]
set setup_before [sta::worst_slack -max]

# ==================================================================
# Repair
# ==================================================================
# The tree's clocks move once the nets are routed and extracted, and long nets come out longer than
# their global routes, so the last slew, setup and hold misses are mended here, with the routed
# wires of every other net kept.
proc placed_cells {} {
    global route
    set count 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ni $route(fill_cells)} { incr count }
    }
    return $count
}

# What each net connects, by instance, master, pin and place
proc net_signatures {} {
    set signatures {}
    foreach net [[block] getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set repaired 0
set changed 0
set before [placed_cells]
remove_fillers
set masters {}
foreach inst [[block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set signatures [net_signatures]
global_route -start_incremental

if {$hold_before < $eco(hold_margin) || $setup_before < $eco(setup_margin)} {
    repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
    repair_timing -setup -hold -setup_margin $eco(setup_margin) -hold_margin $eco(hold_margin)
}

# Cells that kept their master are locked while the new and resized ones are legalized, so that the
# routed wires of the rest still meet their pins.
set locked {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect

# Each net whose pins changed, and each net that the settings name, loses its wires and is routed
# again.
set after [net_signatures]
set found {}
foreach net [[block] getNets] {
    set name [$net getName]
    set listed [expr {[string map {\\ {}} $name] in $eco(reroute_nets)}]
    if {$listed} { lappend found [string map {\\ {}} $name] }
    if {!$listed && [dict exists $signatures $name] && [dict get $signatures $name] eq [dict get $after $name]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
}
foreach name $eco(reroute_nets) {
    if {$name ni $found} { fail "eco: the net $name that the settings name is not in the design" }
}
global_route -end_incremental
set repaired [expr {[placed_cells] - $before}]
filler_placement $route(fill_cells)
global_connect
check_placement -verbose -report_file_name [stage_report eco.placement.rpt]
puts [format "eco: setup %.3f ns and hold %.3f ns before repair, %d cells added, %d nets to route again" \
    $setup_before $hold_before $repaired $changed]

set violations [route_in_detail [stage_report eco.drc.rpt]]
puts "eco: $violations violations left by the router"

# ==================================================================
# Final database and views
# ==================================================================
# The database and the DEF are written before extraction, which drops the router's patches.
set final $design(build)/final
file mkdir $final
save_stage 11_eco
write_def $final/$design(top).def
write_verilog -remove_cells $route(fill_cells) $final/$design(top).v
set file [open $final/$design(top).drc.count w]
puts $file $violations
close $file

# ==================================================================
# Checks and results
# ==================================================================
check_placement -verbose -report_file_name [stage_report eco.final_placement.rpt]
check_macros eco
check_supplies eco
check_constraints_on_tree eco
set antenna_nets [check_antennas -report_file [stage_report eco.antenna.rpt]]

read_extraction final
report_stage_timing eco
report_clock_tree eco
report_routed_figures eco $violations $antenna_nets [list eco_cells $repaired]

if {$violations || $antenna_nets} {
    fail "eco: $violations router violations and $antenna_nets antenna nets left"
}
