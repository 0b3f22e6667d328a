# ------------------------------------------------------------------
# spare_records.tcl
# Grid record and spare list of a spare stage
# ------------------------------------------------------------------

# Sourced by a spare stage at its end, with final naming the folder of the final views.

# Grid record, read by the spare check
set file [open [stage_report spare_groups.rpt] w]
puts $file "# group  grid point x y (um)  weighted centre x y (um)"
set index 0
foreach point $grid {
    puts $file [format "group %02d %9.3f %9.3f" $index [lindex $point 0] [lindex $point 1]]
    puts $file [format "# centre %02d %9.3f %9.3f" $index [lindex $point 2] [lindex $point 3]]
    incr index
}
close $file

# Spare list of the hand-off views: group, grid point and each cell with its place.
set file [open $final/$design(top).spares.csv w]
puts $file "group,grid_x_um,grid_y_um,instance,master,x_um,y_um,orientation"
foreach entry $spare_cells {
    lassign $entry group inst
    lassign [lindex $grid $group] x y
    set box [$inst getBBox]
    puts $file [format "%02d,%.3f,%.3f,%s,%s,%.3f,%.3f,%s" $group $x $y [$inst getName] [[$inst getMaster] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}
close $file
