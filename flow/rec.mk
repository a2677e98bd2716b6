# RELEASE 1.3: RECOVERY LAYOUTS
# Both revisions of both levels are laid out again from the RTL with the ECO 1 and ECO 2 patches, by release
# 1.0's stage scripts with a timing hook that reads as sign-off reads (tools/hooks/rec_timing.tcl), and a hold
# margin of 6 ps beyond the uncertainty. Each level's stages run through release 1.0's make rules in a make call
# of its own, with the build folders and the hook named on its command line, into LEVEL_rec/layout. The last
# setup and hold repair of each partition is then timed on the parasitics that the sign-off command extracts
# from that layout, and writes LEVEL_rec/6_final.*, from which GDS and views are made.
REC_PART_DIR        := $(BUILD)/$(PART)_rec
REC_SHRUNK_PART_DIR := $(BUILD)/$(PART)_shrink_rec
REC_TILE_DIR        := $(BUILD)/$(TILE)_rec
REC_SHRUNK_TILE_DIR := $(BUILD)/$(TILE)_shrink_rec
REC_SCRIPTS         := flow/rtr_part_rec

# The outline of release 1.0, whose width the cell area of the patched netlist would otherwise set anew.
REC_CORE_SITES  := 2400
# Hold slack kept beyond the uncertainty at every hold repair of the partition, in ps. Flat timing reads hold
# inside a partition 4 to 6 ps worse than the partition alone.
REC_HOLD_MARGIN := 6

REC_PART_TIMING_HOOK   := tools/hooks/rec_timing.tcl
REC_SHRUNK_TIMING_HOOK := tools/hooks/rec_shrink_timing.tcl
REC_PART_ROUTE_HOOK    := tools/hooks/rec_route.tcl

# RELEASED PINS
# Each level's base revision takes release 1.1's pins, and holds its outline and macro places to release 1.1's,
# from the committed pin-and-outline DEFs in flow/released/ (flow/common/pin_outline_def.py), which are also
# the starts of the configurations' [frozen] tables. Each shrunk revision takes them from its base, as in
# release 1.0. make released-defs writes the DEFs again from release 1.1's final layouts.
REC_RELEASED := flow/released

# $(call rec_released_table,DEF,LEFS,TABLE)
rec_released_table = $(call stage,$(3),\
	    $(1) $(2) flow/common/base_table.tcl flow/common/revision.tcl,\
	    $(PNR_VERSION),\
	    mkdir -p $(dir $(3)) && BASE_DB=$(1) BASE_LEFS='$(2)' BASE_TABLE=$(3) \
	        $(PNR) -log $(basename $(3)).log flow/common/base_table.tcl > /dev/null)

.PHONY: released-defs
released-defs: ## flow/released/*.def from release 1.1's final layouts of both levels and revisions
	python3 flow/common/pin_outline_def.py $(ECO1_PART_DIR)/6_final.def $(REC_RELEASED)/$(PART).def \
	    --source "release 1.1's base partition ($(PART)_eco1)" --macros $(PART_MACROS)
	python3 flow/common/pin_outline_def.py $(ECO1_SHRUNK_PART_DIR)/6_final.def $(REC_RELEASED)/$(PART)_shrink.def \
	    --source "release 1.1's shrunk partition ($(PART)_shrink_eco1)" --macros $(PART_MACROS)
	python3 flow/common/pin_outline_def.py $(BUILD)/$(TILE)_eco1/6_final.def $(REC_RELEASED)/$(TILE).def \
	    --source "release 1.1's base tile ($(TILE)_eco1)" --macros $(PART) $(TILE_MACROS)
	python3 flow/common/pin_outline_def.py $(BUILD)/$(TILE)_shrink_eco1/6_final.def $(REC_RELEASED)/$(TILE)_shrink.def \
	    --source "release 1.1's shrunk tile ($(TILE)_shrink_eco1)" --macros $(PART) $(TILE_MACROS)

