# Router commands

PNR := /usr/local/bin/laypnr
PNR_THREADS := 4

# Run a layout script in one session into its log
pnr_exec = $(PNR) -no_splash -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1

# The same, showing the log's end and stopping make on an error
pnr_run = $(call pnr_exec,$(1),$(2)) || { tail -n 25 $(2); exit 1; }
