# ------------------------------------------------------------------
# func_145.sdc
# Functional mode constraints of the kasolite_ras 145 MHz grade (release 2.0)
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================
# clk_axi is clk_core divided by two outside the block, with rising edges aligned at the pins, so both
# start at 0 and paths between them are timed as single-cycle paths of 6.90 ns.
create_clock -name clk_core -period 6.90  -waveform {0 3.45} [get_ports clk_core]
create_clock -name clk_axi  -period 13.80 -waveform {0 6.90} [get_ports clk_axi]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==================================================================
# Mode
# ==================================================================
# Functional mode holds the scan enable low, so every flop takes D and the clock gates follow their enables.
set_case_analysis 0 [get_ports dft_se]
# Functional mode holds test mode low, so the synchronized resets act.
set_case_analysis 0 [get_ports dft_tm]

source constraints/ports.sdc

# ==================================================================
# Port budgets
# ==================================================================
# Each budget keeps the fraction of the period that it takes in release 1.x, rounded up to 10 ps
# (specification, section 11.1).
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set axi_clock  [at_mean_arrival clk_axi]

# trapezoid link
set_input_delay  {*}$core_clock -max 2.76 $trap_inputs
set_input_delay  {*}$core_clock -min 0.0 $trap_inputs
set_output_delay {*}$core_clock -max 2.76 $trap_outputs
set_output_delay {*}$core_clock -min 0.0 $trap_outputs

# scan-start strobe
set_input_delay  {*}$core_clock -max 3.12 $strobe_input
set_input_delay  {*}$core_clock -min 0.0 $strobe_input

# beam output
set_output_delay {*}$core_clock -max 3.49 $beam_outputs
set_output_delay {*}$core_clock -min 0.0 $beam_outputs

# configuration
set_input_delay  {*}$axi_clock -max 6.24 $axi_inputs
set_input_delay  {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 6.24 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs
set_output_delay {*}$axi_clock -max 2.76 $irq_output
set_output_delay {*}$axi_clock -min 0.0 $irq_output

# test ports
set_input_delay  {*}$core_clock -max 2.76 [concat $test_mode_ports $scan_core_inputs]
set_input_delay  {*}$core_clock -min 0.0 [concat $test_mode_ports $scan_core_inputs]
set_output_delay {*}$core_clock -max 2.76 $scan_core_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_core_outputs
set_input_delay  {*}$axi_clock  -max 2.76 $scan_axi_input
set_input_delay  {*}$axi_clock  -min 0.0 $scan_axi_input
set_output_delay {*}$axi_clock  -max 2.76 $scan_axi_output
set_output_delay {*}$axi_clock  -min 0.0 $scan_axi_output

# resets
set_input_delay  {*}$core_clock -max 2.76 $reset_core_port
set_input_delay  {*}$core_clock -min 0.0 $reset_core_port
set_input_delay  {*}$axi_clock  -max 2.76 $reset_axi_port
set_input_delay  {*}$axi_clock  -min 0.0 $reset_axi_port

# ==================================================================
# Exceptions
# ==================================================================
# The resets are asserted asynchronously and reach only the two asynchronous stages of their
# reset_sync, so their paths keep a bound of one core period in place of a clocked budget.
set_max_delay 6.90 -ignore_clock_latency -from [concat $reset_core_port $reset_axi_port]
# The synchronizers release the resets on their own clock, so the reset pins have no hold check.
set_false_path -hold -from [concat $reset_core_port $reset_axi_port]
