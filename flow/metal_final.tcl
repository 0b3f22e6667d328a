# ------------------------------------------------------------------
# metal_final.tcl
# Release 1.3 timing, clocks and final database
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
source flow/after_tree.tcl
source flow/metal_settings.tcl

# The same reports are written for the start DEF (METAL_LABEL=start) and the spliced one (final),
# so that the run record compares like with like.
set label $env(METAL_LABEL)
set layout $env(METAL_DEF)
if {$label ni {start final}} { fail "metal final: METAL_LABEL is $label, not start or final" }

set design(corners) $cts(corners)
set ::clock_tree_built 1
set_thread_count $design(threads)
read_kit_views $design(corners)
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
read_lef $kit(sram_lef)
read_def $layout
read_constraints
read_rc
set_dont_use $kit(dont_use)

# ==================================================================
# Extracted timing and clocks
# ==================================================================
# The extraction is scaled as sign-off scales it. No repair runs, because it would add or resize
# cells, so a failure here stops the stage.
dict for {corner spef} [write_scaled_spef $design(build)/metal_eco/$label] {
    read_spef -corner $corner $spef
}
report_stage_timing metal_eco_$label
report_clock_tree metal_eco_$label

# The register's own paths, into D and out of both outputs, at each corner
set flops {}
foreach inst [[block] getInsts] {
    for {set bit 0} {$bit < $metal(bits)} {incr bit} {
        set pattern [string map {[ \\[ ] \\]} [format $metal(register) $bit]]
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend flops [$inst getName] }
    }
}
if {[llength $flops] != $metal(bits)} { fail "metal final: [llength $flops] register flip-flops found, not $metal(bits)" }
set flops [get_cells $flops]
set data_pins [get_pins -of_objects $flops -filter "name == $metal(flop_data)"]
set file [open [stage_report metal_eco_$label.register.rpt] w]
foreach scene $cts(corners) {
    foreach delay {max min} {
        puts $file "==== $scene $delay"
        with_output_to_variable text [list report_checks -scene $scene -path_delay $delay -to $data_pins \
            -format end -group_path_count 16 -digits 3]
        puts $file $text
        with_output_to_variable text [list report_checks -scene $scene -path_delay $delay -from $flops \
            -format end -group_path_count 16 -digits 3]
        puts $file $text
    }
}
close $file

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set clock_faults {}
foreach scene $cts(corners) {
    foreach clock [list $cts(core_clock) $cts(axi_clock)] {
        set times [lsort -real [lmap entry [clock_arrivals $clock $scene] {lindex $entry 1}]]
        if {[lindex $times end] > $metal(max_insertion)} {
            lappend clock_faults "$clock $scene insertion [format %.3f [lindex $times end]] ns"
        }
        if {[lindex $times end] - [lindex $times 0] > $metal(max_skew)} {
            lappend clock_faults "$clock $scene skew [format %.3f [expr {[lindex $times end] - [lindex $times 0]}]] ns"
        }
    }
}
puts [format "metal final: %s setup %.3f ns, hold %.3f ns" $label $setup $hold]
if {$label eq "start"} { exit }

# ==================================================================
# Final database
# ==================================================================
# The views' scripts read 11_eco.odb of their build folder.
set final $design(build)/final
file mkdir $final
write_db $design(build)/11_eco.odb
write_verilog -remove_cells $route(fill_cells) $final/$design(top).v

check_placement -verbose -report_file_name [stage_report metal_eco.placement.rpt]
check_macros metal_eco
check_supplies metal_eco

# The spare flops have their clock pins tied low, so the timer lists them as unclocked. Those pins
# and the input ports that reach nothing are expected. Anything else in the report stops the stage.
with_output_to_variable report { check_setup -verbose }
set file [open [stage_report metal_eco.check_setup.rpt] w]
puts $file $report
close $file
set unexpected {}
set section ""
foreach line [split $report \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (is|are) \d+ (unclocked register/latch pins?|unconstrained endpoints?)\.$} $line]} {
        set section $line
    } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name] &&
              ([string match {spare_*/CLK} $name] || [is_idle_input $name])} {
        continue
    } else {
        lappend unexpected $line
    }
}
if {[llength $unexpected]} { fail "metal final: check_setup reports [join [lrange $unexpected 0 9] {; }]" }

set antenna_nets [check_antennas -report_file [stage_report metal_eco.antenna.rpt]]
report_routed_figures metal_eco 0 $antenna_nets

if {[llength $clock_faults]} { fail "metal final: clocks over their limits: [join $clock_faults {, }]" }
if {$setup < $metal(setup_margin) || $hold < $metal(hold_margin)} {
    fail [format "metal final: setup %.3f ns or hold %.3f ns is under its margin" $setup $hold]
}
if {$antenna_nets} { fail "metal final: $antenna_nets antenna nets" }
