# ------------------------------------------------------------------
# floorplan.tcl
# Outline, macro column, keep-outs and pins
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

set_thread_count $design(threads)

# ==================================================================
# Netlist
# ==================================================================
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
read_lef $kit(sram_lef)
read_kit_views $design(corners)
read_verilog $design(netlist)
link_design $design(top)
read_constraints
read_rc
check_constraints floorplan

# ==================================================================
# Outline
# ==================================================================
set margin_x $floorplan(margin_x)
set margin_y $floorplan(margin_y)
set core_x1 [expr {$margin_x + $floorplan(core_width)}]
set core_y1 [expr {$margin_y + $floorplan(core_height)}]
set die_x1  [expr {$core_x1 + $margin_x}]
set die_y1  [expr {$core_y1 + $margin_y}]
initialize_floorplan -site $kit(site) \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $margin_x $margin_y $core_x1 $core_y1]

foreach layer $floorplan(track_layers) {
    make_tracks $layer -x_offset 0 -x_pitch $floorplan(track_x_pitch) -y_offset 0 -y_pitch $floorplan(track_y_pitch)
}

# ==================================================================
# Macro column
# ==================================================================
# Each origin is rounded to a whole row, and the next macro starts a channel or a pair gap above it.
set master [[ord::get_db] findMaster $design(macro)]
set macro_height [microns [$master getHeight]]
set row_dbu [dbu $kit(row_height)]
set column_x [expr {$margin_x + $floorplan(column_x)}]
set y $floorplan(column_bottom)

set macros [macro_instances]
set names [lmap inst $macros {$inst getName}]
foreach slot $floorplan(column) {
    lassign $slot pattern orient above
    set found [lsearch -all -inline -glob $names $pattern]
    if {[llength $found] != 1} { fail "column slot $pattern matches [llength $found] macros: $found" }
    set origin_y [microns [expr {round([dbu $y] / double($row_dbu)) * $row_dbu}]]
    place_macro -macro_name [lindex $found 0] -location [list $column_x [expr {$margin_y + $origin_y}]] \
        -orientation $orient -exact
    set space [expr {$above eq "channel" ? $floorplan(channel) : $floorplan(pair_gap)}]
    set y [expr {$origin_y + $macro_height + $space}]
}
foreach inst $macros { $inst setPlacementStatus FIRM }

# ==================================================================
# Keep-outs
# ==================================================================
# Rows under the macros and their halo are removed, so no cell can sit there.
cut_rows -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)

# Metal1 to Metal4 are closed over each macro but for a strip along its pins. Supply nets are let
# through, because the macro grid drops its vias onto the Metal4 supply pins.
set clearance [dbu $floorplan(pin_clearance)]
foreach inst $macros {
    set box [$inst getBBox]
    set pin [[$inst findITerm A_CLK] getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
        set y0 [expr {$y0 + $clearance}]
    } else {
        set y1 [expr {$y1 - $clearance}]
    }
    foreach name $floorplan(blocked_layers) {
        set layer [[[ord::get_db] getTech] findLayer $name]
        set obstruction [odb::dbObstruction_create [block] $layer [$box xMin] $y0 [$box xMax] $y1]
        $obstruction setExceptPGNetsObstruction
    }
}

# Soft blockages over the mouths on both sides of the column keep the placer's logic out of them, and
# leave the legalizer free to put buffers there.
set mouth [dbu $floorplan(mouth_width)]
set core [[block] getCoreArea]
set west_x1 [dbu $column_x]
set east_x0 [expr {$west_x1 + [$master getWidth]}]
foreach {x0 x1} [list [expr {$west_x1 - $mouth}] $west_x1 $east_x0 [expr {$east_x0 + $mouth}]] {
    set blockage [odb::dbBlockage_create [block] $x0 [$core yMin] $x1 [$core yMax]]
    $blockage setSoft
}

# ==================================================================
# Pins
# ==================================================================
set die [[block] getDieArea]
set placed {}
foreach group $pins(groups) {
    lassign $group label edge layer start pitch patterns
    set position [expr {($edge in {west east} ? $margin_y : $margin_x) + $start}]
    foreach name [expand_ports $patterns] {
        if {[[block] findBTerm $name] eq "NULL"} { fail "pin group $label names $name, which is no port" }
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list [microns [$die xMax]] $position] }
            north { set location [list $position [microns [$die yMax]]] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        lappend placed $name
        set position [expr {$position + $pitch}]
    }
}
set unplaced {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getName] ni $placed} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { fail "ports in no pin group: $unplaced" }

# ==================================================================
# Checks and results
# ==================================================================
check_macros floorplan

set file [open [stage_report floorplan.macros.rpt] w]
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros] {
    set box [$inst getBBox]
    puts $file [format "%-28s %-3s x %9.3f to %9.3f  y %9.3f to %9.3f" [$inst getName] [$inst getOrient] \
        [microns [expr {[$box xMin] - [$core xMin]}]] [microns [expr {[$box xMax] - [$core xMin]}]] \
        [microns [expr {[$box yMin] - [$core yMin]}]] [microns [expr {[$box yMax] - [$core yMin]}]]]
}
close $file

save_stage 1_floorplan
