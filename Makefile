# ------------------------------------------------------------------
# Makefile
# Build targets of kasolite_ras
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD   ?= build
FLOW    := $(BUILD)/flow
STAMPS  := $(FLOW)/stamps
LOGS    := $(FLOW)/logs
TOP     := kasolite_ras

# ==================================================================
# Sources and views
# ==================================================================
DESIGN_JSON ?= design.json
read_json    = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))
RTL_FILES   := $(call read_json,$(DESIGN_JSON),["files"])
RTL_INCLUDE := $(call read_json,$(DESIGN_JSON),["inc"])

KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_LIB    := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# Release 2.0 is synthesized and laid out against the platform's copy of the cell library (revision
# 0.1.3), which its sign-off reads, in place of the PDK's later revision (runs/035_pdk_timing.rst).
ifeq ($(GRADE),145)
CELL_LIB    := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
endif
SRAM_LIB    := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
SRAM_LEF    := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
TECH_LEF    := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF    := $(PLATFORM)/lef/sg13g2_stdcell.lef

# The 145 MHz grade (release 2.0) runs the stages of release 1.0 from its own build folder, with its
# own functional constraints and the settings of flow/settings_145.tcl on top of flow/settings.tcl
# (GRADE=145, set by the grade's targets below). Releases 1.0 to 1.3 leave GRADE empty.
GRADE       ?=
ifeq ($(GRADE),)
FUNC_SDC    := constraints/func.sdc
GRADE_SETTINGS :=
SIGNOFF_CONFIG := signoff/$(TOP).toml
else ifeq ($(GRADE),145)
FUNC_SDC    := constraints/func_145.sdc
GRADE_SETTINGS := flow/settings_145.tcl
SIGNOFF_CONFIG := signoff/$(TOP)_145.toml
export FLOW_GRADE_SETTINGS := $(GRADE_SETTINGS)
# The grade on the PDK's own cell library (GRADE=145pdk) reads flow/settings_145_pdk.tcl, which
# takes the grade's settings and changes the library, the cut resistances and the margins.
else ifeq ($(GRADE),145pdk)
FUNC_SDC    := constraints/func_145.sdc
GRADE_SETTINGS := flow/settings_145_pdk.tcl flow/settings_145.tcl flow/lef_cuts.tcl
SIGNOFF_CONFIG := signoff/$(TOP)_145_pdk.toml
export FLOW_GRADE_SETTINGS := flow/settings_145_pdk.tcl
# Release 1.4 (GRADE=pdk) writes the views of release 1.3's layout again with the LEF's cuts.
else ifeq ($(GRADE),pdk)
FUNC_SDC    := constraints/func.sdc
GRADE_SETTINGS := flow/settings_pdk.tcl flow/lef_cuts.tcl
SIGNOFF_CONFIG := signoff/$(TOP)_pdk.toml
export FLOW_GRADE_SETTINGS := flow/settings_pdk.tcl
# The two levels with exact pixel codes are built from RTL and signed off at revision 0.1.4, so both
# read the PDK's cell library, as releases 1.0 to 1.3 do. The clock-tree slew settings join them
# where that file exists. GRADE=exact is the 133 MHz level, whose outline flow/settings_exact.tcl
# derives.
else ifeq ($(GRADE),exact)
FUNC_SDC    := constraints/func.sdc
GRADE_SETTINGS := flow/settings_exact.tcl flow/lef_cuts.tcl $(wildcard flow/clock_slew.tcl)
SIGNOFF_CONFIG := signoff/$(TOP)_exact.toml
export FLOW_GRADE_SETTINGS := flow/settings_exact.tcl
# GRADE=145exact is the grade at 0.1.4 on that outline. Its floorplan takes the outline and pins from
# the floorplan DEF of the 133 MHz level in EXACT_REFERENCE, which is therefore read like a setting.
else ifeq ($(GRADE),145exact)
EXACT_REFERENCE ?= build/exact/flow
FUNC_SDC    := constraints/func_145.sdc
GRADE_SETTINGS := flow/settings_145_exact.tcl flow/settings_145_pdk.tcl flow/settings_145.tcl flow/lef_cuts.tcl \
                  flow/settings_exact.tcl $(wildcard flow/clock_slew.tcl) $(EXACT_REFERENCE)/1_floorplan.def
SIGNOFF_CONFIG := signoff/$(TOP)_145_exact.toml
export FLOW_GRADE_SETTINGS := flow/settings_145_exact.tcl
export FLOW_OUTLINE_DEF := $(EXACT_REFERENCE)/1_floorplan.def
else
$(error GRADE is '$(GRADE)', not empty, 145, 145pdk, pdk, exact or 145exact)
endif
CONSTRAINTS := $(FUNC_SDC) constraints/shift.sdc constraints/ports.sdc
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(CONSTRAINTS) tools/tools.mk tools/layout_hooks.tcl $(GRADE_SETTINGS)

# ==================================================================
# Content stamps
# ==================================================================
# A stage reruns when the hash of its inputs' contents changes, not their times. The stamp is
# rewritten only then, and the stage's outputs depend on the stamp alone.
# $(call stamp,NAME,FILES)
# Each make writes its own temporary file, so that two makes that refresh one stamp at once do not race.
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; sha256sum $(2) > $$$$new && \
	    if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

FORCE:

# ==================================================================
# Synthesis
# ==================================================================
NETLIST := $(FLOW)/synth/$(TOP).v

$(eval $(call stamp,synth,$(DESIGN_JSON) $(RTL_FILES) $(SYNTH_INPUTS) $(CONSTRAINTS) $(CELL_LIB)))

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(LOGS) $(@D)
	@rm -rf $(@D)/stages
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDE)" SYNTH_OUT=$(@D) \
	SYNTH_STAGES=$(@D)/stages SYNTH_SDC=$(FUNC_SDC) CELL_LIB=$(CELL_LIB) SRAM_LIB=$(SRAM_LIB) \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
	$(synth_command) > $(LOGS)/synth.log 2>&1 || { tail -40 $(LOGS)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(LOGS)/synth.log || true

.PHONY: synth
synth: $(NETLIST)

# ==================================================================
# Layout through detailed placement
# ==================================================================
# Each stage reads the database of the one before it. $(call layout_stage,SCRIPT)
define layout_stage
	@mkdir -p $(LOGS)
	FLOW_BUILD=$(FLOW) FLOW_NETLIST=$(NETLIST) $(call layout_command,flow/$(1).tcl) > $(LOGS)/$(1).log 2>&1 \
	    || { tail -40 $(LOGS)/$(1).log; exit 1; }
	@grep -h "^$(1):\|^placement:\|^clone:\|^scan swap:" $(LOGS)/$(1).log || true
endef

$(eval $(call stamp,floorplan,flow/floorplan.tcl $(FLOW_COMMON) $(NETLIST)))
$(eval $(call stamp,scan_swap,flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW)/1_floorplan.odb))
$(eval $(call stamp,pdn,flow/pdn.tcl $(FLOW_COMMON) $(FLOW)/2_scan_swap.odb))
$(eval $(call stamp,global_place,flow/global_place.tcl $(FLOW_COMMON) $(FLOW)/3_pdn.odb))
# The grade places its read capture registers at their macro pins between global placement and the
# clone stage, on either cell library. Release 1.4 (GRADE=pdk) runs no stage of its own.
ifeq ($(filter 145 145pdk 145exact,$(GRADE)),)
CLONE_INPUT := $(FLOW)/4_global_place.odb
else
CLONE_INPUT := $(FLOW)/4_capture.odb
$(eval $(call stamp,capture,flow/capture.tcl $(FLOW_COMMON) $(FLOW)/4_global_place.odb))

$(FLOW)/4_capture.odb: $(STAMPS)/capture.sha
	$(call layout_stage,capture)
endif
$(eval $(call stamp,clone,flow/clone.tcl $(FLOW_COMMON) $(CLONE_INPUT)))
$(eval $(call stamp,scan_stitch,flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW)/5_clone.odb))
$(eval $(call stamp,detail_place,flow/detail_place.tcl $(FLOW_COMMON) $(FLOW)/6_scan_stitch.odb))

$(FLOW)/1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call layout_stage,floorplan)

$(FLOW)/2_scan_swap.odb: $(STAMPS)/scan_swap.sha
	$(call layout_stage,scan_swap)

$(FLOW)/3_pdn.odb: $(STAMPS)/pdn.sha
	$(call layout_stage,pdn)

$(FLOW)/4_global_place.odb: $(STAMPS)/global_place.sha
	$(call layout_stage,global_place)

$(FLOW)/5_clone.odb: $(STAMPS)/clone.sha
	$(call layout_stage,clone)

$(FLOW)/6_scan_stitch.odb: $(STAMPS)/scan_stitch.sha
	$(call layout_stage,scan_stitch)

$(FLOW)/7_detail_place.odb $(FLOW)/$(TOP).placed.def &: $(STAMPS)/detail_place.sha
	$(call layout_stage,detail_place)

.PHONY: floorplan pdn place
floorplan: $(FLOW)/1_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
place: $(FLOW)/7_detail_place.odb

# ==================================================================
# Picture
# ==================================================================
PICTURE := $(FLOW)/$(TOP).placed.png

$(PICTURE): $(FLOW)/$(TOP).placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=3.0 \
	timeout 300 openroad -gui -no_init flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	    || { tail -20 $(LOGS)/picture.log; exit 1; }

.PHONY: picture
picture: $(PICTURE)

# ==================================================================
# Floorplan and scan check
# ==================================================================
floorplan_check = CHECK_DEF=$(1) CHECK_SETTINGS=$(2) timeout 600 openroad -no_init -exit checks/floorplan_check.tcl

# The placed layout has no tree, hold buffers or late repair yet, so its utilization is held to 53%
# within 2 points. The routed layout is held within the check's own half point.
PLACED_BAND := 2.0

.PHONY: floorplan-check floorplan-check-bad floorplan-check-final floorplan-check-final-bad
floorplan-check: $(FLOW)/$(TOP).placed.def
	CHECK_BAND=$(PLACED_BAND) $(call floorplan_check,$<,flow/settings.tcl)

