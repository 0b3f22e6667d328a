# ------------------------------------------------------------------
# common.tcl
# Procedures used by every layout stage
# ------------------------------------------------------------------

# ==================================================================
# Opening and saving a stage
# ==================================================================
proc read_kit_views {corners} {
    global kit
    set several [expr {[llength $corners] > 1}]
    if {$several} { define_corners {*}$corners }
    foreach corner $corners {
        set option [expr {$several ? [list -corner $corner] : {}}]
        read_liberty {*}$option $kit(cells,$corner)
        read_liberty {*}$option $kit(sram,$corner)
    }
}

proc open_stage {database} {
    global kit design
    set_thread_count $design(threads)
    read_kit_views $design(corners)
    read_db $database
    read_constraints
    read_rc
}

proc read_rc {} {
    global kit
    uplevel #0 [list source $kit(rc)]
}

# Cut resistances of the routed stages, over those of read_rc
proc read_routed_cuts {} {
    global route
    foreach {layer resistance} $route(via_resistance) {
        set_layer_rc -via $layer -resistance $resistance
    }
}

proc save_stage {name {def 0}} {
    global design
    file mkdir $design(build)
    write_db $design(build)/$name.odb
    if {$def} { write_def $design(build)/$name.def }
}

proc stage_report {name} {
    global design
    file mkdir $design(build)/reports
    return $design(build)/reports/$name
}

proc fail {message} {
    puts stderr "FLOW FAIL: $message"
    error $message
}

# ==================================================================
# Constraints
# ==================================================================
# Reads the SDC while the name queries note every pattern that finds nothing, then frees the scan
# enable. It stays free in the flow so that the shift paths into SCD are timed and repaired together
# with the functional ones. Sign-off holds each mode by its own case analysis.
proc read_constraints {} {
    global design scan
    set ::constraint_misses {}
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename ::$query ::flow_unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set result [uplevel 1 [list ::flow_unchecked_QUERY {*}$args]]
            if {"-of_objects" ni $args && "-quiet" ni $args} {
                set flags [lrange $args 0 end-1]
                foreach pattern [lindex $args end] {
                    if {![llength [::flow_unchecked_QUERY {*}$flags $pattern]]} {
                        lappend ::constraint_misses "QUERY $pattern"
                    }
                }
            }
            return $result
        }]
    }
    set status [catch {read_sdc $design(sdc)} message]
    foreach query $queries {
        rename ::$query {}
        rename ::flow_unchecked_$query ::$query
    }
    if {$status} { fail "constraints: $message" }
    if {[llength $::constraint_misses]} {
        fail "constraints match nothing: [join [lsort -unique $::constraint_misses] {, }]"
    }
    unset_case_analysis [get_ports $scan(enable)]
}

# Any line of check_setup (unclocked registers, ports without delays, unconstrained endpoints, loops)
# stops the flow.
proc check_constraints {stage} {
    with_output_to_variable report { check_setup -verbose }
    set file [open [stage_report $stage.check_setup.rpt] w]
    puts $file $report
    close $file
    if {[string trim $report] ne ""} { fail "check_setup after $stage:\n$report" }
}

# ==================================================================
# Queries
# ==================================================================
proc block {} { return [[[ord::get_db] getChip] getBlock] }

# Ports and instance pins come back from the same queries, and the handle's type tells them apart.
proc is_port {object} { return [string match *_p_odb__dbBTerm $object] }

proc microns {value} { return [expr {double($value) / [[ord::get_db] getDbuPerMicron]}] }

proc dbu {value} { return [expr {round($value * [[ord::get_db] getDbuPerMicron])}] }

# With several corners loaded a master has a Liberty cell in each, and any of them tells.
proc is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && [$cell is_buffer]}]
}

# {leaves buffers}: the pins and ports that a net reaches through buffers, and those buffers, leaving
# out the pins of the owner. A repair's buffer tree so counts as the one net that it replaced.
proc buffered_loads {net {owner ""}} {
    set leaves {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {$inst eq $owner} continue
        if {[is_buffer $inst]} {
            lappend buffers $inst
            set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
            if {[$output getNet] ne "NULL"} {
                lassign [buffered_loads [$output getNet] $owner] more_leaves more_buffers
                lappend leaves {*}$more_leaves
                lappend buffers {*}$more_buffers
            }
        } else {
            lappend leaves $iterm
        }
    }
    foreach bterm [$net getBTerms] { lappend leaves $bterm }
    return [list $leaves $buffers]
}

