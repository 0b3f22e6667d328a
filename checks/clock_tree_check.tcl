# ------------------------------------------------------------------
# clock_tree_check.tcl
# Insertion delay, skew and slew of routed clock trees
# ------------------------------------------------------------------
# Run in OpenROAD from the project root with CLOCK_DEF (the final DEF), CLOCK_MODE (func or shift)
# and CLOCK_SPEF (where the extracted parasitics are kept) set.

set misses 0
proc miss {text} { global misses; incr misses; puts "MISS  $text" }
proc pass {text} { puts "PASS  $text" }
proc stop {text} { puts "MISS  $text"; puts "CLOCK TREE CHECK FAIL"; exit 1 }

# ==================================================================
# Targets
# ==================================================================
# Kasolite-RAS requirements, Targets. Insertion, skew and slew are judged at every corner. The slew
# limit is the one the tree is built to at the slow corner, taken from the settings.
# CLOCK_MAX_INSERTION, CLOCK_MAX_SKEW and CLOCK_MAX_SLEW tighten the limits for a run that must fail.
if {[catch {source flow/settings.tcl} message]} { stop "settings: $message" }
if {![info exists cts(max_slew)]} { stop "the settings give no cts(max_slew)" }
set target(insertion)        2.7
set target(skew)             0.6
set target(slew)             $cts(max_slew)
set target(clocks)           {clk_core clk_axi}
set target(corners)          {slow typ fast}
foreach {name key} {CLOCK_MAX_INSERTION insertion CLOCK_MAX_SKEW skew CLOCK_MAX_SLEW slew} {
    if {[info exists env($name)]} {
        if {![string is double -strict $env($name)] || $env($name) > $target($key)} {
            stop "$name = $env($name) must be a number no larger than $target($key)"
        }
        set target($key) $env($name)
    }
}

# ==================================================================
# Inputs
# ==================================================================
foreach name {CLOCK_DEF CLOCK_MODE CLOCK_SPEF} {
    if {![info exists env($name)]} { stop "$name is not set" }
}
# The constraints of each mode come from the settings, which give the grade's its own.
set target(modes) $design(mode_sdc)
if {![file readable $env(CLOCK_DEF)]} { stop "CLOCK_DEF names $env(CLOCK_DEF), which cannot be read" }
if {![dict exists $target(modes) $env(CLOCK_MODE)]} { stop "CLOCK_MODE is $env(CLOCK_MODE), not one of [dict keys $target(modes)]" }
set sdc [dict get $target(modes) $env(CLOCK_MODE)]
foreach file [list $kit(tech_lef) $kit(cell_lef) $kit(sram_lef) $route(rc_rules) $sdc] {
    if {![file readable $file]} { stop "$file cannot be read" }
}

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
read_lef $kit(sram_lef)
define_corners {*}$target(corners)
foreach corner $target(corners) {
    foreach view [list $kit(cells,$corner) $kit(sram,$corner)] {
        if {[catch {read_liberty -corner $corner $view} message]} { stop "Liberty $view: $message" }
    }
}
if {[catch {read_def $env(CLOCK_DEF)} message]} { stop "DEF: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "the DEF holds no design" }

# ==================================================================
# Parasitics
# ==================================================================
# One extraction serves both modes. The rules are nominal, and each corner scales the capacitance as
# the routing stage does for its views.
set spef $env(CLOCK_SPEF)
if {![file exists $spef] || [file mtime $spef] < [file mtime $env(CLOCK_DEF)]} {
    file mkdir [file dirname $spef]
    define_process_corner -ext_model_index 0 X
    if {[catch {extract_parasitics -ext_model_file $route(rc_rules)} message]} { stop "extraction: $message" }
    write_spef $spef.new
    file rename -force $spef.new $spef
}
set file [open $spef]
set text [read $file]
close $file
if {![regexp -line {^\*C_UNIT 1 PF$} $text]} { stop "$spef has no capacitance unit of 1 PF" }
if {![string match "*\n*D_NET *" $text]} { stop "$spef holds no net" }
foreach corner $target(corners) {
    set scaled [file rootname $spef].$env(CLOCK_MODE).$corner.spef
    set file [open $scaled w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $route(rc_scale,$corner) PF"]
    close $file
    if {[catch {read_spef -corner $corner $scaled} message]} { stop "SPEF for $corner: $message" }
    file delete $scaled
}
unset text

# ==================================================================
# Constraints
# ==================================================================
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { stop "constraints $sdc: $message" }
foreach clock $target(clocks) {
    if {![llength [get_clocks -quiet $clock]]} { stop "$sdc creates no clock $clock" }
    if {![get_property [get_clocks $clock] is_propagated]} { stop "$clock is not propagated in $sdc" }
}

# ==================================================================
# Sinks
# ==================================================================
# Every register and macro clock pin of the clock, each behind a tree and not on the port's own net.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_register_clock]} { lappend macro_pins [get_full_name $pin] }
    }
}
if {![llength $macro_pins]} { stop "no macro clock pin was found" }

