# THROUGHPUT PROBES
# Streams that the interface specification promises at one register a cycle,
# each run over many L1 seeds. They stay out of make sim and sign-off's bench
# runs, which must all pass for the mutant check.

PROBE_DIR := build/probes
PROBE_JOBS ?= 2
PROBE_SECONDS := 300

# Each entry is name:first seed:last seed:starts. With starts "both" every L1
# seed runs once from all-zero and once from all-ones registers.
PROBES := opening_short_transpose:1:200:zeros
PROBES += opening_four_transposes:1:200:zeros
PROBES += long_workload:1:20:both
PROBES += late_transposes:1:1:zeros
PROBES += short_blocks:1:10:both

# Listed misses, which the target reports without failing. A listed probe that
# passes fails the target until the list is brought up to date.
# opening_four_transposes: the first block may write at most 15 cycles after
# its last line, and on some seeds the second block's last line comes later
# than that allows (specification, Throughput).
PROBE_MISSES := opening_four_transposes

.PHONY: throughput-probes

# BENCH BUILD
# The Verilator build of make sim, in a folder of its own, because make sim
# runs every bench run after its build.
$(PROBE_DIR)/obj/bench: design.json tb/blu_tb.sv $(wildcard rtl/*.sv sim/*.sv)
	mkdir -p $(PROBE_DIR)/obj
	for name in $$(grep -ohE '\bICGx[0-9A-Za-z]+_ASAP7_75t_[A-Z]+\b' $(RTL_FILES) | sort -u); do \
		printf '$(ICG_MODEL)' $$name; \
	done > $(PROBE_DIR)/cells.sv
	verilator $(VERILATOR_FLAGS) --cc --main --exe --top-module $(BENCH_TOP) --Mdir $(PROBE_DIR)/obj -o bench \
		$(addprefix -I,$(call DESIGN_LIST,d["inc"] + d["bench"]["inc"])) \
		$(PROBE_DIR)/cells.sv $(MACRO_MODELS) $(RTL_FILES) $(call DESIGN_LIST,d["bench"]["files"])
	$(MAKE) -s -C $(PROBE_DIR)/obj -f V$(BENCH_TOP).mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1

# ONE RUN
# Arguments: probe folder, L1 seed, start. The bench measures the write rate
# only in its stream runs, so it runs in the probe's folder as the stream run,
# with tests/cases there linked to the probe's case files. The rate check is
# the bench's last, so a run that fails any other check, crashes or times out
# is written as failed, never as below.
define probe_run
cd "$$1" || exit 1
log=seed$$2.$$3.log
start=$$([ "$$3" = ones ] && echo +verilator+rand+reset+1 || true)
status=0
timeout $(PROBE_SECONDS) "$$PROBE_BENCH" +verilator+seed+1 $$start +test=stream +seed=$$2 \
	+period_ns=$$PROBE_PERIOD > $$log 2>&1 || status=$$?
figure=$$(sed -n -E 's/^(rate:|FIGURE) write_gbps ([0-9.]+)$$/\2/p' $$log | tail -n 1)
verdict=$$(grep -m 1 -E '^BENCH (PASS|FAIL)' $$log || echo "no verdict, exit status $$status")
if [ "$$verdict" = "BENCH PASS" ] && [ $$status -eq 0 ] && [ -n "$$figure" ] && \
	awk -v x="$$figure" 'BEGIN { exit !(x >= 72.0) }'; then
	echo "reached $$figure"
elif [ -n "$$figure" ] && [ "$${verdict#BENCH FAIL write_gbps }" != "$$verdict" ] && \
	awk -v x="$$figure" 'BEGIN { exit !(x < 72.0) }'; then
	echo "below $$figure"
else
	echo "failed $${verdict:-no verdict}$${figure:+ (write_gbps $$figure)}"
fi > seed$$2.$$3.result
endef
export probe_run

# RUNS AND SUMMARY
# A failed run counts among the runs below 72.0 GB/s and has no figure.
throughput-probes: $(PROBE_DIR)/obj/bench
	status=0; \
	export PROBE_BENCH=$(abspath $(PROBE_DIR))/obj/bench; \
	export PROBE_PERIOD=$(call DESIGN_LIST,[str(d["clocks"][0]["period_ns"])]); \
	for probe in $(PROBES); do \
		IFS=: read -r name first last starts <<< "$$probe"; \
		folder=$(PROBE_DIR)/$$name; \
		rm -rf $$folder; \
		mkdir -p $$folder/tests/cases; \
		for kind in packets requests writes errors; do \
			ln -s $(ROOT)/tests/cases/probe_$${name}_$$kind.hex $$folder/tests/cases/stream_$$kind.hex; \
		done; \
		for seed in $$(seq $$first $$last); do \
			echo "$$folder $$seed zeros"; \
			[ $$starts = both ] && echo "$$folder $$seed ones" || true; \
		done > $$folder/runs.txt; \
		start=$$(date +%s); \
		xargs -P $(PROBE_JOBS) -L 1 bash -c "$$probe_run" probe_run < $$folder/runs.txt || status=1; \
		seconds=$$(( $$(date +%s) - start )); \
		cat $$folder/*.result > $$folder/results.txt 2> /dev/null || true; \
		runs=$$(wc -l < $$folder/runs.txt); \
		results=$$(wc -l < $$folder/results.txt); \
		reached=$$(grep -c '^reached' $$folder/results.txt || true); \
		failed=$$(grep -c '^failed' $$folder/results.txt || true); \
		worst=$$(awk '$$1 != "failed" { print $$2 }' $$folder/results.txt | sort -g | head -n 1); \
		for result in $$folder/*.result; do \
			grep -q '^failed' $$result && echo "probe $$name: $$(basename $$result .result) $$(cat $$result)"; \
		done || true; \
		[ $$results -eq $$runs ] || { echo "probe $$name: $$results results of $$runs runs"; failed=$$(( failed + runs - results )); }; \
		worst=$${worst:-none}; \
		echo "probe $$name: $$runs runs in $$seconds s, $$reached at 72.0 GB/s," \
			"$$failed failed before the rate check, worst $$worst GB/s"; \
		verdict=$$([ $$runs -gt 0 ] && [ $$reached -eq $$runs ] && echo PASS || echo FAIL); \
		listed=$$(echo " $(PROBE_MISSES) " | grep -q " $$name " && echo yes || echo no); \
		if [ $$listed = yes ] && [ $$verdict = FAIL ] && [ $$failed -eq 0 ]; then \
			echo "PROBE $$name MISS runs $$runs below $$(( runs - reached )) worst $$worst GB/s (listed miss)"; \
		elif [ $$listed = yes ] && [ $$verdict = PASS ]; then \
			echo "PROBE $$name PASS runs $$runs, but it is listed as a miss"; status=1; \
		else \
			echo "PROBE $$name $$verdict runs $$runs below $$(( runs - reached )) worst $$worst GB/s"; \
			[ $$verdict = PASS ] || status=1; \
		fi; \
	done; \
	exit $$status
