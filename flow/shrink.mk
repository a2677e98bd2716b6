# SHRUNK REVISION
# The partition gives up SHRINK_ROWS rows along its north edge and the tile the same height. Both levels
# start from the base's synthesized netlists and run the base's stage scripts in build folders of their
# own. Only the floorplan and the placement add a step. The floorplan runs the base's on the lower outline,
# then takes every pin and macro place from the base's final layout, with the north pins lowered with the
# edge. The placement joins the scan chains again in the base's order.
SHRUNK_PART_DIR  := $(BUILD)/$(PART)_shrink
SHRUNK_TILE_DIR  := $(BUILD)/$(TILE)_shrink
SHRUNK_PART_LOGS := $(SHRUNK_PART_DIR)/logs
SHRUNK_TILE_LOGS := $(SHRUNK_TILE_DIR)/logs
SHRUNK_VIEW_DIR  := $(SHRUNK_PART_DIR)/views

# The base's stages are brought up to date first. BASE_PART_DIR and BASE_TILE_DIR may name another
# build of the base, and SHRINK_PART_BASE= or SHRINK_TILE_BASE= then take it as it stands.
BASE_PART_DIR    ?= $(PART_DIR)
BASE_TILE_DIR    ?= $(TILE_DIR)
SHRINK_PART_BASE ?= final-part
SHRINK_TILE_BASE ?= final-tile

SHRUNK_PART_SETUP = $(PART_SETUP) flow/common/revision.tcl $(SHRUNK_PART_DIR)/base.tcl $(SHRUNK_TIMING_HOOK)

# Repair keeps the base's logic, which the frozen netlist asks for, and only sizes, buffers and clones.
SHRUNK_TIMING_HOOK ?= tools/hooks/shrink_timing.tcl
SHRUNK_TILE_SETUP = $(TILE_SCRIPTS)/setup.tcl $(TILE_SCRIPTS)/config.mk $(TILE_SDC) tools/hooks/hold_options.tcl \
                     $(SHRUNK_VIEW_DIR)/$(PART).lef $(SHRUNK_VIEW_DIR)/$(PART)_ss.lib $(SHRUNK_VIEW_DIR)/$(PART)_ff.lib

# $(call shrunk_part_stage,LOG,SCRIPT[,SETTINGS]) runs a partition script as flow/flow.mk does, in the
# shrunk folder and on the base's netlist.
shrunk_part_stage = mkdir -p $(SHRUNK_PART_LOGS) && \
	env $(foreach name,$(PART_SETTINGS),$(name)='$($(name))') FLOW_DIR=$(CURDIR)/flow \
	    RESULTS_DIR=$(abspath $(SHRUNK_PART_DIR)) REPORTS_DIR=$(abspath $(SHRUNK_PART_DIR))/reports \
	    SYNTH_NETLIST=$(abspath $(BASE_PART_DIR))/1_synth.v SDC_FILE=$(CURDIR)/$(PART_SDC) \
	    BASE_TABLE=$(abspath $(SHRUNK_PART_DIR))/base.tcl TIMING_HOOK=$(CURDIR)/$(SHRUNK_TIMING_HOOK) $(3) \
	    $(PNR) -log $(SHRUNK_PART_LOGS)/$(1).log $(2) > /dev/null

# $(call shrunk_tile_stage,LOG,SCRIPT) runs a tile script as flow/tile.mk does, on the shrunk partition.
shrunk_tile_stage = mkdir -p $(SHRUNK_TILE_LOGS) && \
	PLATFORM_DIR=$(PLATFORM_DIR) TILE_BUILD=$(abspath $(SHRUNK_TILE_DIR)) \
	TILE_NETLIST=$(abspath $(BASE_TILE_DIR))/1_synth.v TILE_SDC=$(CURDIR)/$(TILE_SDC) \
	PART_VIEWS=$(abspath $(SHRUNK_VIEW_DIR)) PNR_HOOKS=$(CURDIR)/tools/hooks THREADS=$(THREADS) \
	BASE_TABLE=$(abspath $(SHRUNK_TILE_DIR))/base.tcl FLOW_DIR=$(CURDIR)/flow \
	$(PNR) -log $(SHRUNK_TILE_LOGS)/$(1).log $(2) > /dev/null