# What a recovery make call of the partition is given.
REC_PART_MAKE = $(MAKE) --no-print-directory PART_RTL='$(ECO2_PART_RTL)' PART_DIR=$(REC_PART_DIR)/layout \
	PART_TIMING_HOOK=$(REC_PART_TIMING_HOOK) PART_ROUTE_HOOK=$(REC_PART_ROUTE_HOOK) \
	SHRUNK_TIMING_HOOK=$(REC_SHRUNK_TIMING_HOOK) CORE_SITES=$(REC_CORE_SITES) HOLD_SLACK_MARGIN=$(REC_HOLD_MARGIN)

# BASE PARTITION
.PHONY: released-part-rec route-part-rec
released-part-rec: ## the table of release 1.1's partition pins, outline and macros
	$(call rec_released_table,$(REC_RELEASED)/$(PART).def,$(TECH_LEF) $(CELL_LEFS) $(PART_MACRO_LEFS),$(REC_PART_DIR)/released.tcl)

route-part-rec: eco2-rtl released-part-rec ## release 1.3's base partition from the patched RTL through the flow's routing and final stage
	$(REC_PART_MAKE) RELEASED_TABLE=$(REC_PART_DIR)/released.tcl final-part

# SIGN-OFF'S EXTRACTION OF THE ROUTED LAYOUT
# The configuration's ROUTED names the layout to read. The sign-off command empties its folder, so the stage
# keeps its record beside it. The extraction follows the layout and the locked limits (kit and corners); the
# configuration's other entries do not change it.
# $(call rec_parasitics,CONFIGURATION,LEVEL FOLDER)
rec_parasitics = $(call stage,$(2)/layout/parasitics.sums,\
	    $(2)/layout/6_final.def signoff/$(1).limits.toml,\
	    $(SIGNOFF_VERSION),\
	    signoff run signoff/$(1).toml -D ROUTED=layout/6_final --only parasitics -j $(THREADS) \
	        --out $(2)/layout/so > $(2)/layout/logs/6_signoff_parasitics.log 2>&1 && \
	    sha256sum $(2)/layout/so/parasitics/SS.spef $(2)/layout/so/parasitics/FF.spef > $(2)/layout/parasitics.sums)
SIGNOFF_VERSION := $(shell signoff --version 2>/dev/null | head -n 1)

# The last repair, as flow/rtr_part_rec/repair.tcl describes.
REC_REPAIR_INPUTS = $(PART_SETUP) $(REC_PART_TIMING_HOOK) $(PART_FUNC_SDC) $(PART_SDC) $(REC_SCRIPTS)/repair.tcl \
                    tools/hooks/eco_timing.tcl flow/common/eco.tcl

# $(call rec_stage,FOLDER,LOG,SCRIPT,TIMING HOOK[,SETTINGS]) runs a partition script on a recovery folder.
rec_stage = mkdir -p $(1)/logs && \
	env $(foreach name,$(PART_SETTINGS),$(name)='$($(name))') FLOW_DIR=$(CURDIR)/flow \
	    RESULTS_DIR=$(abspath $(1)) REPORTS_DIR=$(abspath $(1))/reports SDC_FILE=$(CURDIR)/$(PART_SDC) \
	    TIMING_HOOK=$(CURDIR)/$(4) HOLD_SLACK_MARGIN=$(REC_HOLD_MARGIN) $(5) \
	    $(PNR) -log $(1)/logs/$(2).log $(3) > /dev/null

# $(call rec_repair,FOLDER,TIMING HOOK)
rec_repair = $(call stage,$(1)/6_final.odb,\
	    $(1)/layout/6_final.odb $(1)/layout/parasitics.sums $(REC_REPAIR_INPUTS) $(2),\
	    $(LIBRARY_SETTINGS) $(ROUTE_SETTINGS) $(REC_HOLD_MARGIN),\
	    $(call rec_stage,$(1),6_repair,$(REC_SCRIPTS)/repair.tcl,$(2),\
	        REPAIR_START_DB=$(abspath $(1))/layout/6_final.odb REPAIR_SPEF_DIR=$(abspath $(1))/layout/so/parasitics \
	        REPAIR_SDC_FILE=$(CURDIR)/$(PART_FUNC_SDC) REPAIR_TIMING_HOOK=$(CURDIR)/tools/hooks/eco_timing.tcl))

