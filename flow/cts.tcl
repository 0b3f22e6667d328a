# ------------------------------------------------------------------
# cts.tcl
# Clock trees, their balance, and repair at two corners
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
source flow/after_tree.tcl

set design(corners) $cts(corners)
open_stage $design(build)/$cts(input).odb
set_dont_use $kit(dont_use)
set_routing_layers -signal $place(min_layer)-$place(max_layer)
estimate_parasitics -placement

# ==================================================================
# Clock trees
# ==================================================================
# The macro clock pins are taken off the clock while the tree is built, and each is then hung on the
# register tree where that tree arrives the lead ahead of the registers' mean. The tree builder put
# the macros on a tree of their own, whose arrival moved unlike the registers' once routed: in run 011
# u_seg1.u_even.u_macro came 0.20 ns after the mean at the fast corner, and A_DIN missed hold by
# 0.24 ns.
set macro_pins {}
foreach inst [macro_instances] {
    set pin [$inst findITerm $cts(macro_clock_pin)]
    if {[$pin getNet] eq "NULL"} { fail "cts: [$inst getName]/$cts(macro_clock_pin) is not connected" }
    lappend macro_pins $pin
    $pin disconnect
}

# Options of the tree builder beyond OpenROAD's come from the tool layer, when it gives a hook.
# Where cts(tree_slew) is set, the tree is built to that sharper slew and not to cts(max_slew), the
# limit that the clock-tree check holds.
if {[info exists cts(tree_slew)]} {
    set slew_limit $cts(max_slew)
    set cts(max_slew) $cts(tree_slew)
}
set cts(tool_options) {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
if {[info exists cts(tree_slew)]} {
    set cts(max_slew) $slew_limit
}
if {[info exists cts(slew_tree_options)]} {
    lappend cts(tool_options) {*}$cts(slew_tree_options)
}

clock_tree_synthesis -sink_clustering_size $cts(leaf_sinks) {*}$cts(tool_options)
report_cts -out_file [stage_report cts.tree.rpt]
estimate_parasitics -placement

# The tree's own nets are repaired before the macros are hung on it, so that the macros meet the
# arrivals of the repaired tree.
if {[info exists cts(net_slew)]} {
    set clock_ports [lmap clock [list $cts(core_clock) $cts(axi_clock)] {[[block] findBTerm $clock] getNet}]
    repair_clock_slew cts_tree $clock_ports
}

# Candidates are the ungated nets of the clk_core tree with a pin within reach of the macro's pin.
proc driver_arrival {net scene} {
    global cts
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
        if {[regexp "\\($cts(core_clock) \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
            return [list $iterm [expr {($early + $late) / 2.0}]]
        }
    }
    return {}
}

# Each macro pin gets a buffer of its own at the candidate's pin nearest to it, so that the long wire
# to the macro loads the buffer and not the tree net. The net is chosen in a few passes, first with
# an assumed delay of the buffer and its wire, then each time with the delay that the last choice
# measured, and the choice that came nearest the target is kept.
proc choose_net {x y target} {
    global cts
    set reach [dbu $cts(macro_reach)]
    set best {}
    set best_error 1e9
    foreach net [[block] getNets] {
        if {![string match "clknet_*_$cts(core_clock)" [$net getName]]} continue
        if {[string match "$cts(macro_net_prefix)*" [$net getName]]} continue
        set found [driver_arrival $net slow]
        if {![llength $found]} continue
        set arrival [lindex $found 1]
        set tap ""
        set tap_distance $reach
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
            if {$distance <= $tap_distance} {
                set tap $iterm
                set tap_distance $distance
            }
        }
        if {$tap eq ""} continue
        if {$cts(max_fanout) > 0 && [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] >= $cts(max_fanout)} continue
        if {abs($arrival - $target) < $best_error} {
            set best [list $net $arrival [[$tap getInst] getBBox]]
            set best_error [expr {abs($arrival - $target)}]
        }
    }
    return $best
}

# Every candidate {net arrival tap_box}, nearest the target arrival first.
proc candidate_nets {x y target} {
    global cts
    set reach [dbu $cts(macro_reach)]
    set found {}
    foreach net [[block] getNets] {
        if {![string match "clknet_*_$cts(core_clock)" [$net getName]]} continue
        if {[string match "$cts(macro_net_prefix)*" [$net getName]]} continue
        set driven [driver_arrival $net slow]
        if {![llength $driven]} continue
        set tap ""
        set tap_distance $reach
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
            if {$distance <= $tap_distance} {
                set tap $iterm
                set tap_distance $distance
            }
        }
        if {$tap eq ""} continue
        if {$cts(max_fanout) > 0 && [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] >= $cts(max_fanout)} continue
        lappend found [list [expr {abs([lindex $driven 1] - $target)}] $net [lindex $driven 1] [[$tap getInst] getBBox]]
    }
    return [lmap entry [lsort -real -index 0 $found] {lrange $entry 1 end}]
}

