# ------------------------------------------------------------------
# equiv_stages.tcl
# Synthesis rerun that keeps stages for eqcheck
# ------------------------------------------------------------------
# The flow's own script runs unchanged, with synthesize asked to write its inner stages to
# EQUIV_STAGES. The stages do not change the netlist, so they guide the proof of the flow's netlist.

rename synthesize synthesize_plain
proc synthesize {args} { synthesize_plain -stages $::env(EQUIV_STAGES) {*}$args }

# The check runs on its own share of threads. The netlist is the same at any count.
rename set_thread_count set_thread_count_plain
proc set_thread_count {count} { set_thread_count_plain $::env(EQUIV_THREADS) }

source tools/synth.tcl
