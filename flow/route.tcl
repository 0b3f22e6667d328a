# ------------------------------------------------------------------
# route.tcl
# Global and detailed routing, antennas, fill, final views
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
source flow/after_tree.tcl

open_routing_stage $design(build)/8_cts.odb

# ==================================================================
# Global route
# ==================================================================
# Without -allow_congestion the router stops on overflow, and the stage with it. The gcell edges
# over the adjusted capacity are counted from the grid that the router leaves in the database.
proc route_globally {stage} {
    set report [stage_report $stage.congestion.rpt]
    file delete $report
    if {[catch {global_route -congestion_report_file $report} message]} {
        fail "$stage: global route overflows, see $report: $message"
    }
    set grid [[block] getGCellGrid]
    set layers [lmap {name adjustment} $::route(layer_adjustment) {[[ord::get_db] getTech] findLayer $name}]
    set crowded 0
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            foreach layer $layers {
                if {[$grid getUsage $layer $column $row] > [$grid getCapacity $layer $column $row]} { incr crowded }
            }
        }
    }
    puts "$stage: no overflow, $crowded gcell edges over the adjusted capacity"
    return $crowded
}

route_globally global_route_before_repair
estimate_parasitics -global_routing
report_stage_timing global_route_before_repair

# ==================================================================
# Repair on global routes
# ==================================================================
# The routes are made again in full, because an incremental update lets overflow stand.
#
# Hold is repaired after the tree and after the detailed route, not here. The global routes of the
# clock nets to the macro pins detour far round the column, and in run 010 they put the clock of
# u_seg1.u_even.u_macro 0.90 ns after the mean at the fast corner, against 0.19 ns once routed. Hold
# repair on those figures strung up to five delay cells ahead of A_DIN, and their delay broke setup.
repair_design -cap_margin $route(cap_margin) -slew_margin $route(slew_margin)
repair_timing -setup -setup_margin $route(setup_margin)
detailed_placement
global_connect
set crowded [route_globally global_route]

estimate_parasitics -global_routing
report_stage_timing global_route
report_clock_tree global_route

# ==================================================================
# Antennas
# ==================================================================
repair_antennas $route(antenna_cell) -ratio_margin $route(antenna_margin)
global_connect
set antenna_nets [check_antennas -report_file [stage_report global_route.antenna.rpt]]
puts "global_route: $antenna_nets nets over the antenna rules after repair"

check_placement -verbose -report_file_name [stage_report global_route.placement.rpt]
save_stage 9_global_route

if {[info exists env(ROUTE_GLOBAL_ONLY)] && $env(ROUTE_GLOBAL_ONLY)} { exit 0 }

# ==================================================================
# Fill
# ==================================================================
filler_placement $route(fill_cells)
global_connect
check_placement -verbose -report_file_name [stage_report route.placement.rpt]

# ==================================================================
# Detailed route
# ==================================================================
set violations [route_in_detail [stage_report route.drc.rpt]]
puts "route: $violations violations left by the router"

# The database is written before extraction, which drops the router's patches.
save_stage 10_route

# ==================================================================
# Checks and results
# ==================================================================
check_macros route
check_supplies route
check_constraints_on_tree route
set antenna_nets [check_antennas -report_file [stage_report route.antenna.rpt]]

set_extraction_rules_file $route(rc_rules)
extract_parasitics -for_timing
report_stage_timing route
report_clock_tree route

report_routed_figures route $violations $antenna_nets [list crowded_edges $crowded]

if {$violations || $antenna_nets} {
    fail "route: $violations router violations and $antenna_nets antenna nets left"
}
