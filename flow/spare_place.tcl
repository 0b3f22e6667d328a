# ------------------------------------------------------------------
# spare_place.tcl
# Spare cells created, tied and legalized at the grid
# ------------------------------------------------------------------

# Sourced by a spare stage after spare_grid.tcl. fill_removed counts the fill cells that the stage
# took out first.

# ==================================================================
# Groups
# ==================================================================
# Cells start on their grid point and are legalized with every other cell locked, so each lands in
# the nearest free sites. Inputs are tied low in order, eight to a tie cell, and outputs stay open.
set spare_cells {}
set group_index 0
set placed_wide {}
foreach point $grid {
    lassign $point x y centre_x centre_y slots
    set prefix [format "spare_%02d" $group_index]
    set cells {}
    foreach {label master} $spare(group) { lappend cells [list $label $master] }
    for {set tie 0} {$tie < $spare(tie_count)} {incr tie} { lappend cells [list tie$tie $spare(tie_cell)] }

    set ties {}
    foreach entry $cells {
        lassign $entry label master_name
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create [block] $master ${prefix}_$label]
        if {[microns [$master getWidth]] == $widest} {
            set slots [lassign $slots slot]
            lassign $slot slot_x slot_y slot_orient
            $inst setOrient $slot_orient
            $inst setLocation [dbu $slot_x] [dbu $slot_y]
            $inst setPlacementStatus LOCKED
            lappend placed_wide $inst
        } else {
            $inst setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2}]] [dbu [expr {$y - [microns [$master getHeight]] / 2}]]
            $inst setPlacementStatus PLACED
        }
        lappend spare_cells [list $group_index $inst]
        if {$master_name eq $spare(tie_cell)} {
            set net [odb::dbNet_create [block] ${prefix}_low[llength $ties]]
            [$inst findITerm $spare(tie_pin)] connect $net
            lappend ties $net
        }
    }

    set tied 0
    foreach entry [lrange $spare_cells end-[expr {[llength $cells] - 1}] end] {
        set inst [lindex $entry 1]
        if {[[$inst getMaster] getName] eq $spare(tie_cell)} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set tie [expr {$tied / $spare(tie_fanout)}]
            if {$tie >= [llength $ties]} { fail "spares: group $group_index has more inputs than its tie cells take" }
            $iterm connect [lindex $ties $tie]
            incr tied
        }
    }
    puts [format "spares: group %02d at (%.1f, %.1f), weighted centre (%.1f, %.1f), %d inputs tied" \
        $group_index $x $y $centre_x $centre_y $tied]
    incr group_index
}

set locked {}
foreach inst [[block] getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst [concat $locked $placed_wide] { $inst setPlacementStatus PLACED }
global_connect

# Every cell of a group lies within the radius of its grid point, its farthest corner counted.
set farthest 0.0
set faults {}
foreach entry $spare_cells {
    lassign $entry group inst
    lassign [lindex $grid $group] x y
    set box [$inst getBBox]
    set reach 0.0
    foreach cx [list [$box xMin] [$box xMax]] {
        foreach cy [list [$box yMin] [$box yMax]] {
            set reach [expr {max($reach, hypot([microns $cx] - $x, [microns $cy] - $y))}]
        }
    }
    set farthest [expr {max($farthest, $reach)}]
    if {$reach > $spare(radius)} { lappend faults "[$inst getName] [format %.1f $reach] um" }
}
if {[llength $faults]} { fail "spares: [llength $faults] cells beyond $spare(radius) um of their grid point: [lrange $faults 0 4]" }

set moved {}
foreach inst $locked {
    if {[$inst getLocation] ne [dict get $start_cells [$inst getName]]} { lappend moved [plain [$inst getName]] }
}
if {[llength $moved]} { fail "spares: [llength $moved] cells of the start moved, such as [lrange $moved 0 4]" }
puts [format "spares: %d cells placed, farthest %.1f um from its grid point, %d fill cells taken out" \
    [llength $spare_cells] $farthest $fill_removed]