# Each bad case must fail the check, with the miss that it was made for. A case file names the
# check's two inputs and the expected miss, and CHECK is called on the inputs with SETTING before it.
# $(call bad_cases,FOLDER,CHECK,SETTING)
bad_cases = \
	for case in $(1)/*.case; do \
	    read input second expected < $$case; \
	    if $(3) $(call $(2),$$input,$$second) > $$case.log 2>&1; then \
	        echo "$$case passed the check"; exit 1; \
	    fi; \
	    grep -q "$$expected" $$case.log || { echo "$$case failed for another reason"; tail -5 $$case.log; exit 1; }; \
	    echo "$$case fails as it should: $$expected"; \
	done

BAD_CASES := $(FLOW)/floorplan_bad
floorplan-check-bad: $(FLOW)/$(TOP).placed.def
	@rm -rf $(BAD_CASES); mkdir -p $(BAD_CASES)
	python3 tests/cases/floorplan_bad/make_cases.py $< flow/settings.tcl $(BAD_CASES)
	@$(call bad_cases,$(BAD_CASES),floorplan_check,CHECK_BAND=$(PLACED_BAND))

# The final check never starts the flow, so a missing routed layout fails it.
floorplan-check-final:
	@test -r $(FLOW)/final/$(TOP).def || { echo "$@: FAIL, no final layout $(FLOW)/final/$(TOP).def (make route)"; exit 1; }
	$(call floorplan_check,$(FLOW)/final/$(TOP).def,flow/settings.tcl)

FINAL_BAD_CASES := $(FLOW)/floorplan_final_bad
floorplan-check-final-bad:
	@test -r $(FLOW)/final/$(TOP).def || { echo "$@: FAIL, no final layout $(FLOW)/final/$(TOP).def (make route)"; exit 1; }
	@rm -rf $(FINAL_BAD_CASES); mkdir -p $(FINAL_BAD_CASES)
	python3 tests/cases/floorplan_bad/make_cases.py --final $(FLOW)/final/$(TOP).def flow/settings.tcl $(FINAL_BAD_CASES)
	@$(call bad_cases,$(FINAL_BAD_CASES),floorplan_check,CHECK_BAND=0.5)

# ==================================================================
# Spare check
# ==================================================================
SPARE_MIN_GROUPS := 16
SPARE_BAD_CASES  := $(FLOW)/spares_bad

# $(call spare_check,DEF,RECORD)
spare_check = timeout 600 python3 checks/spare_check.py --def $(1) --record $(2) --cell-lef $(CELL_LEF) \
	--sram-lef $(SRAM_LEF) --settings flow/settings.tcl --min-groups $(SPARE_MIN_GROUPS)

# The spare check never starts the flow, so a missing layout or grid record fails it.
.PHONY: spare-check spare-check-bad
spare-check:
	@test -r $(FLOW)/final/$(TOP).def || { echo "$@: FAIL, no final layout $(FLOW)/final/$(TOP).def (make spares)"; exit 1; }
	@test -r $(FLOW)/reports/spare_groups.rpt || { echo "$@: FAIL, no grid record $(FLOW)/reports/spare_groups.rpt (make spares)"; exit 1; }
	$(call spare_check,$(FLOW)/final/$(TOP).def,$(FLOW)/reports/spare_groups.rpt)

spare-check-bad:
	@test -r $(FLOW)/final/$(TOP).def || { echo "$@: FAIL, no final layout $(FLOW)/final/$(TOP).def (make spares)"; exit 1; }
	@test -r $(FLOW)/reports/spare_groups.rpt || { echo "$@: FAIL, no grid record $(FLOW)/reports/spare_groups.rpt (make spares)"; exit 1; }
	@rm -rf $(SPARE_BAD_CASES); mkdir -p $(SPARE_BAD_CASES)
	python3 tests/cases/spares_bad/make_cases.py $(FLOW)/final/$(TOP).def $(FLOW)/reports/spare_groups.rpt \
	    $(CELL_LEF) $(SRAM_LEF) flow/settings.tcl $(SPARE_BAD_CASES)
	@$(call bad_cases,$(SPARE_BAD_CASES),spare_check)

# Release 1.3 takes spares into use in metal. The metal stage lists each connected pin of each used
# spare in its record and copies the grid record of release 1.2 beside it. Run with BUILD=build/metal.
SPARE_USED         := $(FLOW)/reports/spares_used.csv
SPARE_USED_CASES   := $(FLOW)/spares_used_bad

# $(call spare_check_used,DEF,USED)
spare_check_used = $(call spare_check,$(1),$(FLOW)/reports/spare_groups.rpt) --used $(2)

spare_inputs = \
	for input in $(FLOW)/final/$(TOP).def $(FLOW)/reports/spare_groups.rpt $(SPARE_USED); do \
	    test -r $$input || { echo "$(1): FAIL, $$input cannot be read"; exit 1; }; \
	done

.PHONY: spare-check-used spare-check-used-bad
spare-check-used:
	@$(call spare_inputs,$@)
	$(call spare_check_used,$(FLOW)/final/$(TOP).def,$(SPARE_USED))

# Beside the bad cases, an inverter that the generator puts into use and records must pass.
spare-check-used-bad:
	@$(call spare_inputs,$@)
	@rm -rf $(SPARE_USED_CASES); mkdir -p $(SPARE_USED_CASES)
	python3 tests/cases/spares_bad/make_cases.py --used $(SPARE_USED) $(FLOW)/final/$(TOP).def \
	    $(FLOW)/reports/spare_groups.rpt $(CELL_LEF) $(SRAM_LEF) flow/settings.tcl $(SPARE_USED_CASES)
	@$(call bad_cases,$(SPARE_USED_CASES),spare_check_used)
	@$(call spare_check_used,$(SPARE_USED_CASES)/used_good.def,$(SPARE_USED_CASES)/used_good.csv) \
	    > $(SPARE_USED_CASES)/used_good.log 2>&1 || { echo "$@: FAIL, the recorded inverter fails the check"; \
	    tail -5 $(SPARE_USED_CASES)/used_good.log; exit 1; }
	@echo "$(SPARE_USED_CASES)/used_good passes as it should"

# ==================================================================
# Mask check
# ==================================================================
# Release 1.3 may change only the metal and via masks of release 1.2. MASK_GDS and MASK_REFERENCE
# point the check at other layouts.
MASK_GDS       ?= $(BUILD)/metal/flow/final/$(TOP).gds
MASK_REFERENCE ?= $(BUILD)/spares/flow/final/$(TOP).gds
MASK_REPORT    ?= $(BUILD)/metal/flow/reports/mask_xor.rpt
MASK_BAD_CASES := $(BUILD)/metal/flow/mask_bad
MASK_LYP       := $(PLATFORM)/sg13g2.lyp

# $(call mask_xor,GDS,REFERENCE[,REPORT]), the report beside GDS by default
mask_xor = timeout 1800 klayout -zz -r checks/mask_xor.py -rd after=$(1) -rd before=$(2) -rd lyp=$(MASK_LYP) \
	-rd top=$(TOP) -rd threads=4 -rd report=$(or $(3),$(1).xor.rpt)

# The mask check never starts the flow, so a missing layout fails it.
mask_inputs = \
	for input in $(MASK_GDS) $(MASK_REFERENCE); do \
	    test -r $$input || { echo "$(1): FAIL, $$input cannot be read"; exit 1; }; \
	done

.PHONY: mask-check mask-check-bad
mask-check:
	@$(call mask_inputs,$@)
	$(call mask_xor,$(MASK_GDS),$(MASK_REFERENCE),$(MASK_REPORT))

# The bad copy has one standard cell moved by one site, which changes its base layers.
mask-check-bad:
	@$(call mask_inputs,$@)
	@rm -rf $(MASK_BAD_CASES); mkdir -p $(MASK_BAD_CASES)
	timeout 600 klayout -zz -r tests/cases/mask_bad/make_cases.py -rd gds=$(MASK_GDS) -rd reference=$(MASK_REFERENCE) \
	    -rd top=$(TOP) -rd cell_lef=$(CELL_LEF) -rd folder=$(MASK_BAD_CASES)
	@$(call bad_cases,$(MASK_BAD_CASES),mask_xor)

# ==================================================================
# Early sign-off
# ==================================================================
.PHONY: early
early: $(FLOW)/$(TOP).placed.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# ==================================================================
# Scan shift and four-state simulation
# ==================================================================
# CI checks the netlist of the placed layout. Sign-off checks the final netlist of the hand-off
# views, with its clock trees, hold buffers and antenna cells (CHECK_STAGE=final).
CHECK_STAGE   ?= placed
PLACED_DB     := $(FLOW)/7_detail_place.odb
STITCH_REPORT := $(FLOW)/reports/scan_stitch.rpt
ifeq ($(CHECK_STAGE),final)
CHECKS        := $(BUILD)/checks_final
CHECK_NETLIST := $(FLOW)/views/$(TOP).v
else ifeq ($(CHECK_STAGE),placed)
CHECKS        := $(BUILD)/checks
CHECK_NETLIST := $(CHECKS)/$(TOP).placed.v
else
$(error CHECK_STAGE is '$(CHECK_STAGE)', not placed or final)
endif
CHECK_SEED    ?= 1
SIM_DEFINES   := FUNCTIONAL
SIM_INCLUDES  := $(RTL_INCLUDE)
CELL_MODELS   := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
run_check     := python3 checks/run_check.py --timeout 120

need_simulator = $(sim_found) || { echo "$@: FAIL, the simulator $(SIM_TOOL) is not installed"; exit 1; }

# A check never starts the layout flow, so a missing placed database fails it. The netlist is
# written again when the database is newer.
ifeq ($(CHECK_STAGE),final)
need_netlist = \
	test -s $(CHECK_NETLIST) || { echo "$@: FAIL, no final netlist $(CHECK_NETLIST) (make views)"; exit 1; }; \
	mkdir -p $(CHECKS)
else
need_netlist = \
	test -r $(PLACED_DB) || { echo "$@: FAIL, no placed database $(PLACED_DB) (make place)"; exit 1; }; \
	if [ ! -s $(CHECK_NETLIST) ] || [ $(PLACED_DB) -nt $(CHECK_NETLIST) ] \
	        || [ checks/write_netlist.tcl -nt $(CHECK_NETLIST) ]; then \
	    $(layout_found) || { echo "$@: FAIL, the router $(LAYOUT_TOOL) is not installed"; exit 1; }; \
	    mkdir -p $(CHECKS); \
	    NETLIST_DB=$(PLACED_DB) NETLIST_OUT=$(CHECK_NETLIST) timeout 300 \
	        $(call layout_command,checks/write_netlist.tcl) > $(CHECKS)/write_netlist.log 2>&1 \
	        || { tail -5 $(CHECKS)/write_netlist.log; echo "$@: FAIL, no netlist from $(PLACED_DB)"; exit 1; }; \
	fi
endif

# $(call file_list,LIST,SOURCES)
file_list = \
	mkdir -p $(dir $(1)); \
	for source in $(2); do test -r $$source || { echo "$@: FAIL, $$source cannot be read"; exit 1; }; done; \
	printf '%s\n' $(2) > $(1)

chain_lengths = \
	lengths=$$(python3 checks/scan_lengths.py $(STITCH_REPORT) 2>&1) || { echo "$@: FAIL, $$lengths"; exit 1; }

# The shift-mode clocks rise together, which hides a flop on the wrong clock, so a second run has
# clk_axi rise on every other edge of clk_core, as in function.
scan_shift_command = $(call gate_sim_command,$(CHECKS)/scan_shift.f,scan_shift_tb,$(CHECK_SEED)) $$lengths

.PHONY: scan-shift scan-shift-bad four-state four-state-bad four-state-netlist-bad
scan-shift:
	@$(need_simulator)
	@$(need_netlist)
	@$(chain_lengths); \
	$(call file_list,$(CHECKS)/scan_shift.f,$(CELL_MODELS) $(CHECK_NETLIST) checks/scan_shift_tb.sv); \
	$(run_check) $@ "SCAN SHIFT" \
	    "shift clocks:$(CHECKS)/scan_shift.log:$(scan_shift_command) +axi_every=1" \
	    "half-rate clk_axi:$(CHECKS)/scan_shift_half.log:$(scan_shift_command) +axi_every=2"

# The broken copy has chain 2 cut, one flop of chain 5 bypassed and one link of chain 7 inverted.
SCAN_BAD := $(CHECKS)/scan_shift_bad
scan-shift-bad:
	@$(need_simulator)
	@$(need_netlist)
	@$(chain_lengths); \
	mkdir -p $(SCAN_BAD); \
	python3 checks/scan_chain_break.py $(CHECK_NETLIST) $(SCAN_BAD)/$(TOP).broken.v $(SCAN_BAD)/expected \
	    > $(SCAN_BAD)/break.log 2>&1 || { tail -3 $(SCAN_BAD)/break.log; echo "$@: FAIL, no broken netlist"; exit 1; }; \
	$(call file_list,$(SCAN_BAD)/scan_shift.f,$(CELL_MODELS) $(SCAN_BAD)/$(TOP).broken.v checks/scan_shift_tb.sv); \
	$(run_check) --expect $(SCAN_BAD)/expected $@ "SCAN SHIFT" \
	    "broken netlist:$(SCAN_BAD)/scan_shift.log:$(call gate_sim_command,$(SCAN_BAD)/scan_shift.f,scan_shift_tb,$(CHECK_SEED)) $$lengths +axi_every=1"

four-state:
	@$(need_simulator)
	@$(need_netlist)
	@$(call file_list,$(CHECKS)/four_state_rtl.f,$(CELL_MODELS) $(RTL_FILES) checks/four_state_tb.sv)
	@$(call file_list,$(CHECKS)/four_state_netlist.f,$(CELL_MODELS) $(CHECK_NETLIST) checks/four_state_tb.sv)
	@$(run_check) $@ "FOUR STATE" \
	    "RTL:$(CHECKS)/four_state_rtl.log:$(call sim_command,$(CHECKS)/four_state_rtl.f,four_state_tb,$(CHECK_SEED))" \
	    "netlist:$(CHECKS)/four_state_netlist.log:$(call gate_sim_command,$(CHECKS)/four_state_netlist.f,four_state_tb,$(CHECK_SEED))"

# The broken copy of the RTL has no reset on the write response register.
RESET_BAD := $(CHECKS)/four_state_bad
four-state-bad:
	@$(need_simulator)
	@rm -rf $(RESET_BAD)
	@python3 checks/reset_break.py $(RESET_BAD) $(RTL_FILES) > /dev/null || { echo "$@: FAIL, no broken RTL copy"; exit 1; }
	@$(call file_list,$(RESET_BAD)/four_state.f,$(CELL_MODELS) $(addprefix $(RESET_BAD)/,$(RTL_FILES)) checks/four_state_tb.sv)
	@$(run_check) --expect $(RESET_BAD)/expected $@ "FOUR STATE" \
	    "broken RTL:$(RESET_BAD)/four_state.log:$(call sim_command,$(RESET_BAD)/four_state.f,four_state_tb,$(CHECK_SEED))"

# The same register loses its reset in a copy of the checked netlist.
NETLIST_RESET_BAD := $(CHECKS)/four_state_netlist_bad
four-state-netlist-bad:
	@$(need_simulator)
	@$(need_netlist)
	@rm -rf $(NETLIST_RESET_BAD)
	@python3 checks/netlist_reset_break.py $(CHECK_NETLIST) $(NETLIST_RESET_BAD)/$(TOP).broken.v $(NETLIST_RESET_BAD)/expected \
	    > /dev/null || { echo "$@: FAIL, no broken netlist copy"; exit 1; }
	@$(call file_list,$(NETLIST_RESET_BAD)/four_state.f,$(CELL_MODELS) $(NETLIST_RESET_BAD)/$(TOP).broken.v checks/four_state_tb.sv)
	@$(run_check) --expect $(NETLIST_RESET_BAD)/expected $@ "FOUR STATE" \
	    "broken netlist:$(NETLIST_RESET_BAD)/four_state.log:$(call gate_sim_command,$(NETLIST_RESET_BAD)/four_state.f,four_state_tb,$(CHECK_SEED))"

# ==================================================================
# Model and bench
# ==================================================================
.PHONY: model-test vectors-check bench
model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

vectors-check:
	python3 model/generate.py --check

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out $(BUILD)/signoff_bench

# ==================================================================
# Pixel codes against the exact area
# ==================================================================
# The generator writes the vectors of checks/coverage_exact_tb.sv and compares the model's codes with
# the exactly rounded area, and the testbench compares the segments that the RTL renders with them.
# coverage-exact runs the model and the RTL of both levels with exact pixel codes, and must pass.
# coverage-exact-released runs the model and the RTL of releases 1.0, 1.3 and 2.0, which keep the
# section 3 formula, and fails. The formula run holds that RTL to the release 1.3 model's codes
# instead, and must pass, so that the testbench is seen to read the render buffers right.
COVERAGE_SEED     ?= 1
COVERAGE_CASES    := $(BUILD)/coverage_exact
COVERAGE_RELEASED := $(BUILD)/coverage_released
COVERAGE_MODEL    := $(BUILD)/exact/src/model/kasolite_model.py

# $(call coverage_vectors,MODEL,FOLDER) keeps the vectors of a model that misses the exact codes.
coverage_vectors = \
	mkdir -p $(2) && rm -f $(2)/*.hex; \
	python3 checks/coverage_exact.py --model $(1) --out $(2) --seed $(COVERAGE_SEED) > $(2)/model.log 2>&1; \
	test -s $(2)/sizes.hex || { tail -5 $(2)/model.log; echo "$@: FAIL, no vectors from $(1)"; exit 1; }

# $(call coverage_sim,FOLDER,RUN,EXPECT) and $(call coverage_model,FOLDER)
coverage_sim = $(2):$(1)/$(2)_$(3).log:$(call sim_command,$(1)/$(2).f,coverage_exact_tb,$(CHECK_SEED)) \
	+cases=$(1) +expect=$(3)
coverage_model = model:$(1)/model_exact.log:cat $(1)/model.log; grep -q 'COVERAGE PASS: ' $(1)/model.log

# A level's file list comes from the make of its own folder, which reads the level's design
# description: make exact-coverage-file-list COVERAGE_LIST=FILE.
.PHONY: coverage-file-list
coverage-file-list:
	@test -n "$(COVERAGE_LIST)" || { echo "$@: FAIL, no COVERAGE_LIST"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "$@: FAIL, no RTL in $(DESIGN_JSON)"; exit 1; }
	@$(call file_list,$(COVERAGE_LIST),$(CELL_MODELS) $(RTL_FILES) checks/coverage_exact_tb.sv)

.PHONY: coverage-cases coverage-exact coverage-cases-released coverage-exact-released coverage-exact-formula
coverage-cases:
	@mkdir -p $(COVERAGE_CASES)
	@$(MAKE) --no-print-directory exact-coverage-file-list COVERAGE_LIST=$(COVERAGE_CASES)/exact_133.f
	@$(MAKE) --no-print-directory g145exact-coverage-file-list COVERAGE_LIST=$(COVERAGE_CASES)/exact_145.f
	@$(call coverage_vectors,$(COVERAGE_MODEL),$(COVERAGE_CASES))

coverage-exact: coverage-cases
	@$(need_simulator)
	@$(run_check) --timeout 600 $@ "COVERAGE" "$(call coverage_model,$(COVERAGE_CASES))" \
	    "$(call coverage_sim,$(COVERAGE_CASES),exact_133,exact)" "$(call coverage_sim,$(COVERAGE_CASES),exact_145,exact)"

coverage-cases-released: metal-sources g145-sources
	@$(call coverage_vectors,$(METAL_SRC)/model/kasolite_model.py,$(COVERAGE_RELEASED))
	@$(call file_list,$(COVERAGE_RELEASED)/release_1_0.f,$(CELL_MODELS) $(call read_json,design.json,["files"]) checks/coverage_exact_tb.sv)
	@$(call file_list,$(COVERAGE_RELEASED)/release_1_3.f,$(CELL_MODELS) $(METAL_RTL) checks/coverage_exact_tb.sv)
	@$(call file_list,$(COVERAGE_RELEASED)/release_2_0.f,$(CELL_MODELS) $(call read_json,$(G145_JSON),["files"]) checks/coverage_exact_tb.sv)

coverage-exact-released: coverage-cases-released
	@$(need_simulator)
	@$(run_check) --timeout 600 $@ "COVERAGE" "$(call coverage_model,$(COVERAGE_RELEASED))" \
	    "$(call coverage_sim,$(COVERAGE_RELEASED),release_1_0,exact)" \
	    "$(call coverage_sim,$(COVERAGE_RELEASED),release_1_3,exact)" \
	    "$(call coverage_sim,$(COVERAGE_RELEASED),release_2_0,exact)"

coverage-exact-formula: coverage-cases-released
	@$(need_simulator)
	@$(run_check) --timeout 600 $@ "COVERAGE" \
	    "$(call coverage_sim,$(COVERAGE_RELEASED),release_1_0,formula)" \
	    "$(call coverage_sim,$(COVERAGE_RELEASED),release_1_3,formula)" \
	    "$(call coverage_sim,$(COVERAGE_RELEASED),release_2_0,formula)"

# ------------------------------------------------------------------
# Exact coverage unit alone
# ------------------------------------------------------------------
# The unit testbench drives the coverage unit of the 133 MHz level with directed and random pixels and
# holds every code to its own computation of the exact code. The bad copy drops the half step that
# rounds the code, so that codes round down, and the testbench must fail.
COVERAGE_UNIT     := $(BUILD)/coverage_unit
COVERAGE_UNIT_RTL  = $(EXACT_SRC)/rtl/clock_gate.sv $(EXACT_SRC)/rtl/coverage_unit.sv
COVERAGE_UNIT_BAD := $(COVERAGE_UNIT)/bad
COVERAGE_UNIT_CUT := [+] [$$]signed[(][{]11'"'"'d0, denominator_s[0-9]_q, 31'"'"'d0[}][)]

.PHONY: coverage-unit coverage-unit-bad
coverage-unit: exact-sources
	@$(need_simulator)
	@mkdir -p $(COVERAGE_UNIT)
	@$(call file_list,$(COVERAGE_UNIT)/unit.f,$(CELL_MODELS) $(COVERAGE_UNIT_RTL) tests/unit/coverage_unit_exact_tb.sv)
	@$(run_check) --timeout 300 $@ "COVERAGE UNIT" \
	    "unit:$(COVERAGE_UNIT)/unit.log:$(call sim_command,$(COVERAGE_UNIT)/unit.f,coverage_unit_exact_tb,$(CHECK_SEED))"

coverage-unit-bad: exact-sources
	@$(need_simulator)
	@rm -rf $(COVERAGE_UNIT_BAD) && mkdir -p $(COVERAGE_UNIT_BAD)
	@cp $(COVERAGE_UNIT_RTL) $(COVERAGE_UNIT_BAD)/
	@python3 -c 'import re, sys; p, cut = sys.argv[1], sys.argv[2]; s = open(p).read(); \
	    assert len(re.findall(cut, s)) == 1, "cut not found"; open(p, "w").write(re.sub(cut, "", s))' \
	    $(COVERAGE_UNIT_BAD)/coverage_unit.sv '$(COVERAGE_UNIT_CUT)' || { echo "$@: FAIL, no broken copy"; exit 1; }
	@$(call file_list,$(COVERAGE_UNIT_BAD)/unit.f,$(CELL_MODELS) $(COVERAGE_UNIT_BAD)/clock_gate.sv \
	    $(COVERAGE_UNIT_BAD)/coverage_unit.sv tests/unit/coverage_unit_exact_tb.sv)
	@if $(call sim_command,$(COVERAGE_UNIT_BAD)/unit.f,coverage_unit_exact_tb,$(CHECK_SEED)) \
	        > $(COVERAGE_UNIT_BAD)/unit.log 2>&1; then \
	    echo "$@: FAIL, the testbench passed codes rounded down"; exit 1; \
	fi; \
	grep -q "COVERAGE UNIT FAIL" $(COVERAGE_UNIT_BAD)/unit.log || { tail -5 $(COVERAGE_UNIT_BAD)/unit.log; \
	    echo "$@: FAIL, the simulation failed for another reason"; exit 1; }; \
	echo "$@: PASS, codes rounded down fail: $$(grep -m1 -i "mismatch\|expected" $(COVERAGE_UNIT_BAD)/unit.log)"

# ==================================================================
# Continuous integration
# ==================================================================
# The README's test command covers the two levels with exact pixel codes. Each level runs sign-off's
# lock, design, bench, coverage and mutants groups, and its flow through detailed placement with the
# floorplan check, the equivalence check of the placed netlist, the early sign-off, and the scan-shift
# and four-state simulations of that netlist. Each step stops the run on its first failure.
CI_FLOW_CHECKS    := synth place floorplan-check floorplan-check-bad equiv equiv-bad early \
                     scan-shift scan-shift-bad four-state four-state-bad
CI_SIGNOFF_GROUPS := lock,design,bench,coverage,mutants
CI_SIGNOFF_CORES  := 4

.PHONY: ci ci-exact ci-signoff-exact ci-signoff-145exact ci-floorplan-exact ci-synth-145exact ci-flow-exact \
        ci-flow-145exact
# Both copies of the sources are made before the jobs start, because the sign-off groups and the flows
# read them, and two makes that refresh one stamp at once would race.
ci:
	$(MAKE) --no-print-directory exact-sources g145exact-sources
	$(MAKE) --no-print-directory -j8 ci-exact ci-signoff-exact ci-signoff-145exact ci-flow-exact ci-flow-145exact

# The self-test and vectors of the levels' model, the exact-area checks of the model and both RTL
# copies, and the unit testbench with its bad copy
ci-exact:
	cd $(EXACT_SRC) && python3 -m pytest -q -p no:cacheprovider model/test_model.py
	cd $(EXACT_SRC) && python3 model/generate.py --check
	$(MAKE) -j1 coverage-exact coverage-unit coverage-unit-bad

ci-signoff-exact:
	signoff run signoff/$(TOP)_exact.toml --only $(CI_SIGNOFF_GROUPS) -j $(CI_SIGNOFF_CORES) --out $(BUILD)/ci/signoff_exact

ci-signoff-145exact:
	signoff run signoff/$(TOP)_145_exact.toml --only $(CI_SIGNOFF_GROUPS) -j $(CI_SIGNOFF_CORES) \
	    --out $(BUILD)/ci/signoff_145exact

# The 145 MHz level's floorplan takes the 133 MHz level's outline and pins, so its flow goes on once
# that floorplan stands. Both levels are synthesized at once.
ci-floorplan-exact:
	$(EXACT_MAKE) floorplan

ci-synth-145exact:
	$(G145EXACT_MAKE) synth

ci-flow-exact: ci-floorplan-exact
	$(EXACT_MAKE) -j1 $(CI_FLOW_CHECKS)

ci-flow-145exact: ci-floorplan-exact ci-synth-145exact
	$(G145EXACT_MAKE) -j1 $(CI_FLOW_CHECKS)

# ==================================================================
# Clock tree, routing and hand-off views
# ==================================================================
FINAL         := $(FLOW)/final
VIEWS         := $(FLOW)/views
FINAL_DEF     := $(FINAL)/$(TOP).def
FINAL_GDS     := $(FINAL)/$(TOP).gds
AFTER_TREE    := flow/after_tree.tcl

# The grade and the levels with exact pixel codes place their spare groups after detailed placement,
# ahead of the tree.
ifeq ($(filter 145 145pdk exact 145exact,$(GRADE)),)
CTS_INPUT     := $(FLOW)/7_detail_place.odb
else
CTS_INPUT     := $(FLOW)/7_spares.odb
SPARE_STAGE   := flow/spares_placed.tcl flow/spare_grid.tcl flow/spare_place.tcl flow/spare_records.tcl \
                 flow/spare_settings.tcl
$(eval $(call stamp,spares_placed,$(SPARE_STAGE) $(AFTER_TREE) $(FLOW_COMMON) $(FLOW)/7_detail_place.odb))

$(FLOW)/7_spares.odb $(FLOW)/final/$(TOP).spares.csv $(FLOW)/reports/spare_groups.rpt &: $(STAMPS)/spares_placed.sha
	$(call layout_stage,spares_placed)
	@grep -h "^spares" $(LOGS)/spares_placed.log | tail -3
endif
$(eval $(call stamp,cts,flow/cts.tcl $(AFTER_TREE) $(FLOW_COMMON) $(CTS_INPUT)))
$(eval $(call stamp,route,flow/route.tcl $(AFTER_TREE) $(FLOW_COMMON) $(FLOW)/8_cts.odb))
$(eval $(call stamp,eco,flow/eco.tcl $(AFTER_TREE) $(FLOW_COMMON) $(FLOW)/10_route.odb))

$(FLOW)/8_cts.odb: $(STAMPS)/cts.sha
	$(call layout_stage,cts)

$(FLOW)/10_route.odb: $(STAMPS)/route.sha
	$(call layout_stage,route)

$(FLOW)/11_eco.odb $(FINAL_DEF) $(FINAL)/$(TOP).v &: $(STAMPS)/eco.sha
	$(call layout_stage,eco)

# The platform's technology file names its layer properties and layer map beside it, so the three
# are copied into the build before the merge.
GDS_TECH      := $(FINAL)/klayout
CELL_GDS      := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS      := $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

$(eval $(call stamp,gds,flow/gds_merge.py $(FINAL_DEF) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)))

$(FINAL_GDS): $(STAMPS)/gds.sha
	@mkdir -p $(GDS_TECH) $(LOGS)
	cp $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.lyp $(PLATFORM)/sg13g2.map $(GDS_TECH)/
	timeout 1800 klayout -zz -r flow/gds_merge.py -rd tech=$(GDS_TECH)/sg13g2.lyt -rd design_def=$(FINAL_DEF) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd top=$(TOP) \
	    -rd out=$@ > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@grep -h '^gds:' $(LOGS)/gds.log

VIEW_FILES    := $(addprefix $(VIEWS)/$(TOP),.lef .v .func.sdc .shift.sdc .model.sdc .slow.spef .fast.spef .pins.csv)
TIMING_MODELS := $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib

$(eval $(call stamp,finish,flow/finish.tcl flow/pin_order.tcl $(FLOW_COMMON) $(FLOW)/11_eco.odb))
$(eval $(call stamp,timing_model,flow/timing_model.tcl $(FLOW_COMMON) $(FLOW)/11_eco.odb $(VIEW_FILES)))

$(VIEW_FILES) &: $(STAMPS)/finish.sha
	$(call layout_stage,finish)

$(VIEWS)/$(TOP)_%.lib: $(STAMPS)/timing_model.sha
	@mkdir -p $(LOGS)
	FLOW_BUILD=$(FLOW) VIEW_CORNER=$* $(call layout_command,flow/timing_model.tcl) > $(LOGS)/timing_model_$*.log 2>&1 \
	    || { tail -20 $(LOGS)/timing_model_$*.log; exit 1; }

# The README's picture is the floorplan, drawn from the routed DEF. The routed picture of the GDS
# is written into the build for the run record.
FINAL_PICTURE  := doc/$(TOP).png
ifeq ($(GRADE),145)
FINAL_PICTURE  := doc/$(TOP)_145.png
else ifneq ($(filter 145pdk pdk exact 145exact,$(GRADE)),)
FINAL_PICTURE  := $(FINAL)/$(TOP).png
endif
ROUTED_PICTURE := $(FINAL)/$(TOP).routed.png
PICTURE_LEFS   := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
PICTURE_LYP    := $(PLATFORM)/sg13g2.lyp

$(eval $(call stamp,picture_final,flow/floorplan_picture.py $(FINAL_DEF) $(PICTURE_LEFS)))
$(eval $(call stamp,picture_routed,flow/layout_picture.py $(FINAL_GDS) $(PICTURE_LYP)))

$(FINAL_PICTURE): $(STAMPS)/picture_final.sha
	@mkdir -p $(LOGS)
	timeout 600 klayout -zz -r flow/floorplan_picture.py -rd design_def=$(FINAL_DEF) -rd lefs="$(PICTURE_LEFS)" \
	    -rd png=$@ -rd width=1000 > $(LOGS)/picture_final.log 2>&1 || { tail -20 $(LOGS)/picture_final.log; exit 1; }
	@grep -h '^floorplan picture:' $(LOGS)/picture_final.log

$(ROUTED_PICTURE): $(STAMPS)/picture_routed.sha
	@mkdir -p $(LOGS)
	timeout 600 klayout -zz -r flow/layout_picture.py -rd gds=$(FINAL_GDS) -rd lyp=$(PICTURE_LYP) \
	    -rd png=$@ -rd width=1000 > $(LOGS)/picture_routed.log 2>&1 || { tail -20 $(LOGS)/picture_routed.log; exit 1; }

.PHONY: cts route eco gds views layout-views picture-final picture-routed
cts: $(FLOW)/8_cts.odb
route: $(FLOW)/10_route.odb
eco: $(FINAL_DEF)
gds: $(FINAL_GDS)
views: $(VIEW_FILES) $(TIMING_MODELS)
# The views of this build folder's own layout alone, which the grade builds as g145-layout-views
layout-views: $(VIEW_FILES) $(TIMING_MODELS)
picture-final: $(FINAL_PICTURE)
picture-routed: $(ROUTED_PICTURE)

# ==================================================================
# Hand-off views check
# ==================================================================
# Each Liberty model is read back into sta with the constraints that it was written from and held to
# the flat layout (final netlist and SPEF) at its corner, its clock insertion arcs included. The
# abstract is held to the pin order and the routed DEF. Like the other checks it never starts the
# layout flow.
VIEWS_CHECK     := $(FLOW)/views_check
VIEWS_CORNERS   := slow fast
VIEWS_LIBS_slow := $(CELL_LIB) $(SRAM_LIB)
VIEWS_LIBS_fast := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
# The grade's views are written from the platform's copy of the cell library, as its flow reads it.
ifeq ($(GRADE),145)
VIEWS_LIBS_fast := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
endif
VIEWS_LAYERS    := Metal1 Metal2 Metal3 Metal4 Metal5
VIEWS_STRAPS    := TopMetal1
VIEWS_WRAPPER   := $(VIEWS_CHECK)/$(TOP)_views.v
views_check      = python3 checks/views_check.py

# $(call views_session,NAME,LIBERTY,NETLIST,TOP,SDC,FOLDER,SETTINGS) runs one sta session.
views_session = VIEWS_LIBERTY="$(2)" VIEWS_NETLIST=$(3) VIEWS_TOP=$(4) VIEWS_SDC=$(5) VIEWS_OUT=$(6)/$(1).csv $(7) \
                timeout 900 sta -no_init -exit checks/views_timing.tcl > $(6)/$(1).log 2>&1
views_flat    = $(call views_session,flat_$(1),$(VIEWS_LIBS_$(1)),$(VIEWS)/$(TOP).v,$(TOP),$(VIEWS)/$(TOP).model.sdc,$(2),VIEWS_SPEF=$(VIEWS)/$(TOP).$(1).spef)
views_model   = $(call views_session,model_$(1),$(firstword $(VIEWS_LIBS_$(1))) $(3),$(VIEWS_WRAPPER),$(TOP)_views,$(VIEWS)/$(TOP).model.sdc,$(2),VIEWS_MODEL=1)
views_read    = $(call views_session,read_$(1)_$(2),$(VIEWS_LIBS_$(2)),$(VIEWS)/$(TOP).v,$(TOP),$(VIEWS)/$(TOP).$(1).sdc,$(3),VIEWS_READ_ONLY=1)
views_pins    = $(views_check) pins --top $(TOP) --lef $(1) --pins $(VIEWS)/$(TOP).pins.csv --def $(FINAL_DEF) \
                --strap-layer $(VIEWS_STRAPS) --layers $(VIEWS_LAYERS)

# On the release 1.3 outline the grade's abstract must equal release 1.3's in size and pins.
ifneq ($(filter 145 145pdk,$(GRADE)),)
VIEWS_REFERENCE := build/metal/flow/views/$(TOP).lef
endif
VIEWS_REFERENCE_NAME := release 1.3 abstract
VIEWS_REFERENCE_MAKE := metal-views
# The 145 MHz level with exact pixel codes must equal the 133 MHz one in the same way.
ifeq ($(GRADE),145exact)
VIEWS_REFERENCE      := $(EXACT_REFERENCE)/views/$(TOP).lef
VIEWS_REFERENCE_NAME := abstract of the 133 MHz level
VIEWS_REFERENCE_MAKE := exact-layout-views
endif
views_footprint = test -r $(VIEWS_REFERENCE) || { echo "no $(VIEWS_REFERENCE_NAME) $(VIEWS_REFERENCE) (make $(VIEWS_REFERENCE_MAKE))"; exit 1; }; \
                  $(views_check) footprint --top $(TOP) --lef $(1) --reference $(VIEWS_REFERENCE)

footprint_bad = if ( $(call views_footprint,$(VIEWS_BAD)/$(TOP).lef) ) > $(VIEWS_BAD)/footprint.rpt 2>&1; then \
	    echo "$@: FAIL, the moved pin passed the footprint check"; exit 1; fi; \
	grep -q "^MISS  trap_valid: shapes" $(VIEWS_BAD)/footprint.rpt \
	    || { echo "$@: FAIL, the footprint check failed for another reason"; tail -3 $(VIEWS_BAD)/footprint.rpt; exit 1; }; \
	echo "$@: the moved pin fails the footprint check as it should"

need_views = \
	command -v sta > /dev/null || { echo "$@: FAIL, sta is not installed"; exit 1; }; \
	for file in $(VIEW_FILES) $(TIMING_MODELS) $(FINAL_DEF); do \
	    test -r $$file || { echo "$@: FAIL, no view $$file (make views)"; exit 1; }; \
	done; \
	mkdir -p $(VIEWS_CHECK); \
	$(views_check) wrapper --netlist $(VIEWS)/$(TOP).v --top $(TOP) --instance u_block --out $(VIEWS_WRAPPER) \
	    || { echo "$@: FAIL, no wrapper for the model"; exit 1; }

# Four sessions at a time, each on one thread
.PHONY: views-check views-check-bad
views-check:
	@$(need_views)
	@rm -f $(VIEWS_CHECK)/*.csv $(VIEWS_CHECK)/*.log
	@$(foreach corner,$(VIEWS_CORNERS),$(call views_flat,$(corner),$(VIEWS_CHECK)) & \
	    $(call views_model,$(corner),$(VIEWS_CHECK),$(VIEWS)/$(TOP)_$(corner).lib) &) wait
	@$(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS),$(call views_read,$(mode),$(corner),$(VIEWS_CHECK)) &)) wait
	@failed=0; \
	$(views_check) timing $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) \
	    $(VIEWS_CHECK)/flat_$(corner).csv $(VIEWS_CHECK)/model_$(corner).csv) | tee $(VIEWS_CHECK)/timing.rpt || failed=1; \
	$(views_check) insertion $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) \
	    $(VIEWS_CHECK)/flat_$(corner)_insertion.csv $(VIEWS)/$(TOP)_$(corner).lib) | tee $(VIEWS_CHECK)/insertion.rpt || failed=1; \
	$(views_check) sdc $(VIEWS_CHECK)/*.log || failed=1; \
	$(call views_pins,$(VIEWS)/$(TOP).lef) | tee $(VIEWS_CHECK)/pins.rpt || failed=1; \
	$(if $(VIEWS_REFERENCE),$(call views_footprint,$(VIEWS)/$(TOP).lef) | tee $(VIEWS_CHECK)/footprint.rpt || failed=1;) \
	if [ $$failed -ne 0 ]; then echo "$@: FAIL, see $(VIEWS_CHECK)"; exit 1; fi; \
	echo "$@: PASS"

# Each bad case must fail the check, with the miss that it was made for: the abstract with trap_valid
# moved one track north, the fast model standing in for the slow one, and the slow model with the
# latest clk_core insertion raised by 40 ps.
VIEWS_BAD := $(VIEWS_CHECK)/bad
views-check-bad:
	@$(need_views)
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@python3 checks/views_break.py $(VIEWS)/$(TOP).lef $(VIEWS_BAD)/$(TOP).lef --pin trap_valid --step 0.42
	@if $(call views_pins,$(VIEWS_BAD)/$(TOP).lef) > $(VIEWS_BAD)/pins.rpt 2>&1; then \
	    echo "$@: FAIL, the moved pin passed the check"; exit 1; fi; \
	grep -q "^MISS  trap_valid: LEF" $(VIEWS_BAD)/pins.rpt \
	    || { echo "$@: FAIL, the moved pin failed for another reason"; tail -5 $(VIEWS_BAD)/pins.rpt; exit 1; }; \
	grep -h "^MISS\|FAIL" $(VIEWS_BAD)/pins.rpt; \
	echo "$@: the moved pin fails as it should"
	@$(if $(VIEWS_REFERENCE),$(footprint_bad),true)
	@$(call views_flat,slow,$(VIEWS_BAD)) & $(call views_model,slow,$(VIEWS_BAD),$(VIEWS)/$(TOP)_fast.lib) & wait
	@if $(views_check) timing --corner slow $(VIEWS_BAD)/flat_slow.csv $(VIEWS_BAD)/model_slow.csv \
	        > $(VIEWS_BAD)/timing.rpt 2>&1; then \
	    echo "$@: FAIL, the fast model passed at the slow corner"; exit 1; fi; \
	grep -q "^MISS  slow: .* in the model" $(VIEWS_BAD)/timing.rpt \
	    || { echo "$@: FAIL, the fast model failed for another reason"; tail -5 $(VIEWS_BAD)/timing.rpt; exit 1; }; \
	grep -h "FAIL" $(VIEWS_BAD)/timing.rpt; \
	echo "$@: the fast model at the slow corner fails as it should"
	@python3 checks/views_break.py $(VIEWS)/$(TOP)_slow.lib $(VIEWS_BAD)/$(TOP)_slow.lib --pin clk_core \
	    --arc max_clock_tree_path --add 0.040
	@if $(views_check) insertion --corner slow $(VIEWS_BAD)/flat_slow_insertion.csv $(VIEWS_BAD)/$(TOP)_slow.lib \
	        > $(VIEWS_BAD)/insertion.rpt 2>&1; then \
	    echo "$@: FAIL, the raised clock insertion passed"; exit 1; fi; \
	grep -q "^MISS  slow: clk_core max_clock_tree_path rise " $(VIEWS_BAD)/insertion.rpt \
	    || { echo "$@: FAIL, the raised clock insertion failed for another reason"; tail -5 $(VIEWS_BAD)/insertion.rpt; exit 1; }; \
	grep -h "^MISS\|FAIL" $(VIEWS_BAD)/insertion.rpt; \
	echo "$@: the raised clock insertion fails as it should"

# ==================================================================
# Clock tree check
# ==================================================================
# Both modes share one extraction of the final layout. CLOCK_MAX_INSERTION, CLOCK_MAX_SKEW and
# CLOCK_MAX_SLEW tighten the limits, for a run that must fail.
CLOCK_CHECK   := $(FLOW)/clock_check
CLOCK_MODES   := func shift
clock_check    = CLOCK_DEF=$(FINAL_DEF) CLOCK_MODE=$(1) CLOCK_SPEF=$(CLOCK_CHECK)/$(TOP).spef \
                 $(if $(CLOCK_MAX_INSERTION),CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION)) \
                 $(if $(CLOCK_MAX_SKEW),CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW)) \
                 $(if $(CLOCK_MAX_SLEW),CLOCK_MAX_SLEW=$(CLOCK_MAX_SLEW)) \
                 timeout 1800 openroad -no_init -exit checks/clock_tree_check.tcl

.PHONY: clock-check clock-check-bad
clock-check:
	@command -v openroad > /dev/null || { echo "$@: FAIL, openroad is not installed"; exit 1; }
	@test -r $(FINAL_DEF) || { echo "$@: FAIL, no final layout $(FINAL_DEF) (make route)"; exit 1; }
	@mkdir -p $(CLOCK_CHECK); failed=0; \
	for mode in $(CLOCK_MODES); do \
	    $(call clock_check,$$mode) > $(CLOCK_CHECK)/$$mode.log 2>&1; status=$$?; \
	    grep -h '^mode \|^func \|^shift \|^MISS ' $(CLOCK_CHECK)/$$mode.log; \
	    if [ $$status -ne 0 ] || ! grep -qx 'CLOCK TREE CHECK PASS' $(CLOCK_CHECK)/$$mode.log; then \
	        echo "$@: FAIL in mode $$mode (exit $$status), see $(CLOCK_CHECK)/$$mode.log"; failed=1; \
	    fi; \
	done; \
	[ $$failed -eq 0 ] && echo "$@: PASS"; exit $$failed

# The same check must refuse the layout in mode func twice, once with the skew limit tightened to
# 0.1 ns and once with the slew limit tightened to 0.05 ns.
clock-check-bad:
	@command -v openroad > /dev/null || { echo "$@: FAIL, openroad is not installed"; exit 1; }
	@test -r $(FINAL_DEF) || { echo "$@: FAIL, no final layout $(FINAL_DEF) (make route)"; exit 1; }
	@mkdir -p $(CLOCK_CHECK)
	@CLOCK_MAX_SKEW=0.1 $(call clock_check,func) > $(CLOCK_CHECK)/func_bad.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "$@: FAIL, the tightened check passed"; exit 1; fi; \
	grep -q '^MISS  func clk_core slow: skew' $(CLOCK_CHECK)/func_bad.log \
	    || { echo "$@: FAIL, refused for another reason (exit $$status)"; tail -3 $(CLOCK_CHECK)/func_bad.log; exit 1; }; \
	echo "$@: skew case refused as expected: $$(grep -m1 '^MISS  func clk_core slow: skew' $(CLOCK_CHECK)/func_bad.log)"
	@CLOCK_MAX_SLEW=0.05 $(call clock_check,func) > $(CLOCK_CHECK)/func_bad_slew.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "$@: FAIL, the check with the slew limit tightened passed"; exit 1; fi; \
	grep -q '^MISS  func clk_core slow: slew [0-9]' $(CLOCK_CHECK)/func_bad_slew.log \
	    || { echo "$@: FAIL, refused for another reason (exit $$status)"; tail -3 $(CLOCK_CHECK)/func_bad_slew.log; exit 1; }; \
	echo "$@: slew case refused as expected: $$(grep -m1 '^MISS  func clk_core slow: slew' $(CLOCK_CHECK)/func_bad_slew.log)"
	@echo "$@: PASS"

# ==================================================================
# Clone record
# ==================================================================
# Fanout and worst slack of the broadcast registers and of every register of 16 or more loads, as
# the clone stage saw them and on the final layout. Both sessions read databases of the flow.
CLONE_RECORD := $(FLOW)/reports/clone_record.rst

$(CLONE_RECORD): flow/clone_record.tcl flow/clone_record.py $(FLOW)/4_global_place.odb $(FLOW)/11_eco.odb
	@mkdir -p $(LOGS)
	@rm -f $(FLOW)/reports/clone_record.*.tsv
	for stage in placed routed placed; do \
	    other=$$([ $$stage = placed ] && echo routed || echo placed); \
	    names=$(FLOW)/reports/clone_record.$$other.tsv; \
	    FLOW_BUILD=$(FLOW) CLONE_STAGE=$$stage CLONE_NAMES=$$names \
	        $(call layout_command,flow/clone_record.tcl) \
	        > $(LOGS)/clone_record_$$stage.log 2>&1 || { tail -20 $(LOGS)/clone_record_$$stage.log; exit 1; }; \
	done
	python3 flow/clone_record.py $(FLOW)/reports/clone_record.placed.tsv $(FLOW)/reports/clone_record.routed.tsv \
	    $(FLOW)/reports/clone.rst $@

.PHONY: clone-record
clone-record: $(CLONE_RECORD)

# Ten worst setup and hold paths of each mode and corner, the electrical summary and the clock-tree
# table, from the last whole sign-off run and clock-tree check.
.PHONY: report-excerpts
report-excerpts:
	python3 flow/report_excerpts.py $(BUILD)/signoff/$(TOP) $(CLOCK_CHECK) $(FLOW)/reports/signoff_excerpts.rst

# ==================================================================
# Sign-off
# ==================================================================
# The project's own checks run even where sign-off fails, and the target fails if any of them does.
# The sign-off command stands on a line of its own, so that make -n does not start it.
SIGNOFF_FAILED := $(BUILD)/signoff_failed

# Each own check runs beside the planted fault that it must refuse. The scan-shift and four-state
# simulations take the final netlist of the hand-off views.
LAYOUT_CHECKS := floorplan-check-final floorplan-check-final-bad clock-check clock-check-bad \
                 views-check views-check-bad
NETLIST_CHECKS := scan-shift scan-shift-bad four-state four-state-netlist-bad

# The checks of each later release run in a second make whose build folder is that release's, so that
# they read its final layout, netlist and views. Each runs one check at a time, because a check and
# its bad case share their folder.
CHECKS_MAKE   = $(MAKE) -j1 -k --no-print-directory
ECO_CHECKS    = $(CHECKS_MAKE) BUILD=$(BUILD)/eco DESIGN_JSON=designs/$(TOP)_eco.json
SPARES_CHECKS = $(CHECKS_MAKE) BUILD=$(BUILD)/spares DESIGN_JSON=designs/$(TOP)_eco.json
METAL_CHECKS  = $(CHECKS_MAKE) BUILD=$(BUILD)/metal DESIGN_JSON=designs/$(TOP)_metal_eco.json
G145_CHECKS   = $(CHECKS_MAKE) BUILD=$(BUILD)/g145 DESIGN_JSON=designs/$(TOP)_145.json GRADE=145

# ------------------------------------------------------------------
# Builds of the seven releases
# ------------------------------------------------------------------
# Releases 1.0 to 1.4 follow one another in this make. The grade is built in one make of its own
# folder, and release 2.1 copies its layout once it is done.
.PHONY: build-1.0 build-1.1 build-1.2 build-1.3 build-1.4 build-2.0 build-2.1
build-1.0: synth place cts route eco gds layout-views picture-final picture-routed clone-record
build-1.1: build-1.0 eco-sources eco-route eco-gds eco-views eco-picture eco-frozen-check
build-1.2: build-1.1 spares spares-gds spares-views spares-picture
build-1.3: build-1.2 metal-sources metal-synth metal-eco metal-gds metal-views metal-picture
build-1.4: build-1.3 pdk133-copy
	$(PDK133_MAKE) layout-views

build-2.0: g145-sources
	$(G145_MAKE) gds layout-views picture-final picture-routed clone-record

build-2.1: build-2.0
	$(MAKE) --no-print-directory pdk-copy
	$(PDK_MAKE) layout-views

# ------------------------------------------------------------------
# Sign-off of each release
# ------------------------------------------------------------------
# A failed sign-off or own check leaves a file named after its release in SIGNOFF_FAILED.
.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-2.0 signoff-2.1
signoff-1.0: build-1.0
	@mkdir -p $(SIGNOFF_FAILED)
	signoff run signoff/$(TOP).toml || touch $(SIGNOFF_FAILED)/1.0
	$(CHECKS_MAKE) $(LAYOUT_CHECKS) || touch $(SIGNOFF_FAILED)/1.0
	$(CHECKS_MAKE) CHECK_STAGE=final $(NETLIST_CHECKS) || touch $(SIGNOFF_FAILED)/1.0

signoff-1.1: build-1.1
	@mkdir -p $(SIGNOFF_FAILED)
	signoff run signoff/$(TOP)_eco.toml || touch $(SIGNOFF_FAILED)/1.1
	$(ECO_CHECKS) $(LAYOUT_CHECKS) || touch $(SIGNOFF_FAILED)/1.1
	$(ECO_CHECKS) CHECK_STAGE=final $(NETLIST_CHECKS) || touch $(SIGNOFF_FAILED)/1.1

signoff-1.2: build-1.2
	@mkdir -p $(SIGNOFF_FAILED)
	signoff run signoff/$(TOP)_spares.toml || touch $(SIGNOFF_FAILED)/1.2
	$(SPARES_CHECKS) $(LAYOUT_CHECKS) spare-check spare-check-bad || touch $(SIGNOFF_FAILED)/1.2
	$(SPARES_CHECKS) CHECK_STAGE=final $(NETLIST_CHECKS) || touch $(SIGNOFF_FAILED)/1.2

signoff-1.3: build-1.3
	@mkdir -p $(SIGNOFF_FAILED)
	signoff run signoff/$(TOP)_metal_eco.toml || touch $(SIGNOFF_FAILED)/1.3
	$(METAL_CHECKS) $(LAYOUT_CHECKS) spare-check-used spare-check-used-bad || touch $(SIGNOFF_FAILED)/1.3
	$(METAL_CHECKS) CHECK_STAGE=final $(NETLIST_CHECKS) || touch $(SIGNOFF_FAILED)/1.3
	$(CHECKS_MAKE) mask-check mask-check-bad || touch $(SIGNOFF_FAILED)/1.3

signoff-1.4: build-1.4
	@mkdir -p $(SIGNOFF_FAILED)
	signoff run signoff/$(TOP)_pdk.toml || touch $(SIGNOFF_FAILED)/1.4
	$(PDK133_CHECKS) -j1 $(LAYOUT_CHECKS) views-check-same views-check-same-bad spare-check-used spare-check-used-bad \
	    || touch $(SIGNOFF_FAILED)/1.4
	$(PDK133_CHECKS) -j1 CHECK_STAGE=final $(NETLIST_CHECKS) || touch $(SIGNOFF_FAILED)/1.4
	$(CHECKS_MAKE) fault-revisions-133 || touch $(SIGNOFF_FAILED)/1.4

# The grade's frozen start and its abstract's footprint are release 1.3's, so its sign-off and checks
# wait for release 1.3 too.
signoff-2.0: build-2.0 build-1.3
	@mkdir -p $(SIGNOFF_FAILED)
	signoff run signoff/$(TOP)_145.toml || touch $(SIGNOFF_FAILED)/2.0
	$(G145_CHECKS) $(LAYOUT_CHECKS) spare-check spare-check-bad || touch $(SIGNOFF_FAILED)/2.0
	$(G145_CHECKS) CHECK_STAGE=final $(NETLIST_CHECKS) || touch $(SIGNOFF_FAILED)/2.0

signoff-2.1: build-2.1 build-1.3
	@mkdir -p $(SIGNOFF_FAILED)
	signoff run signoff/$(TOP)_145_pdk.toml || touch $(SIGNOFF_FAILED)/2.1
	$(PDK_CHECKS) -j1 $(LAYOUT_CHECKS) spare-check spare-check-bad || touch $(SIGNOFF_FAILED)/2.1
	$(PDK_CHECKS) -j1 CHECK_STAGE=final $(NETLIST_CHECKS) || touch $(SIGNOFF_FAILED)/2.1
	$(CHECKS_MAKE) fault-revisions || touch $(SIGNOFF_FAILED)/2.1

# ------------------------------------------------------------------
# Levels with exact pixel codes
# ------------------------------------------------------------------
# The 145 MHz level starts from the floorplan of the 133 MHz level, and both are then laid out side by
# side, each in a make of its own folder.
.PHONY: build-exact build-145exact signoff-exact signoff-145exact
build-exact: exact-floorplan
	$(EXACT_MAKE) gds layout-views picture-final picture-routed clone-record

build-145exact: exact-floorplan g145exact-sources
	$(G145EXACT_MAKE) gds layout-views picture-final picture-routed clone-record

EXACT_CHECKS     = $(CHECKS_MAKE) BUILD=$(EXACT_BUILD) DESIGN_JSON=$(EXACT_JSON) GRADE=exact
G145EXACT_CHECKS = $(CHECKS_MAKE) BUILD=$(G145EXACT_BUILD) DESIGN_JSON=$(G145EXACT_JSON) GRADE=145exact \
                   EXACT_REFERENCE=$(EXACT_FLOW)

# SIGNOFF_OPTIONS=--record has both sign-off runs write their figures to runs/signoff.csv, which the
# record group of later runs compares with.
SIGNOFF_OPTIONS ?=

signoff-exact: build-exact
	@mkdir -p $(SIGNOFF_FAILED)
	signoff run signoff/$(TOP)_exact.toml $(SIGNOFF_OPTIONS) || touch $(SIGNOFF_FAILED)/exact
	$(EXACT_CHECKS) $(LAYOUT_CHECKS) spare-check spare-check-bad equiv-final equiv-final-bad || touch $(SIGNOFF_FAILED)/exact
	$(EXACT_CHECKS) CHECK_STAGE=final $(NETLIST_CHECKS) || touch $(SIGNOFF_FAILED)/exact

# The frozen start and the footprint of the 145 MHz level are the 133 MHz level's. Its sign-off waits
# for the other one as well, so that the two largest sign-off runs never share the memory.
signoff-145exact: build-145exact build-exact signoff-exact
	@mkdir -p $(SIGNOFF_FAILED)
	signoff run signoff/$(TOP)_145_exact.toml $(SIGNOFF_OPTIONS) || touch $(SIGNOFF_FAILED)/145exact
	$(G145EXACT_CHECKS) $(LAYOUT_CHECKS) spare-check spare-check-bad equiv-final equiv-final-bad || touch $(SIGNOFF_FAILED)/145exact
	$(G145EXACT_CHECKS) CHECK_STAGE=final $(NETLIST_CHECKS) || touch $(SIGNOFF_FAILED)/145exact

# ------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------
# The two levels with exact pixel codes are built from RTL and signed off, with every own check, and
# the pixel-code checks run beside them, three jobs at a time, so that both builds and the pixel-code
# checks start at once (with two, run 049's 145 MHz synthesis waited for the pixel-code checks). The
# 145 MHz level's sign-off waits for the 133 MHz level's, so that the two runs never share the memory. The run stops at its start where the build folder's
# disk has less room than a whole run was seen to need (SIGNOFF_DISK_GB, README), because a run that
# fills the disk fails part way. The releases' own targets (signoff-1.0 to signoff-2.1) stay, outside
# this run and CI.
# Run 041 used 31.8 GB for the seven releases, and run 049 19 GB for the two levels. The limit stays
# at the larger figure with about a tenth more, so that a release target run beside it has room.
SIGNOFF_DISK_GB ?= 35
SIGNOFF_LEVELS  := exact 145exact

.PHONY: signoff signoff-disk
signoff-disk:
	@mkdir -p $(BUILD)
	@free=$$(df -BG --output=avail $(BUILD)/ | tail -1 | tr -dc 0-9); \
	if [ -z "$$free" ] || [ $$free -lt $(SIGNOFF_DISK_GB) ]; then \
	    echo "signoff: FAIL, $${free:-no} GB free under $(BUILD), and a whole run needs $(SIGNOFF_DISK_GB) GB"; exit 1; \
	fi; \
	echo "signoff: $$free GB free under $(BUILD), $(SIGNOFF_DISK_GB) GB needed"

# The pixel codes of both levels are held to the exact area in the model and both RTL copies. The
# released RTL, whose codes follow the older formula, is the bad case that the same check must refuse.
.PHONY: signoff-rtl
signoff-rtl:
	@mkdir -p $(SIGNOFF_FAILED)
	$(CHECKS_MAKE) coverage-exact coverage-unit coverage-unit-bad || touch $(SIGNOFF_FAILED)/rtl
	@if $(CHECKS_MAKE) coverage-exact-released > $(BUILD)/coverage_released.log 2>&1; then \
	    echo "signoff-rtl: FAIL, the released RTL met the exact codes, which its formula cannot"; touch $(SIGNOFF_FAILED)/rtl; \
	elif [ "$$(grep -c 'pixels differ from the exact codes' $(BUILD)/coverage_released.log)" -ge 3 ]; then \
	    grep -h 'pixels differ from the exact codes' $(BUILD)/coverage_released.log; \
	    echo "signoff-rtl: the released RTL misses the exact codes, as it must"; \
	else \
	    tail -5 $(BUILD)/coverage_released.log; \
	    echo "signoff-rtl: FAIL, the check of the released RTL failed for another reason"; touch $(SIGNOFF_FAILED)/rtl; \
	fi

signoff: signoff-disk
	@rm -rf $(SIGNOFF_FAILED) $(SIGNOFF_FAILED).make
	$(MAKE) --no-print-directory -k -j3 --output-sync=target \
	    $(addprefix signoff-,$(SIGNOFF_LEVELS)) signoff-rtl || touch $(SIGNOFF_FAILED).make
	@failed="$$(ls $(SIGNOFF_FAILED) 2> /dev/null | xargs)"; \
	if [ -n "$$failed" ] || [ -e $(SIGNOFF_FAILED).make ]; then \
	    rm -f $(SIGNOFF_FAILED).make; echo "$@: FAIL, $${failed:-no level} failed a check, or a build failed"; exit 1; \
	fi; \
	echo "$@: PASS, levels $(SIGNOFF_LEVELS) signed off with every own check"

# ==================================================================
# Equivalence check
# ==================================================================
# The netlist of the placed database against the RTL, in the real folder behind the build link.
# Like the other checks it never starts the layout flow.
include tools/equiv.mk

EQUIV_DIR   := $(shell readlink -f $(BUILD))/equiv
EQUIV_BAD   := $(EQUIV_DIR)/bad
EQUIV_BREAK := axi_arready

.PHONY: equiv equiv-bad
equiv:
	@$(call equiv_check,$@,$(EQUIV_DIR),,equivalent)

# The broken copy has one gate in the data logic behind EQUIV_BREAK changed to its dual, and the
# check must find a difference.
equiv-bad:
	@$(call equiv_check,$@,$(EQUIV_BAD),--break $(EQUIV_BREAK) --record $(EQUIV_BAD)/changed,different,$(EQUIV_BAD)/changed)

# The same check on the final netlist of the routed database, with its bad case. It stands in for
# sign-off's equiv group where that group leaves the clone stage's copies unpaired (signoff/pending).
.PHONY: equiv-final equiv-final-bad
equiv-final equiv-final-bad: PLACED_DB := $(FLOW)/11_eco.odb
equiv-final:
	@$(call equiv_check,$@,$(EQUIV_DIR)/final,,equivalent)

equiv-final-bad:
	@$(call equiv_check,$@,$(EQUIV_DIR)/final_bad,--break $(EQUIV_BREAK) --record $(EQUIV_DIR)/final_bad/changed,different,$(EQUIV_DIR)/final_bad/changed)

# ==================================================================
# Housekeeping
# ==================================================================
.PHONY: clean
clean:
	rm -rf $(FLOW)

# ==================================================================
# Release 1.1 sources
# ==================================================================
# The RTL, testbench, model and vectors of release 1.0 stay as they are. Release 1.1 is their copy in
# the build with the patches of eco/ applied in this order.
ECO_BUILD    := $(BUILD)/eco
ECO_SRC      := $(ECO_BUILD)/src
ECO_JSON     := designs/kasolite_ras_eco.json
ECO_PATCHES  := eco/rtl.patch eco/model.patch eco/vectors.patch eco/bench.patch
ECO_ORIGINAL := $(shell git ls-files rtl tb model tests/cases 2>/dev/null)

$(eval $(call stamp,eco_sources,$(ECO_PATCHES) $(ECO_ORIGINAL)))

$(ECO_SRC)/.applied: $(STAMPS)/eco_sources.sha
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@tar -cf - $(ECO_ORIGINAL) | tar -xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "eco-sources: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "eco-sources: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/.applied

# ==================================================================
# Release 1.1 synthesis and ECO
# ==================================================================
# The patched copy is synthesized with the release script. Its cones are compared with the final
# netlist of release 1.0, and the ECO stages change the release 1.0 routed database. The release 1.0
# stages and their outputs stay as they are.
ECO_FLOW      := $(ECO_BUILD)/flow
ECO_LOGS      := $(ECO_FLOW)/logs
ECO_NETLIST   := $(ECO_BUILD)/synth/$(TOP).v
ECO_RTL       := $(call read_json,$(ECO_JSON),["files"])
ECO_PATCH_TCL := $(ECO_FLOW)/eco/eco_patch.tcl
ECO_FINAL     := $(ECO_FLOW)/final
ECO_DEF       := $(ECO_FINAL)/$(TOP).def
ECO_GDS       := $(ECO_FINAL)/$(TOP).gds
ECO_VIEWS     := $(ECO_FLOW)/views
ECO_SCRIPTS   := flow/eco_settings.tcl $(AFTER_TREE) $(FLOW_COMMON)

$(ECO_RTL): $(ECO_SRC)/.applied ;

$(eval $(call stamp,eco_synth,$(ECO_JSON) $(ECO_RTL) $(SYNTH_INPUTS) $(CONSTRAINTS)))

$(ECO_NETLIST): $(STAMPS)/eco_synth.sha
	@mkdir -p $(ECO_LOGS) $(@D)
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(ECO_RTL)" SYNTH_INCLUDES="$(RTL_INCLUDE)" SYNTH_OUT=$(@D) \
	SYNTH_SDC=constraints/func.sdc CELL_LIB=$(CELL_LIB) SRAM_LIB=$(SRAM_LIB) \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
	$(synth_command) > $(ECO_LOGS)/synth.log 2>&1 || { tail -40 $(ECO_LOGS)/synth.log; exit 1; }

# The cone comparison proves its matches with a solver from the Python package z3-solver.
need_solver = python3 -c "import z3" 2> /dev/null || python3 -m pip install --no-cache-dir --quiet z3-solver

$(eval $(call stamp,eco_cones,flow/eco_cones.py checks/netlist_copy.py $(ECO_NETLIST) $(FINAL)/$(TOP).v $(RTL_FILES) $(ECO_RTL)))

$(ECO_PATCH_TCL): $(STAMPS)/eco_cones.sha
	@mkdir -p $(ECO_LOGS) $(ECO_FLOW)/reports
	@$(need_solver)
	python3 flow/eco_cones.py --start $(FINAL)/$(TOP).v --target $(ECO_NETLIST) --rtl-start rtl \
	    --rtl-target $(ECO_SRC)/rtl --liberty $(CELL_LIB) \
	    --liberty $(SRAM_LIB) --skip-port dft_so --out $@ --report $(ECO_FLOW)/reports/eco_cones.rpt \
	    > $(ECO_LOGS)/eco_cones.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_cones.log; exit 1; }
	@grep -h "^eco cones:" $(ECO_LOGS)/eco_cones.log

# $(call eco_stage,SCRIPT) runs a stage of the ECO in its own build folder.
define eco_stage
	@mkdir -p $(ECO_LOGS)
	FLOW_BUILD=$(ECO_FLOW) ECO_START=$(FLOW)/11_eco.odb ECO_PATCH=$(ECO_PATCH_TCL) \
	    $(call layout_command,flow/$(1).tcl) > $(ECO_LOGS)/$(1).log 2>&1 || { tail -40 $(ECO_LOGS)/$(1).log; exit 1; }
	@grep -h "^$(subst _, ,$(1)):" $(ECO_LOGS)/$(1).log || true
endef

$(eval $(call stamp,function_eco,flow/function_eco.tcl $(ECO_SCRIPTS) $(FLOW)/11_eco.odb $(ECO_PATCH_TCL)))
$(eval $(call stamp,function_repair,flow/function_repair.tcl $(ECO_SCRIPTS) $(ECO_FLOW)/12_function_eco.odb))

$(ECO_FLOW)/12_function_eco.odb: $(STAMPS)/function_eco.sha
	$(call eco_stage,function_eco)

$(ECO_FLOW)/11_eco.odb $(ECO_DEF) $(ECO_FINAL)/$(TOP).v $(ECO_FLOW)/reports/scan_stitch.rpt &: $(STAMPS)/function_repair.sha
	$(call eco_stage,function_repair)

$(eval $(call stamp,eco_gds,flow/gds_merge.py $(ECO_DEF) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)))

$(ECO_GDS): $(STAMPS)/eco_gds.sha
	@mkdir -p $(ECO_FINAL)/klayout $(ECO_LOGS)
	cp $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.lyp $(PLATFORM)/sg13g2.map $(ECO_FINAL)/klayout/
	timeout 1800 klayout -zz -r flow/gds_merge.py -rd tech=$(ECO_FINAL)/klayout/sg13g2.lyt -rd design_def=$(ECO_DEF) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd top=$(TOP) \
	    -rd out=$@ > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	@grep -h '^gds:' $(ECO_LOGS)/gds.log

ECO_VIEW_FILES    := $(addprefix $(ECO_VIEWS)/$(TOP),.lef .v .func.sdc .shift.sdc .model.sdc .slow.spef .fast.spef .pins.csv)
ECO_TIMING_MODELS := $(ECO_VIEWS)/$(TOP)_slow.lib $(ECO_VIEWS)/$(TOP)_fast.lib

$(eval $(call stamp,eco_finish,flow/finish.tcl flow/pin_order.tcl $(FLOW_COMMON) $(ECO_FLOW)/11_eco.odb))
$(eval $(call stamp,eco_timing_model,flow/timing_model.tcl $(FLOW_COMMON) $(ECO_FLOW)/11_eco.odb $(ECO_VIEW_FILES)))

$(ECO_VIEW_FILES) &: $(STAMPS)/eco_finish.sha
	@mkdir -p $(ECO_LOGS)
	FLOW_BUILD=$(ECO_FLOW) $(call layout_command,flow/finish.tcl) > $(ECO_LOGS)/finish.log 2>&1 \
	    || { tail -40 $(ECO_LOGS)/finish.log; exit 1; }

$(ECO_VIEWS)/$(TOP)_%.lib: $(STAMPS)/eco_timing_model.sha
	@mkdir -p $(ECO_LOGS)
	FLOW_BUILD=$(ECO_FLOW) VIEW_CORNER=$* $(call layout_command,flow/timing_model.tcl) > $(ECO_LOGS)/timing_model_$*.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/timing_model_$*.log; exit 1; }

.PHONY: eco-synth eco-cones function-eco eco-route eco-gds eco-views
eco-synth: $(ECO_NETLIST)
eco-cones: $(ECO_PATCH_TCL)
function-eco: $(ECO_FLOW)/12_function_eco.odb
eco-route: $(ECO_DEF)
eco-gds: $(ECO_GDS)
eco-views: $(ECO_VIEW_FILES) $(ECO_TIMING_MODELS)

# The frozen table of the ECO's sign-off lists the cells that the stage removed and the clock sinks
# and buffers that it added, from the stage's record. It is committed, and written again here.
ECO_FROZEN := signoff/$(TOP)_eco_frozen.toml

# eco-frozen writes the committed table again, and eco-frozen-check stops where the table that this
# build's record gives differs from the committed one.
ECO_FROZEN_BUILT := $(ECO_FLOW)/$(TOP)_eco_frozen.toml

$(ECO_FROZEN_BUILT): flow/eco_frozen.py $(ECO_DEF)
	python3 flow/eco_frozen.py $(ECO_FLOW)/reports/function_eco.rpt $(FINAL_DEF) $@

.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO_FROZEN_BUILT)
	cp $< $(ECO_FROZEN)

eco-frozen-check: $(ECO_FROZEN_BUILT)
	@cmp -s $< $(ECO_FROZEN) || { diff $(ECO_FROZEN) $< | head -20; echo "eco-frozen-check: FAIL, $(ECO_FROZEN) differs from the table of this build's ECO record"; exit 1; }
	@echo "eco-frozen-check: PASS, $(ECO_FROZEN) matches this build's ECO record"

# The hand-off views of release 1.1 are built beside those of release 1.0.
views: eco-views eco-gds

# The ECO record's picture marks the cells that the ECO added and removed in the region that they span.
ECO_PICTURE := $(ECO_FINAL)/$(TOP).eco.png
ECO_RECORDS := $(ECO_FLOW)/reports/function_eco.rpt $(ECO_FLOW)/reports/function_repair.rpt

$(ECO_PICTURE): flow/eco_picture.py $(ECO_DEF)
	@mkdir -p $(ECO_LOGS)
	timeout 600 klayout -zz -r flow/eco_picture.py -rd design_def=$(ECO_DEF) -rd start_def=$(FINAL_DEF) \
	    -rd lefs="$(PICTURE_LEFS)" -rd records="$(ECO_RECORDS)" -rd png=$@ -rd width=1600 \
	    > $(ECO_LOGS)/eco_picture.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_picture.log; exit 1; }
	@grep -h '^eco picture:' $(ECO_LOGS)/eco_picture.log

.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)

# The ECO record times the registers below the clock nets that got a new load, on both releases.
ECO_LEAF_REPORTS := $(ECO_FLOW)/reports/eco_leaf_hold_release_1_1.rpt $(ECO_FLOW)/reports/eco_leaf_hold_release_1_0.rpt

$(ECO_LEAF_REPORTS) &: flow/eco_leaf_hold.tcl $(ECO_FLOW)/11_eco.odb $(FLOW)/11_eco.odb
	@mkdir -p $(ECO_LOGS)
	FLOW_BUILD=$(ECO_FLOW) LEAF_DATABASE=$(ECO_FLOW)/11_eco.odb LEAF_LABEL=release_1_1 LEAF_WRITE=1 \
	    LEAF_RECORD=$(ECO_FLOW)/reports/function_eco.rpt $(call layout_command,flow/eco_leaf_hold.tcl) \
	    > $(ECO_LOGS)/eco_leaf_hold_1_1.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_leaf_hold_1_1.log; exit 1; }
	FLOW_BUILD=$(ECO_FLOW) LEAF_DATABASE=$(FLOW)/11_eco.odb LEAF_LABEL=release_1_0 \
	    LEAF_RECORD=$(ECO_FLOW)/reports/function_eco.rpt $(call layout_command,flow/eco_leaf_hold.tcl) \
	    > $(ECO_LOGS)/eco_leaf_hold_1_0.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_leaf_hold_1_0.log; exit 1; }
	@grep -h '^eco leaf hold:' $(ECO_LOGS)/eco_leaf_hold_1_1.log $(ECO_LOGS)/eco_leaf_hold_1_0.log

.PHONY: eco-leaf-hold
eco-leaf-hold: $(ECO_LEAF_REPORTS)

# Excerpts of the release 1.1 sign-off and clock-tree reports for its run record.
.PHONY: eco-report-excerpts
eco-report-excerpts:
	python3 flow/report_excerpts.py $(BUILD)/signoff/$(TOP)_eco $(ECO_FLOW)/clock_check $(ECO_FLOW)/reports/signoff_excerpts.rst

# ==================================================================
# Release 1.2 spare cells
# ==================================================================
# The spare groups go onto the routed database of release 1.1, whose stages and outputs stay as they
# are. The function is that of release 1.1, so the patched copy and its netlist serve again.
SPARES_BUILD   := $(BUILD)/spares
SPARES_FLOW    := $(SPARES_BUILD)/flow
SPARES_LOGS    := $(SPARES_FLOW)/logs
SPARES_FINAL   := $(SPARES_FLOW)/final
SPARES_DEF     := $(SPARES_FINAL)/$(TOP).def
SPARES_GDS     := $(SPARES_FINAL)/$(TOP).gds
SPARES_LIST    := $(SPARES_FINAL)/$(TOP).spares.csv
SPARES_VIEWS   := $(SPARES_FLOW)/views

$(eval $(call stamp,spares,flow/spares.tcl flow/spare_grid.tcl flow/spare_place.tcl flow/spare_records.tcl flow/spare_settings.tcl $(AFTER_TREE) $(FLOW_COMMON) \
    $(ECO_FLOW)/11_eco.odb $(ECO_FLOW)/reports/scan_stitch.rpt))

$(SPARES_FLOW)/11_eco.odb $(SPARES_DEF) $(SPARES_FINAL)/$(TOP).v $(SPARES_LIST) $(SPARES_FLOW)/reports/spare_groups.rpt \
    $(SPARES_FLOW)/reports/scan_stitch.rpt &: $(STAMPS)/spares.sha
	@mkdir -p $(SPARES_LOGS)
	FLOW_BUILD=$(SPARES_FLOW) ECO_START=$(ECO_FLOW)/11_eco.odb ECO_CHAINS=$(ECO_FLOW)/reports/scan_stitch.rpt \
	    $(call layout_command,flow/spares.tcl) > $(SPARES_LOGS)/spares.log 2>&1 || { tail -40 $(SPARES_LOGS)/spares.log; exit 1; }
	@grep -h "^spares:" $(SPARES_LOGS)/spares.log || true

$(eval $(call stamp,spares_gds,flow/gds_merge.py $(SPARES_DEF) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)))

$(SPARES_GDS): $(STAMPS)/spares_gds.sha
	@mkdir -p $(SPARES_FINAL)/klayout $(SPARES_LOGS)
	cp $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.lyp $(PLATFORM)/sg13g2.map $(SPARES_FINAL)/klayout/
	timeout 1800 klayout -zz -r flow/gds_merge.py -rd tech=$(SPARES_FINAL)/klayout/sg13g2.lyt -rd design_def=$(SPARES_DEF) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd top=$(TOP) \
	    -rd out=$@ > $(SPARES_LOGS)/gds.log 2>&1 || { tail -20 $(SPARES_LOGS)/gds.log; exit 1; }
	@grep -h '^gds:' $(SPARES_LOGS)/gds.log

SPARES_VIEW_FILES    := $(addprefix $(SPARES_VIEWS)/$(TOP),.lef .v .func.sdc .shift.sdc .model.sdc .slow.spef .fast.spef .pins.csv)
SPARES_TIMING_MODELS := $(SPARES_VIEWS)/$(TOP)_slow.lib $(SPARES_VIEWS)/$(TOP)_fast.lib

$(eval $(call stamp,spares_finish,flow/finish.tcl flow/pin_order.tcl $(FLOW_COMMON) $(SPARES_FLOW)/11_eco.odb))
$(eval $(call stamp,spares_timing_model,flow/timing_model.tcl $(FLOW_COMMON) $(SPARES_FLOW)/11_eco.odb $(SPARES_VIEW_FILES)))

$(SPARES_VIEW_FILES) &: $(STAMPS)/spares_finish.sha
	@mkdir -p $(SPARES_LOGS)
	FLOW_BUILD=$(SPARES_FLOW) $(call layout_command,flow/finish.tcl) > $(SPARES_LOGS)/finish.log 2>&1 \
	    || { tail -40 $(SPARES_LOGS)/finish.log; exit 1; }

$(SPARES_VIEWS)/$(TOP)_%.lib: $(STAMPS)/spares_timing_model.sha
	@mkdir -p $(SPARES_LOGS)
	FLOW_BUILD=$(SPARES_FLOW) VIEW_CORNER=$* $(call layout_command,flow/timing_model.tcl) > $(SPARES_LOGS)/timing_model_$*.log 2>&1 \
	    || { tail -20 $(SPARES_LOGS)/timing_model_$*.log; exit 1; }

# The spare list is a hand-off view beside the others.
$(SPARES_VIEWS)/$(TOP).spares.csv: $(SPARES_LIST)
	@mkdir -p $(@D)
	cp $< $@

.PHONY: spares spares-gds spares-views
spares: $(SPARES_DEF)
spares-gds: $(SPARES_GDS)
spares-views: $(SPARES_VIEW_FILES) $(SPARES_TIMING_MODELS) $(SPARES_VIEWS)/$(TOP).spares.csv

views: spares-views spares-gds

# The record's picture marks the spare cells and the circle round each group's grid point.
SPARES_PICTURE := $(SPARES_FINAL)/$(TOP).spares.png
SPARES_RADIUS  := $(shell sed -n 's/^set spare(radius) *//p' flow/spare_settings.tcl)

