# Coherence directory build

.PHONY: all model bench synth place route signoff ci clean
.DEFAULT_GOAL := all

BUILD := build

# Tool commands and their rules
-include $(sort $(wildcard tools/*.mk))

# Protocol models, run outside CI
-include model/model.mk

# Layout flow stages
-include flow/flow.mk

clean:
	rm -rf $(BUILD)/*
