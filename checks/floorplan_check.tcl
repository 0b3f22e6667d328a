# ------------------------------------------------------------------
# floorplan_check.tcl
# Placed layout and flow settings against floorplan targets
# ------------------------------------------------------------------
# Run in OpenROAD from the project root, with CHECK_DEF (the placed DEF) and CHECK_SETTINGS (the flow
# settings) set.

set misses 0
proc miss {text} { global misses; incr misses; puts "MISS  $text" }
proc pass {text} { puts "PASS  $text" }
proc judge {condition text} { if {[uplevel 1 [list expr $condition]]} { pass $text } else { miss $text } }
proc stop {text} { puts "MISS  $text"; puts "FLOORPLAN CHECK FAIL"; exit 1 }

# ==================================================================
# Targets
# ==================================================================
# Kasolite-RAS floorplan, sections 2, 3, 4, 6, 7 and 9.
set target(utilization)  53.0
set target(band)         0.5
set target(signal_layers) {Metal1 Metal2 Metal3 Metal4 Metal5}
set target(chip_layer)   TopMetal2
set target(supply_layer) TopMetal1
set target(macro)        RM_IHPSG13_1P_256x64_c2_bm_bist
set target(macros)       7
set target(blocked)      {Metal1 Metal2 Metal3 Metal4}

# Edge of each interface, by port pattern. The first pattern that matches a port binds.
set target(sides) {
    {clk_*        west}
    {rst_*        west}
    {trap_*       west}
    {scan_start   west}
    {dft_*        west}
    {beam_*       east}
    {axi_*        north}
    {irq          north}
}

# Orientation of each macro, by instance pattern. Even macros face up and odd macros face down.
set target(orientations) {
    {*u_even*     MX}
    {*u_odd*      R0}
    {*u_gain*     MX}
}

# Scan chains: clock port of each chain, by index.
set target(chains) {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_axi}
set target(synchronizers) {u_reset_core u_reset_axi}

# ==================================================================
# Inputs
# ==================================================================
foreach name {CHECK_DEF CHECK_SETTINGS} {
    if {![info exists env($name)]} { stop "$name is not set" }
    if {![file readable $env($name)]} { stop "$name names $env($name), which cannot be read" }
}

# A placed layout lacks the clock tree, the hold buffers and the repair after the tree, which added
# 5 to 7% of cell area in runs 005 and 007, so the check of a placed layout is given a wider band.
if {[info exists env(CHECK_BAND)]} {
    if {![string is double -strict $env(CHECK_BAND)] || $env(CHECK_BAND) <= 0} { stop "CHECK_BAND is '$env(CHECK_BAND)'" }
    set target(band) $env(CHECK_BAND)
}
if {[catch {source $env(CHECK_SETTINGS)} message]} { stop "settings: $message" }
foreach name {tech_lef cell_lef sram_lef} {
    if {![file readable $kit($name)]} { stop "kit file $kit($name) cannot be read" }
}
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
read_lef $kit(sram_lef)
if {[catch {read_def $env(CHECK_DEF)} message]} { stop "DEF: $message" }
set block [[[ord::get_db] getChip] getBlock]
if {$block eq "NULL"} { stop "the DEF holds no design" }
set scale [[ord::get_db] getDbuPerMicron]
proc um {value} { global scale; return [expr {double($value) / $scale}] }
proc overlap {a b} {
    set dx [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set dy [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}
proc is_port {object} { return [string match *_p_odb__dbBTerm $object] }
proc name_of {object} { return [string map {\\ {}} [$object getName]] }

# ==================================================================
# Settings
# ==================================================================
judge {$floorplan(utilization) == $target(utilization)} \
    "settings: utilization target $floorplan(utilization)%"
set signal_levels [lmap name $target(signal_layers) {[[[ord::get_db] getTech] findLayer $name] getRoutingLevel}]
set highest [tcl::mathfunc::max {*}$signal_levels]
foreach name [list $place(min_layer) $place(max_layer)] {
    judge {$name in $target(signal_layers)} "settings: signal routing layer $name"
}
judge {$pdn(strap_layer) eq $target(supply_layer)} "settings: supply straps on $pdn(strap_layer)"
judge {$pdn(macro_strap_layer) in $target(signal_layers)} "settings: macro straps on $pdn(macro_strap_layer)"
judge {$scan(chains_core) + $scan(chains_axi) == [llength $target(chains)] &&
       $scan(chains_axi) == [llength [lsearch -all $target(chains) clk_axi]]} \
    "settings: $scan(chains_core) chains on clk_core and $scan(chains_axi) on clk_axi"
foreach group $pins(groups) {
    lassign $group label edge layer
    judge {$layer in $target(signal_layers)} "settings: pin group $label on $layer"
}

# ==================================================================
# Utilization
# ==================================================================
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
judge {abs($utilization - $target(utilization)) <= $target(band)} \
    [format "utilization %.2f%% of the core (target %.1f%%, within %.1f points)" $utilization $target(utilization) $target(band)]

# ==================================================================
# Macros and keep-outs
# ==================================================================
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $target(macro) ? $inst : [continue]}}]
judge {[llength $macros] == $target(macros)} "[llength $macros] macros of $target(macro)"
set rows [$block getRows]
set obstructions [$block getObstructions]
set soft 0
foreach blockage [$block getBlockages] { if {[$blockage isSoft]} { incr soft } }
judge {$soft >= 2} "$soft soft placement blockages at the channel mouths"

