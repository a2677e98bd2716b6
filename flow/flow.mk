# LAYOUT OF THE PARTITION
# Included by the root Makefile, which gives PART_DIR, PART_SDC, PART_VIEWS_SDC, THREADS and the stage macro,
# so that a stage is redone when the content of its inputs or its settings change.
include tools/layout.mk
include flow/rtr_part/config.mk

PART_LOGS    := $(PART_DIR)/logs
PART_SCRIPTS := flow/rtr_part
PART_SETUP   := $(PART_SCRIPTS)/setup.tcl flow/common/report.tcl tools/layout.mk $(PART_TIMING_HOOK) \
                tools/hooks/hold_options.tcl

LIBRARY_SETTINGS   = $(PNR_VERSION) $(ASAP7_USE_VT) $(CORNERS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
                     $(MIN_CLK_ROUTING_LAYER)
FLOORPLAN_SETTINGS = $(CORE_UTILIZATION) $(CORE_ROWS) $(SHRINK_ROWS) $(CORE_MARGIN) $(CORE_GROWTH) $(CORE_SITES) \
                     $(SOUTH_BAND) $(PIN_CHANNEL) $(MIDDLE_CHANNEL) $(BANK_ROW_GAP) $(MACRO_GAP) $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y) \
                     $(TAP_DISTANCE) $(FLOWLET_MACROS) $(ROUTE_MACROS) $(REPLICA_MACROS)
PDN_SETTINGS       = $(PDN_STRAP_WIDTH) $(PDN_STRAP_PITCH)
PLACE_SETTINGS     = $(PLACE_DENSITY) $(PLACE_SEED)
CTS_SETTINGS       = $(CTS_BUF_LIST) $(CTS_ROOT_BUF) $(CTS_MAX_SKEW) $(CTS_MAX_SLEW) $(CTS_CLUSTER_DIAMETER) $(CTS_SRAM_BUF) $(MACRO_GAP) \
                     $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(TNS_END_PERCENT)

# $(call part_stage,LOG,SCRIPT[,SETTINGS]) runs one stage's script in a session of its own, with the settings of
# flow/rtr_part/config.mk in its environment, and then SETTINGS, which may replace some of them.
PART_SETTINGS := $(shell sed -n 's/^\([A-Z0-9_]*\) *=.*/\1/p' flow/rtr_part/config.mk)
part_stage = mkdir -p $(PART_LOGS) && \
	env $(foreach name,$(PART_SETTINGS),$(name)='$($(name))') FLOW_DIR=$(CURDIR)/flow \
	    RESULTS_DIR=$(CURDIR)/$(PART_DIR) REPORTS_DIR=$(CURDIR)/$(PART_DIR)/reports \
	    SYNTH_NETLIST=$(CURDIR)/$(PART_DIR)/1_synth.v SDC_FILE=$(CURDIR)/$(PART_SDC) $(3) \
	    $(PNR) -log $(PART_LOGS)/$(1).log $(PART_SCRIPTS)/$(2).tcl > /dev/null

.PHONY: floorplan-part
floorplan-part: synth-part ## partition floorplan, macros, pins, taps, scan flops and power grid
	$(call stage,$(PART_DIR)/2_1_floorplan.odb,\
	    $(PART_DIR)/1_synth.v $(PART_SDC) $(PART_SETUP) $(PART_SCRIPTS)/floorplan.tcl $(PART_SCRIPTS)/scan.tcl \
	    $(if $(RELEASED_TABLE),flow/common/revision.tcl $(RELEASED_TABLE)),\
	    $(LIBRARY_SETTINGS) $(FLOORPLAN_SETTINGS),\
	    $(call part_stage,2_1_floorplan,floorplan))
	$(call stage,$(PART_DIR)/2_floorplan.odb,\
	    $(PART_DIR)/2_1_floorplan.odb $(PART_SETUP) $(PART_SCRIPTS)/pdn.tcl,\
	    $(LIBRARY_SETTINGS) $(PDN_SETTINGS),\
	    $(call part_stage,2_2_pdn,pdn))

.PHONY: place-part
place-part: floorplan-part ## partition placement with stitched scan chains
	$(call stage,$(PART_DIR)/3_place.odb,\
	    $(PART_DIR)/2_floorplan.odb $(PART_SETUP) $(PART_SCRIPTS)/place.tcl $(PART_SCRIPTS)/scan.tcl,\
	    $(LIBRARY_SETTINGS) $(PLACE_SETTINGS),\
	    $(call part_stage,3_place,place))

.PHONY: cts-part
cts-part: place-part ## partition clock tree, timing and hold repair
	$(call stage,$(PART_DIR)/4_cts.odb,\
	    $(PART_DIR)/3_place.odb $(PART_SETUP) $(PART_SCRIPTS)/cts.tcl $(PART_SCRIPTS)/scan.tcl,\
	    $(LIBRARY_SETTINGS) $(CTS_SETTINGS),\
	    $(call part_stage,4_cts,cts))

