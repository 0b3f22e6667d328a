# ------------------------------------------------------------------
# timing_model.tcl
# Liberty view of the routed block at one corner
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

# Each corner is written in a session of its own, because with several corners loaded every view
# takes the slow corner's clock-to-output.
set corner $env(VIEW_CORNER)
if {$corner ni $cts(corners)} { fail "timing model: VIEW_CORNER is $corner, not one of $cts(corners)" }
set views $design(build)/views

set_thread_count $design(threads)
read_liberty $kit(cells,$corner)
read_liberty $kit(sram,$corner)
read_db $design(build)/11_eco.odb
read_sdc $views/$design(top).model.sdc
read_spef $views/$design(top).$corner.spef

write_timing_model -library_name $design(top)_$corner -cell_name $design(top) $views/$design(top)_$corner.lib