foreach inst $macros {
    set name [name_of $inst]
    set wanted ""
    foreach entry $target(orientations) {
        lassign $entry pattern orient
        if {[string match $pattern $name]} { set wanted $orient; break }
    }
    judge {[$inst getOrient] eq $wanted} "$name is [$inst getOrient] (target $wanted)"
    judge {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed"

    set box [$inst getBBox]
    set box_area [expr {double([$box getDX]) * [$box getDY]}]
    foreach layer $target(blocked) {
        set covered 0.0
        foreach obstruction $obstructions {
            set shape [$obstruction getBBox]
            if {[[$shape getTechLayer] getName] eq $layer} { set covered [expr {$covered + [overlap $shape $box]}] }
        }
        judge {$covered >= 0.95 * $box_area} [format "%s closed on %s over %.1f%% of its area" $name $layer [expr {100.0 * $covered / $box_area}]]
    }
    set under 0
    foreach row $rows { if {[overlap [$row getBBox] $box] > 0} { incr under } }
    judge {$under == 0} "$name has no rows under it ($under found)"
}

set halo [expr {round($floorplan(halo) * $scale)}]
judge {$halo > 0} "placement halo of $floorplan(halo) um round the macros"
set crowded {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend crowded [name_of $inst]
        }
    }
}
judge {![llength $crowded]} "no cell inside a macro's halo ([llength $crowded] found[expr {[llength $crowded] ? ", such as [lindex $crowded 0]" : ""}])"

