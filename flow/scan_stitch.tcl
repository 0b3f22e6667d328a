# ------------------------------------------------------------------
# scan_stitch.tcl
# Eight scan chains by clock and by place
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

open_stage $design(build)/5_clone.odb
set_dont_use $kit(dont_use)

# ==================================================================
# Tracing
# ==================================================================
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return $bterm } }
    return NULL
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        if {[is_port $driver]} { return [$driver getName] }
        set inst [$driver getInst]
        set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
            set iterm $clock
        } elseif {[llength $inputs] == 1} {
            set iterm [lindex $inputs 0]
        } else {
            return ""
        }
    }
    return ""
}

# Removes a net that no longer reaches anything, with the ties and buffers that fed only it.
proc remove_dead {net} {
    if {$net eq "NULL"} return
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
    if {[llength [$net getBTerms]]} return
    set driver [driver_of $net]
    set feeds {}
    if {$driver ne "NULL" && ![is_port $driver]} {
        set inst [$driver getInst]
        set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
        set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {$cell ne "" && ([$cell is_buffer] || [llength $inputs] == 0)} {
            foreach pin $inputs { lappend feeds [$pin getNet]; $pin disconnect }
            odb::dbInst_destroy $inst
        }
    }
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    foreach feed $feeds { remove_dead $feed }
}

# The port buffers are kept through repair. In run 007 repair removed five of the eight input
# buffers, and no hold buffer is added on a net that a port drives, so chain 2 reached its first
# flop with 4 ps of hold at the fast corner.
proc new_buffer {name master from to x y} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $from }
        if {[$iterm isOutputSignal]} { $iterm connect $to }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    return $inst
}

# ==================================================================
# Scan flops by clock
# ==================================================================
set flops {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni [list $scan(clock_core) $scan(clock_axi)]} {
        fail "scan flop [$inst getName] is clocked from '$port'"
    }
    dict lappend flops $port $inst
}

# ==================================================================
# Order
# ==================================================================
# The flops of one clock gate are stitched one after another, and within a gate and between gates
# they are visited in bands across the die, east and west in turn. Each clock's list is then cut
# into chains of equal length. A synchronizer's stages stay together in their own order, so that its
# first stage feeds its second stage alone and no chain ends on it.
#
# A link between two gates shares only the upper tree, and the derates on the rest of both clock
# paths leave it short of hold. In run 006, stitched by place alone, 2,025 of the 3,827 links
# between gates needed hold buffers (2,298 cells), against 14 of the 4,485 links within a gate.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A synchronizer's flops in the order in which each feeds the next one's D.
proc synchronizer_stages {insts} {
    set next_of {}
    set fed {}
    foreach inst $insts {
        foreach iterm [lindex [buffered_loads [[$inst findITerm Q] getNet]] 0] {
            if {[is_port $iterm]} continue
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && $load in $insts && $load ne $inst} {
                dict set next_of $inst $load
                lappend fed $load
            }
        }
    }
    set first [lmap inst $insts {expr {$inst in $fed ? [continue] : $inst}}]
    if {[llength $first] != 1} { fail "synchronizer [string map {\\ {}} [[lindex $insts 0] getName]] has [llength $first] first stages" }
    set ordered [lindex $first 0]
    while {[dict exists $next_of [lindex $ordered end]] && [llength $ordered] < [llength $insts]} {
        lappend ordered [dict get $next_of [lindex $ordered end]]
    }
    if {[llength $ordered] != [llength $insts]} {
        fail "synchronizer [string map {\\ {}} [[lindex $insts 0] getName]] is no single line of stages"
    }
    return $ordered
}

set band [dbu $scan(band)]
proc visit_key {x y} {
    upvar #0 band band
    set row [expr {$y / $band}]
    return [list $row [expr {$row % 2 ? -$x : $x}]]
}

