SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

# BUILD SETTINGS
BUILD   ?= build
PART    ?= rtr_part
TILE    ?= rtr_tile
THREADS ?= $(or $(NUM_CORES),8)

PART_DIR := $(BUILD)/$(PART)
TILE_DIR := $(BUILD)/$(TILE)

# RTL
RTL_COMMON := rtl/rtr_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
PART_RTL   := $(RTL_COMMON) $(sort $(wildcard rtl/part/*.sv))
TILE_RTL   := $(RTL_COMMON) $(sort $(wildcard rtl/tile/*.sv))

# CONSTRAINTS
# The flow reads LEVEL.sdc, in which scan_en is free so that shift paths are repaired too. Sign-off reads the
# mode files, and the partition's timing views are written from its views file.
PART_SDC       := constraints/$(PART).sdc
PART_FUNC_SDC  := constraints/$(PART).func.sdc
PART_SHIFT_SDC := constraints/$(PART).shift.sdc
PART_VIEWS_SDC := constraints/$(PART).views.sdc
TILE_SDC       := constraints/$(TILE).sdc
TILE_FUNC_SDC  := constraints/$(TILE).func.sdc
TILE_SHIFT_SDC := constraints/$(TILE).shift.sdc
SDC_HELPER_DIR := /opt/signoff

# KIT
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
LIB_DIR      := $(PART_DIR)/lib

VTS         := RVT LVT SLVT
CELL_GROUPS := INVBUF_@_nldm_220122 SIMPLE_@_nldm_211120 AO_@_nldm_211120 OA_@_nldm_211120 SEQ_@_nldm_220123
cell_libs    = $(foreach vt,$(VTS),$(foreach group,$(CELL_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst @,$(vt)_$(1),$(group)).lib))
LIBS_SS     := $(call cell_libs,SS)
LIBS_TT     := $(call cell_libs,TT)
LIBS_FF     := $(call cell_libs,FF)

PART_MACROS     := fakeregfile_128x64 fakeram_256x64
TILE_MACROS     := fakeram7_256x32
PART_MACRO_LIBS := $(PART_MACROS:%=$(LIB_DIR)/%.lib)
TILE_MACRO_LIBS := $(TILE_MACROS:%=$(LIB_DIR)/%.lib)

TECH_LEF        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS       := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PART_MACRO_LEFS := $(PART_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
TILE_MACRO_LEFS := $(TILE_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)

# Flops without a scan twin, and latches, could not be swapped for scan flops after the floorplan. The small
# xp and x1p cells are barred as the platform bars them for layout.
DONT_USE_CELLS := DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL* *xp*_ASAP7* *x1p*_ASAP7*

# The specification's Vt mix
SLVT_LIMIT_PCT := 35

# PARTITION VIEWS
PART_VIEW_DIR  := $(PART_DIR)/views
PART_VIEW_LEF  := $(PART_VIEW_DIR)/$(PART).lef
PART_VIEW_SS   := $(PART_VIEW_DIR)/$(PART)_ss.lib
PART_VIEW_TT   := $(PART_VIEW_DIR)/$(PART)_tt.lib
PART_VIEW_FF   := $(PART_VIEW_DIR)/$(PART)_ff.lib

# STAGES BY CONTENT
# $(call stage,OUTPUT,INPUTS,SETTINGS,COMMANDS) runs COMMANDS unless OUTPUT exists and OUTPUT.inputs holds the
# same sums of INPUTS and the same SETTINGS, so a stage is redone when the content of its inputs changes, not
# their dates. The sums are written only once COMMANDS succeed. Each make process keeps its sums in a file of its
# own, since the sign-off target checks the partition's stages from two processes at once.
define stage
	@mkdir -p $(dir $(1))
	@sums=$(1).inputs.$$$$; \
	{ sha256sum $(2) && echo 'settings: $(strip $(3))'; } > $$sums || { rm -f $$sums; exit 1; }; \
	if [ -f $(1) ] && cmp -s $$sums $(1).inputs; then \
	    echo "$(1) is up to date"; \
	    rm -f $$sums; \
	else \
	    rm -f $(1).inputs; \
	    if ( $(4) ); then mv $$sums $(1).inputs; else rm -f $$sums; exit 1; fi; \
	fi
endef

# RUN-TIME LIBRARIES
# Uncompressed copies of the kit's views, outside the repository.
.PHONY: libs
libs: $(LIBS_SS) $(LIBS_TT) $(LIBS_FF) $(PART_MACRO_LIBS) $(TILE_MACRO_LIBS) ## uncompressed run-time copies of the kit's Liberty files

$(LIB_DIR)/%.lib:
	@mkdir -p $(dir $@)
	zcat -f $(firstword $(wildcard $(KIT_LIB_DIR)/$*.lib.gz $(KIT_LIB_DIR)/$*.lib)) > $@.partial
	mv $@.partial $@

# TOOLS, LAYOUT AND SIGN-OFF
include tools/tools.mk
-include $(wildcard flow/*.mk) signoff/signoff.mk

# The sign-off make includes define signoff-part, signoff-tile, their shrunk and ECO 1 twins and signoff-checks.
.PHONY: signoff
# Every step runs even after one fails, so that a run shows all that is open, and the target fails at the end.
# A tile's layout needs only its partition's views, so it is built while the partition's sign-off runs. Runs
# that go side by side keep their output in a log, shown once they are done. Each ECO stage times its repair
# on the extraction of the release run of its start, so it follows that run.
signoff: ## release 1.0 and ECO 1 at both revisions from the RTL through sign-off and hand-off, then the own checks
	@failed=""; \
	run() { $(MAKE) $$1 || failed="$$failed $$1"; }; \
	background() { $(MAKE) $$1 > $(BUILD)/$$1.log 2>&1; }; \
	collect() { wait $$2 || failed="$$failed $$1"; cat $(BUILD)/$$1.log; }; \
	run layout-part; \
	mkdir -p $(BUILD); \
	background signoff-part & part_run=$$!; \
	run final-tile; \
	run layout-part-shrink; \
	run synth-part-eco1; \
	collect signoff-part $$part_run; \
	background signoff-part-shrink & shrink_run=$$!; \
	run final-tile-shrink; \
	run layout-part-eco1; \
	collect signoff-part-shrink $$shrink_run; \
	background signoff-part-eco1 & eco_part_run=$$!; \
	run layout-part-shrink-eco1; \
	run signoff-part-shrink-eco1; \
	collect signoff-part-eco1 $$eco_part_run; \
	background signoff-tile-shrink & tile_shrink_run=$$!; \
	run signoff-tile; \
	collect signoff-tile-shrink $$tile_shrink_run; \
	run synth-tile-eco1; \
	run final-tile-eco1; \
	run final-tile-shrink-eco1; \
	background signoff-tile-shrink-eco1 & eco_tile_shrink_run=$$!; \
	run signoff-tile-eco1; \
	collect signoff-tile-shrink-eco1 $$eco_tile_shrink_run; \
	run signoff-checks; \
	run handoff; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

# HELP
.PHONY: help
help: ## this list
	@echo "Targets (variables: BUILD=$(BUILD) PART=$(PART) TILE=$(TILE) THREADS=$(THREADS)):"
	@grep -h -E '^[a-zA-Z0-9_.-]+:.*## ' $(MAKEFILE_LIST) | sed -E 's/^([^:]+):.*## (.*)/  \1\t\2/' | expand -t 24
