# ------------------------------------------------------------------
# spares_placed.tcl
# Spare groups of the grade, placed before the clock tree
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
source flow/after_tree.tcl
source flow/spare_settings.tcl

open_stage $design(build)/7_detail_place.odb
set_dont_use $kit(dont_use)

proc plain {name} { return [string map {\\ {}} $name] }

# ==================================================================
# Groups
# ==================================================================
# The grid and the groups follow the rules of release 1.2 on the placed layout, which has no fill yet.
source flow/spare_grid.tcl
set fill_removed 0
source flow/spare_place.tcl

# ==================================================================
# Records and results
# ==================================================================
set final $design(build)/final
file mkdir $final
source flow/spare_records.tcl
set file [open [stage_report spares.rpt] w]
foreach entry $spare_cells { puts $file "added    [[lindex $entry 1] getName] [[[lindex $entry 1] getMaster] getName]" }
close $file

check_placement -verbose -report_file_name [stage_report spares_placed.placement.rpt]
check_macros spares_placed
check_supplies spares_placed
estimate_parasitics -placement
report_stage_timing spares_placed
set areas [design_areas]
puts [format "spares placed: %d groups, %d cells, utilization %.2f%%" $spare(groups) [llength $spare_cells] \
    [expr {100.0 * ([dict get $areas cell_area] + [dict get $areas macro_area]) / [dict get $areas core_area]}]]
save_stage 7_spares
