# ------------------------------------------------------------------
# eco_leaf_hold.tcl
# Timing of the registers below the ECO's clock loads
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
source flow/after_tree.tcl

# LEAF_DATABASE is the routed database to time, LEAF_LABEL names its report, and LEAF_RECORD is the
# ECO stage's record, whose clock lines name the nets that got a new sink. The same registers are
# timed on both releases, so the release 1.1 run writes their names for the release 1.0 run.
set database $env(LEAF_DATABASE)
set label    $env(LEAF_LABEL)
set record   $env(LEAF_RECORD)
set names    $design(build)/reports/eco_leaf_registers.txt

open_routing_stage $database
proc plain {name} { return [string map {\\ {}} $name] }

# ==================================================================
# Registers below the new loads
# ==================================================================
# A new leaf buffer loads the branch net above it, so every register below that branch is counted.
# New registers are left out, since they have no release 1.0 timing to compare.
proc clocked_registers {net} {
    set registers {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[[$iterm getMTerm] getName] eq "CLK" && ![string match *lgcp* [$master getName]]} {
                lappend registers $inst
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $registers
}

if {[info exists env(LEAF_WRITE)]} {
    set new_registers {}
    set touched {}
    set file [open $record]
    foreach line [split [read $file] \n] {
        if {[lindex $line 0] ne "clock"} continue
        dict set new_registers [lindex $line 1] 1
        set net [[block] findNet [lindex $line 2]]
        if {$net eq "NULL"} { fail "eco leaf hold: no net [lindex $line 2] in $database" }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match eco_clkbuf* [[$driver getInst] getName]]} {
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal]} { set net [$iterm getNet] }
            }
        }
        dict set touched [$net getName] $net
    }
    close $file
    if {![dict size $touched]} { fail "eco leaf hold: $record names no clock sink" }
    set registers {}
    dict for {name net} $touched {
        foreach inst [clocked_registers $net] {
            set plain_name [plain [$inst getName]]
            if {![dict exists $new_registers $plain_name]} { dict set registers [$inst getName] 1 }
        }
    }
    set file [open $names w]
    puts $file [join [lsort [dict keys $registers]] \n]
    close $file
    puts "eco leaf hold: [dict size $touched] clock nets with new loads, [dict size $registers] registers below them"
}

# ==================================================================
# Timing
# ==================================================================
set file [open $names]
set registers [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
set data_pins {}
foreach name $registers {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { fail "eco leaf hold: no register $name in $database" }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend data_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}

dict for {corner spef} [write_scaled_spef $design(build)/eco/leaf_$label] {
    read_spef -corner $corner $spef
}

set file [open [stage_report eco_leaf_hold_$label.rpt] w]
foreach corner $cts(corners) {
    foreach {delay kind} {min hold max setup} {
        set ends [find_timing_paths -path_delay $delay -corner $corner -to $data_pins -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} { fail "eco leaf hold: no $kind path to the registers at $corner" }
        set worst [lindex $ends 0]
        set line [format "%-5s %-6s %5d registers %6d pins  worst %.3f ns at %s" $corner $kind [llength $registers] \
            [llength $data_pins] [expr {[$worst slack] * 1e9}] [get_full_name [$worst pin]]]
        puts $file $line
        puts "eco leaf hold: $label $line"
    }
}
close $file
