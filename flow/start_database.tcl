# ------------------------------------------------------------------
# start_database.tcl
# OpenROAD database of a released DEF
# ------------------------------------------------------------------
# Sign-off refuses a frozen start whose bytes equal the final DEF's, so a release that keeps its
# layout whole is held against a database written from the earlier release's DEF.

source flow/settings.tcl

foreach name {START_DEF START_DB} {
    if {![info exists env($name)] || $env($name) eq ""} { puts "start database: FAIL, $name is not set"; exit 1 }
}
if {![file readable $env(START_DEF)]} { puts "start database: FAIL, $env(START_DEF) cannot be read"; exit 1 }

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
read_lef $kit(sram_lef)
read_def $env(START_DEF)
file mkdir [file dirname $env(START_DB)]
write_db $env(START_DB)

set block [ord::get_db_block]
puts "start database: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, written to $env(START_DB)"
