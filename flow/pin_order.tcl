# ------------------------------------------------------------------
# pin_order.tcl
# Signal pins by edge and order, for chip integration
# ------------------------------------------------------------------

# Writes one row a signal pin: edge, order along the edge (south to north on the west and east
# edges, west to east on the north and south edges), name, direction, clock, layer and the pin's
# box in um from the die's south-west corner. The clock is that of the pin's port delays in the
# written constraints, and a clock pin names its own clock.
proc write_pin_order {path sdc} {
    set clocks {}
    set file [open $sdc]
    foreach line [split [read $file] \n] {
        if {[regexp {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$} $line -> clock port] ||
            [regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(\S+)\}\]$} $line -> clock port]} {
            if {[dict exists $clocks $port] && [dict get $clocks $port] ne $clock} {
                fail "pin order: $port is timed against [dict get $clocks $port] and $clock"
            }
            dict set clocks $port $clock
        }
    }
    close $file

    set die [[block] getDieArea]
    set rows {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [string map {\\ {}} [$bterm getName]]
        if {![dict exists $clocks $name]} { fail "pin order: $name has no clock in $sdc" }
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1} { fail "pin order: $name has [llength $bpins] pins" }
        set boxes [[lindex $bpins 0] getBoxes]
        if {[llength $boxes] != 1} { fail "pin order: $name has [llength $boxes] shapes" }
        set box [lindex $boxes 0]
        if {[$box xMin] == [$die xMin]} {
            set edge west
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
        } elseif {[$box yMax] == [$die yMax]} {
            set edge north
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
        } else {
            fail "pin order: $name lies on no edge of the die"
        }
        set along [expr {$edge in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
        lappend rows [list $edge $along $name [string tolower [$bterm getIoType]] [dict get $clocks $name] \
            [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] \
            [microns [$box yMax]]]
    }

    set file [open $path w]
    puts $file "edge,order,pin,direction,clock,layer,x_min_um,y_min_um,x_max_um,y_max_um"
    foreach edge {west north east south} {
        set order 0
        foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
            incr order
            lassign $row edge along name direction clock layer x0 y0 x1 y1
            puts $file [format "%s,%d,%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" $edge $order $name $direction $clock $layer \
                $x0 $y0 $x1 $y1]
        }
    }
    close $file
    puts "pin order: [llength $rows] signal pins written to $path"
}
