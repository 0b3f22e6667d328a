# ------------------------------------------------------------------
# function_eco.tcl
# Release 1.1 cones into the release 1.0 routed database
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
source flow/after_tree.tcl
source flow/eco_settings.tcl

open_routing_stage $function_eco(start)
source $function_eco(patch)

# ==================================================================
# Names
# ==================================================================
# The database keeps the escapes of the synthesized names, so objects are looked up by their plain
# names, and new objects get the same escapes.
proc plain {name} { return [string map {\\ {}} $name] }
proc escaped {name} { return [string map {[ \\[ ] \\]} $name] }

set instance_of {}
foreach inst [[block] getInsts] { dict set instance_of [plain [$inst getName]] $inst }
set net_of {}
foreach net [[block] getNets] { dict set net_of [plain [$net getName]] $net }

proc find_instance {name} {
    global instance_of
    if {![dict exists $instance_of $name]} { fail "function eco: no instance $name in the database" }
    return [dict get $instance_of $name]
}

proc find_net {name} {
    global net_of
    if {![dict exists $net_of $name]} { fail "function eco: no net $name in the database" }
    return [dict get $net_of $name]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return $bterm } }
    return NULL
}

proc driver_place {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return {} }
    if {[is_port $driver]} {
        set box [$driver getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return [center [$driver getInst]]
}

proc input_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}

# ==================================================================
# Start state
# ==================================================================
# What each net connects, by instance, master, pin and place, so that the nets to route again are
# found by comparison.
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

set start_spef [write_scaled_spef $design(build)/eco/start]
remove_fillers
set start_masters {}
set start_places {}
foreach inst [[block] getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
    dict set start_places [$inst getName] [$inst getLocation]
}
set start_signatures [net_signatures]
global_route -start_incremental

# ==================================================================
# New cells and nets
# ==================================================================
set new_cells {}
set new_registers {}
set clock_sources {}
set pending {}

proc new_net {name} {
    global net_of
    if {[dict exists $net_of $name]} { return [dict get $net_of $name] }
    set net [odb::dbNet_create [block] [escaped $name]]
    if {$net eq "NULL"} { fail "function eco: net $name cannot be created" }
    dict set net_of $name $net
    return $net
}

foreach entry $eco_patch(cells) {
    lassign $entry kind name master connections
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { fail "function eco: no master $master for $name" }
    set inst [odb::dbInst_create [block] $cell [escaped $name]]
    if {$inst eq "NULL"} { fail "function eco: instance $name cannot be created" }
    dict set instance_of $name $inst
    lappend new_cells $inst
    if {$kind eq "register"} { lappend new_registers $inst }
    foreach connection $connections {
        lassign $connection pin reference
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { fail "function eco: $master has no pin $pin" }
        if {[lindex $reference 0] eq "clock"} {
            dict set clock_sources $inst [lrange $reference 1 end]
        } else {
            lappend pending [list $iterm $reference]
        }
    }
}