proc hang_buffer {buffer input net arrival tap_box} {
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    $buffer setLocation [$tap_box xMin] [$tap_box yMin]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
}

proc signal_terms {inst} {
    set input [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    return [list $input $output]
}

# The lead counts from the mean of every register, or from that of the macro's own capture registers,
# the loads of its read data pins.
set register_times [lmap entry [clock_arrivals $cts(core_clock) slow] {lindex $entry 1}]
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
proc lead_target {macro} {
    global cts register_mean
    if {$cts(macro_reference) eq "registers"} { return [expr {$register_mean - $cts(macro_lead)}] }
    set times [lmap pin [capture_clock_pins [[block] findInst $macro]] {clock_pin_arrival $pin slow}]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $cts(macro_lead)}]
}

set master [[ord::get_db] findMaster $cts(macro_buffer)]
foreach pin $macro_pins {
    set macro [[$pin getInst] getName]
    set target [lead_target $macro]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer [odb::dbInst_create [block] $master $cts(macro_buffer_prefix)[string map {. _} $macro]]
    set wire [odb::dbNet_create [block] $cts(macro_net_prefix)[string map {. _} $macro]_$cts(core_clock)]
    lassign [signal_terms $buffer] input output
    $output connect $wire

    # A second buffer beside the pin takes the long wire onto its input, so that the macro sees a
    # sharp edge (specification, section 11.2).
    if {$cts(macro_pin_buffer) ne ""} {
        set near [odb::dbInst_create [block] [[ord::get_db] findMaster $cts(macro_pin_buffer)] \
            $cts(macro_buffer_prefix)pin_[string map {. _} $macro]]
        set near_wire [odb::dbNet_create [block] $cts(macro_net_prefix)pin_[string map {. _} $macro]_$cts(core_clock)]
        lassign [signal_terms $near] near_input near_output
        $near_input connect $wire
        $near_output connect $near_wire
        set macro_box [[$pin getInst] getBBox]
        set halo [dbu $floorplan(halo)]
        set near_y [expr {abs([$box yMin] - [$macro_box yMin]) < abs([$box yMax] - [$macro_box yMax]) ?
                          [$macro_box yMin] - $halo - [[$near getMaster] getHeight] : [$macro_box yMax] + $halo}]
        $near setLocation [expr {$x - [[$near getMaster] getWidth] / 2}] $near_y
        $near setPlacementStatus PLACED
        $near setDoNotTouch 1
        $pin connect $near_wire
    } else {
        $pin connect $wire
    }
    set delay $cts(macro_buffer_delay)
    set best {}
    set best_error 1e9
    # With two buffers the delay follows the tap's distance, so the nearest candidates in arrival are
    # each hung and measured, and the passes below start from the best of them.
    if {$cts(macro_trials) > 0} {
        foreach chosen [lrange [candidate_nets $x $y [expr {$target - $delay}]] 0 [expr {$cts(macro_trials) - 1}]] {
            hang_buffer $buffer $input {*}$chosen
            set arrival [clock_pin_arrival $pin slow]
            if {abs($arrival - $target) < $best_error} {
                set best $chosen
                set best_error [expr {abs($arrival - $target)}]
                set delay [expr {$arrival - [lindex $chosen 1]}]
            }
        }
    }
    for {set pass 0} {$pass < $cts(macro_passes)} {incr pass} {
        set chosen [choose_net $x $y [expr {$target - $delay}]]
        if {![llength $chosen]} { fail "cts: no $cts(core_clock) net within $cts(macro_reach) um of $macro" }
        hang_buffer $buffer $input {*}$chosen
        set arrival [clock_pin_arrival $pin slow]
        set delay [expr {$arrival - [lindex $chosen 1]}]
        if {abs($arrival - $target) < $best_error} {
            set best $chosen
            set best_error [expr {abs($arrival - $target)}]
        }
    }
    hang_buffer $buffer $input {*}$best
    set net [lindex $best 0]
    $buffer setDoNotTouch 1
    puts [format "cts: %s/%s on %s through %s, arrival %.3f ns against %.3f ns (%s less %.2f ns)" $macro \
        $cts(macro_clock_pin) [$net getName] [$buffer getName] [clock_pin_arrival $pin slow] $target \
        $cts(macro_reference) $cts(macro_lead)]
}

