# ------------------------------------------------------------------
# synth.tcl
# Flat synthesis of kasolite_ras at the slow corner
# ------------------------------------------------------------------
# The make include passes the sources and views in the environment.

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)

set_thread_count 8

# ==================================================================
# Libraries
# ==================================================================
# The cell library comes first, because it sets the time unit.
read_liberty $env(CELL_LIB)
read_liberty $env(SRAM_LIB)

# The LEF gives the estimate real wires in place of the wire-load model.
read_lef -tech $env(TECH_LEF)
read_lef -library $env(CELL_LEF)
read_lef -library $env(SRAM_LEF)

# Every flip-flop is a sg13g2_dfrbp_1, so the scan swap has one twin to find. Scan flops, clock gates
# and latches come only from the RTL.
set_dont_use {
    sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2
    sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
    sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
}

# ==================================================================
# Design
# ==================================================================
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set includes {}
foreach folder $env(SYNTH_INCLUDES) { lappend includes -include $folder }
read_rtl -top $top {*}$includes {*}$env(SYNTH_FILES)
link_design

# Instantiated clock gates stay, also where the RTL holds one open.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ==================================================================
# Synthesis
# ==================================================================
# Where SYNTH_STAGES names a folder, the inner stages go there for the equivalence check, which then
# needs no second run. They do not change the netlist.
set options {}
if {[info exists env(SYNTH_EFFORT)]} { lappend options -effort $env(SYNTH_EFFORT) }
if {[info exists env(SYNTH_STAGES)]} { lappend options -stages $env(SYNTH_STAGES) }
synthesize {*}$options

# ==================================================================
# Results
# ==================================================================
file mkdir $out
write_netlist $out/$top.v
report_results                  > $out/results.rpt
report_cell_usage -flat         > $out/cell_usage.rpt
report_design_area              > $out/area.rpt
report_estimate -path_count 4   > $out/estimate.rpt
report_checks -path_count 20    > $out/checks.rpt
write_register_record -flat $out/registers.tsv