$(SPARES_PICTURE): flow/eco_picture.py $(SPARES_DEF)
	@mkdir -p $(SPARES_LOGS)
	timeout 600 klayout -zz -r flow/eco_picture.py -rd design_def=$(SPARES_DEF) -rd start_def=$(ECO_DEF) \
	    -rd lefs="$(PICTURE_LEFS)" -rd records=$(SPARES_FLOW)/reports/spares.rpt \
	    -rd groups=$(SPARES_FLOW)/reports/spare_groups.rpt -rd radius=$(SPARES_RADIUS) -rd png=$@ -rd width=1600 \
	    > $(SPARES_LOGS)/spares_picture.log 2>&1 || { tail -20 $(SPARES_LOGS)/spares_picture.log; exit 1; }
	@grep -h '^eco picture:' $(SPARES_LOGS)/spares_picture.log

.PHONY: spares-picture
spares-picture: $(SPARES_PICTURE)

# ==================================================================
# Release 1.3 sources and synthesis
# ==================================================================
# Release 1.3 changes the reset value of BEAM_BLANK in the metal of release 1.2. Its copy takes the
# release 1.1 patches and then its own, and its synthesized netlist is only the reference for
# equivalence: the layout keeps every cell of release 1.2.
METAL_BUILD    := $(BUILD)/metal
METAL_SRC      := $(METAL_BUILD)/src
METAL_JSON     := designs/kasolite_ras_metal_eco.json
METAL_PATCHES  := $(ECO_PATCHES) eco/metal_rtl.patch eco/metal_model.patch eco/metal_vectors.patch eco/metal_bench.patch

