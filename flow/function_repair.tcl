# ------------------------------------------------------------------
# function_repair.tcl
# Repair of the release 1.1 ECO on extracted parasitics
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
source flow/after_tree.tcl
source flow/eco_settings.tcl

open_routing_stage $design(build)/12_function_eco.odb

proc plain {name} { return [string map {\\ {}} $name] }

# ==================================================================
# Extracted parasitics
# ==================================================================
# Each corner reads the extraction with its capacitance scaled, as sign-off reads it. Every failing
# endpoint is repaired, not only the new paths, because the new clock loads and the rerouted
# neighbours move unchanged paths too.
proc read_extraction {name} {
    global design
    dict for {corner spef} [write_scaled_spef $design(build)/eco/$name] {
        read_spef -corner $corner $spef
    }
}

read_extraction function_eco
report_stage_timing function_repair_before
report_clock_tree function_repair_before
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# ==================================================================
# Repair
# ==================================================================
proc net_signatures {} {
    set signatures {}
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation]]
        }
        foreach bterm [$net getBTerms] { lappend pins [list port [$bterm getName]] }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

remove_fillers
set masters {}
set places {}
set orients {}
foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
    dict set orients [$inst getName] [$inst getOrient]
}
set signatures [net_signatures]
global_route -start_incremental

# The cells that the ECO stage added may move. Every cell of release 1.0 keeps its place.
set eco_added {}
set file [open [stage_report function_eco.rpt]]
foreach line [split [read $file] \n] {
    if {[regexp {^added\s+(\S+)} $line -> name]} { dict set eco_added $name 1 }
}
close $file
if {![dict size $eco_added]} { fail "function repair: the ECO stage's record names no added cell" }
proc is_start_cell {name} {
    global masters eco_added
    return [expr {[dict exists $masters $name] && ![dict exists $eco_added [plain $name]]}]
}

# The first round may resize and move cells of the start. Each one goes back to its place, and
# where its new master would overlap a neighbour in its row, it takes its old master back. Existing
# buffers stay, so that the repair adds cells and resizes, and removes nothing.
proc repair_round {} {
    global function_eco
    repair_design -slew_margin $function_eco(slew_margin) -cap_margin $function_eco(cap_margin)
    repair_timing -setup -hold -setup_margin $function_eco(setup_margin) -hold_margin $function_eco(hold_margin) \
        -skip_buffer_removal
}

if {$hold_before < $function_eco(hold_margin) || $setup_before < $function_eco(setup_margin)} { repair_round }

# Each cell of the start that a round moved goes back to its place, and a resized one whose new
# master would overlap a neighbour in its row takes its old master back.
set returned {}
set reverted {}
proc put_back {} {
    global masters places orients returned reverted
    set rows {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock] || ![is_start_cell $name]} continue
        if {[dict get $places $name] ne [$inst getLocation] || [dict get $orients $name] ne [$inst getOrient]} {
            $inst setOrient [dict get $orients $name]
            $inst setLocation {*}[dict get $places $name]
            lappend returned [plain $name]
        }
        dict lappend rows [[$inst getBBox] yMin] $inst
    }
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![is_start_cell $name] || [dict get $masters $name] eq [[$inst getMaster] getName]} continue
        set box [$inst getBBox]
        foreach other [dict get $rows [$box yMin]] {
            if {$other eq $inst} continue
            set near [$other getBBox]
            if {[$near xMin] < [$box xMax] && [$box xMin] < [$near xMax]} {
                $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
                lappend reverted [plain $name]
                break
            }
        }
    }
}
put_back

# A second round may not touch the cells of the start, so what the first round had to give back
# is mended by new cells alone. It times the nets of the start on their extraction as before.
foreach inst [[block] getInsts] {
    if {[is_start_cell [$inst getName]]} { $inst setDoNotTouch 1 }
}
if {[sta::worst_slack -min] < $function_eco(hold_margin) || [sta::worst_slack -max] < $function_eco(setup_margin)} {
    repair_round
}
foreach inst [[block] getInsts] {
    if {[is_start_cell [$inst getName]]} { $inst setDoNotTouch 0 }
}
put_back
set resized {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[is_start_cell $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend resized [list [plain $name] [dict get $masters $name] [[$inst getMaster] getName]]
    }
}
set returned [lsort -unique $returned]
set reverted [lsort -unique $reverted]

