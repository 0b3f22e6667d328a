# ------------------------------------------------------------------
# useful_skew.tcl
# Macro clock offsets against their capture registers
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
source flow/after_tree.tcl

set design(corners) $cts(corners)
set ::clock_tree_built 1
open_stage $design(build)/11_eco.odb
read_routed_cuts
dict for {corner spef} [write_scaled_spef $design(build)/useful_skew/parasitics] {
    read_spef -corner $corner $spef
}

# ==================================================================
# Offsets
# ==================================================================
# Each macro's clock arrival against the mean of its capture registers, the loads of its read data
# pins, and against the mean of every register, at each corner.
set file [open [stage_report useful_skew.rpt] w]
puts $file [format "%-8s %-24s %8s %8s %8s %8s %9s" corner group registers macro capture offset all_regs]
foreach scene $cts(corners) {
    set all [lmap entry [clock_arrivals $cts(core_clock) $scene] {lindex $entry 1}]
    set all_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_instances]] {
        set name [string map {\\ {}} [$macro getName]]
        set times [lmap pin [capture_clock_pins $macro] {clock_pin_arrival $pin $scene}]
        set capture_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set clock [clock_pin_arrival [$macro findITerm $cts(macro_clock_pin)] $scene]
        set line [format "%-8s %-24s %8d %8.3f %8.3f %8.3f %9.3f" $scene $name [llength $times] $clock $capture_mean \
            [expr {$capture_mean - $clock}] [expr {$all_mean - $clock}]]
        puts $file $line
        puts "useful_skew: $line"
    }
}
close $file