# $(call rec_view,FOLDER,CORNER,TIMING HOOK), one corner a session, from the constraints without driving cells
rec_view = $(call stage,$(1)/views/$(PART)_$(2).lib,\
	    $(1)/6_final.odb $(1)/6_final.spef $(PART_VIEWS_SDC) $(PART_SDC) $(PART_SCRIPTS)/setup.tcl \
	    $(PART_SCRIPTS)/views.tcl $(3),\
	    $(PNR_VERSION) $(ASAP7_USE_VT),\
	    $(call rec_stage,$(1),7_views_$(2),$(PART_SCRIPTS)/views.tcl,$(3),CORNERS=$(2) VIEWS_SDC_FILE=$(CURDIR)/$(PART_VIEWS_SDC)))

.PHONY: parasitics-part-rec repair-part-rec gds-part-rec views-part-rec layout-part-rec
parasitics-part-rec: route-part-rec ## sign-off's extraction of release 1.3's routed base partition
	$(call rec_parasitics,$(PART)_rec,$(REC_PART_DIR))

repair-part-rec: parasitics-part-rec ## release 1.3's base partition: the last repair on sign-off's extraction, fill, final database
	$(call rec_repair,$(REC_PART_DIR),$(REC_PART_TIMING_HOOK))

gds-part-rec: repair-part-rec ## GDS of release 1.3's base partition
	$(call eco1_gds,$(REC_PART_DIR))

views-part-rec: repair-part-rec ## abstract and SS, TT and FF timing views of release 1.3's base partition
	$(call rec_view,$(REC_PART_DIR),ss,$(REC_PART_TIMING_HOOK))
	$(call rec_view,$(REC_PART_DIR),tt,$(REC_PART_TIMING_HOOK))
	$(call rec_view,$(REC_PART_DIR),ff,$(REC_PART_TIMING_HOOK))

layout-part-rec: gds-part-rec views-part-rec ## release 1.3's base partition through GDS and views

# SHRUNK PARTITION
# The shrunk revision's stages take the base's netlist, pins, macros and scan order from the base's routed
# layout, as release 1.0's shrink does, and keep the base's logic gate for gate.
REC_SHRUNK_PART_MAKE = $(REC_PART_MAKE) SHRUNK_PART_DIR=$(REC_SHRUNK_PART_DIR)/layout BASE_PART_DIR=$(REC_PART_DIR)/layout \
	SHRINK_PART_BASE= RELEASED_TABLE=

.PHONY: route-part-shrink-rec parasitics-part-shrink-rec repair-part-shrink-rec gds-part-shrink-rec views-part-shrink-rec \
        layout-part-shrink-rec
route-part-shrink-rec: route-part-rec ## release 1.3's shrunk partition through the flow's routing and final stage
	$(REC_SHRUNK_PART_MAKE) final-part-shrink

parasitics-part-shrink-rec: route-part-shrink-rec ## sign-off's extraction of release 1.3's routed shrunk partition
	$(call rec_parasitics,$(PART)_shrink_rec,$(REC_SHRUNK_PART_DIR))

repair-part-shrink-rec: parasitics-part-shrink-rec ## release 1.3's shrunk partition: the last repair on sign-off's extraction
	$(call rec_repair,$(REC_SHRUNK_PART_DIR),$(REC_SHRUNK_TIMING_HOOK))

gds-part-shrink-rec: repair-part-shrink-rec ## GDS of release 1.3's shrunk partition
	$(call eco1_gds,$(REC_SHRUNK_PART_DIR))

views-part-shrink-rec: repair-part-shrink-rec ## abstract and SS, TT and FF timing views of release 1.3's shrunk partition
	$(call rec_view,$(REC_SHRUNK_PART_DIR),ss,$(REC_SHRUNK_TIMING_HOOK))
	$(call rec_view,$(REC_SHRUNK_PART_DIR),tt,$(REC_SHRUNK_TIMING_HOOK))
	$(call rec_view,$(REC_SHRUNK_PART_DIR),ff,$(REC_SHRUNK_TIMING_HOOK))