# $(call base_table,BASE DATABASE,TABLE,LOG)
base_table = mkdir -p $(dir $(3)) && BASE_DB=$(1) BASE_TABLE=$(2) $(PNR) -log $(3) flow/common/base_table.tcl > /dev/null

# PARTITION
.PHONY: base-part-shrink base-tile-shrink floorplan-part-shrink place-part-shrink cts-part-shrink route-part-shrink final-part-shrink \
        gds-part-shrink views-part-shrink layout-part-shrink
base-part-shrink: $(SHRINK_PART_BASE)
base-tile-shrink: $(SHRINK_TILE_BASE)

floorplan-part-shrink: base-part-shrink ## shrunk partition floorplan on the base's netlist, pins and macros
	$(call stage,$(SHRUNK_PART_DIR)/base.tcl,\
	    $(BASE_PART_DIR)/6_final.odb flow/common/base_table.tcl flow/common/revision.tcl,\
	    $(PNR_VERSION),\
	    $(call base_table,$(BASE_PART_DIR)/6_final.odb,$(SHRUNK_PART_DIR)/base.tcl,$(SHRUNK_PART_LOGS)/2_0_base.log))
	$(call stage,$(SHRUNK_PART_DIR)/2_1_floorplan.odb,\
	    $(BASE_PART_DIR)/1_synth.v $(PART_SDC) $(SHRUNK_PART_SETUP) $(PART_SCRIPTS)/floorplan.tcl $(PART_SCRIPTS)/scan.tcl \
	    flow/rtr_part_shrink/floorplan.tcl,\
	    $(LIBRARY_SETTINGS) $(FLOORPLAN_SETTINGS),\
	    $(call shrunk_part_stage,2_1_floorplan,flow/rtr_part_shrink/floorplan.tcl))
	$(call stage,$(SHRUNK_PART_DIR)/2_floorplan.odb,\
	    $(SHRUNK_PART_DIR)/2_1_floorplan.odb $(SHRUNK_PART_SETUP) $(PART_SCRIPTS)/pdn.tcl,\
	    $(LIBRARY_SETTINGS) $(PDN_SETTINGS),\
	    $(call shrunk_part_stage,2_2_pdn,$(PART_SCRIPTS)/pdn.tcl))

place-part-shrink: floorplan-part-shrink ## shrunk partition placement
	$(call stage,$(SHRUNK_PART_DIR)/3_place.odb,\
	    $(SHRUNK_PART_DIR)/2_floorplan.odb $(SHRUNK_PART_SETUP) $(PART_SCRIPTS)/place.tcl $(PART_SCRIPTS)/scan.tcl \
	    flow/rtr_part_shrink/place.tcl,\
	    $(LIBRARY_SETTINGS) $(PLACE_SETTINGS),\
	    $(call shrunk_part_stage,3_place,flow/rtr_part_shrink/place.tcl))

cts-part-shrink: place-part-shrink ## shrunk partition clock tree
	$(call stage,$(SHRUNK_PART_DIR)/4_cts.odb,\
	    $(SHRUNK_PART_DIR)/3_place.odb $(SHRUNK_PART_SETUP) $(PART_SCRIPTS)/cts.tcl $(PART_SCRIPTS)/scan.tcl,\
	    $(LIBRARY_SETTINGS) $(CTS_SETTINGS),\
	    $(call shrunk_part_stage,4_cts,$(PART_SCRIPTS)/cts.tcl))

route-part-shrink: cts-part-shrink ## shrunk partition routing
	$(call stage,$(SHRUNK_PART_DIR)/5_route.odb,\
	    $(SHRUNK_PART_DIR)/4_cts.odb $(SHRUNK_PART_SETUP) $(PART_SCRIPTS)/route.tcl $(PART_ROUTE_HOOK),\
	    $(LIBRARY_SETTINGS) $(ROUTE_SETTINGS),\
	    $(call shrunk_part_stage,5_route,$(PART_SCRIPTS)/route.tcl))

final-part-shrink: route-part-shrink ## shrunk partition fill, checks, parasitics, final database, DEF and netlist
	$(call stage,$(SHRUNK_PART_DIR)/6_final.odb,\
	    $(SHRUNK_PART_DIR)/5_route.odb $(SHRUNK_PART_SETUP) $(PART_SCRIPTS)/final.tcl,\
	    $(LIBRARY_SETTINGS),\
	    $(call shrunk_part_stage,6_final,$(PART_SCRIPTS)/final.tcl))

