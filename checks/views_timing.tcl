# ------------------------------------------------------------------
# views_timing.tcl
# Port timing of the flat layout or its Liberty model
# ------------------------------------------------------------------
# Run in sta with VIEWS_LIBERTY (files), VIEWS_NETLIST, VIEWS_TOP, VIEWS_SDC and VIEWS_OUT set, and
# VIEWS_SPEF for the flat layout or VIEWS_MODEL for the model in its wrapper. With
# VIEWS_READ_ONLY the constraints are read whole and nothing is measured or written.

proc stop {text} { puts "VIEWS TIMING FAIL: $text"; exit 1 }

# ==================================================================
# Inputs
# ==================================================================
foreach name {VIEWS_LIBERTY VIEWS_NETLIST VIEWS_TOP VIEWS_SDC VIEWS_OUT} {
    if {![info exists env($name)]} { stop "$name is not set" }
}
set files [concat $env(VIEWS_LIBERTY) $env(VIEWS_NETLIST) $env(VIEWS_SDC)]
if {[info exists env(VIEWS_SPEF)]} { lappend files $env(VIEWS_SPEF) }
foreach file $files {
    if {![file readable $file]} { stop "$file cannot be read" }
}

foreach view $env(VIEWS_LIBERTY) {
    if {[catch {read_liberty $view} message]} { stop "Liberty $view: $message" }
}
if {[catch {read_verilog $env(VIEWS_NETLIST)} message]} { stop "netlist: $message" }
if {[catch {link_design $env(VIEWS_TOP)} message] || ![llength [get_cells -quiet *]]} {
    stop "$env(VIEWS_TOP) does not link: $message"
}
if {[info exists env(VIEWS_SPEF)] && [catch {read_spef $env(VIEWS_SPEF)} message]} { stop "SPEF: $message" }

# The whole file, as a chip's session would read it. A warning between the two marks fails the check
# in views_check.py, here and in the measuring sessions below.
if {[info exists env(VIEWS_READ_ONLY)]} {
    puts "SDC READ BEGIN"
    if {[catch {read_sdc $env(VIEWS_SDC)} message]} { stop "constraints: $message" }
    puts "SDC READ END"
    puts "VIEWS TIMING DONE"
    exit 0
}

# ==================================================================
# Constraints without the port delays
# ==================================================================
# The port delays count from registers inside the block, which the model does not have. They are
# taken out, with the clock uncertainty, and each port is given zero delay against its own clock, so
# that its paths give the port's own setup, hold or clock-to-output time. Every other line is read as
# written.
set file [open $env(VIEWS_SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set kept {}
set port_clocks {}
foreach line [split $text \n] {
    # The model sits in a wrapper, which is the design of the session.
    if {[info exists env(VIEWS_MODEL)] && [regexp {^current_design } $line]} continue
    if {[regexp {^set_(input|output)_delay } $line -> kind]} {
        if {![regexp {^set_(?:input|output)_delay [-0-9.]+ -clock \[get_clocks \{(\S+)\}\] (?:-(?:min|max|add_delay|reference_pin \[get_pins \{[^\}]+\}\]) )*\[get_ports \{(\S+)\}\]$} \
                $line -> clock port]} {
            stop "constraints: unparsed line: $line"
        }
        if {[dict exists $port_clocks $port] && [lindex [dict get $port_clocks $port] 1] ne $clock} {
            stop "constraints: $port has delays against two clocks"
        }
        dict set port_clocks $port [list $kind $clock]
    } else {
        lappend kept $line
    }
}
if {![dict size $port_clocks]} { stop "constraints: no port delays found" }
set stripped [file rootname $env(VIEWS_OUT)].sdc
set file [open $stripped w]
puts $file [join $kept \n]
close $file
puts "SDC READ BEGIN"
if {[catch {read_sdc $stripped} message]} { stop "constraints: $message" }
puts "SDC READ END"

foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
}
dict for {port entry} $port_clocks {
    lassign $entry kind clock
    set_${kind}_delay 0 -clock [get_clocks $clock] [get_ports $port]
}

# ==================================================================
# Port timing
# ==================================================================
# Setup and hold at an input and the latest and earliest clock to output, in ns from the clock edge
# at the block's clock pin, each the worst over the port's paths.
proc worst {direction port side} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set found {}
    foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set arrival [expr {[$end data_arrival_time] * 1e9}]
        if {$direction eq "output"} {
            set value $arrival
        } else {
            set clock [expr {[$end target_clk_delay] * 1e9}]
            set margin [expr {[$end margin] * 1e9}]
            set value [expr {$side eq "max" ? $arrival - $clock + $margin : $clock + $margin - $arrival}]
        }
        if {$found eq "" || ($direction eq "output" && $side eq "min" ? $value < $found : $value > $found)} {
            set found $value
        }
    }
    return $found
}

set file [open $env(VIEWS_OUT).new w]
puts $file "port,quantity,clock,value_ns"
dict for {port entry} $port_clocks {
    lassign $entry kind clock
    set object [get_ports $port]
    set names [expr {$kind eq "input" ? {setup hold} : {output_max output_min}}]
    foreach name $names side {max min} {
        set value [worst $kind $object $side]
        if {$value ne ""} { puts $file [format "%s,%s,%s,%.4f" $port $name $clock $value] }
    }
}
close $file
file rename -force $env(VIEWS_OUT).new $env(VIEWS_OUT)
puts "VIEWS TIMING DONE"