# ==================================================================
# Capture registers
# ==================================================================
# Where the settings place the read capture registers at their pins (the 145 MHz grade), each read
# data pin of each macro drives one register of the capture drive within the settings' distance.
if {[info exists capture(pins)]} {
    set far {}
    set weak {}
    set counted 0
    foreach macro $macros {
        foreach iterm [$macro getITerms] {
            if {![string match $capture(pins) [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            set loads [expr {$net eq "NULL" ? {} : [lmap load [$net getITerms] {
                expr {[$load getInst] ne $macro && [$load isInputSignal] ? $load : [continue]}
            }]}]
            set pin_name "[name_of $macro]/[[$iterm getMTerm] getName]"
            if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne $capture(data_pin)} {
                lappend far "$pin_name drives [llength $loads] pins, not one register"
                continue
            }
            set flop [[lindex $loads 0] getInst]
            set pin_box [$iterm getBBox]
            set flop_box [$flop getBBox]
            set distance [um [expr {abs(([$flop_box xMin] + [$flop_box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2)
                                    + abs(([$flop_box yMin] + [$flop_box yMax]) / 2 - ([$pin_box yMin] + [$pin_box yMax]) / 2)}]]
            if {$distance > $capture(max_distance)} { lappend far [format "%s: %s at %.1f um" $pin_name [name_of $flop] $distance] }
            if {[[$flop getMaster] getName] ne $capture(master)} { lappend weak "[name_of $flop] is [[$flop getMaster] getName]" }
            incr counted
        }
    }
    judge {$counted > 0 && ![llength $far]} "$counted capture registers within $capture(max_distance) um of their pins\
        ([llength $far] not[expr {[llength $far] ? ", such as [lindex $far 0]" : ""}])"
    judge {![llength $weak]} "capture registers are $capture(master) ([llength $weak] not[expr {[llength $weak] ? ", such as [lindex $weak 0]" : ""}])"
}

# ==================================================================
# Pins
# ==================================================================
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
proc edge_of {box} {
    global die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
proc wanted_side {name} {
    global target
    foreach entry $target(sides) {
        lassign $entry pattern side
        if {[string match $pattern $name]} { return $side }
    }
    return none
}

set wrong {}
set off_layer {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr counted
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} { lappend wrong "$name unplaced"; continue }
    set box [lindex [$pin getBoxes] 0]
    set side [edge_of $box]
    set wanted [wanted_side $name]
    if {$side ne $wanted} { lappend wrong "$name on $side, not $wanted" }
    if {[[$box getTechLayer] getName] ni $target(signal_layers)} { lappend off_layer $name }
    set center_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$wanted eq "north" && $center_x > $middle_x} { lappend wrong "$name in the east half of the north edge" }
    if {[string match dft_* $name] && $center_y > $middle_y} { lappend wrong "$name in the north half of the west edge" }
    if {[string match clk_* $name] || [string match rst_* $name]} {
        if {abs($center_y - $middle_y) > 0.1 * [$die dy]} { lappend wrong "$name far from the middle of the west edge" }
    }
}
judge {![llength $wrong]} "$counted signal pins on the edges of their interfaces[expr {[llength $wrong] ? ": [join [lrange $wrong 0 5] {, }]" : ""}]"
judge {![llength $off_layer]} "signal pins on Metal1 to Metal5[expr {[llength $off_layer] ? ": [lrange $off_layer 0 5]" : ""}]"

set unmatched {}
foreach group $pins(groups) {
    lassign $group label edge layer start pitch patterns
    foreach pattern $patterns {
        regsub {\[.*\]$} $pattern {} bus
        if {[wanted_side $bus] ne $edge} { lappend unmatched "$label ($bus on $edge)" }
    }
}
judge {![llength $unmatched]} "settings: pin groups on the edges of their interfaces[expr {[llength $unmatched] ? ": $unmatched" : ""}]"

# ==================================================================
# Layers
# ==================================================================
set supply_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { if {[[$box getTechLayer] getName] eq $target(supply_layer)} { incr supply_pins } }
    }
}
judge {$supply_pins > 0} "$supply_pins supply pin shapes on $target(supply_layer)"

set on_chip_layer 0
set signal_above 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                if {[[$via getTopLayer] getName] eq $target(chip_layer)} { incr on_chip_layer }
            } elseif {[[$box getTechLayer] getName] eq $target(chip_layer)} {
                incr on_chip_layer
            }
        }
    }
}

# The database gives no shapes of a routed wire here, so the signal routing is read from the DEF's
# NETS section, where each wire and via names its layer.
set above_names [lmap layer [[[ord::get_db] getTech] getLayers] {
    expr {[$layer getRoutingLevel] > $highest || ([$layer getType] eq "CUT" && [string match Top* [$layer getName]])
          ? [$layer getName] : [continue]}
}]
set file [open $env(CHECK_DEF)]
set in_nets 0
while {[gets $file line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1; continue }
    if {[regexp {^END NETS} $line]} break
    if {!$in_nets} continue
    foreach name $above_names {
        if {[regexp "\\m$name\\M" $line]} { incr signal_above }
    }
}
close $file
foreach obstruction $obstructions {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $target(chip_layer)} { incr on_chip_layer }
}
judge {$on_chip_layer == 0} "nothing on $target(chip_layer) ($on_chip_layer shapes)"
judge {$signal_above == 0} "no signal wire above [lindex $target(signal_layers) end] ($signal_above shapes)"

