# Coherence directory build

.PHONY: all model bench synth place route signoff ci clean
.DEFAULT_GOAL := all

BUILD := build

# Tool commands and their rules
-include $(sort $(wildcard tools/*.mk))

# Protocol models, run outside CI
-include model/model.mk

# Layout flow stages and the hand-off package
-include flow/flow.mk
-include flow/handoff.mk

# The project's own checks of the layout and the power intent
-include $(sort $(wildcard scripts/*.mk))

clean:
	rm -rf $(BUILD)/*

# Continuous integration
# Steps that share no inputs run side by side under make -j; each logs to build/ci/logs and
# leaves its verdict and time in build/ci/results for ci-report.
CI_DIR := $(BUILD)/ci
CI_THREADS ?= 4
CI_MAKE = $(MAKE) --no-print-directory SYNTH_THREADS=$(CI_THREADS) PNR_THREADS=$(CI_THREADS) \
  EQUIVALENCE_THREADS=$(CI_THREADS)

# Both levels' coverage and mutants run at every landing since the RTL freeze. The top's mutants
# take longest, so they run as a step of their own beside its bench.
CI_SLICE_GROUPS := lock,design,bench,coverage,mutants
CI_TOP_GROUPS := lock,design,bench,coverage

# The later steps read the placed slice, so make must not rebuild or rehash it from several jobs at once
CI_SLICE_BUILT := -o $(BUILD)/dir_slice/1_floorplan.odb -o $(BUILD)/dir_slice/4_place.odb

# CI builds no slice views for the three corners that the top's configuration names, so the top's
# early run sees the slices without views and judges no path through them.
CI_NO_SLICE_VIEWS := $(CI_DIR)/no-slice-views

CI_STEPS := bench-slice bench-top mutants-top synth-slice flow-slice flow-checks-fail equivalence-place \
  early-slice synth-top early-top

ci-step-bench-slice: private CI_COMMAND = signoff run signoff/dir_slice.toml --only $(CI_SLICE_GROUPS) \
  -j $(CI_THREADS) --out $(CI_DIR)/signoff-dir_slice
ci-step-bench-top: private CI_COMMAND = signoff run signoff/dir_top.toml --only $(CI_TOP_GROUPS) \
  -j $(CI_THREADS) --out $(CI_DIR)/signoff-dir_top
ci-step-mutants-top: private CI_COMMAND = signoff run signoff/dir_top.toml --only mutants \
  -j $(CI_THREADS) --out $(CI_DIR)/signoff-mutants-dir_top
ci-step-synth-slice: private CI_COMMAND = $(CI_MAKE) synth-slice
ci-step-flow-slice: private CI_COMMAND = $(CI_MAKE) ci-flow-slice
ci-step-flow-checks-fail: private CI_COMMAND = $(CI_MAKE) $(CI_SLICE_BUILT) check-floorplan-slice-fails \
  check-flow-slice-fails spares-fails timing-correlation-fails
ci-step-equivalence-place: private CI_COMMAND = $(CI_MAKE) $(CI_SLICE_BUILT) equivalence-place-slice-fails
ci-step-early-slice: private CI_COMMAND = $(CI_MAKE) $(CI_SLICE_BUILT) early-slice
ci-step-synth-top: private CI_COMMAND = $(CI_MAKE) synth-top
ci-step-early-top: private CI_COMMAND = rm -rf $(CI_NO_SLICE_VIEWS) && mkdir -p $(CI_NO_SLICE_VIEWS) && \
  signoff run signoff/dir_top.toml --early $(BUILD)/synth/dir_top/dir_top.v \
  -D slice_views=$(CI_NO_SLICE_VIEWS) -j $(CI_THREADS) --out $(CI_DIR)/signoff-early-dir_top

ci-step-flow-slice: ci-step-synth-slice
ci-step-flow-checks-fail ci-step-equivalence-place ci-step-early-slice: ci-step-flow-slice
ci-step-early-top: ci-step-synth-top

.PHONY: ci-start ci-report $(addprefix ci-step-,$(CI_STEPS))

# Forget the verdicts of an earlier run
ci-start:
	@rm -rf $(CI_DIR)/results $(CI_DIR)/logs
	@mkdir -p $(CI_DIR)/results $(CI_DIR)/logs

# Run one step, its lines marked with its name; the pipe loses the exit code, so a file keeps it
$(addprefix ci-step-,$(CI_STEPS)): | ci-start
	@echo "ci: $(@:ci-step-%=%) started: $(CI_COMMAND)"
	@step=$(@:ci-step-%=%); \
	start=$$(date +%s); \
	{ $(CI_COMMAND); echo $$? > $(CI_DIR)/logs/$$step.status; } 2>&1 \
	  | tee $(CI_DIR)/logs/$$step.log | sed -u "s/^/$$step: /"; \
	status=$$(cat $(CI_DIR)/logs/$$step.status 2>/dev/null || echo 1); \
	seconds=$$(( $$(date +%s) - start )); \
	if [ "$$status" = 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict $$seconds" > $(CI_DIR)/results/$$step; \
	echo "ci: $$step $$verdict in $$seconds s"; \
	[ "$$status" = 0 ]

# List the longest chain first, since make -j starts prerequisites in this order where it can
CI_ORDER := mutants-top synth-slice flow-slice early-slice equivalence-place flow-checks-fail synth-top early-top \
  bench-top bench-slice

ci: $(addprefix ci-step-,$(CI_ORDER))
	@$(MAKE) --no-print-directory ci-report

# A step without a verdict did not run, because a step that it needs failed, and counts as failed
ci-report:
	@passed=0; failed=0; \
	echo "ci: step                 result  seconds"; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_DIR)/results/$$step ]; then read verdict seconds < $(CI_DIR)/results/$$step; \
	  else verdict=FAIL; seconds="-  (not run)"; fi; \
	  printf 'ci: %-20s %-7s %s\n' $$step $$verdict "$$seconds"; \
	  if [ "$$verdict" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Sign-off from a clean checkout: both levels to GDS, then two lanes side by side. The release
# lane runs the sign-off command on each level, one after the other, and then the project's own
# checks; the trial lane makes the ECO trials on the same layout and runs their sign-off. Every
# step runs, and the target fails if any of them failed. A missing program or Python module stops
# the run before its first step. Make steps of the two lanes take turns on one lock, since each
# make call refreshes the stages' input lists; the sign-off runs go side by side.
SIGNOFF_THREADS ?= 6
# SIGNOFF_FLAGS=--record writes each level's figures to runs/signoff.csv, and --release adds the
# release bars. They don't go together: a release run compares the figures with that file, so the
# figures are recorded in a run of their own first.
SIGNOFF_FLAGS ?=
SIGNOFF_MAKE = flock $(BUILD)/.signoff-make.lock $(MAKE) --no-print-directory
SIGNOFF_LAYOUT_STEPS := \
  "$(MAKE) --no-print-directory synth" \
  "$(MAKE) --no-print-directory layout"
SIGNOFF_RELEASE_STEPS := \
  "signoff run signoff/dir_slice.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)" \
  "signoff run signoff/dir_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)" \
  "$(SIGNOFF_MAKE) check-floorplan-slice check-floorplan-top" \
  "$(SIGNOFF_MAKE) checks" \
  "$(SIGNOFF_MAKE) check-scan check-scan-fails" \
  "$(SIGNOFF_MAKE) checks-extra" \
  "$(SIGNOFF_MAKE) slvt-final slvt-fails" \
  "$(SIGNOFF_MAKE) pictures-ir" \
  "$(SIGNOFF_MAKE) handoff" \
  "$(SIGNOFF_MAKE) check-handoff check-handoff-fails" \
  "$(SIGNOFF_MAKE) flat-timing flat-timing-fails" \
  "$(SIGNOFF_MAKE) flat-timing-scan-enable flat-timing-scan-enable-fails" \
  "$(SIGNOFF_MAKE) spares-slice spares-top spares-fails spares-checks-fails" \
  "$(SIGNOFF_MAKE) timing-correlation timing-correlation-fails"
SIGNOFF_TRIAL_STEPS := \
  "$(SIGNOFF_MAKE) eco-slice eco-top eco-refuses eco-proof-fails eco-bench-slice eco-bench-top" \
  "$(SIGNOFF_MAKE) slvt-eco" \
  "signoff run signoff/eco_slice.toml --only logic,timing,layout,decks -j $(SIGNOFF_THREADS)" \
  "signoff run signoff/eco_top.toml --only logic,timing,layout,decks -j $(SIGNOFF_THREADS)"

signoff: check-prerequisites
	@mkdir -p $(BUILD) && rm -f $(BUILD)/.signoff-*.failed
	@lane() { name=$$1; shift; failed=0; \
	  for step in "$$@"; do \
	    echo "signoff: $$name: $$step"; \
	    if sh -c "$$step"; then echo "signoff: $$name: PASS $$step"; \
	    else echo "signoff: $$name: FAIL $$step"; failed=$$((failed + 1)); fi; \
	  done; echo $$failed > $(BUILD)/.signoff-$$name.failed; }; \
	lane layout $(SIGNOFF_LAYOUT_STEPS); \
	lane trials $(SIGNOFF_TRIAL_STEPS) > $(BUILD)/signoff-trials.log 2>&1 & \
	lane release $(SIGNOFF_RELEASE_STEPS); \
	wait; \
	echo "signoff: the trial lane's output follows"; cat $(BUILD)/signoff-trials.log; \
	failed=0; for name in layout release trials; do \
	  if [ -f $(BUILD)/.signoff-$$name.failed ]; then failed=$$((failed + $$(cat $(BUILD)/.signoff-$$name.failed))); \
	  else echo "signoff: the $$name lane ended without its count"; failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff: $$failed step(s) failed"; \
	[ $$failed -eq 0 ]