# ==================================================================
# Changed endpoints
# ==================================================================
set old_nets {}
foreach entry $eco_patch(endpoints) {
    lassign $entry owner pin reference
    if {$owner eq "port"} {
        set bterm [[block] findBTerm $pin]
        if {$bterm eq "NULL"} { fail "function eco: no port $pin" }
        lappend old_nets [$bterm getNet]
        lappend pending [list $bterm $reference]
        continue
    }
    set iterm [[find_instance $owner] findITerm $pin]
    if {$iterm eq "NULL"} { fail "function eco: $owner has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { lappend old_nets [$iterm getNet] }
    $iterm disconnect
    lappend pending [list $iterm $reference]
}

# ==================================================================
# First places
# ==================================================================
# A new cell starts at the mean place of the start cells and placed new cells on its nets. The
# candidates of a reference are not yet chosen, so they count by the first of them.
proc reference_places {reference} {
    global net_of
    switch -- [lindex $reference 0] {
        start   { return [list [driver_place [find_net [lindex $reference 1]]]] }
        pin     { return [list [center [find_instance [lindex $reference 1]]]] }
        default { return {} }
    }
}

# The cell that drives each new net, and the pins that each new net reaches
set producer {}
set consumers {}
foreach item $pending {
    lassign $item term reference
    if {[lindex $reference 0] ne "new"} continue
    set name [lindex $reference 1]
    if {![is_port $term] && [$term isOutputSignal]} {
        dict set producer $name [$term getInst]
    } else {
        dict lappend consumers $name $term
    }
}

set places {}
for {set pass 0} {$pass < $function_eco(place_passes)} {incr pass} {
    set sums {}
    foreach item $pending {
        lassign $item term reference
        if {[is_port $term]} continue
        set inst [$term getInst]
        if {$inst ni $new_cells} continue
        set found [reference_places $reference]
        if {[lindex $reference 0] eq "new"} {
            set name [lindex $reference 1]
            set others [expr {[dict exists $consumers $name] ? [dict get $consumers $name] : {}}]
            if {[dict exists $producer $name]} { lappend others [dict get $producer $name] }
            foreach other $others {
                if {[is_port $other]} {
                    set box [$other getBBox]
                    lappend found [list [$box xMin] [$box yMin]]
                    continue
                }
                set cell [expr {[string match *dbITerm $other] ? [$other getInst] : $other}]
                if {$cell eq $inst} continue
                if {$cell ni $new_cells} {
                    lappend found [center $cell]
                } elseif {[dict exists $places $cell]} {
                    lappend found [dict get $places $cell]
                }
            }
        }
        foreach spot $found { if {$spot ne {}} { dict lappend sums $inst $spot } }
    }
    foreach inst $new_cells {
        if {![dict exists $sums $inst]} continue
        set xs [lmap spot [dict get $sums $inst] {lindex $spot 0}]
        set ys [lmap spot [dict get $sums $inst] {lindex $spot 1}]
        dict set places $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
}
foreach inst $new_cells {
    if {![dict exists $places $inst]} { fail "function eco: [plain [$inst getName]] has no start cell on its nets" }
    $inst setLocation {*}[dict get $places $inst]
    $inst setPlacementStatus PLACED
}

# ==================================================================
# Connections
# ==================================================================
# A reference to start nets takes the one whose driver lies nearest the pin's cell.
set ties {}
proc connect_reference {term reference} {
    global function_eco ties
    set place [expr {[is_port $term] ? [driver_place [$term getNet]] : [center [$term getInst]]}]
    switch -- [lindex $reference 0] {
        new {
            set net [new_net [lindex $reference 1]]
        }
        start {
            set best {}
            foreach name [lrange $reference 1 end] {
                set net [find_net $name]
                set there [driver_place $net]
                if {$there eq {}} continue
                set length [distance $place $there]
                if {$best eq {} || $length < [lindex $best 0]} { set best [list $length $net] }
            }
            if {$best eq {}} { fail "function eco: no candidate of [lrange $reference 1 3] has a driver" }
            set net [lindex $best 1]
        }
        pin {
            set iterm [[find_instance [lindex $reference 1]] findITerm [lindex $reference 2]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net "$function_eco(prefix)[lindex $reference 1]_[lindex $reference 2]"]
                $iterm connect $net
            }
        }
        tie {
            set level [lindex $reference 1]
            set master [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set index [llength $ties]
            set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] "$function_eco(prefix)tie_$index"]
            set net [new_net "$function_eco(prefix)tie_net_$index"]
            foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $net } }
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
            lappend ties $inst
            lappend ::new_cells $inst
        }
        default { fail "function eco: reference $reference cannot be read" }
    }
    if {[is_port $term]} {
        $term connect $net
    } else {
        $term connect $net
    }
}

foreach item $pending {
    lassign $item term reference
    connect_reference $term $reference
}

# ==================================================================
# Dead gates
# ==================================================================
# A start net that no longer reaches anything loses its driver, where that is combinational logic,
# and the nets behind that driver are looked at in turn.
set removed {}
proc is_combinational {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} { return 0 }
    return [expr {[llength [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]] == 1}]
}

proc remove_dead {net} {
    global removed
    if {$net eq "NULL" || [input_count $net]} return
    set driver [driver_of $net]
    if {$driver eq "NULL" || [is_port $driver]} return
    set inst [$driver getInst]
    if {![is_combinational $inst]} return
    set feeds {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            lappend feeds [$pin getNet]
            $pin disconnect
        }
    }
    lappend removed [list [plain [$inst getName]] [[$inst getMaster] getName]]
    $driver disconnect
    odb::dbInst_destroy $inst
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    foreach feed [lsort -unique $feeds] { remove_dead $feed }
}

foreach net [lsort -unique $old_nets] { remove_dead $net }
puts [format "function eco: %d cells and %d endpoints from the patch, %d dead cells removed" \
    [llength $new_cells] [llength $eco_patch(endpoints)] [llength $removed]]

