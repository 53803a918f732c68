# Protocol models

MODEL_SOURCE := $(CURDIR)/model
MODEL_BUILD := $(CURDIR)/$(BUILD)/model
MODEL_SECONDS := 300
MODEL_RUMUR := rumur --threads 2 --deadlock-detection stuck --pack-state off
MODEL_CC := cc -std=c11 -O2 -mcx16

# Each run: source model, then the constants that it overrides
model_run_protocol := protocol ROGUE_WRITES=false
model_run_protocol_rogue := protocol ROGUE_WRITES=true POISON_EVENTS=0
model_run_pipeline := pipeline

# The plan before each fix; each of these must fail
model_run_protocol_admission := protocol FIX_ADMISSION=false ROGUE_WRITES=false POISON_EVENTS=0
model_run_protocol_write_rule := protocol FIX_WRITE_RULE=false POISON_EVENTS=0
model_run_protocol_set_wake := protocol FIX_SET_WAKE=false ROGUE_WRITES=false POISON_EVENTS=0
model_run_protocol_poison_write_back := protocol FIX_POISON_WRITE_BACK=false ROGUE_WRITES=false REQ_ENTRIES=1
model_run_protocol_dr4 := protocol FIX_DR4=false ROGUE_WRITES=false POISON_EVENTS=0
model_run_protocol_rogue_poison := protocol ROGUE_WRITES=true POISON_EVENTS=1
model_run_pipeline_dr2 := pipeline FIX_DR2=false
model_run_pipeline_dr3 := pipeline FIX_DR3=false
model_run_pipeline_dr4 := pipeline FIX_DR4=false
model_run_pipeline_admission := pipeline FIX_ADMISSION=false
model_run_pipeline_set_wake := pipeline FIX_SET_WAKE=false
model_run_pipeline_wake := pipeline FIX_WAKE=false

MODEL_PASSES := protocol protocol_rogue pipeline
MODEL_FAULTS := protocol_admission protocol_write_rule protocol_set_wake protocol_poison_write_back protocol_dr4 \
  protocol_rogue_poison pipeline_dr2 pipeline_dr3 pipeline_dr4 pipeline_admission \
  pipeline_set_wake pipeline_wake

.PHONY: model model-faults model-queues
.PRECIOUS: $(MODEL_BUILD)/%

model: $(addprefix model-pass-,$(MODEL_PASSES))

model-faults: $(addprefix model-fault-,$(MODEL_FAULTS))

# Build one verifier with its constants set; a constant that is not found stops the run
$(MODEL_BUILD)/%: $(MODEL_SOURCE)/protocol.m $(MODEL_SOURCE)/pipeline.m $(MODEL_SOURCE)/model.mk
	@mkdir -p $(MODEL_BUILD)
	@echo "model $*: generating verifier"
	@set -- $(model_run_$*); \
	test -n "$$1" || { echo "model $*: not defined"; exit 1; }; \
	cp $(MODEL_SOURCE)/$$1.m $@.m; \
	shift; \
	for setting in "$$@"; do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $@.m; \
	  grep -q "^  $$name: $$value;" $@.m || { echo "model $*: no constant $$name"; exit 1; }; \
	done
	@$(MODEL_RUMUR) --quiet -o $@.c $@.m
	@$(MODEL_CC) -o $@ $@.c -lpthread

# Run a verifier that must pass; a time-out fails it
model-pass-%: $(MODEL_BUILD)/%
	@echo "model $*: checking (limit $(MODEL_SECONDS) s)"
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $< > $<.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o "[0-9]* states, [0-9]* rules fired" $<.log | tail -1); \
	if [ $$status -eq 0 ] && grep -q "No error found" $<.log; then \
	  echo "model $*: PASS, $$states, $$seconds s"; \
	elif [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, over $(MODEL_SECONDS) s"; exit 1; \
	else \
	  echo "model $*: FAIL, $$states, $$seconds s, see $<.log"; exit 1; \
	fi

# Run a verifier of the plan before a fix, which must find its counterexample
model-fault-%: $(MODEL_BUILD)/%
	@echo "model $*: checking that the fault is found (limit $(MODEL_SECONDS) s)"
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $< > $<.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	reason=$$(grep -m1 -A2 "error trace for the error:" $<.log | tail -1 | tr -d '\t'; grep -m1 "violated" $<.log | tr -d '\t'); \
	if [ $$status -eq 1 ] && [ -n "$$reason" ]; then \
	  echo "model $*: fault found in $$seconds s: $$reason"; \
	elif [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, over $(MODEL_SECONDS) s"; exit 1; \
	else \
	  echo "model $*: FAIL, no counterexample, see $<.log"; exit 1; \
	fi

# Head queue throughput model, random slices at full load
model-queues:
	@echo "model-queues: least slice per seed, 24 seeds a depth"
	@python3 $(MODEL_SOURCE)/head_queues.py