$(eval $(call stamp,metal_sources,$(METAL_PATCHES) $(ECO_ORIGINAL)))

$(METAL_SRC)/.applied: $(STAMPS)/metal_sources.sha
	@rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	@tar -cf - $(ECO_ORIGINAL) | tar -xf - -C $(METAL_SRC)
	@for patch in $(METAL_PATCHES); do \
	    patch -d $(METAL_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "metal-sources: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "metal-sources: $(words $(METAL_PATCHES)) patches applied in $(METAL_SRC)"

METAL_FLOW     := $(METAL_BUILD)/flow
METAL_LOGS     := $(METAL_FLOW)/logs
METAL_NETLIST  := $(METAL_BUILD)/synth/$(TOP).v
METAL_RTL      := $(call read_json,$(METAL_JSON),["files"])

$(METAL_RTL): $(METAL_SRC)/.applied ;

$(eval $(call stamp,metal_synth,$(METAL_JSON) $(METAL_RTL) $(SYNTH_INPUTS) $(CONSTRAINTS)))

$(METAL_NETLIST): $(STAMPS)/metal_synth.sha
	@mkdir -p $(METAL_LOGS) $(@D)
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(METAL_RTL)" SYNTH_INCLUDES="$(RTL_INCLUDE)" SYNTH_OUT=$(@D) \
	SYNTH_SDC=constraints/func.sdc CELL_LIB=$(CELL_LIB) SRAM_LIB=$(SRAM_LIB) \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
	$(synth_command) > $(METAL_LOGS)/synth.log 2>&1 || { tail -40 $(METAL_LOGS)/synth.log; exit 1; }

.PHONY: metal-sources metal-synth
metal-sources: $(METAL_SRC)/.applied
metal-synth: $(METAL_NETLIST)

# ==================================================================
# Release 1.3 metal-only ECO
# ==================================================================
# The stage changes connections on the routed DEF of release 1.2 and routes the changed nets alone,
# every other wire held. Their wiring is then spliced into the start DEF, and the result is timed
# beside the start with the same extraction. Releases 1.0 to 1.2 stay as they are.
METAL_FINAL    := $(METAL_FLOW)/final
METAL_DEF      := $(METAL_FINAL)/$(TOP).def
METAL_GDS      := $(METAL_FINAL)/$(TOP).gds
METAL_VIEWS    := $(METAL_FLOW)/views
METAL_CHANGED  := $(METAL_FLOW)/metal_eco/changed.def
METAL_RECORDS  := $(METAL_FLOW)/reports/changed_nets.txt $(METAL_FLOW)/reports/metal_eco.rpt \
                  $(METAL_FLOW)/reports/spares_used.csv $(METAL_FINAL)/$(TOP).spares.csv \
                  $(METAL_FLOW)/reports/spare_groups.rpt $(METAL_FLOW)/reports/scan_stitch.rpt

$(eval $(call stamp,metal_eco,flow/metal_eco.tcl flow/metal_settings.tcl $(FLOW_COMMON) $(SPARES_DEF) $(SPARES_LIST) \
    $(SPARES_FLOW)/reports/spare_groups.rpt $(SPARES_FLOW)/reports/scan_stitch.rpt))

$(METAL_CHANGED) $(METAL_RECORDS) &: $(STAMPS)/metal_eco.sha
	@mkdir -p $(METAL_LOGS)
	FLOW_BUILD=$(METAL_FLOW) ECO_START=$(SPARES_DEF) ECO_REPORTS=$(SPARES_FLOW)/reports ECO_SPARES=$(SPARES_LIST) \
	    $(call layout_command,flow/metal_eco.tcl) > $(METAL_LOGS)/metal_eco.log 2>&1 || { tail -40 $(METAL_LOGS)/metal_eco.log; exit 1; }
	@grep -h "^metal eco:" $(METAL_LOGS)/metal_eco.log

$(eval $(call stamp,metal_splice,flow/metal_splice.py $(SPARES_DEF) $(METAL_CHANGED) $(METAL_FLOW)/reports/changed_nets.txt))

$(METAL_DEF): $(STAMPS)/metal_splice.sha
	python3 flow/metal_splice.py --start $(SPARES_DEF) --changed-def $(METAL_CHANGED) \
	    --changed $(METAL_FLOW)/reports/changed_nets.txt --out $@

$(eval $(call stamp,metal_final,flow/metal_final.tcl flow/metal_settings.tcl $(AFTER_TREE) $(FLOW_COMMON) $(SPARES_DEF) $(METAL_DEF)))

$(METAL_FLOW)/11_eco.odb $(METAL_FINAL)/$(TOP).v &: $(STAMPS)/metal_final.sha
	@mkdir -p $(METAL_LOGS)
	FLOW_BUILD=$(METAL_FLOW) METAL_LABEL=start METAL_DEF=$(SPARES_DEF) $(call layout_command,flow/metal_final.tcl) \
	    > $(METAL_LOGS)/metal_start.log 2>&1 || { tail -40 $(METAL_LOGS)/metal_start.log; exit 1; }
	FLOW_BUILD=$(METAL_FLOW) METAL_LABEL=final METAL_DEF=$(METAL_DEF) $(call layout_command,flow/metal_final.tcl) \
	    > $(METAL_LOGS)/metal_final.log 2>&1 || { tail -40 $(METAL_LOGS)/metal_final.log; exit 1; }
	@grep -h "^metal final:" $(METAL_LOGS)/metal_start.log $(METAL_LOGS)/metal_final.log

$(eval $(call stamp,metal_gds,flow/gds_merge.py $(METAL_DEF) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)))