# ==================================================================
# Placement of the new cells
# ==================================================================
# Every start cell is locked, so that only new cells move.
proc place_new_cells {} {
    global start_masters
    set locked {}
    foreach inst [[block] getInsts] {
        if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

place_new_cells

# ==================================================================
# Scan
# ==================================================================
# Each new flop takes its scan twin and joins a chain next to the nearest flop of its own clock
# branch, never inside a synchronizer. The scan enable is that neighbour's.
# The twin has two pins more, so the flop is made again under its name, with its nets and place.
proc swap_to_twin {inst} {
    global scan new_cells clock_sources instance_of
    set master [[$inst getMaster] getName]
    if {![dict exists $scan(twins) $master]} { fail "function eco: no scan twin of $master" }
    set name [$inst getName]
    set location [$inst getLocation]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create [block] [[ord::get_db] findMaster [dict get $scan(twins) $master]] $name]
    dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
    $twin setLocation {*}$location
    $twin setPlacementStatus PLACED
    set index [lsearch -exact $new_cells $inst]
    set new_cells [lreplace $new_cells $index $index $twin]
    dict set clock_sources $twin [dict get $clock_sources $inst]
    dict set instance_of [plain $name] $twin
    return $twin
}

set new_registers [lmap inst $new_registers { swap_to_twin $inst }]
place_new_cells

proc clock_branch {iterm} {
    global scan
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        if {[is_port $driver]} { return [list port [$driver getName]] }
        set source [$driver getInst]
        if {[[$source getMaster] getName] eq $scan(clock_gate)} { return [list gate [plain [$source getName]]] }
        set inputs [lmap pin [$source getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[llength $inputs] != 1} { return "" }
        set iterm [lindex $inputs 0]
    }
    return ""
}

proc in_synchronizer {inst} {
    global scan
    foreach prefix $scan(synchronizers) {
        if {[string match "$prefix.*" [plain [$inst getName]]]} { return 1 }
    }
    return 0
}

# The flop whose scan input the flop's output reaches, through buffers, or NULL.
proc scan_successor {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { return NULL }
    lassign [buffered_loads $net] leaves
    foreach iterm $leaves {
        if {[is_port $iterm]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
    }
    return NULL
}

set branch_flops {}
foreach inst [[block] getInsts] {
    if {$inst in $new_registers || [$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    if {[in_synchronizer $inst]} continue
    dict lappend branch_flops [clock_branch [$inst findITerm CLK]] $inst
}

set links {}
foreach inst $new_registers {
    set branch [dict get $clock_sources $inst]
    if {![dict exists $branch_flops $branch]} { fail "function eco: no scan flop on the clock branch $branch" }
    set here [center $inst]
    set best {}
    foreach other [dict get $branch_flops $branch] {
        set next [scan_successor $other]
        if {$next eq "NULL" || [in_synchronizer [$next getInst]]} continue
        set length [distance $here [center $other]]
        if {$best eq {} || $length < [lindex $best 0]} { set best [list $length $other $next] }
    }
    if {$best eq {}} { fail "function eco: no chain link on the clock branch $branch" }
    lassign $best length before after
    set into [$after getNet]
    $after disconnect
    [$inst findITerm SCD] connect $into
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [new_net "$function_eco(prefix)[plain [$inst getName]]_q"]
        [$inst findITerm Q] connect $output
    }
    $after connect $output
    [$inst findITerm SCE] connect [[$before findITerm SCE] getNet]
    lappend links [list [plain [$inst getName]] [plain [$before getName]] [plain [[$after getInst] getName]]]
    dict lappend branch_flops $branch $inst
}

# ==================================================================
# Clock sinks
# ==================================================================
# The leaf nets of a branch are the tree nets below its gate or port that reach register clock
# pins. A new flop joins the nearest of them with room under the leaf limit, or a new leaf buffer
# on the branch net above the nearest leaf.
proc branch_root {branch} {
    lassign $branch kind name
    if {$kind eq "port"} { return [[[block] findBTerm $name] getNet] }
    return [[[find_instance $name] findITerm GCLK] getNet]
}

# {leaves branches}: the tree nets below a gate or port that reach register clock pins, and the
# nets that drive their buffers.
proc branch_nets {root} {
    global scan
    set leaves {}
    set branches {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "CLK" && [[$inst getMaster] getName] ne $scan(clock_gate)} {
                incr sinks
            } elseif {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    # A new leaf buffer sits at the depth of the others, so only the nets above leaves are branches.
    foreach leaf $leaves {
        set driver [driver_of $leaf]
        if {$driver eq "NULL" || [is_port $driver]} continue
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend branches [$pin getNet] }
        }
    }
    return [list $leaves [lsort -unique $branches]]
}

# The nearest net of the list with room under the leaf limit, within the reach, or {}.
proc nearest_with_room {nets here reach} {
    global cts
    set best {}
    foreach net $nets {
        if {[input_count $net] >= $cts(leaf_sinks)} continue
        set length [distance $here [driver_place $net]]
        if {$length > [dbu $reach]} continue
        if {$best eq {} || $length < [lindex $best 0]} { set best [list $length $net] }
    }
    return [lindex $best 1]
}

set clock_joins {}
set clock_buffers {}
foreach inst $new_registers {
    set branch [dict get $clock_sources $inst]
    set here [center $inst]
    lassign [branch_nets [branch_root $branch]] leaves branches
    if {![llength $leaves]} { fail "function eco: the clock branch $branch has no leaf net" }
    set leaf [nearest_with_room $leaves $here $function_eco(leaf_reach)]
    if {$leaf eq ""} {
        set branch_net [nearest_with_room $branches $here $function_eco(branch_reach)]
        if {$branch_net eq ""} {
            fail "function eco: no leaf or branch net of $branch has room within the reach\
                ([llength $leaves] leaves with [lmap net $leaves {input_count $net}] sinks,\
                [llength $branches] branches with [lmap net $branches {input_count $net}] loads)"
        }
        # The new leaf buffer copies the master of the buffers that the branch net feeds.
        set master ""
        foreach iterm [$branch_net getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} { set master [[$iterm getInst] getMaster] }
        }
        set index [llength $clock_buffers]
        set leaf [new_net "$function_eco(prefix)clknet_$index"]
        set buffer [odb::dbInst_create [block] $master "$function_eco(prefix)clkbuf_$index"]
        foreach pin [$buffer getITerms] {
            if {[$pin isInputSignal]} { $pin connect $branch_net }
            if {[$pin isOutputSignal]} { $pin connect $leaf }
        }
        $buffer setLocation {*}$here
        $buffer setPlacementStatus PLACED
        $leaf setSigType CLOCK
        lappend clock_buffers [list "$function_eco(prefix)clkbuf_$index" [plain [$branch_net getName]] [$master getName]]
        lappend new_cells $buffer
    }
    [$inst findITerm CLK] connect $leaf
    lappend clock_joins [list [plain [$inst getName]] [plain [$leaf getName]] [input_count $leaf]]
}
place_new_cells
global_connect

# ==================================================================
# Insertion and skew before routing
# ==================================================================
# The nets whose pins changed lose their wires and get new global routes. The clock arrivals are
# then estimated on those routes and held to the limits before any detailed routing.
set after [net_signatures]
set rerouted {}
foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $start_signatures $name] && [dict get $start_signatures $name] eq [dict get $after $name]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted [plain $name]
}
global_route -end_incremental

