# ------------------------------------------------------------------
# metal_eco.tcl
# Release 1.3 connection changes and routing in metal
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
source flow/metal_settings.tcl

# The session starts from the DEF, in which every other net's wires can be held as special wires.
set_thread_count $design(threads)
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
read_lef $kit(sram_lef)
read_def $metal(start)

proc plain {name} { return [string map {\\ {}} $name] }

proc matches {pattern name} {
    return [string match [string map {[ \\[ ] \\]} $pattern] [plain $name]]
}

proc master_is {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [[$inst getMaster] getName]]} { return 1 }
    }
    return 0
}

proc pin_name {iterm} { return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pins $iterm }
    }
    return $pins
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Pins of each net before the change, to find the nets whose pins changed
proc net_pins {net} { return [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]] }

# ==================================================================
# Flip-flops
# ==================================================================
set flops {}
set data_flops {}
foreach inst [[block] getInsts] {
    for {set bit 0} {$bit < $metal(bits)} {incr bit} {
        if {[matches [format $metal(register) $bit] [$inst getName]]} { dict lappend flops $bit $inst }
        if {[matches [format $metal(write_data) $bit] [$inst getName]]} { dict lappend data_flops $bit $inst }
    }
}
for {set bit 0} {$bit < $metal(bits)} {incr bit} {
    foreach {what found} [list register $flops "write data" $data_flops] {
        if {![dict exists $found $bit] || [llength [dict get $found $bit]] != 1} {
            fail "metal eco: bit $bit has no single $what flip-flop"
        }
    }
}

# ==================================================================
# Next-state logic
# ==================================================================
# The cone is every gate behind D whose output feeds the cone or D alone. Each input of the cone
# is either the feedback from the flip-flop's own output, the write data bit through buffers and
# inverters, or a select that stays as it is. The data pin's parity counts the inverters between
# the data flip-flop's Q and the pin, Q_N counted as one.
proc next_state {flop data_flop} {
    global metal
    set data_net [output_net $flop $metal(flop_data)]
    set cone {}
    set feedback {}
    set data {}
    set pending [list $data_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set driver [driver_of $net]
        if {$driver eq "NULL" || [llength [$net getITerms]] != 2} continue
        set gate [$driver getInst]
        if {$gate eq $flop || $gate eq $data_flop} continue
        lappend cone $gate
        foreach iterm [input_pins $gate] {
            set source [$iterm getNet]
            set source_driver [driver_of $source]
            if {$source_driver ne "NULL" && [$source_driver getInst] eq $flop} {
                lappend feedback $iterm
                continue
            }
            set parity 0
            set trace $source
            while {1} {
                set trace_driver [driver_of $trace]
                if {$trace_driver eq "NULL"} break
                set trace_inst [$trace_driver getInst]
                if {$trace_inst eq $data_flop} {
                    if {[[$trace_driver getMTerm] getName] eq "Q_N"} { set parity [expr {!$parity}] }
                    lappend data [list $iterm $parity]
                    break
                }
                if {[master_is $trace_inst $metal(inverters)]} {
                    set parity [expr {!$parity}]
                } elseif {![master_is $trace_inst $metal(buffers)]} {
                    break
                }
                set trace [[lindex [input_pins $trace_inst] 0] getNet]
            }
            if {[lsearch -exact [lmap entry $data {lindex $entry 0}] $iterm] < 0} { lappend pending $source }
        }
    }
    return [list $cone $feedback $data]
}

# ==================================================================
# Changes
# ==================================================================
# Every bit takes the form without a spare where its cone allows: the data pin moves to the data
# flip-flop's output of the opposite sense, the feedback stays, and every other functional load of
# the flip-flop moves to its opposite output. The scan link stays where it is, so the chains keep
# their order and shift data. A bit whose cone does not allow it stops the stage, since the form
# with a spare is not built here.
set touched {}
set before {}
proc touch {net} {
    global touched before
    if {$net eq "NULL" || [dict exists $before [$net getName]]} return
    dict set before [$net getName] [net_pins $net]
    lappend touched $net
}

proc output_net_or_new {inst pin name} {
    set net [output_net $inst $pin]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        [$inst findITerm $pin] connect $net
    }
    touch $net
    return $net
}