gds-part-shrink: final-part-shrink ## shrunk partition GDS
	$(call stage,$(SHRUNK_PART_DIR)/6_final.gds,\
	    $(SHRUNK_PART_DIR)/6_final.def $(PART_SCRIPTS)/merge_gds.py,\
	    $(KLAYOUT_VERSION) $(PART_CELL_GDS),\
	    klayout -zz -rd def=$(SHRUNK_PART_DIR)/6_final.def -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	        -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(PART_MACRO_LEFS)" -rd gds="$(PART_CELL_GDS)" \
	        -rd allow_empty='fake.*' -rd out=$(SHRUNK_PART_DIR)/6_final.gds -r $(PART_SCRIPTS)/merge_gds.py \
	        > $(SHRUNK_PART_LOGS)/6_gds.log 2>&1 && \
	    mkdir -p $(SHRUNK_VIEW_DIR) && cp $(SHRUNK_PART_DIR)/6_final.gds $(SHRUNK_VIEW_DIR)/$(PART).gds)

# One corner a session, as for the base.
shrunk_part_view = $(call stage,$(SHRUNK_VIEW_DIR)/$(PART)_$(1).lib,\
	    $(SHRUNK_PART_DIR)/6_final.odb $(SHRUNK_PART_DIR)/6_final.spef $(PART_VIEWS_SDC) $(PART_SDC) \
	    $(PART_SCRIPTS)/setup.tcl $(PART_SCRIPTS)/views.tcl,\
	    $(PNR_VERSION) $(ASAP7_USE_VT),\
	    $(call shrunk_part_stage,7_views_$(1),$(PART_SCRIPTS)/views.tcl,CORNERS=$(1) VIEWS_SDC_FILE=$(CURDIR)/$(PART_VIEWS_SDC)))

views-part-shrink: final-part-shrink ## shrunk partition abstract, timing views at SS, TT and FF, netlist and parasitics
	$(call shrunk_part_view,ss)
	$(call shrunk_part_view,tt)
	$(call shrunk_part_view,ff)

layout-part-shrink: gds-part-shrink views-part-shrink ## shrunk partition through GDS and views

# TILE
# SHRINK_TILE_PART_VIEWS names the target that makes the shrunk partition's views; empty, they are taken as
# they stand.
SHRINK_TILE_PART_VIEWS ?= views-part-shrink
.PHONY: floorplan-tile-shrink place-tile-shrink cts-tile-shrink grt-tile-shrink route-tile-shrink final-tile-shrink
floorplan-tile-shrink: base-tile-shrink $(SHRINK_TILE_PART_VIEWS) ## shrunk tile floorplan on the base's netlist and the shrunk partition
	$(call stage,$(SHRUNK_TILE_DIR)/base.tcl,\
	    $(BASE_TILE_DIR)/6_final.odb flow/common/base_table.tcl flow/common/revision.tcl,\
	    $(PNR_VERSION),\
	    $(call base_table,$(BASE_TILE_DIR)/6_final.odb,$(SHRUNK_TILE_DIR)/base.tcl,$(SHRUNK_TILE_LOGS)/2_0_base.log))
	$(call stage,$(SHRUNK_TILE_DIR)/2_1_floorplan.odb,\
	    $(BASE_TILE_DIR)/1_synth.v $(SHRUNK_TILE_SETUP) $(TILE_SCRIPTS)/floorplan.tcl flow/rtr_tile_shrink/floorplan.tcl \
	    flow/common/revision.tcl $(SHRUNK_TILE_DIR)/base.tcl,\
	    $(PNR_VERSION),\
	    $(call shrunk_tile_stage,2_1_floorplan,flow/rtr_tile_shrink/floorplan.tcl))
	$(call stage,$(SHRUNK_TILE_DIR)/2_floorplan.odb,\
	    $(SHRUNK_TILE_DIR)/2_1_floorplan.odb $(SHRUNK_TILE_SETUP) $(TILE_SCRIPTS)/pdn.tcl,\
	    $(PNR_VERSION),\
	    $(call shrunk_tile_stage,2_2_pdn,$(TILE_SCRIPTS)/pdn.tcl))

place-tile-shrink: floorplan-tile-shrink ## shrunk tile placement
	$(call stage,$(SHRUNK_TILE_DIR)/3_place.odb,\
	    $(SHRUNK_TILE_DIR)/2_floorplan.odb $(SHRUNK_TILE_SETUP) $(TILE_SCRIPTS)/place.tcl $(TILE_SCRIPTS)/scan.tcl \
	    tools/hooks/tile_place.tcl flow/rtr_tile_shrink/place.tcl flow/common/revision.tcl $(SHRUNK_TILE_DIR)/base.tcl,\
	    $(PNR_VERSION),\
	    $(call shrunk_tile_stage,3_place,flow/rtr_tile_shrink/place.tcl))

cts-tile-shrink: place-tile-shrink ## shrunk tile clock tree
	$(call stage,$(SHRUNK_TILE_DIR)/4_cts.odb,\
	    $(SHRUNK_TILE_DIR)/3_place.odb $(SHRUNK_TILE_SETUP) $(TILE_SCRIPTS)/cts.tcl \
	    $(wildcard $(SHRUNK_VIEW_DIR)/$(PART)_ss.clock),\
	    $(PNR_VERSION),\
	    $(call shrunk_tile_stage,4_cts,$(TILE_SCRIPTS)/cts.tcl))

grt-tile-shrink: cts-tile-shrink ## shrunk tile global route
	$(call stage,$(SHRUNK_TILE_DIR)/5_1_grt.odb,\
	    $(SHRUNK_TILE_DIR)/4_cts.odb $(SHRUNK_TILE_SETUP) $(TILE_SCRIPTS)/global_route.tcl tools/hooks/tile_route.tcl,\
	    $(PNR_VERSION),\
	    $(call shrunk_tile_stage,5_1_grt,$(TILE_SCRIPTS)/global_route.tcl))

route-tile-shrink: grt-tile-shrink ## shrunk tile detailed route
	$(call stage,$(SHRUNK_TILE_DIR)/5_route.odb,\
	    $(SHRUNK_TILE_DIR)/5_1_grt.odb $(SHRUNK_TILE_SETUP) $(TILE_SCRIPTS)/route.tcl tools/hooks/tile_route_finish.tcl,\
	    $(PNR_VERSION) $(TILE_ROUTED_HOLD_MARGIN),\
	    $(call shrunk_tile_stage,5_route,$(TILE_SCRIPTS)/route.tcl))

final-tile-shrink: route-tile-shrink ## shrunk tile fill, parasitics, final database, DEF, netlist and GDS
	$(call stage,$(SHRUNK_TILE_DIR)/6_final.def,\
	    $(SHRUNK_TILE_DIR)/5_route.odb $(SHRUNK_TILE_SETUP) $(TILE_SCRIPTS)/final.tcl,\
	    $(PNR_VERSION),\
	    $(call shrunk_tile_stage,6_final,$(TILE_SCRIPTS)/final.tcl))
	$(call stage,$(SHRUNK_TILE_DIR)/6_final.gds,\
	    $(SHRUNK_TILE_DIR)/6_final.def $(SHRUNK_VIEW_DIR)/$(PART).gds $(TILE_SCRIPTS)/stream.py,,\
	    PLATFORM_DIR=$(PLATFORM_DIR) PART_VIEWS=$(SHRUNK_VIEW_DIR) LAYOUT_DEF=$(SHRUNK_TILE_DIR)/6_final.def \
	    LAYOUT_GDS=$(SHRUNK_TILE_DIR)/6_final.gds klayout -zz -r $(TILE_SCRIPTS)/stream.py > $(SHRUNK_TILE_LOGS)/6_gds.log 2>&1 && \
	    test -s $(SHRUNK_TILE_DIR)/6_final.gds)

# SIGN-OFF
# The shrunk tile judges the partition by the shrunk partition's run, which its configuration reads there.
.PHONY: signoff-part-shrink signoff-tile-shrink
signoff-part-shrink: layout-part-shrink ## sign-off run of the shrunk partition
	signoff run signoff/rtr_part_shrink.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(SHRUNK_PART_DIR)/so

signoff-tile-shrink: layout-part-shrink final-tile-shrink ## sign-off run of the shrunk tile
	signoff run signoff/rtr_tile_shrink.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(SHRUNK_TILE_DIR)/so

# EQUIVALENCE
include tools/shrink.mk
