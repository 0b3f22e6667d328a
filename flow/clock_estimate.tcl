# ------------------------------------------------------------------
# clock_estimate.tcl
# Placement estimate of the macro clocks against extraction
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
source flow/after_tree.tcl
source flow/lef_cuts.tcl

foreach name {CLOCK_ESTIMATE_DB CLOCK_ESTIMATE_OUT} {
    if {![info exists env($name)] || [string trim $env($name)] eq ""} { fail "clock_estimate: $name is not set" }
}
set database $env(CLOCK_ESTIMATE_DB)
if {![file readable $database]} { fail "clock_estimate: the database $database cannot be read" }
set out $env(CLOCK_ESTIMATE_OUT)
file mkdir $out

set lef_cuts $kit(lef_cuts)

# Clock wire values to try in the estimate beside the LEF's cuts, as {resistance capacitance} in kohm/um
# and pF/um
set trial_rc {}
if {[info exists env(CLOCK_ESTIMATE_WIRE_RC)] && [string trim $env(CLOCK_ESTIMATE_WIRE_RC)] ne ""} {
    set trial_rc $env(CLOCK_ESTIMATE_WIRE_RC)
    if {[llength $trial_rc] != 2} { fail "clock_estimate: CLOCK_ESTIMATE_WIRE_RC must hold a resistance and a capacitance" }
    foreach value $trial_rc {
        if {![string is double -strict $value] || $value <= 0} {
            fail "clock_estimate: CLOCK_ESTIMATE_WIRE_RC holds $value, not a positive number"
        }
    }
}

set design(threads) [expr {min($design(threads), 4)}]

# ==================================================================
# Layout
# ==================================================================
open_routing_stage $database
set_routing_layers -signal $place(min_layer)-$place(max_layer)

set tech [[ord::get_db] getTech]
foreach layer [dict keys $lef_cuts] {
    set found [$tech findLayer $layer]
    if {$found eq "NULL" || [$found getType] ne "CUT"} { fail "clock_estimate: $layer is no cut layer of the technology" }
}

proc signal_term {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [[$iterm getMTerm] getIoType] eq $direction} {
            return $iterm
        }
    }
    fail "clock_estimate: [$inst getName] has no $direction pin"
}

# Each macro's clock path: the tree net, the tap buffer, its long wire, the pin buffer and A_CLK
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_instances]]
if {[llength $macros] != $design(macro_count)} { fail "clock_estimate: [llength $macros] macros, not $design(macro_count)" }
set paths {}
foreach macro $macros {
    set suffix [string map {. _} [$macro getName]]
    set tap [[block] findInst $cts(macro_buffer_prefix)$suffix]
    set near [[block] findInst $cts(macro_buffer_prefix)pin_$suffix]
    if {$tap eq "NULL" || $near eq "NULL"} { fail "clock_estimate: [$macro getName] lacks its tap or pin buffer" }
    set clock_pin [$macro findITerm $cts(macro_clock_pin)]
    set points [list \
        tap_in   [signal_term $tap INPUT] \
        tap_out  [signal_term $tap OUTPUT] \
        near_in  [signal_term $near INPUT] \
        near_out [signal_term $near OUTPUT] \
        macro    $clock_pin]
    set long_net [[dict get $points tap_out] getNet]
    set short_net [$clock_pin getNet]
    set tree_net [[dict get $points tap_in] getNet]
    foreach net [list $long_net $short_net] {
        if {![string match "$cts(macro_net_prefix)*" [$net getName]]} {
            fail "clock_estimate: [$net getName] on the clock of [$macro getName] is not a macro clock net"
        }
    }
    dict set paths $macro [dict create points $points nets [list tree $tree_net long $long_net short $short_net] \
        capture [capture_clock_pins $macro]]
}

# ==================================================================
# Routed clock nets
# ==================================================================
# Length of each net on each routing layer and the cuts it passes, from the wires as routed
proc routed_wire {net} {
    set lengths [dict create]
    set cuts [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} { return [list $lengths $cuts] }
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "CUT"} { dict incr cuts [$layer getName] }
            }
        } else {
            set dx [$shape getDX]
            set dy [$shape getDY]
            set run [expr {max($dx, $dy) - min($dx, $dy)}]
            set layer [[$shape getTechLayer] getName]
            if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
            dict set lengths $layer [expr {[dict get $lengths $layer] + [microns $run]}]
        }
    }
    return [list $lengths $cuts]
}

