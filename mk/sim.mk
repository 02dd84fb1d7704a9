# BENCH

SIM_DIR := build/tb

DESIGN_LIST = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')

.PHONY: cases sim xsim

cases:
	python3 model/gen_cases.py

# Verilator options follow the sign-off bench build, so that a run here
# behaves as it does there.
VERILATOR_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique
RTL_FILES = $(if $(FILES),$(FILES),$(call DESIGN_LIST,d["files"]))
MACRO_MODELS := $(sort $(wildcard sim/*.sv))
BENCH_TOP = $(call DESIGN_LIST,[d["bench"]["top"]])

# Verilator does not read the kit's cell models, which are built on UDPs, so
# each clock gate that the RTL names gets a latch model in the build folder.
ICG_MODEL := module %s (output wire GCLK, input wire CLK, input wire ENA, input wire SE);\n  logic enable;\n  always_latch if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;\nendmodule\n

sim:
	@test -f design.json || { echo "sim: design.json is missing"; exit 1; }
	mkdir -p $(SIM_DIR)/obj
	for name in $$(grep -ohE '\bICGx[0-9A-Za-z]+_ASAP7_75t_[A-Z]+\b' $(RTL_FILES) | sort -u); do \
		printf '$(ICG_MODEL)' $$name; \
	done > $(SIM_DIR)/cells.sv
	verilator $(VERILATOR_FLAGS) --cc --main --exe --top-module $(BENCH_TOP) --Mdir $(SIM_DIR)/obj -o bench \
		$(addprefix -I,$(call DESIGN_LIST,d["inc"] + d["bench"]["inc"])) \
		$(SIM_DIR)/cells.sv $(MACRO_MODELS) $(RTL_FILES) $(call DESIGN_LIST,d["bench"]["files"])
	$(MAKE) -s -C $(SIM_DIR)/obj -f V$(BENCH_TOP).mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1
	@python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' \
		> $(SIM_DIR)/runs.txt
	@status=0; \
	period=$(call DESIGN_LIST,[str(d["clocks"][0]["period_ns"])]); \
	while read -r args; do \
		name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
		log=$(SIM_DIR)/run.$$name.log; \
		start=$$(date +%s.%N); \
		$(SIM_DIR)/obj/bench +verilator+seed+1 $$args +period_ns=$$period > $$log 2>&1 || true; \
		seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { print b - a }'); \
		last=$$(grep -v '^- ' $$log | tail -1); \
		shown=$$(grep -m1 '^BENCH FAIL' $$log || echo "$$last"); \
		printf '%-24s %6.2f s  %s\n' "$$name" "$$seconds" "$$shown"; \
		grep '^FIGURE' $$log | sed 's/^/    /' || true; \
		[ "$$last" = "BENCH PASS" ] || status=1; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$status

# The ASAP7 cell models come in one threshold flavour, so the clock gate is
# renamed for the others in the build folder.
ASAP7_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

xsim:
	mkdir -p $(SIM_DIR)/xsim
	cp $(ASAP7_SEQ) $(SIM_DIR)/xsim/cells_r.v
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' -e 's/altos_/altos_l_/g' $(ASAP7_SEQ) > $(SIM_DIR)/xsim/cells_l.v
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e 's/altos_/altos_sl_/g' $(ASAP7_SEQ) > $(SIM_DIR)/xsim/cells_sl.v
	iverilog -g2012 -s reset_x_tb -o $(SIM_DIR)/xsim/reset_x \
		$(MACRO_MODELS) $(RTL_FILES) $(SIM_DIR)/xsim/cells_r.v $(SIM_DIR)/xsim/cells_l.v $(SIM_DIR)/xsim/cells_sl.v \
		tb/reset_x_tb.sv 2> $(SIM_DIR)/xsim/compile.log || { cat $(SIM_DIR)/xsim/compile.log; exit 1; }
	vvp -n $(SIM_DIR)/xsim/reset_x > $(SIM_DIR)/xsim/run.log 2>&1 || true
	cat $(SIM_DIR)/xsim/run.log
	@grep -v 'finish called' $(SIM_DIR)/xsim/run.log | tail -1 | grep -qx 'XSIM PASS'