$(METAL_GDS): $(STAMPS)/metal_gds.sha
	@mkdir -p $(METAL_FINAL)/klayout $(METAL_LOGS)
	cp $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.lyp $(PLATFORM)/sg13g2.map $(METAL_FINAL)/klayout/
	timeout 1800 klayout -zz -r flow/gds_merge.py -rd tech=$(METAL_FINAL)/klayout/sg13g2.lyt -rd design_def=$(METAL_DEF) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" -rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd top=$(TOP) \
	    -rd out=$@ > $(METAL_LOGS)/gds.log 2>&1 || { tail -20 $(METAL_LOGS)/gds.log; exit 1; }
	@grep -h '^gds:' $(METAL_LOGS)/gds.log

METAL_VIEW_FILES    := $(addprefix $(METAL_VIEWS)/$(TOP),.lef .v .func.sdc .shift.sdc .model.sdc .slow.spef .fast.spef .pins.csv)
METAL_TIMING_MODELS := $(METAL_VIEWS)/$(TOP)_slow.lib $(METAL_VIEWS)/$(TOP)_fast.lib

$(eval $(call stamp,metal_finish,flow/finish.tcl flow/pin_order.tcl $(FLOW_COMMON) $(METAL_FLOW)/11_eco.odb))
$(eval $(call stamp,metal_timing_model,flow/timing_model.tcl $(FLOW_COMMON) $(METAL_FLOW)/11_eco.odb $(METAL_VIEW_FILES)))