proc visit_order {units} {
    set keyed {}
    foreach unit $units {
        lappend keyed [list {*}[visit_key {*}[center [lindex $unit 0]]] $unit]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# The clock gate whose output clocks the flop, or the clock port for a flop without one.
proc clock_branch {inst} {
    global scan
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL"} { return "" }
        if {[is_port $driver]} { return [$driver getName] }
        set source [$driver getInst]
        if {[[$source getMaster] getName] eq $scan(clock_gate)} { return [$source getName] }
        set inputs [lmap pin [$source getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[llength $inputs] != 1} { return "" }
        set iterm [lindex $inputs 0]
    }
    return ""
}

# Units grouped by clock branch, each group in visit order, the groups in the order of their centers.
proc branch_order {units} {
    set groups {}
    foreach unit $units {
        set branch [clock_branch [lindex $unit 0]]
        if {$branch eq ""} { fail "no clock branch found for [string map {\\ {}} [[lindex $unit 0] getName]]" }
        dict lappend groups $branch $unit
    }
    set keyed {}
    dict for {branch members} $groups {
        set xs [lmap unit $members {lindex [center [lindex $unit 0]] 0}]
        set ys [lmap unit $members {lindex [center [lindex $unit 0]] 1}]
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        lappend keyed [list {*}[visit_key $x $y] [visit_order $members]]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered {*}[lindex $entry 2]
    }
    puts "scan stitch: [dict size $groups] clock branches"
    return $ordered
}

set chains {}
foreach clock [list $scan(clock_core) $scan(clock_axi)] count [list $scan(chains_core) $scan(chains_axi)] {
    set units {}
    set held {}
    foreach prefix $scan(synchronizers) {
        set stages [lmap inst [dict get $flops $clock] {expr {[string match "$prefix.*" [$inst getName]] ? $inst : [continue]}}]
        if {[llength $stages]} {
            lappend units [synchronizer_stages $stages]
            lappend held {*}$stages
        }
    }
    foreach inst [dict get $flops $clock] {
        if {$inst ni $held} { lappend units [list $inst] }
    }
    # A chain is closed only between units, so no synchronizer is split.
    set total [llength [dict get $flops $clock]]
    set members {}
    set made 0
    foreach unit [branch_order $units] {
        lappend members {*}$unit
        if {$made < $count - 1 && [llength $members] >= round(double($total) / $count)} {
            lappend chains [list $clock $members]
            set members {}
            incr made
        }
    }
    lappend chains [list $clock $members]
}
if {[llength $chains] != $scan(chains_core) + $scan(chains_axi)} { fail "[llength $chains] chains made" }

# ==================================================================
# Stitch
# ==================================================================
set master $scan(port_buffer)
set report {}
set index 0
foreach chain $chains {
    lassign $chain clock members
    if {![llength $members]} { fail "chain $index is empty" }

    set input [[block] findBTerm "$scan(input)\[$index\]"]
    set output [[block] findBTerm "$scan(output)\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} { fail "chain $index has no scan ports" }

    # The input port's old net keeps nothing but the port, and a buffer carries it to the first flop.
    set in_net [$input getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create [block] "$scan(input)_net_$index"]
        $input connect $in_net
    }
    foreach iterm [$in_net getITerms] {
        if {[$iterm isInputSignal]} {
            set net_after [[lindex [lmap pin [[$iterm getInst] getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
            $iterm disconnect
            remove_dead $net_after
        }
    }
    lassign [center [lindex $members 0]] x y
    set into [odb::dbNet_create [block] "scan_in_$index"]
    set box [$input getBBox]
    new_buffer "scan_in_buffer_$index" $master $in_net $into [$box xMin] [$box yMin]

    set previous $into
    foreach inst $members {
        set scan_in [$inst findITerm SCD]
        $scan_in disconnect
        $scan_in connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The output port leaves its tie and gets a buffer from the last flop.
    set old [$output getNet]
    $output disconnect
    remove_dead $old
    set out_net [odb::dbNet_create [block] "scan_out_$index"]
    $output connect $out_net
    set box [$output getBBox]
    new_buffer "scan_out_buffer_$index" $master $previous $out_net [$box xMin] [$box yMin]

    lappend report [list $index $clock [llength $members] [lindex $members 0] [lindex $members end]]
    incr index
}

# ==================================================================
# Checks and results
# ==================================================================
set file [open [stage_report scan_stitch.rpt] w]
foreach entry $report {
    lassign $entry index clock length first last
    puts $file [format "chain %d  %-8s %5d flops  %s .. %s" $index $clock $length \
        [string map {\\ {}} [$first getName]] [string map {\\ {}} [$last getName]]]
}
close $file

set open {}
foreach inst [[block] getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [[$inst getMaster] isBlock]} continue
    set net [$scan_in getNet]
    if {$net eq "NULL" || $net eq [[$inst findITerm Q] getNet]} { lappend open [$inst getName] }
}
if {[llength $open]} { fail "[llength $open] scan flops are in no chain, such as [lrange $open 0 4]" }

check_constraints scan_stitch
save_stage 6_scan_stitch
