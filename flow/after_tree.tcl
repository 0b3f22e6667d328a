# ------------------------------------------------------------------
# after_tree.tcl
# Procedures of the layout stages after the clock tree
# ------------------------------------------------------------------

# ==================================================================
# Opening a stage
# ==================================================================
# Opens the database at both corners, with the constraints read as behind a built tree.
proc open_tree_stage {database} {
    global design cts
    set design(corners) $cts(corners)
    set ::clock_tree_built 1
    open_stage $database
    set_dont_use $::kit(dont_use)
}

# As open_tree_stage, with the routing layers and their global-route adjustments set.
proc open_routing_stage {database} {
    global route
    open_tree_stage $database
    set_routing_layers -signal $route(min_layer)-$route(max_layer)
    foreach {layer adjustment} $route(layer_adjustment) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    read_routed_cuts
}

# ==================================================================
# Clock arrivals
# ==================================================================
# {pin arrival} of the rising edge at each sink of the clock, registers and macros, midway between
# the early and the late arrival.
proc clock_arrivals {clock scene} {
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            fail "no arrival of $clock at [get_full_name $pin]"
        }
        lappend found [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
    }
    if {![llength $found]} { fail "$clock reaches no sink" }
    return $found
}

# Arrival of the rising clk_core edge at one pin, midway between the early and the late arrival
proc clock_pin_arrival {iterm scene} {
    global cts
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $name]]
    if {![regexp "\\($cts(core_clock) \\^\\) r (\\S+):(\\S+)" $text -> early late]} { fail "no arrival at $name" }
    return [expr {($early + $late) / 2.0}]
}

# Clock pins of a macro's capture registers, the loads of its read data pins
proc capture_clock_pins {macro} {
    global cts
    set pins {}
    foreach iterm [$macro getITerms] {
        if {![string match $cts(capture_pins) [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] eq $macro || ![$load isInputSignal]} continue
            set flop [$load getInst]
            set clock [$flop findITerm $cts(capture_clock_pin)]
            if {$clock eq "NULL"} { fail "[$flop getName] on [$macro getName]/[[$iterm getMTerm] getName] has no clock pin" }
            lappend pins $clock
        }
    }
    if {![llength $pins]} { fail "[$macro getName] has no capture register" }
    return $pins
}

proc macro_clock_pins {} {
    global cts
    return [lmap inst [macro_instances] {string map {\\ {}} "[$inst getName]/$cts(macro_clock_pin)"}]
}