$(METAL_VIEW_FILES) &: $(STAMPS)/metal_finish.sha
	@mkdir -p $(METAL_LOGS)
	FLOW_BUILD=$(METAL_FLOW) $(call layout_command,flow/finish.tcl) > $(METAL_LOGS)/finish.log 2>&1 \
	    || { tail -40 $(METAL_LOGS)/finish.log; exit 1; }

$(METAL_VIEWS)/$(TOP)_%.lib: $(STAMPS)/metal_timing_model.sha
	@mkdir -p $(METAL_LOGS)
	FLOW_BUILD=$(METAL_FLOW) VIEW_CORNER=$* $(call layout_command,flow/timing_model.tcl) > $(METAL_LOGS)/timing_model_$*.log 2>&1 \
	    || { tail -20 $(METAL_LOGS)/timing_model_$*.log; exit 1; }

# The spare list view marks the spares that release 1.3 took into use.
$(METAL_VIEWS)/$(TOP).spares.csv: $(METAL_FINAL)/$(TOP).spares.csv
	@mkdir -p $(@D)
	cp $< $@

.PHONY: metal-eco metal-gds metal-views
metal-eco: $(METAL_DEF) $(METAL_FLOW)/11_eco.odb
metal-gds: $(METAL_GDS)
metal-views: $(METAL_VIEW_FILES) $(METAL_TIMING_MODELS) $(METAL_VIEWS)/$(TOP).spares.csv

