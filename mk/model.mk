# MODEL CHECKING

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_CFLAGS := -O2 -mcx16
RUMUR ?= rumur

MODEL_NAMES := l1_messages rob_pipeline

# PLANTED FAULTS
# Each entry is model.number, with the error text that the model must print.

MODEL_FAULTS := l1_messages.1 l1_messages.2 l1_messages.3
MODEL_FAULTS += rob_pipeline.1 rob_pipeline.2 rob_pipeline.3 rob_pipeline.4
MODEL_FAULTS += rob_pipeline.5 rob_pipeline.6 rob_pipeline.7 rob_pipeline.8
MODEL_FAULTS += rob_pipeline.9

MODEL_ERROR_l1_messages.1 := return for a tag not in flight
MODEL_ERROR_l1_messages.2 := tag owned by one request
MODEL_ERROR_l1_messages.3 := tag owned by one request
MODEL_ERROR_rob_pipeline.1 := return for a tag not in flight
MODEL_ERROR_rob_pipeline.2 := return for a tag not in flight
MODEL_ERROR_rob_pipeline.3 := two rows into the ROB output register
MODEL_ERROR_rob_pipeline.4 := row for a buffer that is not filling with its block
MODEL_ERROR_rob_pipeline.5 := row left in the ROB after its block
MODEL_ERROR_rob_pipeline.6 := return for a tag not in flight
MODEL_ERROR_rob_pipeline.7 := deadlock
MODEL_ERROR_rob_pipeline.8 := command for a buffer still in use
MODEL_ERROR_rob_pipeline.9 := commanded bit against the drain mask

.PHONY: model model-faults $(MODEL_NAMES:%=model-%) $(MODEL_FAULTS:%=model-fault-%)

# The verifiers use two threads each, so they run one at a time.
.NOTPARALLEL: model model-faults

model: $(MODEL_NAMES:%=model-%)

model-faults: $(MODEL_FAULTS:%=model-fault-%)

$(MODEL_BUILD):
	mkdir -p $@

# CLEAN MODELS

$(MODEL_NAMES:%=model-%): model-%: | $(MODEL_BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the rumur package"; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $(MODEL_SOURCE)/$*.m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 80 $(MODEL_BUILD)/$*.log; echo "model: $* failed or ran past $(MODEL_SECONDS) s"; exit 1; }
	@grep -q "No error found" $(MODEL_BUILD)/$*.log
	@echo "model: $* passed, $$(grep -A 2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')"

# FAULT RUNS
# A fault run passes only when the verifier stops with the expected error.
# Exit status 1 is an error found, so a pass, a time-out or a crash fails.

$(MODEL_FAULTS:%=model-fault-%): model-fault-%: | $(MODEL_BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the rumur package"; exit 1; }
	sed 's/^  FAULT: 0;/  FAULT: $(subst .,,$(suffix $*));/' $(MODEL_SOURCE)/$(basename $*).m > $(MODEL_BUILD)/$*.m
	@grep -q "^  FAULT: [1-9]" $(MODEL_BUILD)/$*.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	status=0; timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; test $$status -eq 1 || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "model: planted fault $* not found (exit $$status)"; exit 1; }
	@grep -F -q "$(MODEL_ERROR_$*)" $(MODEL_BUILD)/$*.log || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "model: planted fault $* gave another error"; exit 1; }
	@echo "model: planted fault $* found, $(MODEL_ERROR_$*)"