# Mean, first and last arrival of each clock at every scene, macros among the sinks, and the slacks.
proc report_clock_tree {stage} {
    global cts
    set macros [macro_clock_pins]
    set file [open [stage_report $stage.clocks.rpt] w]
    foreach scene $cts(corners) {
        puts $file "==== $scene"
        foreach clock [list $cts(core_clock) $cts(axi_clock)] {
            set sorted [lsort -real -index 1 [clock_arrivals $clock $scene]]
            set times [lmap entry $sorted {lindex $entry 1}]
            set line [format "%-9s %-5s sinks %5d  mean %.3f  first %.3f  last %.3f  skew %.3f ns" $clock $scene \
                [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times 0] \
                [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
            puts $file $line
            puts "$stage: $line"
            foreach entry $sorted {
                if {[lindex $entry 0] in $macros} { puts $file [format "    macro  %-48s %.3f" {*}$entry] }
            }
            foreach entry [lrange $sorted end-4 end] { puts $file [format "    last   %-48s %.3f" {*}$entry] }
        }
        set setup [sta::worst_slack -max -scene $scene]
        set total [sta::total_negative_slack -max -scene $scene]
        set hold [sta::worst_slack -min -scene $scene]
        puts $file [format "setup %.3f ns  total %.3f ns  hold %.3f ns" $setup $total $hold]
        puts [format "%s: %s setup %.3f ns, total %.3f ns, hold %.3f ns" $stage $scene $setup $total $hold]
    }
    close $file
}

# ==================================================================
# Constraints
# ==================================================================
# As check_constraints, but for input ports that reach nothing. Once input delays name a reference
# pin, the router's timer lists such ports as unconstrained endpoints, which the sign-off timer does
# not. They are named in the report and pass.
proc check_constraints_on_tree {stage} {
    global design
    with_output_to_variable report { check_setup -verbose }
    set file [open [stage_report $stage.check_setup.rpt] w]
    puts $file $report
    close $file
    set idle {}
    set kept {}
    set section ""
    foreach line [split $report \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
            set section $line
            continue
        }
        if {[regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} {
            set section $line
            continue
        }
        if {$section ne "" && [regexp {^\s+(\S+)$} $line -> name] && [is_idle_input $name]} {
            lappend idle $name
            continue
        }
        # Spare flip-flops have their clock pins tied, where a stage of the layout placed them.
        if {$section ne "" && [regexp {^\s+(\S+)$} $line -> name] &&
            [llength [lmap pattern $design(tied_clock_pins) {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
            continue
        }
        if {$section ne ""} { lappend kept $section }
        set section ""
        lappend kept $line
    }
    if {[llength $kept]} { fail "check_setup after $stage:\n[join $kept \n]" }
    if {[llength $idle]} { puts "$stage: input ports that reach nothing: [join $idle {, }]" }
}

proc is_idle_input {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} { return 0 }
    set net [$bterm getNet]
    if {$net eq "NULL"} { return 1 }
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { return 0 } }
    return 1
}

# ==================================================================
# Detailed route
# ==================================================================
# Routes what is left unrouted and returns the number of violations that the router left.
proc route_in_detail {report} {
    global route
    file delete $report
    detailed_route -bottom_routing_layer $route(detail_min_layer) -top_routing_layer $route(max_layer) \
        -output_drc $report -droute_time_limit $route(time_limit)
    set violations 0
    if {[file exists $report]} {
        set file [open $report]
        set violations [regexp -all -line {^\s*violation type:} [read $file]]
        close $file
    }
    return $violations
}

# ==================================================================
# Results of a routed stage
# ==================================================================
# Cell count, cell area and utilization, with the slack at each corner, to a figures file.
proc report_routed_figures {stage violations antenna_nets {extra {}}} {
    global cts
    set areas [design_areas]
    dict with areas {}
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set file [open [stage_report $stage.figures] w]
    puts $file [format "cells            %d" $cells]
    puts $file [format "cell_area_um2    %.1f" $cell_area]
    puts $file [format "utilization_pct  %.2f" $utilization]
    foreach scene $cts(corners) {
        puts $file [format "wns_%s_ns      %.3f" $scene [sta::worst_slack -max -scene $scene]]
        puts $file [format "tns_%s_ns      %.3f" $scene [sta::total_negative_slack -max -scene $scene]]
        puts $file [format "hold_%s_ns     %.3f" $scene [sta::worst_slack -min -scene $scene]]
    }
    foreach {name value} $extra { puts $file [format "%-16s %s" $name $value] }
    puts $file [format "violations       %d" $violations]
    puts $file [format "antenna_nets     %d" $antenna_nets]
    close $file
    puts [format "%s: %d cells, %.0f um2, utilization %.2f%%" $stage $cells $cell_area $utilization]
}

# ==================================================================
# Clock net slew
# ==================================================================
# Nets of a clock tree from the nets given, through the cells that cts(slew_through) names at the pin
# given
proc clock_tree_nets {roots} {
    global cts
    set queue $roots
    set seen {}
    set nets {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set through 0
            foreach {pattern pin} $cts(slew_through) {
                if {[string match $pattern [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq $pin} {
                    set through 1
                }
            }
            if {!$through} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $nets
}

proc iterm_name {iterm} {
    return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Larger of the rise and fall slew of the late analysis at a pin
proc pin_slew {iterm scene} {
    set text ""
    catch {with_output_to_variable text [list report_slews -scenes $scene -digits 4 [get_pins [iterm_name $iterm]]]}
    if {[regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} { return [expr {max($rise, $fall)}] }
    return 0
}

# Next larger cell of the driver's ladder in cts(slew_sizes), or nothing at the top
proc larger_cell {master} {
    global cts
    foreach ladder $cts(slew_sizes) {
        set index [lsearch -exact $ladder $master]
        if {$index >= 0 && $index < [llength $ladder] - 1} { return [lindex $ladder [expr {$index + 1}]] }
    }
    return ""
}

# Each clock net below the roots whose slowest pin is over cts(net_slew) gets the next larger driver,
# pass by pass. Slews are read on global routes, because the placement estimate reads long wires far
# faster than the routed extraction does (0.15 ns for 0.24 ns routed below a clock gate, where the
# global route read 0.22 ns). Where the driver can grow no further and the net is over
# cts(wide_slew), the net routes wider (widen_clock_net). No buffer is added, because buffers on single
# branches of the balanced tree took the routed skew from 0.55 to 0.98 ns.
proc repair_clock_slew {stage roots} {
    global cts route
    foreach {layer adjustment} $route(layer_adjustment) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set resized 0
    set widened 0
    for {set pass 1} {$pass <= $cts(slew_passes)} {incr pass} {
        if {[catch {global_route} message]} { fail "$stage: global route for the clock slews: $message" }
        estimate_parasitics -global_routing
        set over {}
        set net_worst {}
        set worst_all 0
        foreach net [clock_tree_nets $roots] {
            set driver ""
            set worst 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
                if {[$iterm isOutputSignal] || [$iterm isInputSignal]} {
                    set worst [expr {max($worst, [pin_slew $iterm slow])}]
                }
            }
            set worst_all [expr {max($worst_all, $worst)}]
            if {$driver ne "" && $worst > $cts(net_slew)} {
                lappend over $driver
                dict set net_worst $driver $worst
            }
        }

        set changed 0
        set added 0
        foreach driver $over {
            set inst [$driver getInst]
            set larger [larger_cell [[$inst getMaster] getName]]
            if {$larger eq ""} {
                if {[info exists cts(wide_slew)] && [dict get $net_worst $driver] > $cts(wide_slew)} {
                    incr added [widen_clock_net $stage $driver [dict get $net_worst $driver]]
                }
                continue
            }
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            replace_cell [$inst getName] $larger
            $inst setDoNotTouch $kept
            incr changed
        }
        puts [format "%s: pass %d, %d clock nets over %.3f ns, worst %.3f ns, %d drivers resized, %d nets widened" \
            $stage $pass [llength $over] $cts(net_slew) $worst_all $changed $added]
        incr resized $changed
        incr widened $added
        if {!$changed && !$added} break
        detailed_placement
    }
    estimate_parasitics -placement
    puts [format "%s: clock slew repair resized %d drivers and widened %d nets" $stage $resized $widened]
}

# A net whose driver can grow no further and which reads over cts(wide_slew) routes at double width
# and spacing (cts(wide_rule)), once a net. That halves its resistance and adds no stage, so the tree
# keeps its balance and its insertion delay.
proc widen_clock_net {stage driver slew} {
    global cts
    set net [$driver getNet]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $cts(wide_rule)} { return 0 }
    if {[[block] findNonDefaultRule $cts(wide_rule)] eq "NULL"} {
        create_ndr -name $cts(wide_rule) -width *2 -spacing *2
    }
    assign_ndr -ndr $cts(wide_rule) -net [$net getName]
    puts [format "%s: %s on the net of %s, %.3f ns on global routes" $stage $cts(wide_rule) [iterm_name $driver] $slew]
    return 1
}
