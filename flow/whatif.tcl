# ------------------------------------------------------------------
# whatif.tcl
# What-if timing of a routed layout under other constraints, one corner a session
# ------------------------------------------------------------------
# WHATIF_DB       sign-off's database of the routed layout (OUT/layout/final.odb)
# WHATIF_SPEF     sign-off's extraction of that layout at the corner (OUT/parasitics/CORNER.spef)
# WHATIF_CORNER   slow, typ or fast
# WHATIF_SDC      constraints to time against
# WHATIF_OUT      folder for the endpoint tables and the read-path breakdown
# Every setup and hold endpoint below WHATIF_SLACK_MAX (ns) is written with its start, end, clocks and
# place, for the classes of flow/whatif_report.py. The session reads sign-off's own database and
# extraction in OpenROAD, the timer that sign-off runs, so that its slacks are sign-off's.

source flow/settings.tcl
source flow/common.tcl

foreach name {WHATIF_DB WHATIF_SPEF WHATIF_CORNER WHATIF_SDC WHATIF_OUT} {
    if {![info exists env($name)]} { fail "whatif: $name is not set" }
}
foreach name {WHATIF_DB WHATIF_SPEF WHATIF_SDC} {
    if {![file readable $env($name)]} { fail "whatif: $name names $env($name), which cannot be read" }
}
set corner $env(WHATIF_CORNER)
set out $env(WHATIF_OUT)
set slack_max [expr {[info exists env(WHATIF_SLACK_MAX)] ? $env(WHATIF_SLACK_MAX) : 0.0}]
file mkdir $out

set_thread_count $design(threads)
# Sign-off reads the platform's copy of each Liberty view, whose cell library is an earlier revision
# (0.1.3) than the kit's (0.1.4), with about 2% less delay at the slow corner.
foreach view [list $kit(cells,$corner) $kit(sram,$corner)] {
    set copy $kit(platform)/lib/[file tail $view]
    if {![file readable $copy]} { fail "whatif: the platform has no view $copy" }
    read_liberty $copy
}
read_db $env(WHATIF_DB)
# Sign-off's extraction names hierarchy with its own divider, which the reader must be told, or the
# nets stay unannotated and fall back to estimates.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $env(WHATIF_SPEF)] 1]
if {$divider eq ""} { fail "whatif: $env(WHATIF_SPEF) names no divider" }
sta::set_path_divider $divider
read_spef $env(WHATIF_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
# Sign-off reads the constraints as written, with the scan enable held by their case analysis, and
# times early and late paths apart (on-chip variation) with the 5% derates that they set.
read_sdc $env(WHATIF_SDC)
set_operating_conditions -analysis_type on_chip_variation
# The constraints ask for clock arrivals, after which the timer keeps the reduced net models that it
# made then. The extraction is read again, so that the port loads set before reach them.
sta::set_path_divider $divider
read_spef $env(WHATIF_SPEF)
sta::set_path_divider /

set block [ord::get_db_block]

# ==================================================================
# Endpoints
# ==================================================================
proc pin_place {pin} {
    global block
    set name [get_full_name $pin]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        set box [$bterm getBBox]
        return [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || $inst eq ""} { fail "whatif: no instance behind $name" }
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} { return - }
    return [get_full_name $clock]
}

set file [open $out/endpoints_$corner.tsv w]
puts $file [join {check slack start start_clock end end_clock start_x start_y end_x end_y} \t]
set counts {}
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                   -slack_max $slack_max]
    dict set counts $check [llength $paths]
    foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        puts $file [join [list $check [format %.4f [get_property $path slack]] \
            [get_full_name $start] [clock_name [get_property $path startpoint_clock]] \
            [get_full_name $end] [clock_name [get_property $path endpoint_clock]] \
            {*}[pin_place $start] {*}[pin_place $end]] \t]
    }
}
close $file

set file [open $out/summary_$corner.txt w]
foreach {check delay} {setup max hold min} {
    set worst [worst_slack -$delay]
    set total [total_negative_slack -$delay]
    puts $file [format "%s %s worst %.4f total %.4f listed %d" $corner $check $worst $total [dict get $counts $check]]
}
close $file

# ==================================================================
# Clock and port groups
# ==================================================================
# Each clock's own paths, the crossings and each port group, passing or not, with its worst setup and
# hold slack, so that every class of its own shows however far from failing it is.
proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $paths]} { return - }
    # One path comes back for each path group (clocks, asynchronous checks), so the least is taken.
    set least [get_property [lindex $paths 0] slack]
    foreach path $paths { set least [expr {min($least, [get_property $path slack])}] }
    return [format %.4f $least]
}
set core_regs [all_registers -clock clk_core]
set axi_regs  [all_registers -clock clk_axi]
set groups [list \
    "clk_core to clk_core"        [list -from $core_regs -to $core_regs] \
    "clk_axi to clk_axi"          [list -from $axi_regs -to $axi_regs] \
    "clk_core to clk_axi"         [list -from $core_regs -to $axi_regs] \
    "clk_axi to clk_core"         [list -from $axi_regs -to $core_regs] \
    "trapezoid link inputs"       [list -from [get_ports {trap_valid trap_data[*]}]] \
    "trapezoid link output"       [list -to [get_ports trap_ready]] \
    "scan_start"                  [list -from [get_ports scan_start]] \
    "beam outputs"                [list -to [get_ports {beam_valid beam_data[*]}]] \
    "AXI4-Lite inputs"            [list -from [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid
                                                      axi_bready axi_araddr[*] axi_arvalid axi_rready}]] \
    "AXI4-Lite outputs"           [list -to [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready
                                                    axi_rdata[*] axi_rresp[*] axi_rvalid}]] \
    "irq"                         [list -to [get_ports irq]] \
    "resets"                      [list -from [get_ports {rst_core_n rst_axi_n}]] \
    "scan inputs"                 [list -from [get_ports {dft_si[*]}]] \
    "scan outputs"                [list -to [get_ports {dft_so[*]}]] \
]
set file [open $out/groups_$corner.tsv w]
puts $file [join {group setup hold} \t]
foreach {name arguments} $groups {
    puts $file [join [list $name [worst max {*}$arguments] [worst min {*}$arguments]] \t]
}
close $file

# ==================================================================
# Macro read paths
# ==================================================================
# The worst path from each macro's A_DOUT, clocks expanded, with slews, loads and pins.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]
set file [open $out/read_paths_$corner.rpt w]
foreach macro [lsort $macros] {
    set dout [get_pins -quiet $macro/A_DOUT*]
    if {![llength $dout]} { fail "whatif: macro $macro has no A_DOUT pin" }
    with_output_to_variable text [list report_checks -path_delay max -from $dout -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3]
    puts $file "==== $macro\n$text"
}
# The worst paths into each macro's A_MEN and A_WEN, whose setup moves with the macro clock
foreach macro [lsort $macros] {
    set enables [concat [get_pins -quiet $macro/A_MEN] [get_pins -quiet $macro/A_WEN]]
    with_output_to_variable text [list report_checks -path_delay max -to $enables -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3]
    puts $file "==== $macro enables\n$text"
}
close $file
puts "whatif: $corner done, [dict get $counts setup] setup and [dict get $counts hold] hold endpoints below $slack_max ns"