layout-part-shrink-rec: gds-part-shrink-rec views-part-shrink-rec ## release 1.3's shrunk partition through GDS and views

# TILES
# Each revision's tile on the recovery partition of that revision, from the patched RTL. Every tile
# placement is that of the revision's one partition.
# The tile's repair on routed wires keeps REC_TILE_ROUTED_HOLD_MARGIN of hold on the flow's extraction. The
# extraction probe found that reading hold at FF 3.4 ps above sign-off on the base tile and 8.5 ps on the
# shrunk tile's inputs, and the last repair, on sign-off's extraction, now takes every such miss. With 4 ps
# here the first base tile held 1,872 hold cells and the last repair found one end to mend.
REC_TILE_ROUTED_HOLD_MARGIN := 0
REC_TILE_MAKE = $(MAKE) --no-print-directory TILE_RTL='$(ECO2_TILE_RTL)' PART_DIR=$(REC_PART_DIR) \
	TILE_DIR=$(REC_TILE_DIR)/layout TILE_PART_VIEWS= TILE_ROUTED_HOLD_MARGIN=$(REC_TILE_ROUTED_HOLD_MARGIN)
REC_SHRUNK_TILE_MAKE = $(REC_TILE_MAKE) SHRUNK_TILE_DIR=$(REC_SHRUNK_TILE_DIR)/layout BASE_TILE_DIR=$(REC_TILE_DIR)/layout \
	SHRUNK_VIEW_DIR=$(REC_SHRUNK_PART_DIR)/views SHRINK_TILE_BASE= SHRINK_TILE_PART_VIEWS= RELEASED_TABLE=

.PHONY: released-tile-rec route-tile-rec route-tile-shrink-rec
released-tile-rec: views-part-rec ## the table of release 1.1's tile pins, outline and macros
	$(call rec_released_table,$(REC_RELEASED)/$(TILE).def,$(TECH_LEF) $(CELL_LEFS) $(TILE_MACRO_LEFS) $(REC_PART_DIR)/views/$(PART).lef,$(REC_TILE_DIR)/released.tcl)

route-tile-rec: eco2-rtl views-part-rec gds-part-rec released-tile-rec ## release 1.3's base tile from the patched RTL through the flow's final stage and GDS
	$(REC_TILE_MAKE) RELEASED_TABLE=$(REC_TILE_DIR)/released.tcl final-tile

route-tile-shrink-rec: eco2-rtl views-part-shrink-rec gds-part-shrink-rec route-tile-rec ## release 1.3's shrunk tile through the flow's final stage and GDS
	$(REC_SHRUNK_TILE_MAKE) final-tile-shrink

# The tile's last repair, as flow/rtr_tile_rec/repair.tcl describes, keeps REC_TILE_HOLD_MARGIN of hold at FF
# on sign-off's extraction.
REC_TILE_HOLD_MARGIN  := 2
REC_TILE_SETUP_MARGIN := 0
REC_TILE_REPAIR_INPUTS = $(TILE_SCRIPTS)/setup.tcl $(TILE_SCRIPTS)/config.mk $(TILE_FUNC_SDC) $(TILE_SDC) \
                         tools/hooks/hold_options.tcl tools/hooks/eco_timing.tcl flow/common/eco.tcl flow/common/report.tcl \
                         flow/common/spef_without.py flow/rtr_tile_rec/repair.tcl tools/hooks/route_mend.tcl \
                         flow/common/pin_crossings.py flow/common/v0_crossings.py
# The kit's cell GDS, whose V0 shapes the repair reads with the Python that has the klayout module.
REC_CELL_GDS          := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
REC_KLAYOUT_PYTHON    ?= $(PYTHON_EXE)