# Every cell of the start is locked while the new cells are legalized.
set locked {}
foreach inst [[block] getInsts] {
    if {[is_start_cell [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect

set moved {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[is_start_cell $name] && [dict get $places $name] ne [$inst getLocation]} { lappend moved [plain $name] }
}
if {[llength $moved]} { fail "function repair: [llength $moved] start cells moved, such as [lrange $moved 0 4]" }

set after [net_signatures]
set rerouted {}
foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [dict get $after $name]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted [plain $name]
}
global_route -end_incremental
set added {}
foreach inst [[block] getInsts] {
    if {![dict exists $masters [$inst getName]]} { lappend added [list [plain [$inst getName]] [[$inst getMaster] getName]] }
}
filler_placement $route(fill_cells)
global_connect
check_placement -verbose -report_file_name [stage_report function_repair.placement.rpt]
puts [format "function repair: setup %.3f ns and hold %.3f ns before, %d cells added, %d resized, %d put back\
    in place, %d kept their master for want of room, %d nets to route again" $setup_before $hold_before \
    [llength $added] [llength $resized] [llength $returned] [llength $reverted] [llength $rerouted]]

set violations [route_in_detail [stage_report function_repair.drc.rpt]]
puts "function repair: $violations violations left by the router"

# ==================================================================
# Final database
# ==================================================================
# The views' scripts read 11_eco.odb of their build folder, so the final database takes that name
# here too. The DEF is written before extraction, which drops the router's patches.
set final $design(build)/final
file mkdir $final
save_stage 13_function_repair
file copy -force $design(build)/13_function_repair.odb $design(build)/11_eco.odb
write_def $final/$design(top).def
write_verilog -remove_cells $route(fill_cells) $final/$design(top).v
set file [open $final/$design(top).drc.count w]
puts $file $violations
close $file

set file [open [stage_report function_repair.rpt] w]
foreach entry $added { puts $file "added    [join $entry { }]" }
foreach entry $resized { puts $file "resized  [join $entry { }]" }
foreach name $returned { puts $file "returned $name" }
foreach name $reverted { puts $file "kept     $name" }
foreach name $rerouted { puts $file "rerouted $name" }
close $file

# ==================================================================
# Scan chains
# ==================================================================
# Each chain is traced from its scan input port through the scan pins to its scan output port, and
# the lengths are written in the form of the stitch report, which the scan-shift check reads.
proc chain_clock {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        set driver NULL
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] { return [$bterm getName] }
            return ""
        }
        set source [$driver getInst]
        set clock [$source findITerm CLK]
        set inputs [lmap pin [$source getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        set iterm [expr {$clock ne "NULL" ? $clock : [lindex $inputs 0]}]
    }
    return ""
}

# The pins and ports that a net reaches through buffers and inverters, since the repair of release
# 1.0 drives some scan links through inverter pairs.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
        if {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[scan_loads [$output getNet]] }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] { lappend found $bterm }
    return $found
}

set chains {}
set chain_count [expr {$scan(chains_core) + $scan(chains_axi)}]
for {set index 0} {$index < $chain_count} {incr index} {
    set net [[[block] findBTerm "$scan(input)\[$index\]"] getNet]
    set members {}
    set reached ""
    while {$reached eq "" && [llength $members] < 20000} {
        set next ""
        foreach leaf [scan_loads $net] {
            if {[is_port $leaf]} {
                if {[string match "$scan(output)\\\[*" [$leaf getName]]} { set reached [$leaf getName] }
            } elseif {[[$leaf getMTerm] getName] eq "SCD"} {
                set next [$leaf getInst]
            }
        }
        if {$reached ne ""} break
        if {$next eq ""} { fail "function repair: chain $index ends after [llength $members] flops without a port" }
        lappend members $next
        set net [[$next findITerm Q] getNet]
    }
    if {$reached ne "$scan(output)\[$index\]"} { fail "function repair: chain $index ends at '$reached'" }
    lappend chains [format "chain %d  %-8s %5d flops  %s .. %s" $index [chain_clock [lindex $members 0]] \
        [llength $members] [plain [[lindex $members 0] getName]] [plain [[lindex $members end] getName]]]
}
set file [open [stage_report scan_stitch.rpt] w]
puts $file [join $chains \n]
close $file
puts "function repair: [join $chains {; }]"

# ==================================================================
# Checks and results
# ==================================================================
check_placement -verbose -report_file_name [stage_report function_repair.final_placement.rpt]
check_macros function_repair
check_supplies function_repair
check_constraints_on_tree function_repair
set antenna_nets [check_antennas -report_file [stage_report function_repair.antenna.rpt]]

read_extraction final
report_stage_timing function_repair
report_clock_tree function_repair
report_routed_figures function_repair $violations $antenna_nets [list repair_cells [llength $added]]

if {$violations || $antenna_nets} {
    fail "function repair: $violations router violations and $antenna_nets antenna nets left"
}
