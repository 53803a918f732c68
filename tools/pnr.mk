# Router commands

PNR := /usr/local/bin/laypnr
PNR_THREADS := 8

# Run a layout script in one session into its log, which ends with the session's time and memory
# where the machine has GNU time
PNR_TIMER := $(if $(wildcard /usr/bin/time),/usr/bin/time -f 'session: %e s wall and %M kB peak')
pnr_exec = ROUTE_HOOK=$(PNR_ROUTE_HOOK) TIMING_HOOK=$(PNR_TIMING_HOOK) $(PNR_TIMER) $(PNR) -no_splash -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1

# The route stages end with the router's own repair on extracted wires
PNR_ROUTE_HOOK := tools/route_repair.tcl

# Every session sets the router's timer to time gates as sign-off does
PNR_TIMING_HOOK := tools/timing.tcl

# The same, showing the log's end and stopping make on an error
pnr_run = $(call pnr_exec,$(1),$(2)) || { tail -n 25 $(2); exit 1; }
