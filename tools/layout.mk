# Place and route runs on laypnr, which takes OpenROAD's command line and Tcl.
PNR_THREADS ?= $(or $(THREADS),8)
PNR         := laypnr -threads $(PNR_THREADS) -no_splash -exit
PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -n 1)

# The partition's layout scripts source laypnr's own commands from these hooks. Release 1.0's are the
# defaults; release 1.2 names its own (rec_timing.tcl, rec_route.tcl), which time as sign-off does.
PART_TIMING_HOOK ?= tools/hooks/part_timing.tcl
PART_ROUTE_HOOK  ?= tools/hooks/part_route.tcl
export TIMING_HOOK = $(CURDIR)/$(PART_TIMING_HOOK)
export ROUTE_HOOK  = $(CURDIR)/$(PART_ROUTE_HOOK)
