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

# The sign-off make includes define the sign-off runs of every configuration and the own checks of each release.
# make signoff signs off the newest release, release 1.3; RELEASE=1.1 or RELEASE=1.0 selects an earlier one,
# whose clean runs are sign-offs 06 and 05. Release 1.2 (sign-off 07) is made at commit 586e549, since release
# 1.3 lays out the same recovery configurations from the RTL with the ECO 2 patch as well. Every step runs even
# after one fails, so that a run shows all that is open, and the target fails at the end. A tile's layout needs
# only its partition's views, so it is built while the partition's sign-off runs. Runs that go side by side
# keep their output in a log, shown once they are done.
RELEASE ?= 1.3
RELEASES := 1.0 1.1 1.3

.PHONY: signoff signoff-release-1.0 signoff-release-1.1 signoff-release-1.3
signoff: ## sign-off of RELEASE (1.3, the newest, by default) from the RTL through hand-off and own checks
	@$(if $(filter $(RELEASE),$(RELEASES)),$(MAKE) --no-print-directory signoff-release-$(RELEASE),echo "no release $(RELEASE): $(RELEASES)"; exit 1)

# Shell functions of the sign-off targets: run a target, or start one in the background and collect it.
signoff_functions = failed=""; \
	run() { $(MAKE) "$$@" || failed="$$failed $$1"; }; \
	background() { $(MAKE) $$1 > $(BUILD)/$$1.log 2>&1; }; \
	collect() { wait $$2 || failed="$$failed $$1"; cat $(BUILD)/$$1.log; }; \
	mkdir -p $(BUILD)
signoff_verdict = if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

# Release 1.0 at both revisions.
signoff-release-1.0:
	@$(signoff_functions); \
	run layout-part; \
	background signoff-part & part_run=$$!; \
	run final-tile; \
	run layout-part-shrink; \
	collect signoff-part $$part_run; \
	background signoff-part-shrink & shrink_run=$$!; \
	run final-tile-shrink; \
	collect signoff-part-shrink $$shrink_run; \
	background signoff-tile-shrink & tile_shrink_run=$$!; \
	run signoff-tile; \
	collect signoff-tile-shrink $$tile_shrink_run; \
	run signoff-checks OWN_CHECK_TARGETS="$(RELEASE_1_0_CHECKS)"; \
	run handoff HANDOFF_RELEASE=1.0; \
	$(signoff_verdict)

# Release 1.0 and ECO 1 at both revisions. Each ECO stage times its repair on the extraction of the release run
# of its start, so it follows that run.
signoff-release-1.1:
	@$(signoff_functions); \
	run layout-part; \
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
	run handoff HANDOFF_RELEASE=1.1; \
	$(signoff_verdict)

# Release 1.3 at both revisions, from the RTL and the ECO 1 and ECO 2 patches. Each tile's run reads its
# partition's run, so it follows that run. The shrunk partition is laid out while the base tile is; each tile's
# sign-off run starts once its layout and its partition's run are done, and the further DRC draws
# (drc-seeds-rec) start, at low priority, as soon as the layouts that they read exist. The own checks other
# than those draws run once the four sign-off runs are done, then hand-off, and the draws are judged last.
# The testbench's copy, which every sign-off run reads, is made first.
signoff-release-1.3:
	@$(signoff_functions); \
	run eco2-tb; \
	run layout-part-rec; \
	background signoff-part-rec & part_run=$$!; \
	background layout-part-shrink-rec & shrink_layout=$$!; \
	run final-tile-rec; \
	run views-tile-rec; \
	collect layout-part-shrink-rec $$shrink_layout; \
	background signoff-part-shrink-rec & shrink_run=$$!; \
	background drc-seeds-part-rec & part_drc=$$!; \
	background drc-seeds-tile-rec & tile_drc=$$!; \
	collect signoff-part-rec $$part_run; \
	background signoff-tile-rec & tile_run=$$!; \
	run final-tile-shrink-rec; \
	run views-tile-shrink-rec; \
	background drc-seeds-tile-shrink-rec & tile_shrink_drc=$$!; \
	collect signoff-part-shrink-rec $$shrink_run; \
	run signoff-tile-shrink-rec; \
	collect signoff-tile-rec $$tile_run; \
	run signoff-checks OWN_CHECK_TARGETS="$(filter-out drc-seeds-rec,$(REC_OWN_CHECK_TARGETS))"; \
	run handoff HANDOFF_RELEASE=1.3; \
	collect drc-seeds-part-rec $$part_drc; \
	collect drc-seeds-tile-rec $$tile_drc; \
	collect drc-seeds-tile-shrink-rec $$tile_shrink_drc; \
	run signoff-checks OWN_CHECK_TARGETS=drc-seeds-rec; \
	$(signoff_verdict)

# HELP
.PHONY: help
help: ## this list
	@echo "Targets (variables: BUILD=$(BUILD) PART=$(PART) TILE=$(TILE) THREADS=$(THREADS)):"
	@grep -h -E '^[a-zA-Z0-9_.-]+:.*## ' $(MAKEFILE_LIST) | sed -E 's/^([^:]+):.*## (.*)/  \1\t\2/' | expand -t 24
