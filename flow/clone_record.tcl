# ------------------------------------------------------------------
# clone_record.tcl
# Fanout and slack of broadcast and high-fanout registers
# ------------------------------------------------------------------
# Run with CLONE_STAGE set to placed (the database that the clone stage read, with placement
# estimates at the slow corner) or routed (the final database, with the extraction scaled as
# sign-off reads it). Writes one line a register to reports/clone_record.CLONE_STAGE.tsv. CLONE_NAMES
# may name the other stage's table, if it exists yet, whose registers are then listed too.

source flow/settings.tcl
source flow/common.tcl
source flow/after_tree.tcl

set stage $env(CLONE_STAGE)
if {$stage eq "placed"} {
    open_stage $design(build)/4_global_place.odb
    estimate_parasitics -placement
    set scene ""
} elseif {$stage eq "routed"} {
    open_tree_stage $design(build)/11_eco.odb
    dict for {corner spef} [write_scaled_spef $design(build)/clone_record/routed] {
        read_spef -corner $corner $spef
    }
    set scene slow
} else {
    fail "clone record: CLONE_STAGE is '$stage', not placed or routed"
}

# ==================================================================
# Loads through buffers
# ==================================================================
# The clone stage's count (buffered_loads), with the scan inputs left out
proc load_count {net owner} {
    set count 0
    foreach leaf [lindex [buffered_loads $net $owner] 0] {
        if {[is_port $leaf] || [[$leaf getMTerm] getName] ne "SCD"} { incr count }
    }
    return $count
}

# Worst setup slack of the paths that start at the register, over both of its outputs
proc register_slack {inst scene} {
    set worst 1e9
    foreach output {Q Q_N} {
        set iterm [$inst findITerm $output]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [string map {\\ {}} "[$inst getName]/$output"]]
        set option [expr {$scene eq "" ? {} : [list -scene $scene]}]
        set paths [find_timing_paths -path_delay max -through $pin {*}$option]
        foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
    }
    return $worst
}

# ==================================================================
# Registers
# ==================================================================
set wanted {}
if {[info exists env(CLONE_NAMES)] && [file exists $env(CLONE_NAMES)]} {
    set names [open $env(CLONE_NAMES)]
    foreach line [split [read $names] \n] {
        if {$line ne ""} { dict set wanted [lindex [split $line \t] 0] 1 }
    }
    close $names
}

set file [open [stage_report clone_record.$stage.tsv] w]
foreach inst [[block] getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    set group ""
    foreach {label patterns} $clone(broadcast_groups) {
        foreach pattern $patterns { if {[string match $pattern $name]} { set group $label } }
    }
    set loads 0
    foreach output {Q Q_N} {
        set iterm [$inst findITerm $output]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { incr loads [load_count [$iterm getNet] $inst] }
    }
    if {$group eq "" && $loads < $clone(min_fanout) && ![dict exists $wanted $name]} continue
    set slack [register_slack $inst $scene]
    puts $file [join [list $name [expr {$group eq "" ? "-" : $group}] $loads [format %.3f $slack]] \t]
}
close $file
puts "clone record: [stage_report clone_record.$stage.tsv]"