# ==================================================================
# Scan chains
# ==================================================================
# Buffers and inverters pass a scan bit on, because repair builds pairs of inverters where it rebuffers.
proc repeater_kind {inst} {
    set master [$inst getMaster]
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs } elseif {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    if {$inputs != 1 || $outputs != 1} { return "" }
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} { return buffer }
    if {[string match sg13g2_inv_* [$master getName]]} { return inverter }
    return ""
}

# Pins and ports that a net reaches through repeaters, each with the count of inversions on the way
proc reached {net {inversions 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [repeater_kind $inst]
        if {$kind ne ""} {
            set more [expr {$inversions + ($kind eq "inverter")}]
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend found {*}[reached [$pin getNet] $more] }
            }
        } else {
            lappend found [list $iterm $inversions]
        }
    }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list $bterm $inversions] } }
    return $found
}

proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set next ""
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            set inst [$pin getInst]
            set next [$inst findITerm CLK]
            if {$next eq "NULL"} {
                set inputs [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
                set next [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
            }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}

# Spare flops sit on no chain, with their scan pins tied low, so they are counted apart.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst findITerm SCD] eq "NULL"} continue
    if {[string match spare_* [name_of $inst]]} { incr spare_flops } else { incr scan_flops }
}

# The next stage of each synchronizer flop whose Q feeds another stage's D
set next_stage {}
foreach inst [$block getInsts] {
    set name [name_of $inst]
    set prefix ""
    foreach candidate $target(synchronizers) { if {[string match "$candidate.*" $name]} { set prefix $candidate } }
    if {$prefix eq "" || [$inst findITerm Q] eq "NULL" || [[$inst findITerm Q] getNet] eq "NULL"} continue
    foreach entry [reached [[$inst findITerm Q] getNet]] {
        set iterm [lindex $entry 0]
        if {[is_port $iterm] || [[$iterm getMTerm] getName] ne "D"} continue
        if {[string match "$prefix.*" [name_of [$iterm getInst]]]} { dict set next_stage $inst [$iterm getInst] }
    }
}

set chained 0
set index 0
foreach clock $target(chains) {
    set input [$block findBTerm "dft_si\[$index\]"]
    set output "dft_so\[$index\]"
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { miss "chain $index: no scan input"; incr index; continue }
    set loads [reached [$input getNet]]
    set length 0
    set faults {}
    set previous ""
    set ended ""
    while {1} {
        set scan_loads {}
        foreach entry $loads {
            lassign $entry load inversions
            if {[is_port $load] ? [string match dft_so* [$load getName]] : [[$load getMTerm] getName] eq "SCD"} {
                lappend scan_loads $entry
            }
        }
        set after [expr {$previous eq "" ? "the input" : [name_of $previous]}]
        if {[llength $scan_loads] != 1} { lappend faults "[llength $scan_loads] scan loads after $after"; break }
        lassign [lindex $scan_loads 0] load inversions
        if {$inversions % 2} { lappend faults "an inverted link after $after" }
        if {[is_port $load]} { set ended [$load getName]; break }
        set flop [$load getInst]
        if {$previous ne "" && [dict exists $next_stage $previous] && [dict get $next_stage $previous] ne $flop} {
            lappend faults "[name_of $previous] is a synchronizer stage followed by another flop"
        }
        set port [clock_port [$flop findITerm CLK]]
        if {$port ne $clock} { lappend faults "[name_of $flop] on '$port'" }
        incr length
        if {$length > $scan_flops} { lappend faults "a loop"; break }
        set previous $flop
        set loads [reached [[$flop findITerm Q] getNet]]
    }
    if {$previous ne "" && [dict exists $next_stage $previous]} { lappend faults "ends on synchronizer stage [name_of $previous]" }
    if {$ended ne $output} { lappend faults "ends at '$ended', not $output" }
    judge {![llength $faults] && $length > 0} "chain $index: $length flops on $clock[expr {[llength $faults] ? ": [join [lrange $faults 0 3] {; }]" : ""}]"
    incr chained $length
    incr index
}
judge {$chained == $scan_flops} "$chained of $scan_flops scan flops in the chains, $spare_flops spare flops left out"

# ==================================================================
# Verdict
# ==================================================================
if {$misses} {
    puts "FLOORPLAN CHECK FAIL: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
