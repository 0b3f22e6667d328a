# ------------------------------------------------------------------
# capture.tcl
# Read capture registers placed at their macro pins
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

open_stage $design(build)/4_global_place.odb
set_dont_use $kit(dont_use)
set_routing_layers -signal $place(min_layer)-$place(max_layer)
estimate_parasitics -placement
report_stage_timing capture_before

# ==================================================================
# Capture registers
# ==================================================================
# Each read data pin of a macro reaches exactly one flip-flop, through the buffers that repair put on
# its net, or through pairs of inverters. These go, the flip-flop takes the drive of the read pair budget and stands in one of
# the first rows beside the macro's pin edge, under its pin.
set flop_master [[ord::get_db] findMaster $capture(master)]
if {$flop_master eq "NULL"} { fail "capture: no master $capture(master)" }
set site [dbu $kit(site_width)]
set row_height [dbu $kit(row_height)]
set halo [dbu $floorplan(halo)]
set row_y [[[block] getCoreArea] yMin]
set record [open [stage_report capture.rpt] w]
puts $record [join {macro pin register master_before buffers_removed x y} \t]

# {data buffers inversions}: the one load that a read data net reaches through a chain of single-load
# buffers and inverters, the chain and its number of inverters.
proc read_chain {net macro} {
    set chain {}
    set inversions 0
    while 1 {
        set loads [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getInst] ne $macro ? $iterm : [continue]}
        }]
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
            fail "capture: [$net getName] reaches [llength $loads] pins and [llength [$net getBTerms]] ports, not one register"
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
        if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} {
            return [list $load $chain $inversions]
        }
        if {[$cell is_inverter]} { incr inversions }
        lappend chain $inst
        set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
        set net [$output getNet]
        if {$net eq "NULL"} { fail "capture: [$inst getName] drives nothing" }
    }
}

set moved 0
set removed 0
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_instances]] {
    set box [$macro getBBox]
    set clock_box [[$macro findITerm $cts(macro_clock_pin)] getBBox]
    set pins_below [expr {[$clock_box yMin] - [$box yMin] < [$box yMax] - [$clock_box yMax]}]
    set read_pins {}
    foreach iterm [$macro getITerms] {
        if {[string match $capture(pins) [[$iterm getMTerm] getName]]} { lappend read_pins $iterm }
    }
    if {![llength $read_pins]} { fail "capture: [$macro getName] has no pin $capture(pins)" }
    set read_pins [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $read_pins]
    set index 0
    foreach pin $read_pins {
        set pin_name [[$pin getMTerm] getName]
        set net [$pin getNet]
        if {$net eq "NULL"} { fail "capture: [$macro getName]/$pin_name is not connected" }
        lassign [read_chain $net $macro] data buffers inversions
        if {$inversions % 2} {
            fail "capture: [$macro getName]/$pin_name reaches its register through $inversions inversions"
        }
        set flop [$data getInst]
        set before [[$flop getMaster] getName]
        if {[[$data getMTerm] getName] ne $capture(data_pin) || [lsearch -exact $capture(masters) $before] < 0} {
            fail "capture: [$macro getName]/$pin_name reaches [$flop getName]/[[$data getMTerm] getName], not a register's data pin"
        }

        # The chain between the pin and the register is taken out.
        foreach buffer $buffers {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                    set inner [$iterm getNet]
                    $iterm disconnect
                    if {[llength [$inner getITerms]] == 0 && [llength [$inner getBTerms]] == 0} { odb::dbNet_destroy $inner }
                }
            }
            odb::dbInst_destroy $buffer
            incr removed
        }
        if {[$data getNet] ne $net} {
            set old [$data getNet]
            $data disconnect
            $data connect $net
            if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
        if {$before ne $capture(master)} { $flop swapMaster $flop_master }

        # Adjacent pins take alternate rows, because a register is wider than the pin pitch.
        set pin_box [$pin getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set x [expr {$pin_x - [$flop_master getWidth] / 2}]
        set x [expr {$x - $x % $site}]
        set step [expr {($index % $capture(rows)) + 1}]
        if {$pins_below} {
            set y [expr {[$box yMin] - $halo - $step * $row_height}]
        } else {
            set y [expr {[$box yMax] + $halo + ($step - 1) * $row_height}]
        }
        if {$pins_below} {
            set y [expr {$row_y + int(floor(double($y - $row_y) / $row_height)) * $row_height}]
        } else {
            set y [expr {$row_y + int(ceil(double($y - $row_y) / $row_height)) * $row_height}]
        }
        $flop setLocation $x $y
        $flop setPlacementStatus PLACED
        puts $record [join [list [$macro getName] $pin_name [$flop getName] $before [llength $buffers] \
            [format %.2f [microns $x]] [format %.2f [microns $y]]] \t]
        incr index
        incr moved
    }
}
close $record
if {!$moved} { fail "capture: no capture register was found" }

# ==================================================================
# Legalization and results
# ==================================================================
detailed_placement
estimate_parasitics -placement
set distance 0.0
set farthest 0.0
foreach macro [macro_instances] {
    foreach pin [$macro getITerms] {
        if {![string match $capture(pins) [[$pin getMTerm] getName]]} continue
        set pin_box [$pin getBBox]
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm getInst] eq $macro} continue
            set flop_box [[$iterm getInst] getBBox]
            set distance [expr {abs([$flop_box xMin] + [$flop_box dx] / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2)
                                + abs([$flop_box yMin] + [$flop_box dy] / 2 - ([$pin_box yMin] + [$pin_box yMax]) / 2)}]
            set farthest [expr {max($farthest, [microns $distance])}]
        }
    }
}
# Later legalization would push some of them out of their rows beside the pins, so they stay fixed.
foreach macro [macro_instances] {
    foreach pin [$macro getITerms] {
        if {![string match $capture(pins) [[$pin getMTerm] getName]]} continue
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm getInst] ne $macro} { [$iterm getInst] setPlacementStatus FIRM }
        }
    }
}
if {$farthest > $capture(max_distance)} {
    fail [format "capture: a capture register stands %.1f um from its pin, over %.1f um" $farthest $capture(max_distance)]
}
puts [format "capture: %d registers at their pins as %s, %d buffers removed, farthest %.1f um from its pin" \
    $moved $capture(master) $removed $farthest]

check_constraints capture
report_stage_timing capture
save_stage 4_capture
