# ------------------------------------------------------------------
# estimate_trials.tcl
# Macro clock offsets under three estimates of laypnr
# ------------------------------------------------------------------
# The offset of each macro (mean clock arrival of its capture registers less its own, slow corner)
# on the tree stage's database, under the default placement estimate, the estimate on global routes
# and laypnr's gcell-centre estimate (set_global_route_estimate centers). Each is held against the
# routed offsets of clock_estimate.tcl in the run record.

source flow/settings.tcl
source flow/common.tcl
source flow/after_tree.tcl

foreach name {ESTIMATE_DB ESTIMATE_OUT} {
    if {![info exists env($name)] || $env($name) eq ""} { fail "estimate trials: $name is not set" }
}
if {![file readable $env(ESTIMATE_DB)]} { fail "estimate trials: $env(ESTIMATE_DB) cannot be read" }
set design(threads) [expr {min($design(threads), 4)}]
open_routing_stage $env(ESTIMATE_DB)
# The tree stage estimates with the kit's cuts alone, so the routed stages' cuts are taken off again.
read_rc

file mkdir $env(ESTIMATE_OUT)
set table [open $env(ESTIMATE_OUT)/offsets.tsv w]
puts $table [join {estimate macro macro_arrival capture_mean offset} \t]

proc offsets {estimate} {
    global cts table
    foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_instances]] {
        set times [lmap pin [capture_clock_pins $macro] {clock_pin_arrival $pin slow}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set clock [clock_pin_arrival [$macro findITerm $cts(macro_clock_pin)] slow]
        set name [string map {\\ {}} [$macro getName]]
        puts $table [join [list $estimate $name [format %.4f $clock] [format %.4f $mean] [format %+.4f [expr {$mean - $clock}]]] \t]
        puts [format "estimate trials: %-13s %-24s offset %+.3f ns" $estimate $name [expr {$mean - $clock}]]
    }
}

# ==================================================================
# Estimates
# ==================================================================
estimate_parasitics -placement
offsets placement

global_route -allow_congestion
estimate_parasitics -global_routing
offsets global_route

set_global_route_estimate centers
estimate_parasitics -placement
offsets centers

close $table
