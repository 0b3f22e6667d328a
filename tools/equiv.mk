# ------------------------------------------------------------------
# equiv.mk
# Equivalence check commands, included by the Makefile
# ------------------------------------------------------------------

# ==================================================================
# Tools and settings
# ==================================================================
EQUIV_TOOL     ?= eqcheck
EQUIV_THREADS  := 8
EQUIV_BUDGET   := 840
EQUIV_TIMEOUT  := 900
EQUIV_TEMPLATE := tools/equiv_job.yaml.in
EQUIV_SCRIPT   := tools/equiv.py
EQUIV_STAGES   := tools/equiv_stages.tcl

# Scan outputs that the RTL ties to 0 and the stitched netlist drives. Both sides lose them.
EQUIV_REMOVED  := dft_so

# Inputs held in the function mode, for the job and for the merge of register copies
EQUIV_HELD     := dft_se=0 dft_tm=0

export EQUIV_TOOL

# ==================================================================
# Steps
# ==================================================================
# Each step writes into FOLDER/in, because eqcheck reads its inputs only from a folder below the
# one it runs in, and refuses paths through a symbolic link.

# $(call equiv_netlist,NAME,FOLDER)
equiv_netlist = \
	test -r $(PLACED_DB) || { echo "$(1): FAIL, no placed database $(PLACED_DB) (make place)"; exit 1; }; \
	$(layout_found) || { echo "$(1): FAIL, the router $(LAYOUT_TOOL) is not installed"; exit 1; }; \
	rm -rf $(2)/in $(2)/synth; mkdir -p $(2)/in; \
	NETLIST_DB=$(PLACED_DB) NETLIST_OUT=$(2)/in/$(TOP).placed.v timeout 300 \
	    $(call layout_command,checks/write_netlist.tcl) > $(2)/write_netlist.log 2>&1 \
	    || { tail -5 $(2)/write_netlist.log; echo "$(1): FAIL, no netlist from $(PLACED_DB)"; exit 1; }

# Copies that the clone stage made of a register go back into it, where both have the same cell
# function and the same nets behind every input that they read with EQUIV_HELD held. The checker
# leaves a netlist with copies undecided, because a copy may power up unlike its source.
# $(call equiv_copy,NAME,FOLDER,OPTIONS)
equiv_copy = \
	python3 checks/netlist_copy.py $(2)/in/$(TOP).placed.v $(2)/in/$(TOP).candidate.v \
	    $(addprefix --remove-port ,$(EQUIV_REMOVED)) $(3) --merge-copies --lib $(CELL_LIB) \
	    $(addprefix --held ,$(EQUIV_HELD)) > $(2)/netlist_copy.log 2>&1 \
	    || { tail -3 $(2)/netlist_copy.log; echo "$(1): FAIL, no copy of the netlist"; exit 1; }; \
	sed -n 's/^netlist_copy: merged/$(1): note, merged/p' $(2)/netlist_copy.log

# $(call equiv_reference,NAME,FOLDER)
equiv_reference = \
	command -v $(SYNTH_TOOL) > /dev/null || { echo "$(1): FAIL, $(SYNTH_TOOL) is not installed"; exit 1; }; \
	$(SYNTH_TOOL) ref --top $(TOP) --lib $(CELL_LIB) --lib $(SRAM_LIB) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVED)) --findings $(2)/in/$(TOP).ref.findings \
	    -o $(2)/in/$(TOP).ref.v $(RTL_FILES) > $(2)/reference.log 2>&1 \
	    || { tail -5 $(2)/reference.log; echo "$(1): FAIL, no reference from the RTL"; exit 1; }

# eqcheck found no relation for the sums and products of the link input without the inner stages of
# synthesis. The flow's synthesis keeps them beside its netlist, and where they are missing it runs
# again with them kept. The hints are checked, never believed.
# $(call equiv_stages,NAME,FOLDER)
equiv_stages = \
	if [ -d $(dir $(NETLIST))stages ]; then \
	    rm -rf $(2)/in/stages && cp -r $(dir $(NETLIST))stages $(2)/in/stages; \
	else \
	    $(call equiv_stages_again,$(1),$(2)); \
	fi

# $(call equiv_stages_again,NAME,FOLDER)
equiv_stages_again = \
	EQUIV_STAGES=$(2)/in/stages EQUIV_THREADS=$(EQUIV_THREADS) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDE)" \
	SYNTH_OUT=$(2)/synth SYNTH_SDC=$(FUNC_SDC) CELL_LIB=$(CELL_LIB) SRAM_LIB=$(SRAM_LIB) \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
	timeout 1200 $(SYNTH_TOOL) $(EQUIV_STAGES) > $(2)/stages.log 2>&1 \
	    || { tail -5 $(2)/stages.log; echo "$(1): FAIL, no synthesis stages"; exit 1; }; \
	cmp -s $(2)/synth/$(TOP).v $(NETLIST) || echo "$(1): note, the stages belong to another netlist than $(NETLIST)"

# $(call equiv_job,NAME,FOLDER)
equiv_job = \
	python3 $(EQUIV_SCRIPT) job --name $(1) --findings $(2)/in/$(TOP).ref.findings \
	    $(addprefix --constant ,$(EQUIV_HELD)) $(EQUIV_TEMPLATE) $(2)/$(TOP).job.yaml \
	    TOP=$(TOP) GOLDEN=in/$(TOP).ref.v BOXES=in/$(TOP).ref.v.boxes CANDIDATE=in/$(TOP).candidate.v \
	    CELL_LIB=$(CELL_LIB) SRAM_LIB=$(SRAM_LIB) THREADS=$(EQUIV_THREADS) BUDGET=$(EQUIV_BUDGET) \
	    STAGES=in/stages REPORT=$(TOP).report.json LOG=$(TOP).eqcheck.log

# $(call equiv_run,NAME,FOLDER,EXPECT[,RECORD])
equiv_run = \
	python3 $(EQUIV_SCRIPT) run $(2) $(TOP).job.yaml --name $(1) --expect $(3) \
	    --timeout $(EQUIV_TIMEOUT) $(if $(4),--record $(4)) --database $(PLACED_DB)

# ==================================================================
# Whole check
# ==================================================================
# $(call equiv_check,NAME,FOLDER,COPY_OPTIONS,EXPECT[,RECORD]) prints one verdict line.
equiv_check = \
	$(call equiv_netlist,$(1),$(2)); \
	$(call equiv_copy,$(1),$(2),$(3)); \
	$(call equiv_reference,$(1),$(2)); \
	$(call equiv_stages,$(1),$(2)); \
	$(call equiv_job,$(1),$(2)) || exit 1; \
	$(call equiv_run,$(1),$(2),$(4),$(5))