# The global-route estimate stands only for the new nets. Every net of the start keeps the
# extraction of the start, scaled as sign-off scales it, because the estimate put the routed macro
# clock nets up to 0.9 ns late in release 1.0 (run 010). A net that gained a pin lacks that pin's
# wire until it is routed.
estimate_parasitics -global_routing
dict for {corner spef} $start_spef {
    read_spef -corner $corner $spef
}
report_clock_tree function_eco_global_route

set clock_faults {}
foreach scene $cts(corners) {
    foreach clock [list $cts(core_clock) $cts(axi_clock)] {
        set sorted [lsort -real -index 1 [clock_arrivals $clock $scene]]
        set times [lmap entry $sorted {lindex $entry 1}]
        foreach entry [lrange $sorted 0 4] { puts [format "function eco: %s %s early sink %s %.3f" $clock $scene {*}$entry] }
        set skew [expr {[lindex $times end] - [lindex $times 0]}]
        if {$scene eq "slow" && [lindex $times end] > $function_eco(max_insertion)} {
            lappend clock_faults "$clock insertion [format %.3f [lindex $times end]] ns"
        }
        if {$skew > $function_eco(max_skew)} { lappend clock_faults "$clock $scene skew [format %.3f $skew] ns" }
    }
}
if {[llength $clock_faults]} { fail "function eco: clocks over their limits before routing: [join $clock_faults {, }]" }

# ==================================================================
# Detailed route
# ==================================================================
filler_placement $route(fill_cells)
global_connect
check_placement -verbose -report_file_name [stage_report function_eco.placement.rpt]
set violations [route_in_detail [stage_report function_eco.drc.rpt]]
puts "function eco: $violations violations left by the router"
save_stage 12_function_eco

# ==================================================================
# Record
# ==================================================================
set file [open [stage_report function_eco.rpt] w]
puts $file "# cells added by the patch"
foreach inst $new_cells { puts $file "added    [plain [$inst getName]] [[$inst getMaster] getName]" }
puts $file "# cells removed as dead"
foreach entry $removed { puts $file "removed  [join $entry { }]" }
puts $file "# scan links: new flop, after, before"
foreach entry $links { puts $file "scan     [join $entry { }]" }
puts $file "# clock sinks: new flop, leaf net, sinks on it"
foreach entry $clock_joins { puts $file "clock    [join $entry { }]" }
puts $file "# new leaf buffers: buffer, branch net"
foreach entry $clock_buffers { puts $file "buffer   [join $entry { }]" }
puts $file "# nets routed again"
foreach name $rerouted { puts $file "rerouted $name" }
close $file
puts [format "function eco: %d cells added, %d removed, %d scan links, %d clock buffers, %d nets routed again" \
    [llength $new_cells] [llength $removed] [llength $links] [llength $clock_buffers] [llength $rerouted]]

if {$violations} { fail "function eco: $violations router violations left" }