ROUTE_SETTINGS     = $(ROUTING_LAYER_ADJUSTMENT) $(DETAILED_ROUTE_ITERATIONS) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) \
                     $(TNS_END_PERCENT)

.PHONY: route-part
route-part: cts-part ## partition global and detailed routing, with repair on extracted wires
	$(call stage,$(PART_DIR)/5_route.odb,\
	    $(PART_DIR)/4_cts.odb $(PART_SETUP) $(PART_SCRIPTS)/route.tcl $(PART_ROUTE_HOOK),\
	    $(LIBRARY_SETTINGS) $(ROUTE_SETTINGS),\
	    $(call part_stage,5_route,route))

.PHONY: final-part
final-part: route-part ## partition fill, checks, parasitics, final database, DEF and netlist
	$(call stage,$(PART_DIR)/6_final.odb,\
	    $(PART_DIR)/5_route.odb $(PART_SETUP) $(PART_SCRIPTS)/final.tcl,\
	    $(LIBRARY_SETTINGS),\
	    $(call part_stage,6_final,final))

# CI GATE
# Synthesis and the layout through placement, then the checks: every constraint matches, every endpoint is
# constrained, every macro is legal and every supply pin is connected.
.PHONY: ci-part
ci-part: place-part ## partition flow through placement, with the gate's checks
	$(call part_stage,3_checks,checks)

# GDS
# The routed DEF takes the cells' layouts from the kit; the SRAM models have none. The top reads a copy
# among the partition's views.
PART_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)

.PHONY: gds-part
gds-part: final-part ## partition GDS from the routed DEF and the cells' layouts
	$(call stage,$(PART_DIR)/6_final.gds,\
	    $(PART_DIR)/6_final.def $(PART_SCRIPTS)/merge_gds.py,\
	    $(KLAYOUT_VERSION) $(PART_CELL_GDS),\
	    klayout -zz -rd def=$(PART_DIR)/6_final.def -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	        -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(PART_MACRO_LEFS)" -rd gds="$(PART_CELL_GDS)" \
	        -rd allow_empty='fake.*' -rd out=$(PART_DIR)/6_final.gds -r $(PART_SCRIPTS)/merge_gds.py \
	        > $(PART_LOGS)/6_gds.log 2>&1 && \
	    mkdir -p $(PART_VIEW_DIR) && cp $(PART_DIR)/6_final.gds $(PART_VIEW_DIR)/$(PART).gds)

# VIEWS
# Each corner's timing view is written in a session of its own, from the constraints without driving cells.
part_view = $(call stage,$(2),\
	    $(PART_DIR)/6_final.odb $(PART_DIR)/6_final.spef $(PART_VIEWS_SDC) $(PART_SDC) $(PART_SCRIPTS)/setup.tcl \
	    $(PART_SCRIPTS)/views.tcl,\
	    $(PNR_VERSION) $(ASAP7_USE_VT),\
	    $(call part_stage,7_views_$(1),views,CORNERS=$(1) VIEWS_SDC_FILE=$(CURDIR)/$(PART_VIEWS_SDC)))

.PHONY: views-part
views-part: final-part ## partition abstract, timing views at SS, TT and FF, netlist and parasitics
	$(call part_view,ss,$(PART_VIEW_SS))
	$(call part_view,tt,$(PART_VIEW_TT))
	$(call part_view,ff,$(PART_VIEW_FF))

# HOLD CELLS BY CAUSE
.PHONY: hold-cells-part
hold-cells-part: ## hold cells of the partition's final layout by the class of endpoint that each serves
	$(call part_stage,7_hold_cells,../common/hold_cells,HOLD_LEVEL=$(PART) HOLD_DB=$(CURDIR)/$(PART_DIR)/6_final.odb \
	    HOLD_SPEF=$(CURDIR)/$(PART_DIR)/6_final.spef HOLD_REPORT=$(CURDIR)/$(PART_DIR)/reports/hold_cells.rpt)

# PICTURE
.PHONY: picture-part
picture-part: final-part ## the layout picture of the documents, from the routed DEF
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_USE_VT='$(ASAP7_USE_VT)' \
	    ADDITIONAL_LEFS='$(ADDITIONAL_LEFS)' PICTURE_DEF=$(PART_DIR)/6_final.def PICTURE_POWER=false PICTURE_WIRES=false PICTURE_HIDDEN_LAYERS= \
	    PICTURE_RESOLUTION=0.25 PICTURE_FILE=doc/layout_part.png openroad -no_splash -exit $(PART_SCRIPTS)/picture.tcl \
	    > $(PART_LOGS)/7_picture.log 2>&1

.PHONY: layout-part
layout-part: gds-part views-part ## partition from synthesis to GDS and views