# $(call rec_tile_repair,FOLDER,PARTITION VIEWS)
# The nets whose M1 crosses one of their own pins' horizontal bars in the routed tile
# (flow/common/pin_crossings.py) are listed first, for the repair to route again.
rec_tile_repair = $(call stage,$(1)/6_final.def,\
	    $(1)/layout/6_final.odb $(1)/layout/6_final.def $(1)/layout/parasitics.sums $(2)/$(PART).lef \
	    $(2)/$(PART)_ss.lib $(2)/$(PART)_ff.lib $(REC_TILE_REPAIR_INPUTS),\
	    $(PNR_VERSION) $(REC_TILE_HOLD_MARGIN) $(REC_TILE_SETUP_MARGIN),\
	    mkdir -p $(1)/reports && \
	    { [ -x "$(REC_KLAYOUT_PYTHON)" ] || { echo "no Python with the klayout module (REC_KLAYOUT_PYTHON)"; exit 1; }; } && \
	    python3 flow/common/pin_crossings.py $(1)/layout/6_final.def $(1)/reports/6_0_pin_crossings.txt $(CELL_LEFS) && \
	    $(call eco1_tile_stage,$(1),$(2),6_repair,flow/rtr_tile_rec/repair.tcl,\
	        REPAIR_START_DB=$(abspath $(1))/layout/6_final.odb REPAIR_SPEF_DIR=$(abspath $(1))/layout/so/parasitics \
	        REPAIR_SDC_FILE=$(CURDIR)/$(TILE_FUNC_SDC) REPAIR_TIMING_HOOK=$(CURDIR)/tools/hooks/eco_timing.tcl \
	        REPAIR_HOLD_MARGIN=$(REC_TILE_HOLD_MARGIN) REPAIR_SETUP_MARGIN=$(REC_TILE_SETUP_MARGIN) \
	        REPAIR_CROSSING_NETS=$(abspath $(1))/reports/6_0_pin_crossings.txt REPAIR_CELL_LEFS='$(CELL_LEFS)' \
	        REPAIR_CELL_GDS='$(REC_CELL_GDS)' REPAIR_KLAYOUT_PYTHON=$(REC_KLAYOUT_PYTHON)))

.PHONY: parasitics-tile-rec final-tile-rec views-tile-rec parasitics-tile-shrink-rec final-tile-shrink-rec views-tile-shrink-rec
parasitics-tile-rec: route-tile-rec ## sign-off's extraction of release 1.3's routed base tile
	$(call rec_parasitics,$(TILE)_rec,$(REC_TILE_DIR))

final-tile-rec: parasitics-tile-rec ## release 1.3's base tile: the last repair on sign-off's extraction, final database and GDS
	$(call rec_tile_repair,$(REC_TILE_DIR),$(REC_PART_DIR)/views)
	$(call eco1_tile_gds,$(REC_TILE_DIR),$(REC_PART_DIR)/views)

views-tile-rec: final-tile-rec ## abstract and SS, TT and FF timing views of release 1.3's base tile
	$(call eco1_tile_view,ss,$(REC_TILE_DIR),$(REC_PART_DIR)/views)
	$(call eco1_tile_view,tt,$(REC_TILE_DIR),$(REC_PART_DIR)/views)
	$(call eco1_tile_view,ff,$(REC_TILE_DIR),$(REC_PART_DIR)/views)

parasitics-tile-shrink-rec: route-tile-shrink-rec ## sign-off's extraction of release 1.3's routed shrunk tile
	$(call rec_parasitics,$(TILE)_shrink_rec,$(REC_SHRUNK_TILE_DIR))

final-tile-shrink-rec: parasitics-tile-shrink-rec ## release 1.3's shrunk tile: the last repair on sign-off's extraction, final database and GDS
	$(call rec_tile_repair,$(REC_SHRUNK_TILE_DIR),$(REC_SHRUNK_PART_DIR)/views)
	$(call eco1_tile_gds,$(REC_SHRUNK_TILE_DIR),$(REC_SHRUNK_PART_DIR)/views)

views-tile-shrink-rec: final-tile-shrink-rec ## abstract and SS, TT and FF timing views of release 1.3's shrunk tile
	$(call eco1_tile_view,ss,$(REC_SHRUNK_TILE_DIR),$(REC_SHRUNK_PART_DIR)/views)
	$(call eco1_tile_view,tt,$(REC_SHRUNK_TILE_DIR),$(REC_SHRUNK_PART_DIR)/views)
	$(call eco1_tile_view,ff,$(REC_SHRUNK_TILE_DIR),$(REC_SHRUNK_PART_DIR)/views)