set record {}
for {set bit 0} {$bit < $metal(bits)} {incr bit} {
    set flop [dict get $flops $bit]
    set data_flop [dict get $data_flops $bit]
    lassign [next_state $flop $data_flop] cone feedback data
    if {[llength $data] != 1 || [llength $feedback] != 1} {
        fail "metal eco: bit $bit has [llength $data] write data pins and [llength $feedback] feedback pins in a cone of [llength $cone] gates, and needs the form with a spare"
    }
    lassign [lindex $data 0] data_pin parity
    set feedback_pin [lindex $feedback 0]

    # Write data pin
    set old_net [$data_pin getNet]
    set output [expr {$parity ? "Q" : "Q_N"}]
    touch $old_net
    set new_net [output_net_or_new $data_flop $output "blank_reset_${bit}_data"]
    $data_pin disconnect
    $data_pin connect $new_net
    lappend record [list $bit data [pin_name $data_pin] [$old_net getName] [$new_net getName]]

    # Functional loads of the flip-flop
    set loads {}
    foreach pin $metal(flop_outputs) {
        set net [output_net $flop $pin]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || $iterm eq $feedback_pin} continue
            if {[[$iterm getMTerm] getName] eq $metal(scan_input)} {
                lappend record [list $bit scan [pin_name $iterm] [$net getName] [$net getName]]
                continue
            }
            if {[master_is [$iterm getInst] [concat $metal(buffers) $metal(inverters)]]} {
                fail "metal eco: bit $bit output $pin drives [pin_name $iterm], whose loads would all change sense"
            }
            lappend loads [list $iterm $pin]
        }
    }
    foreach entry $loads {
        lassign $entry iterm pin
        set other [expr {$pin eq "Q" ? "Q_N" : "Q"}]
        set old_net [$iterm getNet]
        touch $old_net
        set new_net [output_net_or_new $flop $other "blank_reset_${bit}_[string tolower $other]"]
        $iterm disconnect
        $iterm connect $new_net
        lappend record [list $bit load [pin_name $iterm] [$old_net getName] [$new_net getName]]
    }
    lappend record [list $bit feedback [pin_name $feedback_pin] [[$feedback_pin getNet] getName] [[$feedback_pin getNet] getName]]
    puts [format "metal eco: bit %d form 1, data pin %s to %s, %d loads moved, cone of %d gates" \
        $bit [pin_name $data_pin] $output [llength $loads] [llength $cone]]
}

set changed {}
foreach net $touched {
    if {[net_pins $net] ne [dict get $before [$net getName]]} { lappend changed $net }
}
puts "metal eco: [llength $changed] nets changed"

# ==================================================================
# Held wires
# ==================================================================
# Every other net's wires become special wires, which the router keeps as they are and routes
# around. Rip-up can then touch no neighbour and no clock trunk.
set held {}
foreach net [[block] getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed $net] >= 0} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
}
puts "metal eco: [llength $held] nets held"

# ==================================================================
# Routing
# ==================================================================
proc route_changed {top report} {
    global metal changed
    foreach net $changed {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set_routing_layers -signal $metal(global_bottom)-$top
    global_route
    file delete $report
    detailed_route -bottom_routing_layer $metal(bottom_layer) -top_routing_layer $top -output_drc $report
    set violations 0
    if {[file exists $report]} {
        set file [open $report]
        set violations [regexp -all -line {^\s*violation type:} [read $file]]
        close $file
    }
    return $violations
}

set routed_top ""
foreach top $metal(top_layers) {
    set violations [route_changed $top [stage_report metal_eco.$top.drc.rpt]]
    set antenna_nets [check_antennas -report_file [stage_report metal_eco.$top.antenna.rpt]]
    puts "metal eco: up to $top, $violations router violations and $antenna_nets antenna nets"
    if {!$violations && !$antenna_nets} { set routed_top $top; break }
}
if {$routed_top eq ""} { fail "metal eco: the changed nets do not route clean up to [lindex $metal(top_layers) end]" }

# ==================================================================
# Patch
# ==================================================================
# The held nets go back to ordinary nets without wires, so that the DEF written here carries only
# the changed nets' wiring, which is spliced into the start DEF.
foreach net $held {
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $net clearSpecial
}
file mkdir $design(build)/metal_eco
write_def $design(build)/metal_eco/changed.def

set file [open [stage_report changed_nets.txt] w]
foreach net $changed { puts $file [$net getName] }
close $file

set file [open [stage_report metal_eco.rpt] w]
puts $file "# bit  kind      pin  net before  net after"
foreach entry $record { puts $file [join $entry "  "] }
puts $file "# changed nets [llength $changed], routed up to $routed_top"
close $file

# No bit needed a spare, so the used-spare record holds its header alone, and the spare list of
# release 1.2 gains a column that marks every spare as unused.
set file [open [stage_report spares_used.csv] w]
puts $file "instance,group,master,bit,pin,net"
close $file
file copy -force $metal(start_reports)/spare_groups.rpt [stage_report spare_groups.rpt]
file copy -force $metal(start_reports)/scan_stitch.rpt [stage_report scan_stitch.rpt]

set input [open $metal(start_spares)]
set lines [split [string trim [read $input]] \n]
close $input
file mkdir $design(build)/final
set file [open $design(build)/final/$design(top).spares.csv w]
puts $file "[lindex $lines 0],used"
foreach line [lrange $lines 1 end] { puts $file "$line,no" }
close $file
puts "metal eco: [llength $changed] nets routed up to $routed_top"
