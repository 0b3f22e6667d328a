# ------------------------------------------------------------------
# spare_grid.tcl
# Spare group count, keep-outs, density and grid points
# ------------------------------------------------------------------

# Sourced by a spare stage once its database is open. It leaves the grid points and their slots in
# grid, the group's masters in masters and the start cells in start_cells.

set core [[block] getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set start_areas [design_areas]
set start_utilization [expr {100.0 * ([dict get $start_areas cell_area] + [dict get $start_areas macro_area]) /
                             [dict get $start_areas core_area]}]
set start_cells {}
foreach inst [[block] getInsts] { dict set start_cells [$inst getName] [$inst getLocation] }

# ==================================================================
# Count
# ==================================================================
set group_area 0.0
set group_width 0.0
set masters {}
foreach {label name} $spare(group) { lappend masters $name }
lappend masters {*}[lrepeat $spare(tie_count) $spare(tie_cell)]
foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { fail "spares: no master $name" }
    set group_area [expr {$group_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    set group_width [expr {$group_width + [microns [$master getWidth]]}]
}
set planned_utilization [expr {$start_utilization + 100.0 * $spare(groups) * $group_area / [dict get $start_areas core_area]}]
if {$spare(groups) < $spare(min_groups) || $planned_utilization > $spare(max_utilization)} {
    fail [format "spares: %d groups of %.1f um2 give %.3f%%" $spare(groups) $group_area $planned_utilization]
}
puts [format "spares: %d groups of %d cells, %.1f um2 and %.2f um of row each, utilization %.3f%% to %.3f%%" \
    $spare(groups) [llength $masters] $group_area $group_width $start_utilization $planned_utilization]

# ==================================================================
# Keep-outs
# ==================================================================
# Each macro's halo, its channel on the pin side, and every placement blockage, as {x0 y0 x1 y1}.
set keepouts {}
foreach inst [macro_instances] {
    set box [$inst getBBox]
    set x0 [expr {[microns [$box xMin]] - $floorplan(halo)}]
    set x1 [expr {[microns [$box xMax]] + $floorplan(halo)}]
    set y0 [expr {[microns [$box yMin]] - $floorplan(halo)}]
    set y1 [expr {[microns [$box yMax]] + $floorplan(halo)}]
    lappend keepouts [list $x0 $y0 $x1 $y1]
    if {[$inst getOrient] in {MX R180}} {
        lappend keepouts [list $x0 [microns [$box yMax]] $x1 [expr {[microns [$box yMax]] + $floorplan(channel)}]]
    } else {
        lappend keepouts [list $x0 [expr {[microns [$box yMin]] - $floorplan(channel)}] $x1 [microns [$box yMin]]]
    }
}
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc circle_clear {x y} {
    global keepouts spare core_box
    lassign $core_box cx0 cy0 cx1 cy1
    if {$x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} { return 0 }
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
        set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
        if {hypot($dx, $dy) < $spare(radius)} { return 0 }
    }
    return 1
}

# ==================================================================
# Density
# ==================================================================
# Placed cell area and weight in bins, fill left out. Free area is what the rows leave.
lassign $core_box cx0 cy0 cx1 cy1
set columns [expr {int(ceil(($cx1 - $cx0) / $spare(bin)))}]
set rows [expr {int(ceil(($cy1 - $cy0) / $spare(bin)))}]
set used [lrepeat [expr {$columns * $rows}] 0.0]
set weight [lrepeat [expr {$columns * $rows}] 0.0]
proc bin_of {x y} {
    global cx0 cy0 columns rows spare
    set column [expr {min($columns - 1, max(0, int(($x - $cx0) / $spare(bin))))}]
    set row [expr {min($rows - 1, max(0, int(($y - $cy0) / $spare(bin))))}]
    return [expr {$row * $columns + $column}]
}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set area [expr {[microns [$box dx]] * [microns [$box dy]]}]
    set bin [bin_of [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    lset used $bin [expr {[lindex $used $bin] + $area}]
    set extra 0.0
    foreach pattern $spare(favoured) {
        if {[string match $pattern [plain [$inst getName]]]} { set extra [expr {$spare(favoured_weight) * $area}] }
    }
    lset weight $bin [expr {[lindex $weight $bin] + $area + $extra}]
}

# Free row area in each bin: the bin's share of the rows less the placed cells.
set free [lrepeat [expr {$columns * $rows}] 0.0]
foreach row_object [[block] getRows] {
    set box [$row_object getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set height [microns [$box dy]]
    for {set x [expr {[microns [$box xMin]]}]} {$x < [microns [$box xMax]]} {set x [expr {$x + $spare(bin)}]} {
        set width [expr {min($spare(bin), [microns [$box xMax]] - $x)}]
        set bin [bin_of [expr {$x + $width / 2}] $y]
        lset free $bin [expr {[lindex $free $bin] + $width * $height}]
    }
}
for {set bin 0} {$bin < [llength $free]} {incr bin} {
    lset free $bin [expr {max(0.0, [lindex $free $bin] - [lindex $used $bin])}]
}

proc free_around {x y} {
    global free spare columns rows cx0 cy0
    set reach [expr {int(ceil($spare(free_window) / $spare(bin)))}]
    set center [bin_of $x $y]
    set column [expr {$center % $columns}]
    set row [expr {$center / $columns}]
    set total 0.0
    for {set r [expr {max(0, $row - $reach)}]} {$r <= min($rows - 1, $row + $reach)} {incr r} {
        for {set c [expr {max(0, $column - $reach)}]} {$c <= min($columns - 1, $column + $reach)} {incr c} {
            set total [expr {$total + [lindex $free [expr {$r * $columns + $c}]]}]
        }
    }
    return $total
}

proc take_free {x y area} {
    global free spare columns rows
    set reach [expr {int(ceil($spare(free_window) / $spare(bin)))}]
    set center [bin_of $x $y]
    set column [expr {$center % $columns}]
    set row [expr {$center / $columns}]
    for {set r [expr {max(0, $row - $reach)}]} {$r <= min($rows - 1, $row + $reach)} {incr r} {
        for {set c [expr {max(0, $column - $reach)}]} {$c <= min($columns - 1, $column + $reach)} {incr c} {
            set bin [expr {$r * $columns + $c}]
            set share [expr {min([lindex $free $bin], $area)}]
            lset free $bin [expr {[lindex $free $bin] - $share}]
            set area [expr {$area - $share}]
        }
    }
}

# Gaps between placed cells in each row, fill counted as free, that take the widest cell of a
# group. A flop needs one such gap, since a free area made of short gaps does not hold it.
set widest 0.0
foreach name $masters {
    set widest [expr {max($widest, [microns [[[ord::get_db] findMaster $name] getWidth]])}]
}
set row_cells {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
}
set long_gaps {}
foreach row_object [[block] getRows] {
    set box [$row_object getBBox]
    set x [$box xMin]
    set cells [expr {[dict exists $row_cells [$box yMin]] ? [dict get $row_cells [$box yMin]] : {}}]
    lappend cells [list [$box xMax] [$box xMax]]
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x0 x1
        if {$x0 > [$box xMax]} break
        if {[microns [expr {min($x0, [$box xMax]) - $x}]] >= $widest} {
            lappend long_gaps [list [microns $x] [microns [expr {min($x0, [$box xMax])}]] [microns [$box yMin]] \
                [microns [$box yMax]] [$row_object getOrient]]
        }
        set x [expr {max($x, $x1)}]
    }
}

# Gaps whose part inside the window's reach takes the widest cell, nearest first, as
# {index distance cells}. The reach is shorter than the radius, because the legalizer weighs the
# move along the row and across rows differently.
proc wide_gaps_near {x y} {
    global long_gaps widest spare
    set found {}
    set index 0
    foreach gap $long_gaps {
        lassign $gap x0 x1 y0 y1
        set dy [expr {max(abs($y0 - $y), abs($y1 - $y))}]
        if {$dy < $spare(free_window)} {
            set half [expr {sqrt($spare(free_window) ** 2 - $dy ** 2)}]
            set left [expr {max($x0, $x - $half)}]
            set inside [expr {min($x1, $x + $half) - $left}]
            set cells [expr {int(($inside - $::kit(site_width)) / $widest)}]
            if {$cells > 0} { lappend found [list $index [expr {abs(($x0 + $x1) / 2 - $x) + $dy}] $cells $left] }
        }
        incr index
    }
    return [lsort -real -index 1 $found]
}

# ==================================================================
# Grid
# ==================================================================
# The weighted bins are split in turn along the longer side at the weighted share of their groups,
# so that each part carries one group's share of the weight. Each part's weighted centre then moves
# to the nearest bin centre whose circle is clear and whose window has room. Registers in channels
# and beside macros so still draw a group to the nearest clear place.
set weighted {}
set candidates {}
for {set bin 0} {$bin < [llength $weight]} {incr bin} {
    set x [expr {$cx0 + ($bin % $columns + 0.5) * $spare(bin)}]
    set y [expr {$cy0 + ($bin / $columns + 0.5) * $spare(bin)}]
    if {[lindex $weight $bin] > 0} { lappend weighted [list $x $y [lindex $weight $bin]] }
    if {[circle_clear $x $y]} { lappend candidates [list $x $y] }
}
if {![llength $candidates]} { fail "spares: no place for a group clear of the keep-outs" }

proc split_parts {entries count} {
    if {$count == 1} { return [list $entries] }
    set xs [lmap entry $entries {lindex $entry 0}]
    set ys [lmap entry $entries {lindex $entry 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $entries]
    set total [tcl::mathop::+ 0.0 {*}[lmap entry $sorted {lindex $entry 2}]]
    set low_count [expr {$count / 2}]
    set target [expr {$total * $low_count / $count}]
    set sum 0.0
    set index 0
    foreach entry $sorted {
        set sum [expr {$sum + [lindex $entry 2]}]
        incr index
        if {$sum >= $target} break
    }
    set index [expr {min(max($index, $low_count), [llength $sorted] - ($count - $low_count))}]
    return [concat [split_parts [lrange $sorted 0 [expr {$index - 1}]] $low_count] \
                   [split_parts [lrange $sorted $index end] [expr {$count - $low_count}]]]
}

set flop_count 0
foreach name $masters { if {[microns [[[ord::get_db] findMaster $name] getWidth]] == $widest} { incr flop_count } }
set grid {}
foreach part [split_parts $weighted $spare(groups)] {
    set total 0.0
    set sx 0.0
    set sy 0.0
    foreach entry $part {
        lassign $entry x y w
        set total [expr {$total + $w}]
        set sx [expr {$sx + $w * $x}]
        set sy [expr {$sy + $w * $y}]
    }
    if {$total <= 0} { fail "spares: a part of the grid carries no weight" }
    set mx [expr {$sx / $total}]
    set my [expr {$sy / $total}]
    set nearest [lsort -real -index 2 [lmap entry $candidates {
        list [lindex $entry 0] [lindex $entry 1] [expr {hypot([lindex $entry 0] - $mx, [lindex $entry 1] - $my)}]
    }]]
    set best {}
    foreach entry $nearest {
        lassign $entry x y
        if {[free_around $x $y] < $spare(free_factor) * $group_area} continue
        set gaps [wide_gaps_near $x $y]
        if {[tcl::mathop::+ 0 {*}[lmap gap $gaps {lindex $gap 2}]] >= $flop_count} { set best $entry; break }
    }
    if {$best eq {}} { fail "spares: no room for a group near ([format %.1f $mx], [format %.1f $my])" }
    lassign $best x y
    take_free $x $y [expr {$spare(free_factor) * $group_area}]

    # Places for the widest cells, site by site from the left end of each gap's reach
    set slots {}
    set taken {}
    foreach gap $gaps {
        lassign $gap index distance cells left
        lassign [lindex $long_gaps $index] x0 x1 y0 y1 orient
        set start [expr {$x0 + ceil(($left - $x0) / $::kit(site_width) - 1e-6) * $::kit(site_width)}]
        for {set cell 0} {$cell < $cells && [llength $slots] < $flop_count} {incr cell} {
            lappend slots [list [expr {$start + $cell * $widest}] $y0 $orient]
        }
        lappend taken $index
        if {[llength $slots] == $flop_count} break
    }
    foreach index [lsort -integer -decreasing $taken] { set long_gaps [lreplace $long_gaps $index $index] }
    lappend grid [list $x $y $mx $my $slots]
}