views: metal-views metal-gds

# The record's picture shows the changed nets by layer over the cells, with their old wires in grey.
METAL_PICTURE := $(METAL_FINAL)/$(TOP).metal_eco.png

$(METAL_PICTURE): flow/metal_picture.py $(METAL_DEF) $(METAL_RECORDS)
	@mkdir -p $(METAL_LOGS)
	timeout 600 klayout -zz -r flow/metal_picture.py -rd design_def=$(METAL_DEF) -rd start_def=$(SPARES_DEF) \
	    -rd lefs="$(PICTURE_LEFS)" -rd record=$(METAL_FLOW)/reports/metal_eco.rpt \
	    -rd nets=$(METAL_FLOW)/reports/changed_nets.txt -rd used=$(METAL_FLOW)/reports/spares_used.csv \
	    -rd png=$@ -rd width=1400 > $(METAL_LOGS)/metal_picture.log 2>&1 || { tail -20 $(METAL_LOGS)/metal_picture.log; exit 1; }
	@grep -h '^metal picture:' $(METAL_LOGS)/metal_picture.log

.PHONY: metal-picture
metal-picture: $(METAL_PICTURE)

# Excerpts of the release 1.3 sign-off and clock-tree reports for its run record.
.PHONY: metal-report-excerpts
metal-report-excerpts:
	python3 flow/report_excerpts.py $(BUILD)/signoff/$(TOP)_metal_eco $(METAL_FLOW)/clock_check $(METAL_FLOW)/reports/signoff_excerpts.rst