set sinks {}
foreach clock $target(clocks) {
    set clock_pins [all_registers -clock $clock -clock_pins]
    if {![llength $clock_pins]} { stop "$clock reaches no register" }
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { stop "$clock has no port with a net" }
    set port_net [[$bterm getNet] getName]
    set direct 0
    foreach pin $clock_pins {
        if {[get_full_name [get_nets -of_objects $pin]] eq $port_net} { incr direct }
    }
    if {$direct} { miss "$clock drives $direct sinks from its port without a tree" }
    dict set sinks $clock $clock_pins
}
set reached {}
dict for {clock clock_pins} $sinks {
    foreach pin $clock_pins { if {[get_full_name $pin] in $macro_pins} { lappend reached [get_full_name $pin] } }
}
set unreached [lmap pin $macro_pins {expr {$pin in $reached ? [continue] : $pin}}]
if {[llength $unreached]} { miss "macro clock pins reached by no clock: $unreached" }

# ==================================================================
# Tree pins
# ==================================================================
# Each tree is walked net by net from its port. Every pin on a tree net is a tree pin, and the walk
# goes on through a cell only at an output where the timer finds the clock in this mode. It thus
# follows buffers, inverters, clock gates and muxes and stops at register and macro clock pins.
# Enables and selects sit on data nets and are not tree pins.
set tree_pins {}
foreach clock $target(clocks) {
    set nets [list [get_nets [[[$block findBTerm $clock] getNet] getName]]]
    set walked {}
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $walked [get_full_name $net]]} continue
        dict set walked [get_full_name $net] 1
        foreach pin [get_pins -of_objects $net] {
            dict set found [get_full_name $pin] $pin
            if {[get_property $pin direction] ne "input"} continue
            foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                if {$clock ni [lmap other [get_property $output clocks] {get_name $other}]} continue
                dict set found [get_full_name $output] $output
                lappend nets {*}[get_nets -quiet -of_objects $output]
            }
        }
    }
    if {![dict size $found]} { miss "no tree pin of $clock was found" }

    # Every sink the timer gives the clock must lie on the walked tree.
    set off_tree [lmap pin [dict get $sinks $clock] {
        expr {[dict exists $found [get_full_name $pin]] ? [continue] : [get_full_name $pin]}
    }]
    if {[llength $off_tree]} {
        miss "[llength $off_tree] sinks of $clock lie off the walked tree: [lrange $off_tree 0 19]"
    }
    dict set tree_pins $clock $found
}

