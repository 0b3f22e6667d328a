# ------------------------------------------------------------------
# estimate.mk
# Trials of the layout tool's clock estimates
# ------------------------------------------------------------------

ESTIMATE_TRIALS := $(FLOW)/estimate_trials

.PHONY: estimate-trials
estimate-trials:
	@test -r $(FLOW)/8_cts.odb || { echo "$@: FAIL, no tree stage database $(FLOW)/8_cts.odb"; exit 1; }
	@mkdir -p $(LOGS)
	FLOW_BUILD=$(FLOW) FLOW_THREADS=4 ESTIMATE_DB=$(FLOW)/8_cts.odb ESTIMATE_OUT=$(ESTIMATE_TRIALS) \
	    $(call layout_command,tools/estimate_trials.tcl) > $(LOGS)/estimate_trials.log 2>&1 \
	    || { tail -20 $(LOGS)/estimate_trials.log; exit 1; }
	@grep -h '^estimate trials:' $(LOGS)/estimate_trials.log