# ==================================================================
# Release 2.0, the 145 MHz grade: sources
# ==================================================================
# The grade is built again from RTL. Its copy takes the patches of release 1.3 and then the grade's
# own timing changes in grade/rtl/, in the order of their names. The locked RTL, the released patches
# and the release 1.0 to 1.3 builds stay as they are.
G145_BUILD     := $(BUILD)/g145
G145_SRC       := $(G145_BUILD)/src
G145_JSON      := designs/$(TOP)_145.json
G145_RTL_PATCHES := $(sort $(wildcard grade/rtl/*.patch))
G145_PATCHES   := $(METAL_PATCHES) $(G145_RTL_PATCHES)

$(eval $(call stamp,g145_sources,$(G145_PATCHES) $(ECO_ORIGINAL)))

$(G145_SRC)/.applied: $(STAMPS)/g145_sources.sha
	@rm -rf $(G145_SRC) && mkdir -p $(G145_SRC)
	@tar -cf - $(ECO_ORIGINAL) | tar -xf - -C $(G145_SRC)
	@for patch in $(G145_PATCHES); do \
	    patch -d $(G145_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "g145-sources: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "g145-sources: $(words $(G145_PATCHES)) patches applied in $(G145_SRC)"

.PHONY: g145-sources
g145-sources: $(G145_SRC)/.applied

# ==================================================================
# Release 2.0, the 145 MHz grade: flow and checks
# ==================================================================
# Every target of release 1.0 runs for the grade as g145-TARGET, in a make of its own whose build
# folder is the grade's: make g145-synth, g145-place, g145-route, g145-views, g145-early, g145-equiv,
# g145-floorplan-check and so on.
G145_MAKE = $(MAKE) --no-print-directory BUILD=$(G145_BUILD) DESIGN_JSON=$(G145_JSON) GRADE=145

g145-%: $(G145_SRC)/.applied
	$(G145_MAKE) $*

# ==================================================================
# Release 2.0, the 145 MHz grade: what-if timing of release 1.3
# ==================================================================
# The release 1.3 layout is extracted and timed by sign-off's slack group under the grade's
# constraints, and then timed again on sign-off's own database and extraction, one corner a session,
# for the classes of its endpoints and the parts of each macro read path (runs/027_whatif.rst).
WHATIF        := $(BUILD)/g145_whatif
WHATIF_SPEFS  := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

.PHONY: whatif
whatif:
	@test -r $(METAL_DEF) || { echo "$@: FAIL, no release 1.3 layout $(METAL_DEF) (make metal-eco)"; exit 1; }
	@mkdir -p $(WHATIF)
	signoff run signoff/$(TOP)_145_whatif.toml --only slack --out $(WHATIF)/signoff > $(WHATIF)/signoff.log 2>&1; \
	    grep -q '^SIGNOFF ' $(WHATIF)/signoff.log || { tail -5 $(WHATIF)/signoff.log; echo "$@: FAIL, no verdict"; exit 1; }
	@grep -h '^FAIL\|^PASS\|fail setup' $(WHATIF)/signoff.log || true
	@rm -rf $(WHATIF)/func && \
	for pair in $(WHATIF_SPEFS); do \
	    corner=$${pair%%:*}; spef=$(WHATIF)/signoff/parasitics/$${pair#*:}.spef; \
	    FLOW_THREADS=4 WHATIF_DB=$(WHATIF)/signoff/layout/final.odb WHATIF_SPEF=$$spef WHATIF_CORNER=$$corner \
	    WHATIF_SDC=constraints/func_145.sdc WHATIF_OUT=$(WHATIF)/func WHATIF_SLACK_MAX=0.62 \
	    timeout 1200 openroad -no_init -exit flow/whatif.tcl > $(WHATIF)/whatif_$$corner.log 2>&1 & \
	done; wait; \
	for pair in $(WHATIF_SPEFS); do \
	    corner=$${pair%%:*}; grep -q "^whatif: $$corner done" $(WHATIF)/whatif_$$corner.log \
	        || { tail -5 $(WHATIF)/whatif_$$corner.log; echo "$@: FAIL at $$corner"; exit 1; }; \
	done
	python3 flow/whatif_report.py $(WHATIF)/func --title "Release 1.3 at 6.90 ns" --out $(WHATIF)/whatif.rst

# ==================================================================
# Useful skew
# ==================================================================
# Each macro clock's lead on its capture registers and on every register, by corner, on the final
# database (reports/useful_skew.rpt).
.PHONY: useful-skew
useful-skew:
	@test -r $(FLOW)/11_eco.odb || { echo "$@: FAIL, no final database $(FLOW)/11_eco.odb"; exit 1; }
	$(call layout_stage,useful_skew)

# ==================================================================
# Release 2.1: the grade on the PDK's cell library
# ==================================================================
# Each released layout is timed by sign-off's timing group with the PDK's own Liberty (revision
# 0.1.4) at every corner, beside its sign-off at the platform's copy (revision 0.1.3), which
# `make signoff` leaves in build/signoff (runs/035_pdk_timing.rst).
PDK_TIMING    := $(BUILD)/pdk_timing
PDK_RELEASES  := 1.0:$(TOP) 1.1:$(TOP)_eco 1.2:$(TOP)_spares 1.3:$(TOP)_metal_eco 2.0:$(TOP)_145
PDK_CORNERS   := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: pdk-timing
pdk-timing:
	@mkdir -p $(PDK_TIMING)
	@for pair in $(PDK_RELEASES); do \
	    config=$${pair#*:}; \
	    test -r $(BUILD)/signoff/$$config/report.json || { echo "$@: FAIL, no sign-off of $$config (make signoff)"; exit 1; }; \
	    signoff run signoff/$(TOP)_at_pdk.toml -D config=$$config --only timing --out $(PDK_TIMING)/$$config \
	        > $(PDK_TIMING)/$$config.log 2>&1 & \
	done; wait
	@for pair in $(PDK_RELEASES); do \
	    config=$${pair#*:}; grep -h '^SIGNOFF ' $(PDK_TIMING)/$$config.log \
	        || { tail -5 $(PDK_TIMING)/$$config.log; echo "$@: FAIL, no verdict for $$config"; exit 1; }; \
	done
	python3 flow/pdk_timing_report.py $(foreach pair,$(PDK_RELEASES),\
	    "Release $(firstword $(subst :, ,$(pair))):$(BUILD)/signoff/$(lastword $(subst :, ,$(pair))):$(PDK_TIMING)/$(lastword $(subst :, ,$(pair)))") \
	    --out $(PDK_TIMING)/pdk_timing.rst
	python3 flow/liberty_compare.py --older $(PLATFORM)/lib --newer $(KIT)/sg13g2_stdcell/lib --corners $(PDK_CORNERS) \
	    --out $(PDK_TIMING)/liberty_compare.rst

# Release 2.1 is release 2.0's routed layout signed off again at revision 0.1.4. Its build folder
# holds a copy of that layout, from which the hand-off views are written again at 0.1.4 with the
# LEF's cut resistance, and the own checks read it there. The copy is never remade from its stages,
# so the sub-make takes the copied database as old.
PDK_BUILD     := $(BUILD)/pdk
PDK_FLOW      := $(PDK_BUILD)/flow
G145_FLOW     := $(G145_BUILD)/flow
PDK_COPIED    := 11_eco.odb final/$(TOP).def final/$(TOP).gds final/$(TOP).v final/$(TOP).spares.csv \
                 reports/spare_groups.rpt reports/scan_stitch.rpt
PDK_MAKE       = $(MAKE) --no-print-directory BUILD=$(PDK_BUILD) DESIGN_JSON=$(G145_JSON) GRADE=145pdk \
                 $(addprefix -o $(PDK_FLOW)/,$(PDK_COPIED))
PDK_CHECKS     = $(PDK_MAKE) -k

$(eval $(call stamp,pdk_copy,$(addprefix $(G145_FLOW)/,$(PDK_COPIED))))

$(addprefix $(PDK_FLOW)/,$(PDK_COPIED)) &: $(STAMPS)/pdk_copy.sha
	@for file in $(PDK_COPIED); do \
	    mkdir -p $(PDK_FLOW)/$$(dirname $$file) && cp $(G145_FLOW)/$$file $(PDK_FLOW)/$$file || exit 1; \
	done
	@echo "pdk-copy: release 2.0's layout copied into $(PDK_FLOW)"

# The frozen check of release 2.1 starts from release 2.0's DEF, written into an OpenROAD database,
# because sign-off refuses a start whose bytes equal the final DEF's.
PDK_START     := $(PDK_FLOW)/start/$(TOP).odb

$(eval $(call stamp,pdk_start,flow/start_database.tcl flow/settings.tcl $(G145_FLOW)/final/$(TOP).def))

$(PDK_START): $(STAMPS)/pdk_start.sha
	@mkdir -p $(@D)
	START_DEF=$(G145_FLOW)/final/$(TOP).def START_DB=$@ timeout 900 openroad -no_init -exit flow/start_database.tcl \
	    > $(@D)/start_database.log 2>&1 || { tail -20 $(@D)/start_database.log; exit 1; }
	@grep -h '^start database:' $(@D)/start_database.log

.PHONY: pdk-copy pdk-layout pdk-views
pdk-copy: $(addprefix $(PDK_FLOW)/,$(PDK_COPIED)) $(PDK_START)

pdk-layout: $(G145_SRC)/.applied
	$(G145_MAKE) eco gds
	$(MAKE) --no-print-directory pdk-copy

pdk-views: pdk-layout
	$(PDK_MAKE) layout-views

# Release 2.1's timing models against release 2.0's, port group by port group
.PHONY: pdk-views-compare
pdk-views-compare:
	python3 flow/views_compare.py --older $(G145_FLOW)/views --newer $(PDK_FLOW)/views \
	    --out $(PDK_FLOW)/views_compare.rst

# The grade's flow again from RTL with synthesis and layout at revision 0.1.4, in a folder of its
# own. It measures the flow against sign-off and is the next build from RTL (runs/036_correlation.rst).
G145PDK_BUILD := $(BUILD)/g145_pdk
G145PDK_MAKE   = $(MAKE) --no-print-directory BUILD=$(G145PDK_BUILD) DESIGN_JSON=$(G145_JSON) GRADE=145pdk

g145pdk-%: $(G145_SRC)/.applied
	$(G145PDK_MAKE) $*

# The planted fault of a release at revision 0.1.4 on both revisions: in a copy of the project with
# the patch applied, the earlier release's configuration (revision 0.1.3) must pass its slack group and
# the later one's (0.1.4) must fail it. The copy's build folder is a link to this one, which holds both
# layouts. fault-revisions takes release 2.0 and 2.1, fault-revisions-133 release 1.3 and 1.4.
fault-revisions: FAULT_PATCH = tests/faults/uncertainty_between_revisions.patch
fault-revisions: FAULT_CONFIGS = $(TOP)_145 $(TOP)_145_pdk
fault-revisions: FAULT_LAYOUTS = $(G145_FLOW)/final/$(TOP).def $(PDK_FLOW)/final/$(TOP).def
fault-revisions-133: FAULT_PATCH = tests/faults/uncertainty_between_revisions_133.patch
fault-revisions-133: FAULT_CONFIGS = $(TOP)_metal_eco $(TOP)_pdk
fault-revisions-133: FAULT_LAYOUTS = $(METAL_DEF) $(PDK133_FLOW)/final/$(TOP).def

.PHONY: fault-revisions fault-revisions-133
fault-revisions fault-revisions-133: FAULT_REVISIONS = $(BUILD)/$(subst -,_,$@)
fault-revisions fault-revisions-133:
	@for file in $(FAULT_LAYOUTS); do \
	    test -r $$file || { echo "$@: FAIL, no layout $$file"; exit 1; }; \
	done
	@rm -rf $(FAULT_REVISIONS) && mkdir -p $(FAULT_REVISIONS)/project
	@git ls-files -z | xargs -0 tar -cf - | tar -xf - -C $(FAULT_REVISIONS)/project
	@ln -s $(abspath $(BUILD)) $(FAULT_REVISIONS)/project/build
	@patch -d $(FAULT_REVISIONS)/project -p1 -s < $(FAULT_PATCH) || { echo "$@: FAIL, the patch does not apply"; exit 1; }
	@cd $(FAULT_REVISIONS)/project && \
	    { signoff run signoff/$(word 1,$(FAULT_CONFIGS)).toml --only slack --out $(abspath $(FAULT_REVISIONS))/r013 \
	        > $(abspath $(FAULT_REVISIONS))/r013.log 2>&1 & \
	      signoff run signoff/$(word 2,$(FAULT_CONFIGS)).toml --only slack --out $(abspath $(FAULT_REVISIONS))/r014 \
	        > $(abspath $(FAULT_REVISIONS))/r014.log 2>&1 & wait; }
	@grep -h '^PASS  slack\|^FAIL  slack\|^SIGNOFF' $(FAULT_REVISIONS)/r013.log $(FAULT_REVISIONS)/r014.log
	@grep -q '^PASS  slack' $(FAULT_REVISIONS)/r013.log || { echo "$@: FAIL, revision 0.1.3 does not pass with the fault"; exit 1; }
	@grep -q '^FAIL  slack' $(FAULT_REVISIONS)/r014.log || { echo "$@: FAIL, revision 0.1.4 does not fail with the fault"; exit 1; }
	@echo "$@: the fault passes at revision 0.1.3 and fails at revision 0.1.4"

# ==================================================================
# Release 1.4: the 133 MHz block on the PDK's cell library
# ==================================================================
# Release 1.4 is release 1.3's routed layout signed off again at revision 0.1.4, with its views
# written again from an extraction with the LEF's cut resistance. Its build folder holds a copy of
# release 1.3's DEF, GDS, final netlist and records. The frozen start and the database of the views
# are that DEF read into a database and written out with nothing else done. The metal-only stage's
# own database is not used, because it is written after extraction and lacks the router's patches
# that the DEF carries.
PDK133_BUILD   := $(BUILD)/pdk133
PDK133_FLOW    := $(PDK133_BUILD)/flow
PDK133_COPIED  := final/$(TOP).def final/$(TOP).gds final/$(TOP).v final/$(TOP).spares.csv reports/spare_groups.rpt \
                  reports/spares_used.csv reports/scan_stitch.rpt reports/metal_eco.rpt
PDK133_START   := $(PDK133_FLOW)/start/$(TOP).odb
PDK133_MAKE     = $(MAKE) --no-print-directory BUILD=$(PDK133_BUILD) DESIGN_JSON=$(METAL_JSON) GRADE=pdk \
                  $(addprefix -o $(PDK133_FLOW)/,11_eco.odb $(PDK133_COPIED))
PDK133_CHECKS   = $(PDK133_MAKE) -k

$(eval $(call stamp,pdk133_copy,$(addprefix $(METAL_FLOW)/,$(PDK133_COPIED))))

$(addprefix $(PDK133_FLOW)/,$(PDK133_COPIED)) &: $(STAMPS)/pdk133_copy.sha
	@for file in $(PDK133_COPIED); do \
	    mkdir -p $(PDK133_FLOW)/$$(dirname $$file) && cp $(METAL_FLOW)/$$file $(PDK133_FLOW)/$$file || exit 1; \
	done
	@echo "pdk133-copy: release 1.3's layout copied into $(PDK133_FLOW)"

# Sign-off reads the start with its own tools, and the views are written by the router, so each
# writes its own database from the DEF.
$(eval $(call stamp,pdk133_start,flow/start_database.tcl flow/settings.tcl $(PDK133_FLOW)/final/$(TOP).def))

$(PDK133_START) $(PDK133_FLOW)/11_eco.odb &: $(STAMPS)/pdk133_start.sha
	@mkdir -p $(PDK133_FLOW)/start $(PDK133_FLOW)/logs
	START_DEF=$(PDK133_FLOW)/final/$(TOP).def START_DB=$(PDK133_START) timeout 900 openroad -no_init -exit \
	    flow/start_database.tcl > $(PDK133_FLOW)/start/start_database.log 2>&1 \
	    || { tail -20 $(PDK133_FLOW)/start/start_database.log; exit 1; }
	START_DEF=$(PDK133_FLOW)/final/$(TOP).def START_DB=$(PDK133_FLOW)/11_eco.odb timeout 900 \
	    $(call layout_command,flow/start_database.tcl) > $(PDK133_FLOW)/logs/start_database.log 2>&1 \
	    || { tail -20 $(PDK133_FLOW)/logs/start_database.log; exit 1; }
	@grep -h '^start database:' $(PDK133_FLOW)/start/start_database.log $(PDK133_FLOW)/logs/start_database.log
	@sha256sum $(PDK133_FLOW)/final/$(TOP).def $(PDK133_START) | tee $(PDK133_FLOW)/start/sha256.txt

.PHONY: pdk133-copy pdk133-layout pdk133-views pdk133-views-compare
pdk133-copy: $(addprefix $(PDK133_FLOW)/,$(PDK133_COPIED)) $(PDK133_START) $(PDK133_FLOW)/11_eco.odb

pdk133-layout: metal-eco metal-gds
	$(MAKE) --no-print-directory pdk133-copy

pdk133-views: pdk133-layout
	$(PDK133_MAKE) layout-views

# Release 1.4's timing models and constraints against release 1.3's
pdk133-views-compare:
	python3 flow/views_compare.py --older $(METAL_VIEWS) --newer $(PDK133_FLOW)/views --modes func shift model \
	    --out $(PDK133_FLOW)/views_compare.rst

# The copied layout is never made again from the stages, so the sub-make takes each copied file and
# the database as old. A picture or check of the copy then cannot start the flow in its folder.

# The abstract of release 1.4 must equal release 1.3's in size and pins, as the grade's must, and its
# GDS, abstract, final netlist and pin order must be release 1.3's, byte for byte.
ifeq ($(GRADE),pdk)
VIEWS_REFERENCE := build/metal/flow/views/$(TOP).lef
VIEWS_SAME_AS   := build/metal/flow
endif
VIEWS_SAME      := final/$(TOP).gds views/$(TOP).lef views/$(TOP).v views/$(TOP).pins.csv

# $(call views_same,FOLDER) compares FOLDER's files with the reference's
views_same = failed=0; \
	for file in $(VIEWS_SAME); do \
	    for side in $(1) $(VIEWS_SAME_AS); do test -r $$side/$$file || { echo "MISS  $$side/$$file cannot be read"; failed=1; }; done; \
	    if [ $$failed -eq 0 ]; then \
	        if cmp -s $(1)/$$file $(VIEWS_SAME_AS)/$$file; then echo "PASS  $$file equals $(VIEWS_SAME_AS)/$$file, SHA-256 $$(sha256sum < $(1)/$$file | cut -c1-16)"; \
	        else echo "MISS  $$file differs from $(VIEWS_SAME_AS)/$$file"; failed=1; fi; \
	    fi; \
	done; exit $$failed

.PHONY: views-check-same views-check-same-bad
views-check-same:
	@test -n "$(VIEWS_SAME_AS)" || { echo "$@: FAIL, no reference release for $(FLOW) (GRADE=pdk)"; exit 1; }
	@( $(call views_same,$(FLOW)) ) | tee $(FLOW)/views_same.rpt; status=$${PIPESTATUS[0]}; \
	    if [ $$status -ne 0 ]; then echo "$@: FAIL"; exit 1; fi; echo "$@: PASS"

# The bad copy has the first two ports of the pin order swapped.
VIEWS_SAME_BAD := $(FLOW)/views_same_bad
views-check-same-bad:
	@test -n "$(VIEWS_SAME_AS)" || { echo "$@: FAIL, no reference release for $(FLOW) (GRADE=pdk)"; exit 1; }
	@rm -rf $(VIEWS_SAME_BAD) && mkdir -p $(VIEWS_SAME_BAD)/final $(VIEWS_SAME_BAD)/views
	@for file in $(VIEWS_SAME); do cp $(FLOW)/$$file $(VIEWS_SAME_BAD)/$$file || exit 1; done
	@awk 'NR == 2 { held = $$0; next } NR == 3 { print; print held; next } { print }' $(FLOW)/views/$(TOP).pins.csv \
	    > $(VIEWS_SAME_BAD)/views/$(TOP).pins.csv
	@if ( $(call views_same,$(VIEWS_SAME_BAD)) ) > $(VIEWS_SAME_BAD)/views_same.rpt 2>&1; then \
	    echo "$@: FAIL, the swapped pin order passed"; exit 1; fi
	@grep -q "^MISS  views/$(TOP).pins.csv differs" $(VIEWS_SAME_BAD)/views_same.rpt \
	    || { echo "$@: FAIL, refused for another reason"; cat $(VIEWS_SAME_BAD)/views_same.rpt; exit 1; }
	@echo "$@: PASS, refused as expected: $$(grep -m1 '^MISS' $(VIEWS_SAME_BAD)/views_same.rpt)"

# ==================================================================
# Levels with exact pixel codes: sources
# ==================================================================
# The pixel codes become the exact area rounded half up, and nothing else changes. The 133 MHz level's
# copy takes the release 1.3 patches and then those of the change, and the 145 MHz level's copy takes
# the grade's patches and then the same. The bench patch is applied only where it exists.
EXACT_PATCHES    := eco/exact_rtl.patch eco/exact_model.patch eco/exact_vectors.patch $(wildcard eco/exact_bench.patch)
EXACT_BUILD      := $(BUILD)/exact
EXACT_SRC        := $(EXACT_BUILD)/src
EXACT_FLOW       := $(EXACT_BUILD)/flow
EXACT_JSON       := designs/$(TOP)_exact.json
G145EXACT_BUILD  := $(BUILD)/g145exact
G145EXACT_SRC    := $(G145EXACT_BUILD)/src
G145EXACT_JSON   := designs/$(TOP)_145_exact.json

# $(call patched_copy,FOLDER,PATCHES,NAME) copies the locked sources into FOLDER and applies PATCHES in
# order.
define patched_copy
	@rm -rf $(1) && mkdir -p $(1)
	@tar -cf - $(ECO_ORIGINAL) | tar -xf - -C $(1)
	@for patch in $(2); do \
	    patch -d $(1) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$(3): FAIL, $$patch does not apply"; exit 1; }; \
	done
	@touch $(1)/.applied
	@echo "$(3): $(words $(2)) patches applied in $(1)"
endef

$(eval $(call stamp,exact_sources,$(METAL_PATCHES) $(EXACT_PATCHES) $(ECO_ORIGINAL)))
$(eval $(call stamp,g145exact_sources,$(G145_PATCHES) $(EXACT_PATCHES) $(ECO_ORIGINAL)))

$(EXACT_SRC)/.applied: $(STAMPS)/exact_sources.sha
	$(call patched_copy,$(EXACT_SRC),$(METAL_PATCHES) $(EXACT_PATCHES),exact-sources)

$(G145EXACT_SRC)/.applied: $(STAMPS)/g145exact_sources.sha
	$(call patched_copy,$(G145EXACT_SRC),$(G145_PATCHES) $(EXACT_PATCHES),g145exact-sources)

.PHONY: exact-sources g145exact-sources
exact-sources: $(EXACT_SRC)/.applied
g145exact-sources: $(G145EXACT_SRC)/.applied

# ==================================================================
# Levels with exact pixel codes: flow and checks
# ==================================================================
# Every target of release 1.0 runs for the 133 MHz level as exact-TARGET and for the 145 MHz level as
# g145exact-TARGET, in a make of the level's own folder: make exact-synth, exact-floorplan,
# g145exact-place, g145exact-early and so on. The 145 MHz level reads the 133 MHz floorplan from
# EXACT_REFERENCE.
EXACT_MAKE      = $(MAKE) --no-print-directory BUILD=$(EXACT_BUILD) DESIGN_JSON=$(EXACT_JSON) GRADE=exact
G145EXACT_MAKE  = $(MAKE) --no-print-directory BUILD=$(G145EXACT_BUILD) DESIGN_JSON=$(G145EXACT_JSON) GRADE=145exact \
                  EXACT_REFERENCE=$(EXACT_FLOW)

exact-%: $(EXACT_SRC)/.applied
	$(EXACT_MAKE) $*

g145exact-%: $(G145EXACT_SRC)/.applied
	$(G145EXACT_MAKE) $*

# The 145 MHz level never starts the 133 MHz flow, so a missing floorplan DEF fails its floorplan.
ifeq ($(GRADE),145exact)
$(EXACT_REFERENCE)/1_floorplan.def:
	@echo "no floorplan of the 133 MHz level, $@ (make exact-floorplan)"; exit 1
endif

# ==================================================================
# Flow against sign-off
# ==================================================================
# The flow's own extraction and timing of its routed database, endpoint by endpoint, against a
# sign-off timing run of the same layout. CORRELATION_VIA_RESISTANCE sets other cut resistances for
# one measurement, as {layer kohm} pairs, and CORRELATION_NAME names the folder.
CORRELATION_NAME    ?= correlation
CORRELATION         := $(FLOW)/$(CORRELATION_NAME)
CORRELATION_SIGNOFF ?= $(BUILD)/signoff_timing

.PHONY: correlation correlation-signoff
# Sign-off's timing and power groups on this build's layout, with release 2.1's limits and corners
correlation-signoff:
	@test -r $(FINAL_DEF) || { echo "$@: FAIL, no final layout $(FINAL_DEF)"; exit 1; }
	signoff run signoff/$(TOP)_145_pdk.toml -D layout=$(FLOW) -D synthesis=$(FLOW) --only timing,power \
	    --out $(CORRELATION_SIGNOFF) > $(BUILD)/signoff_timing.log 2>&1; \
	    grep -h '^SIGNOFF \|^FAIL' $(BUILD)/signoff_timing.log || { tail -5 $(BUILD)/signoff_timing.log; exit 1; }

correlation:
	@test -r $(FLOW)/11_eco.odb || { echo "$@: FAIL, no routed database $(FLOW)/11_eco.odb"; exit 1; }
	@test -r $(CORRELATION_SIGNOFF)/report.json || { echo "$@: FAIL, no sign-off timing in $(CORRELATION_SIGNOFF)"; exit 1; }
	@mkdir -p $(LOGS)
	FLOW_BUILD=$(FLOW) FLOW_THREADS=4 CORRELATION_DB=$(FLOW)/11_eco.odb CORRELATION_OUT=$(CORRELATION) \
	    CORRELATION_VIA_RESISTANCE="$(CORRELATION_VIA_RESISTANCE)" $(call layout_command,flow/correlation.tcl) \
	    > $(LOGS)/$(CORRELATION_NAME).log 2>&1 || { tail -20 $(LOGS)/$(CORRELATION_NAME).log; exit 1; }
	python3 flow/correlation_report.py $(CORRELATION) $(CORRELATION_SIGNOFF) --title "$(CORRELATION_NAME)" \
	    --out $(CORRELATION)/report.rst

# The placement estimate of each macro clock and of its capture registers against the routed
# extraction with the platform's cuts and with the technology LEF's, which flow/lef_cuts.tcl states
# (runs/036_correlation.rst).
CLOCK_ESTIMATE := $(FLOW)/clock_estimate

.PHONY: clock-estimate
clock-estimate:
	@test -r $(FLOW)/11_eco.odb || { echo "$@: FAIL, no routed database $(FLOW)/11_eco.odb"; exit 1; }
	@mkdir -p $(LOGS)
	FLOW_BUILD=$(FLOW) FLOW_THREADS=4 CLOCK_ESTIMATE_DB=$(FLOW)/11_eco.odb CLOCK_ESTIMATE_OUT=$(CLOCK_ESTIMATE) \
	    $(call layout_command,flow/clock_estimate.tcl) \
	    > $(LOGS)/clock_estimate.log 2>&1 || { tail -20 $(LOGS)/clock_estimate.log; exit 1; }
	python3 flow/clock_estimate_report.py $(CLOCK_ESTIMATE) --out $(CLOCK_ESTIMATE)/report.txt
include tools/estimate.mk