# ==================================================================
# Arrivals
# ==================================================================
# Each sink's arrival lies midway between its early and late arrival, so the derates are left out.
puts [format "%-6s %-9s %-5s %6s %8s %8s %8s %8s %8s" mode clock corner sinks mean first last skew macros]
foreach corner $target(corners) {
    foreach clock $target(clocks) {
        set times {}
        set macro_times {}
        foreach pin [dict get $sinks $clock] {
            set name [get_full_name $pin]
            set text ""
            catch {with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]}
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                stop "the arrival of $clock at $name ($corner) cannot be read: [string trim $text]"
            }
            set time [expr {($early + $late) / 2.0}]
            lappend times $time
            if {$name in $macro_pins} { lappend macro_times $time }
        }
        set sorted [lsort -real $times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set first [lindex $sorted 0]
        set last [lindex $sorted end]
        set skew [expr {$last - $first}]
        set macro_span [expr {[llength $macro_times] ? [format "%.3f-%.3f" [tcl::mathfunc::min {*}$macro_times] \
            [tcl::mathfunc::max {*}$macro_times]] : "-"}]
        puts [format "%-6s %-9s %-5s %6d %8.3f %8.3f %8.3f %8.3f %s" $env(CLOCK_MODE) $clock $corner [llength $times] \
            $mean $first $last $skew $macro_span]
        set where "$env(CLOCK_MODE) $clock $corner"
        set text [format "%s: insertion delay %.3f ns (mean %.3f) within %.3f ns" $where $last $mean $target(insertion)]
        if {$last <= $target(insertion)} { pass $text } else { miss $text }
        set text [format "%s: skew %.3f ns over %d sinks within %.3f ns" $where $skew [llength $times] $target(skew)]
        if {$skew <= $target(skew)} { pass $text } else { miss $text }
    }
}

# ==================================================================
# Slews
# ==================================================================
# The larger of the rise and fall slews of the late analysis is taken at each tree pin. A slew that
# cannot be read, or reads zero, fails the pin, because a pin with a driver always has a slew.
puts [format "%-6s %-9s %-5s %6s %8s  %s" mode clock corner pins slew pin]
foreach corner $target(corners) {
    foreach clock $target(clocks) {
        set slews {}
        set unread {}
        dict for {name pin} [dict get $tree_pins $clock] {
            set text ""
            catch {with_output_to_variable text [list report_slews -scenes $corner -digits 4 $pin]}
            if {[regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall] && max($rise, $fall) > 0} {
                lappend slews [list $name [expr {max($rise, $fall)}]]
            } else {
                lappend unread $name
            }
        }
        set slews [lsort -real -decreasing -index 1 $slews]
        lassign {- -} worst_pin worst_text
        if {[llength $slews]} {
            lassign [lindex $slews 0] worst_pin worst
            set worst_text [format %.3f $worst]
        }
        puts [format "%-6s %-9s %-5s %6d %8s  %s" $env(CLOCK_MODE) $clock $corner [llength $slews] $worst_text $worst_pin]

        set where "$env(CLOCK_MODE) $clock $corner"
        if {[llength $unread]} {
            miss "$where: slew cannot be read at [llength $unread] tree pins: [lrange $unread 0 19]"
        }
        if {![llength $slews]} {
            miss "$where: slew read at no tree pin"
            continue
        }
        set over {}
        foreach item $slews {
            if {[lindex $item 1] > $target(slew)} { lappend over $item }
        }
        foreach item [lrange $over 0 19] {
            miss [format "%s: slew %.3f ns at %s within %.3f ns" $where [lindex $item 1] [lindex $item 0] $target(slew)]
        }
        if {[llength $over] > 20} {
            miss [format "%s: slew over %.3f ns at %d tree pins, the 20 worst listed" $where $target(slew) [llength $over]]
        }
        if {![llength $over] && ![llength $unread]} {
            pass [format "%s: slew %.3f ns at %s over %d tree pins within %.3f ns" $where $worst $worst_pin \
                [llength $slews] $target(slew)]
        }
    }
}

if {$misses} {
    puts "CLOCK TREE CHECK FAIL: $misses misses"
    exit 1
}
puts "CLOCK TREE CHECK PASS"
exit 0
