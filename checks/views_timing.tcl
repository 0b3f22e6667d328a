# ------------------------------------------------------------------
# views_timing.tcl
# Port timing of the flat layout or its Liberty model
# ------------------------------------------------------------------
# Run in sta with VIEWS_LIBERTY (files), VIEWS_NETLIST, VIEWS_TOP, VIEWS_SDC and VIEWS_OUT set, and
# VIEWS_SPEF for the flat layout or VIEWS_MODEL for the model in its wrapper. With
# VIEWS_READ_ONLY the constraints are read whole and nothing is measured or written. The flat
# session also writes the clock insertion delays beside VIEWS_OUT, in its name with _insertion.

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

# ==================================================================
# Clock insertion
# ==================================================================
# The flat figures for the model's clock tree path arcs, taken as the model writes them: an ideal
# edge at the clock pin, the earliest sink in the min analysis and the latest in the max, and no
# derates. The derates of the constraints are dropped here, after the port timing, because the
# model's clock tree path arcs are written without them.
if {[info exists env(VIEWS_SPEF)]} {
    set sources {}
    foreach clock [all_clocks] {
        set pins [get_property $clock sources]
        if {[llength $pins] != 1} { stop "clock [get_name $clock] has [llength $pins] source pins" }
        dict set sources [get_full_name [lindex $pins 0]] [get_name $clock]
    }
    if {![dict size $sources]} { stop "constraints: no clocks" }

    # Ideal edge at each clock pin
    foreach line $kept {
        if {![regexp {^(set_input_transition|set_driving_cell|set_drive|set_clock_transition) } $line]} continue
        set words [regexp -all -inline {[^\s\{\}\[\]]+} $line]
        foreach name [list all_inputs all_clocks {*}[dict keys $sources] {*}[dict values $sources]] {
            if {$name in $words} { stop "constraints set a transition at a clock pin: $line" }
        }
    }
    dict for {pin clock} $sources {
        foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
            set slew [get_property [get_ports $pin] $property]
            if {$slew != 0} { stop "$pin has $property $slew ns, not an ideal edge" }
        }
    }

    set derates [lsearch -all -inline -regexp $kept {^set_timing_derate }]
    puts "VIEWS TIMING: [llength $derates] derate lines of the constraints dropped for the clock insertion"
    unset_timing_derate

    # Earliest and latest sink of each edge
    set insertion [file rootname $env(VIEWS_OUT)]_insertion.csv
    set file [open $insertion.new w]
    puts $file "clock,pin,analysis,edge,value_ns,sink"
    dict for {pin clock} $sources {
        sta::redirect_string_begin
        report_clock_latency -clocks [get_clocks $clock] -digits 5
        set report [sta::redirect_string_end]
        set edge ""
        set found {}
        foreach line [split $report \n] {
            if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
                set edge [expr {$from eq $to ? $from : ""}]
                set analyses {min max}
            } elseif {[regexp {^\s*(\S+)\s+(\S+) source latency$} $line -> early late]} {
                if {$early != 0 || $late != 0} { stop "$clock has a source latency of $early and $late ns" }
            } elseif {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+network latency (\S+)$} $line -> value sink]} {
                set analysis [lindex $analyses 0]
                set analyses [lrange $analyses 1 end]
                if {$analysis eq "" || [dict exists $found $edge $analysis]} { stop "unparsed latency report of $clock: $line" }
                dict set found $edge $analysis 1
                puts $file [format "%s,%s,%s,%s,%.5f,%s" $clock $pin $analysis $edge $value $sink]
            }
        }
        foreach edge {rise fall} {
            foreach analysis {min max} {
                if {![dict exists $found $edge $analysis]} { stop "$clock has no $analysis $edge insertion delay" }
            }
        }
    }
    close $file
    file rename -force $insertion.new $insertion
}
puts "VIEWS TIMING DONE"