proc pin_spread {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                           [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set cut_layers {Via1 Via2 Via3 Via4 TopVia1}
set file [open $out/nets.tsv w]
puts $file [join [concat {net role macro pins bounding_um routed_um} $routing_layers $cut_layers] \t]
set listed {}
dict for {macro path} $paths {
    foreach {role net} [dict get $path nets] { lappend listed [list $net $role [$macro getName]] }
}
foreach net [[block] getNets] {
    set name [$net getName]
    if {![string match clknet_* $name] || [string match "$cts(macro_net_prefix)*" $name]} continue
    if {[lsearch -index 0 $listed $net] >= 0} continue
    lappend listed [list $net [expr {[string match *$cts(axi_clock)* $name] ? "axi" : "core"}] -]
}
foreach entry $listed {
    lassign $entry net role macro
    lassign [routed_wire $net] lengths cuts
    set routed [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    set row [list [$net getName] $role $macro [llength [$net getITerms]] [format %.2f [pin_spread $net]] [format %.2f $routed]]
    foreach layer $routing_layers {
        lappend row [format %.2f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]]
    }
    foreach layer $cut_layers { lappend row [expr {[dict exists $cuts $layer] ? [dict get $cuts $layer] : 0}] }
    puts $file [join $row \t]
}
close $file
puts "clock_estimate: [llength $listed] clock nets measured"

# ==================================================================
# Arrivals
# ==================================================================
proc rise_arrival {iterm scene} {
    global cts
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $name]]
    if {![regexp "\\($cts(core_clock) \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        fail "clock_estimate: no rising $cts(core_clock) arrival at $name"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

proc register_mean {clock scene} {
    set macros [macro_clock_pins]
    return [mean [lmap entry [clock_arrivals $clock $scene] {
        expr {[lindex $entry 0] in $macros ? [continue] : [lindex $entry 1]}
    }]]
}

set arrivals [open $out/arrivals.tsv w]
puts $arrivals [join {case corner macro tap_in tap_out near_in near_out macro_clock capture_mean offset
                      core_mean axi_mean} \t]

proc measure {case} {
    global paths cts arrivals
    foreach scene $cts(corners) {
        set core [register_mean $cts(core_clock) $scene]
        set axi [register_mean $cts(axi_clock) $scene]
        dict for {macro path} $paths {
            set row [list $case $scene [$macro getName]]
            foreach {point iterm} [dict get $path points] {
                set time [rise_arrival $iterm $scene]
                lappend row [format %.4f $time]
            }
            set capture [mean [lmap pin [dict get $path capture] {rise_arrival $pin $scene}]]
            lappend row [format %.4f $capture] [format %.4f [expr {$capture - $time}]] [format %.4f $core] [format %.4f $axi]
            puts $arrivals [join $row \t]
        }
        puts [format "clock_estimate: %s %s, %s mean %.4f ns, %s mean %.4f ns" $case $scene \
            $cts(core_clock) $core $cts(axi_clock) $axi]
    }
    flush $arrivals
}

# ==================================================================
# Placement estimates
# ==================================================================
# Both estimates come before any extraction. Once the extraction rules are set, the estimate follows
# them rather than the wire values, and the comparison would be lost.
file mkdir $out/spef
uplevel #0 [list source $kit(rc)]
estimate_parasitics -placement -spef_file $out/spef/estimate.spef
measure estimate

# The clock trees are priced by the layers that they will take, cuts included, so the LEF's cuts
# alone move the estimate.
foreach {layer resistance} $lef_cuts { set_layer_rc -via $layer -resistance $resistance }
if {[llength $trial_rc]} {
    set_wire_rc -clock -resistance [lindex $trial_rc 0] -capacitance [lindex $trial_rc 1]
}
estimate_parasitics -placement -spef_file $out/spef/trial.spef
measure trial

# ==================================================================
# Extractions
# ==================================================================
proc extract_case {case prefix} {
    global cts
    dict for {corner spef} [write_scaled_spef $prefix] {
        if {![file readable $spef]} { fail "clock_estimate: no extraction was written for $corner" }
        if {$corner in $cts(corners)} { read_spef -corner $corner $spef }
    }
    measure $case
}

# The platform's cuts first, as release 2.0 was extracted, then the LEF's
uplevel #0 [list source $kit(rc)]
extract_case platform_cuts $out/spef/platform_cuts
foreach {layer resistance} $lef_cuts { set_layer_rc -via $layer -resistance $resistance }
extract_case lef_cuts $out/spef/lef_cuts

close $arrivals

set file [open $out/cuts.tsv w]
puts $file [join {layer database_ohm} \t]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT"} { puts $file [join [list [$layer getName] [$layer getResistance]] \t] }
}
close $file
puts "clock_estimate: done"
