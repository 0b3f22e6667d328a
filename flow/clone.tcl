# ------------------------------------------------------------------
# clone.tcl
# Copies of late broadcast registers, each near its loads
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

open_stage $design(build)/$place(clone_input).odb
set_dont_use $kit(dont_use)
set_routing_layers -signal $place(min_layer)-$place(max_layer)
estimate_parasitics -placement

# ==================================================================
# Load trees
# ==================================================================
# A register's loads are the pins and ports that its outputs reach through buffers
# (buffered_loads), so that the trees that repair built count as the one net they replace.
proc location {object} {
    if {[is_port $object]} {
        set box [$object getBBox]
    } else {
        set box [[$object getInst] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits points into count groups by k-means, started from quantiles along the wider spread.
proc cluster {points count} {
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set ordered [lsort -real -index $axis $points]
    set centers {}
    for {set group 0} {$group < $count} {incr group} {
        lappend centers [lindex $ordered [expr {int(($group + 0.5) * [llength $ordered] / $count)}]]
    }
    for {set round 0} {$round < 20} {incr round} {
        set members [lrepeat $count {}]
        set index 0
        foreach point $points {
            set best 0
            set nearest Inf
            set group 0
            foreach center $centers {
                set distance [expr {abs([lindex $point 0] - [lindex $center 0]) + abs([lindex $point 1] - [lindex $center 1])}]
                if {$distance < $nearest} { set nearest $distance; set best $group }
                incr group
            }
            lset members $best [concat [lindex $members $best] $index]
            incr index
        }
        set moved {}
        for {set group 0} {$group < $count} {incr group} {
            set chosen [lindex $members $group]
            if {![llength $chosen]} { lappend moved [lindex $centers $group]; continue }
            set sum_x 0.0
            set sum_y 0.0
            foreach index $chosen {
                set sum_x [expr {$sum_x + [lindex $points $index 0]}]
                set sum_y [expr {$sum_y + [lindex $points $index 1]}]
            }
            lappend moved [list [expr {$sum_x / [llength $chosen]}] [expr {$sum_y / [llength $chosen]}]]
        }
        if {$moved eq $centers} break
        set centers $moved
    }
    return [list $centers $members]
}

# Worst slack through either output of a register
proc q_slack {inst} {
    set worst 1e9
    foreach output {Q Q_N} {
        set iterm [$inst findITerm $output]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [get_pins [$inst getName]/$output] slack_max]
        if {$slack ne "" && $slack ne "INF"} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

# {output leaves buffers} for each output of a register that drives a net. Synthesis takes either
# output, so a register's loads may hang on Q, on Q_N or on both.
proc output_trees {inst} {
    set trees {}
    foreach output {Q Q_N} {
        set iterm [$inst findITerm $output]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lassign [buffered_loads [$iterm getNet] $inst] leaves buffers
        lappend trees [list $output $leaves $buffers]
    }
    return $trees
}

# ==================================================================
# Candidates
# ==================================================================
set candidates {}
set considered {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    set fanout 0
    foreach entry [output_trees $inst] { incr fanout [llength [lindex $entry 1]] }
    if {$fanout < $clone(min_fanout)} continue
    set slack [q_slack $inst]
    lappend considered [list $inst $fanout $slack]
    if {$slack > $clone(slack_margin)} continue
    lappend candidates [list $inst $fanout $slack]
}
puts "clone: [llength $candidates] registers with $clone(min_fanout) or more loads within $clone(slack_margin) ns of failing"

# ==================================================================
# Cloning
# ==================================================================
# The buffer tree goes, the loads are grouped by place, and each group but the one nearest the
# register gets a copy of its own. Repair then buffers the new nets afresh.
set cloned {}
foreach candidate $candidates {
    lassign $candidate inst fanout slack
    set name [$inst getName]
    set nets {}
    set tagged {}
    foreach entry [output_trees $inst] {
        lassign $entry output leaves buffers
        dict set nets $output [[$inst findITerm $output] getNet]
        foreach leaf $leaves { lappend tagged [list $output $leaf] }
        foreach buffer $buffers {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set inner [$iterm getNet]
                    $iterm disconnect
                    foreach pin [$inner getITerms] { $pin disconnect }
                    foreach port [$inner getBTerms] { $port disconnect }
                    odb::dbNet_destroy $inner
                }
            }
            odb::dbInst_destroy $buffer
        }
    }
    set count [expr {min($clone(max_copies), max(2, int(ceil(double($fanout) / $clone(loads_per_copy)))))}]
    lassign [cluster [lmap entry $tagged {location [lindex $entry 1]}] $count] centers members
    foreach entry $tagged { [lindex $entry 1] disconnect }

    lassign [location [$inst findITerm Q]] home_x home_y
    set home 0
    set nearest Inf
    set group 0
    foreach center $centers {
        set distance [expr {abs([lindex $center 0] - $home_x) + abs([lindex $center 1] - $home_y)}]
        if {$distance < $nearest} { set nearest $distance; set home $group }
        incr group
    }

    # A copy drives its loads from the same output as the register did. Its Q always gets a net,
    # because stitching takes the scan data from it.
    set copies {}
    for {set group 0} {$group < $count} {incr group} {
        set chosen [lindex $members $group]
        if {![llength $chosen]} continue
        if {$group == $home} {
            set targets $nets
        } else {
            set copy [odb::dbInst_create [block] [$inst getMaster] "${name}_clone[incr serial($name)]"]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {![$iterm isInputSignal] || $pin eq "SCD" || [$iterm getNet] eq "NULL"} continue
                [$copy findITerm $pin] connect [$iterm getNet]
            }
            set targets [dict create Q [odb::dbNet_create [block] "[$copy getName].q"]]
            [$copy findITerm Q] connect [dict get $targets Q]
            [$copy findITerm SCD] connect [dict get $targets Q]
            if {[dict exists $nets Q_N]} {
                dict set targets Q_N [odb::dbNet_create [block] "[$copy getName].qn"]
                [$copy findITerm Q_N] connect [dict get $targets Q_N]
            }
            lassign [lindex $centers $group] x y
            $copy setLocation [expr {round($x)}] [expr {round($y)}]
            $copy setPlacementStatus PLACED
            lappend copies $copy
        }
        foreach index $chosen {
            lassign [lindex $tagged $index] output leaf
            $leaf connect [dict get $targets $output]
        }
    }
    # The register's own SCD may have hung on the tree that was removed.
    set scan_in [$inst findITerm SCD]
    if {$scan_in ne "NULL" && [$scan_in getNet] eq "NULL"} {
        $scan_in connect [dict get $nets [expr {[dict exists $nets Q] ? "Q" : "Q_N"}]]
    }
    lappend cloned [list $inst $fanout [expr {[llength $copies] + 1}] $slack $copies]
}

estimate_parasitics -placement
repair_design

# ==================================================================
# Record
# ==================================================================
set file [open [stage_report clone.rst] w]
set rule "[string repeat = 48] ====== ====== ======= ======="
puts $file $rule
puts $file [format "%-48s %6s %6s %7s %7s" Register Fanout Copies Before After]
puts $file $rule
foreach entry [lsort -real -index 3 $cloned] {
    lassign $entry inst fanout copies before others
    set after [q_slack $inst]
    foreach copy $others { set after [expr {min($after, [q_slack $copy])}] }
    set label [string map {\\ {}} [$inst getName]]
    puts $file [format "%-48s %6d %6d %7.3f %7.3f" $label $fanout $copies $before $after]
}
puts $file $rule
puts $file ""
puts $file "Registers with $clone(min_fanout) or more loads on Q and Q_N, and the worst slack through them at global placement:"
puts $file ""
set rule "[string repeat = 48] ====== ======="
puts $file $rule
puts $file [format "%-48s %6s %7s" Register Fanout Slack]
puts $file $rule
foreach entry [lsort -integer -decreasing -index 1 $considered] {
    lassign $entry inst fanout slack
    puts $file [format "%-48s %6d %7.3f" [string map {\\ {}} [$inst getName]] $fanout $slack]
}
puts $file $rule
close $file
puts "clone: [llength $cloned] registers cloned"

check_constraints clone
report_stage_timing clone
save_stage 5_clone
