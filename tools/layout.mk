# Place and route runs on laypnr, which takes OpenROAD's command line and Tcl.
PNR_THREADS ?= $(or $(THREADS),8)
PNR         := laypnr -threads $(PNR_THREADS) -no_splash -exit
PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -n 1)

# The partition's layout scripts source laypnr's own commands from these hooks.
export TIMING_HOOK = $(CURDIR)/tools/hooks/part_timing.tcl
export ROUTE_HOOK  = $(CURDIR)/tools/hooks/part_route.tcl
