# ------------------------------------------------------------------
# finish.tcl
# Hand-off views of the routed layout
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

set views $design(build)/views
file mkdir $views
set_thread_count $design(threads)

# Each corner's libraries are read plainly and bound to their own scenes below.
foreach corner $cts(corners) {
    read_liberty $kit(cells,$corner)
    read_liberty $kit(sram,$corner)
}
read_db $design(build)/11_eco.odb
set ::clock_tree_built 1
read_rc
read_routed_cuts

# ==================================================================
# Netlist
# ==================================================================
write_verilog -remove_cells $route(fill_cells) $views/$design(top).v

# ==================================================================
# Abstract
# ==================================================================
# The router's abstract closes every layer in use over the whole die, its signal pins and the
# TopMetal1 supply pins included, which leaves the chip's router no access to them. Each occupied
# layer below the straps is therefore written again as the die less a window of one track pitch
# round each pin on that layer. The strap layer carries the supply pins alone and gets no
# obstruction.

# Die less the holes, in rectangles grown band by band
proc cover {die holes} {
    lassign $die left bottom right top
    set edges [list $bottom $top]
    foreach hole $holes { lappend edges [lindex $hole 1] [lindex $hole 3] }
    set edges [lsort -integer -unique $edges]
    set rects {}
    set open {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set cuts {}
        foreach hole $holes {
            lassign $hole x0 y0 x1 y1
            if {$y0 <= $low && $y1 >= $high} { lappend cuts [list $x0 $x1] }
        }
        set spans {}
        set x $left
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut x0 x1
            if {$x0 > $x} { lappend spans [list $x $x0] }
            set x [expr {max($x, $x1)}]
        }
        if {$x < $right} { lappend spans [list $x $right] }
        set next {}
        foreach span $spans {
            dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $low}]
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} { lappend rects [list [lindex $span 0] $start [lindex $span 1] $low] }
        }
        set open $next
    }
    dict for {span start} $open { lappend rects [list [lindex $span 0] $start [lindex $span 1] $top] }
    return $rects
}

set lef $views/$design(top).lef
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef]
set text [read $file]
close $file
set start [string last "\n  OBS\n" $text]
set end [string last "\n  END\nEND $design(top)\n" $text]
if {$start < 0 || $end < $start} { fail "finish: the abstract has no obstruction block where expected" }
set head [string range $text 0 $start]
set closed [string range $text $start $end]
set tail [string range $text $end+1 end]
set occupied [regexp -all -inline -line {^\s+LAYER (\S+) ;$} $closed]
set occupied [lmap {line name} $occupied { set name }]
if {$pdn(strap_layer) ni $occupied} { fail "finish: the abstract shows nothing on $pdn(strap_layer)" }

set die [[block] getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set windows {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set pitch [$layer getPitch]
            dict lappend windows [$layer getName] [list \
                [expr {max([$box xMin] - $pitch, [$die xMin])}] [expr {max([$box yMin] - $pitch, [$die yMin])}] \
                [expr {min([$box xMax] + $pitch, [$die xMax])}] [expr {min([$box yMax] + $pitch, [$die yMax])}]]
        }
    }
}

set obstructions "  OBS\n"
foreach layer $occupied {
    if {$layer eq $pdn(strap_layer)} continue
    append obstructions "    LAYER $layer ;\n"
    set holes [expr {[dict exists $windows $layer] ? [dict get $windows $layer] : {}}]
    foreach rect [cover $die_box $holes] {
        append obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $rect { microns $value }]]
    }
}
set file [open $lef w]
puts -nonewline $file "$head$obstructions$tail"
close $file
puts "finish: abstract with obstructions on [lsearch -all -inline -not $occupied $pdn(strap_layer)],\
    [llength [concat {*}[dict values $windows]]] pin windows, supply pins on $pdn(strap_layer)"

# ==================================================================
# Parasitics
# ==================================================================
dict for {corner spef} [write_scaled_spef $views/$design(top)] {
    read_spef -name $corner $spef
}

# ==================================================================
# Constraints
# ==================================================================
# Each mode gets a scene at each corner with its own parasitics, so that at_mean_arrival picks the
# register nearest the mean of the extracted tree. The constraints are read as written, not through
# the flow's reader, which frees the scan enable.
foreach mode {func shift} {
    set_mode $mode
    foreach corner $cts(corners) {
        define_scene ${mode}_$corner -mode $mode -liberty [list $kit(cells,$corner) $kit(sram,$corner)] -spef $corner
    }
    read_sdc -mode $mode [dict get $design(mode_sdc) $mode]
    write_sdc -mode $mode $views/$design(top).$mode.sdc
}

# write_sdc names the slow library in every set_driving_cell, which a session at the fast corner
# alone cannot resolve. The name is dropped, so that each corner takes its own sg13g2_buf_4.
foreach mode {func shift} {
    set path $views/$design(top).$mode.sdc
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set lines [lmap line $lines { regsub {^(set_driving_cell) -library \S+ } $line {\1 } }]
    if {[llength [lsearch -all -regexp $lines {^\s*source\M|-library}]]} {
        fail "finish: the written $mode constraints still source a file or name a library"
    }
    set file [open $path w]
    puts -nonewline $file [join $lines \n]
    close $file
}

# The timing models are made from a copy of the functional constraints without the driving cells,
# which would otherwise count into every arc.
set file [open $views/$design(top).func.sdc]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {[llength $kept] == [llength $lines]} { fail "finish: the written constraints set no driving cell" }
set file [open $views/$design(top).model.sdc w]
puts -nonewline $file [join $kept \n]
close $file

# ==================================================================
# Pin order
# ==================================================================
source flow/pin_order.tcl
write_pin_order $views/$design(top).pins.csv $views/$design(top).func.sdc
