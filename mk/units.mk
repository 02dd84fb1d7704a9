# UNIT CELL COUNTS
# Synthesized cells and flops per unit, release 1.0 against 1.1, at both
# levels. The netlists are only read here. Those of 1.0 come from slice-synth
# and top-synth, and those of 1.1 from the same stages in the copy
# (v1.1-slice-synth, v1.1-top-synth). The top is counted without its slices.
UNIT_SLICE_10 ?= $(SLICE_RESULTS)/1_2_yosys.v
UNIT_SLICE_11 ?= $(V11_DIR)/$(SLICE_RESULTS)/1_2_yosys.v
UNIT_TOP_10 ?= $(TOP_RESULTS)/1_2_yosys.v
UNIT_TOP_11 ?= $(V11_DIR)/$(TOP_RESULTS)/1_2_yosys.v

.PHONY: unit-cells
unit-cells:
	python3 scripts/unit_cells.py --leave-out blu_slice \
		--level blu_slice $(UNIT_SLICE_10) $(UNIT_SLICE_11) \
		--level blu $(UNIT_TOP_10) $(UNIT_TOP_11)
