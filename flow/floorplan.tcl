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
# Outline of another level
# ==================================================================
# Where the settings name the floorplan DEF of another level, its die gives the core, and its pins are
# placed again below, so that both levels share one footprint.
if {[info exists floorplan(outline_def)]} {
    if {![file readable $floorplan(outline_def)]} { fail "outline DEF $floorplan(outline_def) cannot be read" }
    set file [open $floorplan(outline_def)]
    set reference [read $file]
    close $file
    if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $reference -> reference_dbu] ||
        ![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $reference -> x0 y0 x1 y1]} {
        fail "outline DEF $floorplan(outline_def) gives no units or die"
    }
    if {$x0 != 0 || $y0 != 0} { fail "the die of $floorplan(outline_def) does not start at 0 0" }
    set floorplan(core_width) [expr {double($x1) / $reference_dbu - 2 * $floorplan(margin_x)}]
    set floorplan(core_height) [expr {double($y1) / $reference_dbu - 2 * $floorplan(margin_y)}]
}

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

# The pins of another level's floorplan DEF are placed again at their centers. The macros must lie
# where that level has them, because the channel mouths and the later stages follow the settings.
if {[info exists floorplan(outline_def)]} {
    set start [string first "\nPINS " $reference]
    set end [string first "\nEND PINS" $reference]
    if {$start < 0 || $end < 0} { fail "outline DEF $floorplan(outline_def) has no pins" }
    # Center of a pin shape in each placed orientation, from the shape's own center
    set turns {N {1 0 0 1} S {-1 0 0 -1} W {0 -1 1 0} E {0 1 -1 0} FN {-1 0 0 1} FS {1 0 0 -1} FW {0 1 1 0}
               FE {0 -1 -1 0}}
    set taken {}
    foreach entry [lrange [split [string range $reference $start $end] ";"] 1 end-1] {
        if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
        if {![regexp {^\s*-\s+(\S+)} $entry -> name] ||
            ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer ax ay bx by] ||
            ![regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> px py orient]} {
            fail "outline DEF pin entry not understood: [string trim $entry]"
        }
        set name [string map {\\ {}} $name]
        if {[[block] findBTerm $name] eq "NULL"} { fail "outline DEF pin $name is no port of this level" }
        lassign [dict get $turns $orient] a b c d
        set local_x [expr {($ax + $bx) / 2.0}]
        set local_y [expr {($ay + $by) / 2.0}]
        set location [list [expr {($px + $a * $local_x + $b * $local_y) / $reference_dbu}] \
                           [expr {($py + $c * $local_x + $d * $local_y) / $reference_dbu}]]
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        lappend taken $name
    }
    set missing [lmap name $placed {expr {$name in $taken ? [continue] : $name}}]
    if {[llength $missing]} { fail "ports without a pin in $floorplan(outline_def): $missing" }

    set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
    set components [regexp -all -inline -line \
        "^\\s*-\\s+(\\S+)\\s+$design(macro)\\s+\\+\\s+\\S+\\s+\\(\\s*(-?\\d+)\\s+(-?\\d+)\\s*\\)\\s+(\\S+)" $reference]
    set moved {}
    foreach {line name x y orient} $components {
        set name [string map {\\ {}} $name]
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} { lappend moved "$name is missing"; continue }
        set box [$inst getBBox]
        if {abs([microns [$box xMin]] - double($x) / $reference_dbu) > 0.001 ||
            abs([microns [$box yMin]] - double($y) / $reference_dbu) > 0.001 ||
            [$inst getOrient] ne [dict get $orients $orient]} {
            lappend moved "$name at [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]"
        }
    }
    if {[llength $components] != 5 * [llength $macros] || [llength $moved]} {
        fail "macros unlike the [expr {[llength $components] / 5}] of $floorplan(outline_def): $moved"
    }
    puts "floorplan: outline and [llength $taken] pins taken from $floorplan(outline_def)"
}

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

# The level's own floorplan DEF, for a level that takes its outline and pins, and the netlist's cell
# area beside the one that sized the core
if {[info exists floorplan(write_def)] && $floorplan(write_def)} {
    write_def $design(build)/1_floorplan.def
    set areas [design_areas]
    puts [format "floorplan: %d cells of %.0f um2 in the netlist, core sized from %.0f um2 (%s)" \
        [dict get $areas cells] [dict get $areas cell_area] $floorplan(cell_area) $floorplan(cell_area_stage)]
}