# SRAM CLOCKS
# Each SRAM clock pin's arrival and slew at SS and FF, on sign-off's parasitics, against release 1.0's at the
# same revision (design review row C1), by flow/rtr_part_rec/sram_clocks.py: a pin whose offset from the mean
# register clock arrival moved more than 10 ps from release 1.0's, or whose slew is over the register file
# view's limit, fails the target. Release 1.0's tables are committed in flow/rtr_part_rec/reference/, written
# by make sram-clocks-reference from release 1.0's layouts and sign-off runs.
REC_CLOCK_SCRIPT := $(REC_SCRIPTS)/sram_clocks.tcl
REC_REFERENCE_DIR := $(REC_SCRIPTS)/reference
REC_BASE_SIGNOFF_DIR   ?= $(REC_PART_DIR)/so
REC_SHRUNK_SIGNOFF_DIR ?= $(REC_SHRUNK_PART_DIR)/so

.PHONY: sram-clocks-reference sram-clocks-part-rec sram-clocks-part-shrink-rec
sram-clocks-reference: ## release 1.0's SRAM clock tables at SS and FF into flow/rtr_part_rec/reference/ (needs release 1.0's sign-off runs)
	mkdir -p $(REC_REFERENCE_DIR)
	$(call rec_clock_table,$(PART_DIR)/6_final.odb,$(BUILD)/signoff/$(PART)/parasitics,ss,$(REC_REFERENCE_DIR)/$(PART)_ss.tsv)
	$(call rec_clock_table,$(PART_DIR)/6_final.odb,$(BUILD)/signoff/$(PART)/parasitics,ff,$(REC_REFERENCE_DIR)/$(PART)_ff.tsv)
	$(call rec_clock_table,$(SHRUNK_PART_DIR)/6_final.odb,$(SHRUNK_PART_DIR)/so/parasitics,ss,$(REC_REFERENCE_DIR)/$(PART)_shrink_ss.tsv)
	$(call rec_clock_table,$(SHRUNK_PART_DIR)/6_final.odb,$(SHRUNK_PART_DIR)/so/parasitics,ff,$(REC_REFERENCE_DIR)/$(PART)_shrink_ff.tsv)
	rm -rf $(REC_REFERENCE_DIR)/logs $(REC_REFERENCE_DIR)/reports
	sed -i '1a # Release 1.0 of this revision on its sign-off run'"'"'s parasitics; written by make sram-clocks-reference.' \
	    $(REC_REFERENCE_DIR)/*.tsv

# $(call rec_clock_table,DATABASE,PARASITICS FOLDER,CORNER,TABLE)
rec_clock_table = $(call eco1_stage,$(dir $(4)),clocks_$(basename $(notdir $(4))),$(REC_CLOCK_SCRIPT),\
	    CORNERS=$(3) CLOCK_DB=$(abspath $(1)) CLOCK_SPEF=$(abspath $(2))/$(if $(filter ss,$(3)),SS,FF).spef CLOCK_SDC=$(CURDIR)/$(PART_FUNC_SDC) \
	    CLOCK_TABLE=$(abspath $(4)) ECO_TIMING_HOOK=$(CURDIR)/$(ECO1_TIMING_HOOK))

# $(call rec_clocks,FOLDER,SIGN-OFF FOLDER,REFERENCE NAME)
rec_clocks = mkdir -p $(1)/clocks && \
	$(call rec_clock_table,$(1)/6_final.odb,$(2)/parasitics,ss,$(1)/clocks/rec_ss.tsv) && \
	$(call rec_clock_table,$(1)/6_final.odb,$(2)/parasitics,ff,$(1)/clocks/rec_ff.tsv) && \
	python3 $(REC_SCRIPTS)/sram_clocks.py --before $(REC_REFERENCE_DIR)/$(3)_ss.tsv $(REC_REFERENCE_DIR)/$(3)_ff.tsv \
	    --after $(1)/clocks/rec_ss.tsv $(1)/clocks/rec_ff.tsv --slew-limit-ps $(ECO1_SRAM_SLEW_LIMIT_PS) \
	    --out $(1)/clocks/sram_clocks.tsv

sram-clocks-part-rec: ## SRAM clock arrival and slew of release 1.3's base partition against release 1.0's, on sign-off's parasitics
	$(call rec_clocks,$(REC_PART_DIR),$(REC_BASE_SIGNOFF_DIR),$(PART))

sram-clocks-part-shrink-rec: ## the same for the shrunk partition
	$(call rec_clocks,$(REC_SHRUNK_PART_DIR),$(REC_SHRUNK_SIGNOFF_DIR),$(PART)_shrink)

# SIGN-OFF
# Each tile configuration judges its partition by that partition's own run.
.PHONY: signoff-part-rec signoff-part-shrink-rec signoff-tile-rec signoff-tile-shrink-rec
signoff-part-rec: layout-part-rec eco2-tb ## sign-off run of release 1.3's base partition
	signoff run signoff/$(PART)_rec.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(REC_PART_DIR)/so

signoff-part-shrink-rec: layout-part-shrink-rec eco2-tb ## sign-off run of release 1.3's shrunk partition
	signoff run signoff/$(PART)_shrink_rec.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(REC_SHRUNK_PART_DIR)/so

signoff-tile-rec: final-tile-rec eco2-tb ## sign-off run of release 1.3's base tile
	signoff run signoff/$(TILE)_rec.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(REC_TILE_DIR)/so

signoff-tile-shrink-rec: final-tile-shrink-rec eco2-tb ## sign-off run of release 1.3's shrunk tile
	signoff run signoff/$(TILE)_shrink_rec.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(REC_SHRUNK_TILE_DIR)/so
include tools/rec.mk

# CORRELATION AT THE FINAL STAGE
# Each level's final database timed as the last stage reads it (flow/common/rec_correlation.tcl), mode by mode,
# setup at SS and hold at FF, set against its sign-off run (flow/common/rec_correlation.py). The target fails
# where an endpoint among the 100 worst of either reading reads more than 3 ps better in the flow.
# $(call rec_correlation,LEVEL,FOLDER,FLOW SPEF,PARTITION VIEWS,LABEL)
rec_correlation = rm -rf $(2)/correlation && \
	for mode in func shift; do for corner in ss ff; do \
	  env $(foreach name,$(PART_SETTINGS),$(name)='$($(name))') FLOW_DIR=$(CURDIR)/flow \
	    PLATFORM_DIR=$(PLATFORM_DIR) TILE_BUILD=$(abspath $(2)) PART_VIEWS=$(abspath $(4)) PNR_HOOKS=$(CURDIR)/tools/hooks \
	    THREADS=$(THREADS) CORRELATION_LEVEL=$(1) CORRELATION_CORNER=$$corner \
	    CORRELATION_OUT=$(abspath $(2))/correlation/$${mode}_$$corner CORRELATION_DB=$(abspath $(2))/6_final.odb \
	    CORRELATION_SPEF=$(abspath $(3)) CORRELATION_MERGED=$(abspath $(2))/parasitics \
	    CORRELATION_SDC=$(CURDIR)/constraints/$(1).$$mode.sdc CORRELATION_HOOK=$(CURDIR)/tools/hooks/eco_timing.tcl \
	    $(PNR) -log $(2)/logs/7_correlation_$${mode}_$$corner.log flow/common/rec_correlation.tcl | grep '^correlation' \
	    || exit 1; \
	done; done && \
	python3 flow/common/rec_correlation.py --runs $(2)/correlation --signoff $(2)/so/timing --label $(5) \
	    --out $(2)/correlation/table.tsv

.PHONY: correlation-rec
correlation-rec: ## flow against sign-off at the final stage of release 1.3's four configurations (needs their sign-off runs)
	@failed=0; \
	$(call rec_correlation,$(PART),$(REC_PART_DIR),$(REC_PART_DIR)/6_final.spef,$(REC_PART_DIR)/views,$(PART)_rec) || failed=1; \
	$(call rec_correlation,$(PART),$(REC_SHRUNK_PART_DIR),$(REC_SHRUNK_PART_DIR)/6_final.spef,$(REC_SHRUNK_PART_DIR)/views,$(PART)_shrink_rec) || failed=1; \
	$(call rec_correlation,$(TILE),$(REC_TILE_DIR),$(REC_TILE_DIR)/views/$(TILE).spef,$(REC_PART_DIR)/views,$(TILE)_rec) || failed=1; \
	$(call rec_correlation,$(TILE),$(REC_SHRUNK_TILE_DIR),$(REC_SHRUNK_TILE_DIR)/views/$(TILE).spef,$(REC_SHRUNK_PART_DIR)/views,$(TILE)_shrink_rec) || failed=1; \
	exit $$failed

# CI GATE
# Release 1.3's base partition through placement with the gate's checks, and the placed netlist proved equal to
# the patched RTL.
.PHONY: ci-part-rec ci-equiv-rec
ci-part-rec: eco2-rtl released-part-rec ## release 1.3's partition flow through placement, with the gate's checks
	$(REC_PART_MAKE) RELEASED_TABLE=$(REC_PART_DIR)/released.tcl ci-part

ci-equiv-rec: eco2-rtl ## prove release 1.3's placed partition netlist equal to the patched RTL
	$(REC_PART_MAKE) RELEASED_TABLE=$(REC_PART_DIR)/released.tcl ci-equiv

# AIM CHOICE
# The base partition's placement and clock tree databases timed under release 1.0's aim, -placed and none,
# each set against the final layout's sign-off run (flow/common/stage_correlation.*): the record's method for
# the choice of the flow's timing model. The final stage is the correlation record's own table.
REC_AIM_DIR := $(REC_PART_DIR)/aim
.PHONY: aim-choice-rec
aim-choice-rec: ## the base partition's placement and tree timed under each aim against its sign-off run
	rm -rf $(REC_AIM_DIR) && mkdir -p $(REC_AIM_DIR)/logs
	for stage in place cts; do for aim in flow placed off; do for corner in ss ff; do \
	  env $(foreach name,$(PART_SETTINGS),$(name)='$($(name))') FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(CURDIR)/$(PART_SDC) \
	    TIMING_HOOK=$(CURDIR)/tools/hooks/part_timing.tcl CORRELATION_HOOK=$(CURDIR)/tools/hooks/correlation_aim.tcl \
	    CORRELATION_AIM=$$aim CORRELATION_STAGE=$$stage CORRELATION_CORNER=$$corner \
	    CORRELATION_DB=$(abspath $(REC_PART_DIR))/layout/$$([ $$stage = place ] && echo 3_place || echo 4_cts).odb \
	    CORRELATION_OUT=$(abspath $(REC_AIM_DIR))/$${stage}_$${aim}_$$corner \
	    $(PNR) -log $(REC_AIM_DIR)/logs/$${stage}_$${aim}_$$corner.log flow/common/stage_correlation.tcl | grep '^correlation' \
	    || exit 1; \
	done; done; done
	python3 flow/common/stage_correlation.py --runs $(REC_AIM_DIR) --signoff $(REC_PART_DIR)/so/timing --out $(REC_AIM_DIR)/table.tsv

# PICTURES
# Release 1.3's base partition and tile, with each SRAM clock gate marked, as for ECO 1.
.PHONY: picture-rec
picture-rec: ## doc/layout_part_rec.png and doc/layout_tile_rec.png from release 1.3's base revision
	@test -f $(REC_PART_DIR)/6_final.def -a -f $(REC_TILE_DIR)/6_final.def || { echo "picture-rec: build final-tile-rec first"; exit 1; }
	$(call eco1_picture,$(REC_PART_DIR)/6_final.def,doc/layout_part_rec.png,,,800 700)
	$(call eco1_picture,$(REC_TILE_DIR)/6_final.def,doc/layout_tile_rec.png,$(REC_PART_DIR)/views/$(PART).lef,\
	    $(PART)=$(REC_PART_DIR)/6_final.def,1200 330)
