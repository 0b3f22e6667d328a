# ------------------------------------------------------------------
# correlation.tcl
# Flow's slack at every endpoint of a routed layout
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
source flow/after_tree.tcl

foreach name {CORRELATION_DB CORRELATION_OUT} {
    if {![info exists env($name)] || $env($name) eq ""} { fail "correlation: $name is not set" }
}
set database $env(CORRELATION_DB)
if {![file readable $database]} { fail "correlation: the database $database cannot be read" }
set out $env(CORRELATION_OUT)
file mkdir $out

# At most 4 threads, to leave room for the sessions beside it
set design(threads) [expr {min($design(threads), 4)}]

# ==================================================================
# Corners
# ==================================================================
# The routed stages time slow and fast alone, and open_tree_stage copies cts(corners) over
# design(corners). Typ is therefore added to both, or the session would open without it.
set cts(corners) {slow typ fast}
set design(corners) $cts(corners)
foreach corner $cts(corners) {
    foreach key [list cells,$corner sram,$corner] {
        if {![info exists kit($key)]} { fail "correlation: the settings give no kit($key)" }
        if {![file readable $kit($key)]} { fail "correlation: kit($key) names $kit($key), which cannot be read" }
    }
    if {![info exists route(rc_scale,$corner)]} { fail "correlation: the settings give no route(rc_scale,$corner)" }
}

# ==================================================================
# Cut resistances
# ==================================================================
# Pairs of the environment replace the routed stages' cuts of the settings layer by layer, in kohm.
if {[info exists env(CORRELATION_VIA_RESISTANCE)] && [string trim $env(CORRELATION_VIA_RESISTANCE)] ne ""} {
    set pairs $env(CORRELATION_VIA_RESISTANCE)
    if {[llength $pairs] % 2} { fail "correlation: CORRELATION_VIA_RESISTANCE holds an odd number of words" }
    foreach {layer resistance} $pairs {
        if {![string is double -strict $resistance] || $resistance <= 0} {
            fail "correlation: $layer has no positive resistance in CORRELATION_VIA_RESISTANCE"
        }
    }
    set route(via_resistance) [dict merge $route(via_resistance) $pairs]
}

# ==================================================================
# Routed layout
# ==================================================================
open_routing_stage $database

set tech [[ord::get_db] getTech]
foreach layer [dict keys $route(via_resistance)] {
    set found [$tech findLayer $layer]
    if {$found eq "NULL" || [$found getType] ne "CUT"} { fail "correlation: $layer is no cut layer of the technology" }
}

# The extraction is the routed repair's own, scaled per corner.
set spefs [write_scaled_spef $out/spef/layout]
foreach corner $cts(corners) {
    if {![dict exists $spefs $corner] || ![file readable [dict get $spefs $corner]]} {
        fail "correlation: no extraction was written for $corner"
    }
    read_spef -corner $corner [dict get $spefs $corner]
}

# ==================================================================
# Endpoints
# ==================================================================
# Each endpoint keeps the worst path over its path groups. Recovery, removal and output checks count
# with setup and hold by their side, as in sign-off's table. Escapes are taken out of the names, which
# sign-off writes bare.
set summary [open $out/summary.tsv w]
puts $summary [join {corner check endpoints worst} \t]
foreach corner $cts(corners) {
    set file [open $out/endpoints_$corner.tsv w]
    puts $file [join {check corner endpoint slack} \t]
    foreach {check delay} {setup max hold min} {
        set slacks [dict create]
        foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000000 \
                          -endpoint_path_count 1] {
            set name [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
            set slack [expr {[$path slack] * 1e9}]
            if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} { dict set slacks $name $slack }
        }
        if {![dict size $slacks]} { fail "correlation: no $check endpoint at $corner" }
        dict for {name slack} $slacks {
            puts $file [join [list $check $corner $name [format %.6f $slack]] \t]
        }
        set worst [tcl::mathfunc::min {*}[dict values $slacks]]
        puts $summary [join [list $corner $check [dict size $slacks] [format %.6f $worst]] \t]
        puts [format "correlation: %s %s, %d endpoints, worst %.4f ns" $corner $check [dict size $slacks] $worst]
    }
    close $file
}

close $summary

# Cut resistances as the session holds them
set file [open $out/cuts.tsv w]
puts $file [join {layer database_ohm given_kohm} \t]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set name [$layer getName]
    set given [expr {[dict exists $route(via_resistance) $name] ? [dict get $route(via_resistance) $name] : "-"}]
    puts $file [join [list $name [$layer getResistance] $given] \t]
}
close $file
