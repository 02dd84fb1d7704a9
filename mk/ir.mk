# GRID TRIALS FOR THE TOP'S IR DROP
# A design aid (flow/blu/ir_trial.tcl): the routed top of TRIAL_ODB with its grid replaced by
# TRIAL_PDN, on the instance powers of a sign-off run, each slice at TRIAL_SLICE_W watts.
# Prints the worst drop of each supply net. Not a check: sign-off's IR item judges the grid.
TRIAL_ODB ?= $(TOP_RESULTS)/6_final.odb
TRIAL_PDN ?=
TRIAL_RUN ?= $(BUILD)/signoff/blu
TRIAL_SLICE_W ?= 0
TRIAL_OHMS ?=
TRIAL_NAME ?= trial
TRIAL_DIR = $(BUILD)/ir_trial/$(TRIAL_NAME)
.PHONY: top-ir-trial
top-ir-trial:
	mkdir -p $(TRIAL_DIR) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) FLOW_HOME=$(FLOW_HOME) \
		WORK_HOME=$(CURDIR)/$(TRIAL_DIR) LOG_DIR=$(CURDIR)/$(TRIAL_DIR) OBJECTS_DIR=$(CURDIR)/$(TRIAL_DIR)/objects \
		REPORTS_DIR=$(CURDIR)/$(TRIAL_DIR) RESULTS_DIR=$(CURDIR)/$(TRIAL_DIR) NUM_CORES=2 \
		SLICE_LEF=$(abspath $(TOP_ECO_SLICE_VIEWS))/blu_slice.lef SLICE_LIB_SLOW=$(abspath $(TOP_ECO_SLICE_VIEWS))/blu_slice_slow.lib \
		SLICE_LIB_FAST=$(abspath $(TOP_ECO_SLICE_VIEWS))/blu_slice_fast.lib SLICE_GDS=$(abspath $(TOP_ECO_SLICE_VIEWS))/blu_slice.gds \
		run RUN_SCRIPT=$(CURDIR)/flow/blu/ir_trial.tcl RUN_LOG_NAME_STEM=ir_trial \
		TRIAL_ODB=$(abspath $(TRIAL_ODB)) TRIAL_PDN=$(if $(TRIAL_PDN),$(abspath $(TRIAL_PDN))) \
		TRIAL_POWER=$(abspath $(TRIAL_RUN))/power/instances.tsv TRIAL_SLICE_W=$(TRIAL_SLICE_W) \
		TRIAL_OHMS="$(TRIAL_OHMS)" TRIAL_OUT=$(CURDIR)/$(TRIAL_DIR) > $(TRIAL_DIR)/make.log 2>&1
	@for net in VDD VSS; do \
		awk -F, -v net=$$net 'NR > 1 { d = (net == "VDD") ? 0.7 - $$6 : $$6; if (d > w) { w = d; at = $$1 " " $$4 " " $$5 } } \
			END { if (NR < 2) exit 1; printf "TRIAL $(TRIAL_NAME) %s %.2f mV (%.2f%%) at %s\n", net, w * 1e3, w / 0.007, at }' \
			$(TRIAL_DIR)/$$net.voltage.csv; \
	done
