# ------------------------------------------------------------------
# tools.mk
# Tool commands of the flow, included by the Makefile
# ------------------------------------------------------------------

# ==================================================================
# Synthesis
# ==================================================================
SYNTH_TOOL    ?= gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_INPUTS  := $(SYNTH_SCRIPT) tools/tools.mk

# The script reads its inputs from the environment.
synth_command = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# The levels with exact pixel codes are built at the highest effort, which keeps the better of several
# builds (runs/045_exact_rtl.rst); every other build keeps the default. The flow's synthesis and the
# equivalence check's rerun read the same setting.
ifneq ($(filter exact 145exact,$(GRADE)),)
export SYNTH_EFFORT := max
endif

# ==================================================================
# Layout
# ==================================================================
LAYOUT_TOOL   ?= laypnr

# A stage runs in one session, and a Tcl error ends it with a non-zero code.
layout_command = env LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYOUT_TOOL) -exit $(1)

# A tool that is not on the path fails the target that needs it.
layout_found   = command -v $(LAYOUT_TOOL) > /dev/null

# ==================================================================
# Simulation
# ==================================================================
SIM_TOOL      ?= poppy
SIM_THREADS   := 4

sim_found      = command -v $(SIM_TOOL) > /dev/null

# $(call sim_command,FILE_LIST,TOP,SEED) compiles and runs at once, four-state from X, and exits 1
# on $error or $fatal. SIM_DEFINES names the macros that the kit's models need.
sim_command    = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) \
                 --build-threads $(SIM_THREADS) $(addprefix +define+,$(SIM_DEFINES)) \
                 $(addprefix +incdir+,$(SIM_INCLUDES))

# Netlists run with the kit's cell models and their timing blocks off.
gate_sim_command = $(call sim_command,$(1),$(2),$(3)) -nospecify
