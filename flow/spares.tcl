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

# Grid record, read by the spare check
set file [open [stage_report spare_groups.rpt] w]
puts $file "# group  grid point x y (um)  weighted centre x y (um)"
set index 0
foreach point $grid {
    puts $file [format "group %02d %9.3f %9.3f" $index [lindex $point 0] [lindex $point 1]]
    puts $file [format "# centre %02d %9.3f %9.3f" $index [lindex $point 2] [lindex $point 3]]
    incr index
}
close $file

# Spare list of the hand-off views: group, grid point and each cell with its place.
set file [open $final/$design(top).spares.csv w]
puts $file "group,grid_x_um,grid_y_um,instance,master,x_um,y_um,orientation"
foreach entry $spare_cells {
    lassign $entry group inst
    lassign [lindex $grid $group] x y
    set box [$inst getBBox]
    puts $file [format "%02d,%.3f,%.3f,%s,%s,%.3f,%.3f,%s" $group $x $y [$inst getName] [[$inst getMaster] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}
close $file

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