# ==================================================================
# Balance of clk_axi
# ==================================================================
proc mean_register_arrival {clock scene} {
    set macros [macro_clock_pins]
    set times [lmap entry [clock_arrivals $clock $scene] {
        expr {[lindex $entry 0] in $macros ? [continue] : [lindex $entry 1]}
    }]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc arrival_gap {} {
    global cts
    return [expr {[mean_register_arrival $cts(core_clock) slow] - [mean_register_arrival $cts(axi_clock) slow]}]
}

# Delay cells go between the clk_axi port and its tree, each kind in turn, coarse before fine. A
# cell that leaves a larger gap than before is taken out again, and the next kind is tried. With the
# coarse kind alone, run 009 stopped 0.30 ns short, because one more cell would have overshot.
proc take_out {name} {
    set inst [[block] findInst $name]
    set input [lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
    set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
    set before [$input getNet]
    set after [$output getNet]
    foreach iterm [$after getITerms] {
        if {$iterm eq $output} continue
        $iterm disconnect
        $iterm connect $before
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $after
}

set port_net [[[block] findBTerm $cts(axi_clock)] getNet]

# Repeaters from the root buffer back to the port, each inserted on the port's net, so that the last
# one stands beside the port.
if {[info exists cts(root_spacing)]} {
    set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} { fail "cts: $cts(axi_clock) drives [llength $loads] pins, not one root buffer" }
    set port_box [[[block] findBTerm $cts(axi_clock)] getBBox]
    set root_box [[[lindex $loads 0] getInst] getBBox]
    set from_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0}]
    set from_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0}]
    set to_x [expr {double([$root_box xMin])}]
    set to_y [expr {double([$root_box yMin])}]
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {max(1, int(ceil($length / [dbu $cts(root_spacing)])))}]
    set core [[block] getCoreArea]
    for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
        # Along the wire, x first and then y, from a point just inside the core
        set along [expr {$index * $length / $count}]
        set step_x [expr {min($along, abs($to_x - $from_x))}]
        set x [expr {$from_x + ($to_x >= $from_x ? 1 : -1) * $step_x}]
        set y [expr {$from_y + ($to_y >= $from_y ? 1 : -1) * ($along - $step_x)}]
        set x [expr {min(max($x, [$core xMin] + [dbu 10.0]), [$core xMax] - [dbu 10.0])}]
        set y [expr {min(max($y, [$core yMin] + [dbu 10.0]), [$core yMax] - [dbu 10.0])}]
        set repeater [insert_buffer -net [$port_net getName] -buffer_cell $cts(root_buffer) \
            -location [list [expr {$x / [dbu 1.0]}] [expr {$y / [dbu 1.0]}]] \
            -buffer_name $cts(axi_clock)_root_$index -net_name $cts(axi_clock)_root_$index]
        set_dont_touch $repeater
    }
    estimate_parasitics -placement
    puts [format "cts: %d %s along the %.0f um from the %s port to its root" $count $cts(root_buffer) \
        [expr {$length / [dbu 1.0]}] $cts(axi_clock)]
}

set added {}
set cells {}
foreach kind $cts(balance_cells) {
    for {set step 0} {$step < 8} {incr step} {
        set gap [arrival_gap]
        if {$gap <= 0} break
        set index [llength $added]
        set name $cts(axi_clock)_balance_$index
        set cell [insert_buffer -net [$port_net getName] -buffer_cell $kind -buffer_name $name \
            -net_name $cts(axi_clock)_balanced_$index]
        estimate_parasitics -placement
        if {abs([arrival_gap]) >= abs($gap)} {
            take_out [get_full_name $cell]
            estimate_parasitics -placement
            break
        }
        lappend cells $cell
        lappend added $kind
    }
}
foreach cell $cells { set_dont_touch $cell }
puts [format "cts: %d delay cells (%s) at the %s root, register arrival gap %.3f ns at the slow corner" \
    [llength $added] [join $added {, }] $cts(axi_clock) [arrival_gap]]

# ==================================================================
# Clock net slew
# ==================================================================
if {[info exists cts(net_slew)]} {
    repair_clock_slew cts $clock_ports
}

# ==================================================================
# Repair after the tree
# ==================================================================
# Port budgets follow the tree through the mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup -hold -setup_margin $cts(setup_margin) -hold_margin $cts(hold_margin)
detailed_placement
global_connect

# ==================================================================
# Checks
# ==================================================================
check_placement -verbose -report_file_name [stage_report cts.placement.rpt]
check_macros cts
check_supplies cts
check_constraints_on_tree cts

# ==================================================================
# Results
# ==================================================================
estimate_parasitics -placement
report_stage_timing cts

report_clock_tree cts

save_stage 8_cts