# Cell count and areas in um2, fill left out, as a dict: cells cell_area macro_area core_area.
proc design_areas {} {
    set core [[block] getCoreArea]
    set areas [dict create cells 0 cell_area 0.0 macro_area 0.0 \
        core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]]
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            dict set areas macro_area [expr {[dict get $areas macro_area] + $area}]
        } else {
            dict set areas cell_area [expr {[dict get $areas cell_area] + $area}]
            dict incr areas cells
        }
    }
    return $areas
}

# Extracts the layout and writes PREFIX.CORNER.spef for each corner of the clock tree stages. The
# rules are nominal, so each corner's file scales the capacitance as sign-off does. Returns a
# dict of corner and file.
proc write_scaled_spef {prefix} {
    global route cts
    file mkdir [file dirname $prefix]
    set_extraction_rules_file $route(rc_rules)
    extract_parasitics
    write_spef $prefix.nominal.spef
    set file [open $prefix.nominal.spef]
    set text [read $file]
    close $file
    file delete $prefix.nominal.spef
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} { fail "the extracted parasitics are not in pF" }
    set written {}
    foreach corner $cts(corners) {
        set file [open $prefix.$corner.spef w]
        puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $route(rc_scale,$corner) PF"]
        close $file
        dict set written $corner $prefix.$corner.spef
    }
    return $written
}

proc macro_instances {} {
    global design
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $design(macro)} { lappend found $inst }
    }
    return $found
}

# Port names of one pin group entry: name, name[*] (every bit, ascending) or name[low:high].
proc expand_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus low high]} {
            for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$bus\[$bit\]" }
        } elseif {[regexp {^(\w+)\[\*\]$} $pattern -> bus]} {
            set bits {}
            foreach bterm [[block] getBTerms] {
                if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} { lappend bits $bit }
            }
            foreach bit [lsort -integer $bits] { lappend names "$bus\[$bit\]" }
        } else {
            lappend names $pattern
        }
    }
    return $names
}

# ==================================================================
# Checks
# ==================================================================
# Every supply pin of every instance sits on the net of its kind.
proc check_supplies {stage} {
    global design
    set missing {}
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER"} {
                set wanted $design(power)
            } elseif {$type eq "GROUND"} {
                set wanted $design(ground)
            } else {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $missing]} {
        fail "$stage: [llength $missing] supply pins off their net, such as [lrange $missing 0 9]"
    }
    foreach net [list $design(power) $design(ground)] {
        if {[catch {check_power_grid -net $net -error_file [stage_report $stage.$net.grid.rpt]} message]} {
            fail "$stage: supply net $net is not connected: $message"
        }
    }
}

# Macros are placed and fixed, inside the core, on the manufacturing grid and on the rows, and apart.
proc check_macros {stage} {
    global design kit floorplan
    set core [[block] getCoreArea]
    set grid [dbu $kit(grid)]
    set site [dbu $kit(site_width)]
    set row [dbu $kit(row_height)]
    set macros [macro_instances]
    set faults {}
    if {[llength $macros] != $design(macro_count)} {
        lappend faults "[llength $macros] macros of $design(macro), not $design(macro_count)"
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }
        if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
            lappend faults "$name is off the site grid"
        }
        set matched 0
        foreach slot $floorplan(column) {
            lassign $slot pattern orient
            if {[string match $pattern $name]} {
                incr matched
                if {[$inst getOrient] ne $orient} { lappend faults "$name is [$inst getOrient], not $orient" }
            }
        }
        if {$matched != 1} { lappend faults "$name matches $matched column slots" }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[$first getName] overlaps [$second getName]"
            }
        }
    }
    if {[llength $faults]} { fail "$stage: [join $faults {; }]" }
}

# ==================================================================
# Reports
# ==================================================================
proc report_stage_timing {stage} {
    set file [stage_report $stage.timing.rpt]
    report_checks -path_delay max -sort_by_slack -fields {slew cap fanout} -digits 3 > $file
    report_checks -path_delay max -sort_by_slack -group_path_count 30 -format end -digits 3 >> $file
    report_checks -path_delay min -sort_by_slack -fields {slew cap fanout} -digits 3 >> $file
    report_checks -path_delay min -sort_by_slack -group_path_count 30 -format end -digits 3 >> $file
    report_tns -digits 3 >> $file
    report_wns -digits 3 >> $file
    report_design_area >> $file
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "%s: worst setup slack %.3f ns, total %.3f ns, worst hold slack %.3f ns" $stage $wns $tns $hold]
    return $wns
}
