# LAYOUT OF THE TILE
# Included by the root Makefile, which gives TILE_DIR, TILE_SDC, the partition's views, THREADS and the stage
# macro. The scripts read their settings from flow/rtr_tile/config.mk themselves.
TILE_LOGS    := $(TILE_DIR)/logs
TILE_SCRIPTS := flow/rtr_tile
TILE_SETUP   := $(TILE_SCRIPTS)/setup.tcl $(TILE_SCRIPTS)/config.mk $(TILE_SDC) tools/hooks/hold_options.tcl \
                $(PART_VIEW_LEF) $(PART_VIEW_SS) $(PART_VIEW_FF)

# $(call tile_stage,LOG,SCRIPT) runs one stage's script in a session of its own.
tile_stage = mkdir -p $(TILE_LOGS) && \
	PLATFORM_DIR=$(PLATFORM_DIR) TILE_BUILD=$(abspath $(TILE_DIR)) TILE_NETLIST=$(abspath $(TILE_DIR))/1_synth.v \
	TILE_SDC=$(CURDIR)/$(TILE_SDC) PART_VIEWS=$(abspath $(PART_VIEW_DIR)) PNR_HOOKS=$(CURDIR)/tools/hooks THREADS=$(THREADS) \
	$(PNR) -log $(TILE_LOGS)/$(1).log $(TILE_SCRIPTS)/$(2).tcl > /dev/null

# The tile is synthesized against the partition's slow view. make decides between that view and the
# partition as a black box when it reads its files, so the view is built first and the synthesis runs in a
# make call of its own, which sees it; make synth-tile alone, with no view yet, takes the black box.
# TILE_PART_VIEWS names the target that makes the views; empty, they are taken as they stand.
TILE_PART_VIEWS ?= views-part
.PHONY: synth-tile-views
synth-tile-views: $(TILE_PART_VIEWS)
	$(MAKE) --no-print-directory synth-tile

.PHONY: floorplan-tile
floorplan-tile: synth-tile-views $(TILE_PART_VIEWS) ## tile floorplan: partitions, master table, keep-out, pins, taps, scan flops, power grid
	$(call stage,$(TILE_DIR)/2_1_floorplan.odb,\
	    $(TILE_DIR)/1_synth.v $(TILE_SETUP) $(TILE_SCRIPTS)/floorplan.tcl \
	    $(if $(RELEASED_TABLE),flow/common/revision.tcl $(RELEASED_TABLE)),\
	    $(PNR_VERSION),\
	    $(call tile_stage,2_1_floorplan,floorplan))
	$(call stage,$(TILE_DIR)/2_floorplan.odb,\
	    $(TILE_DIR)/2_1_floorplan.odb $(TILE_SETUP) $(TILE_SCRIPTS)/pdn.tcl,\
	    $(PNR_VERSION),\
	    $(call tile_stage,2_2_pdn,pdn))

.PHONY: place-tile
place-tile: floorplan-tile ## tile placement, queue-depth copies under their pins, scan chains stitched
	$(call stage,$(TILE_DIR)/3_place.odb,\
	    $(TILE_DIR)/2_floorplan.odb $(TILE_SETUP) $(TILE_SCRIPTS)/place.tcl $(TILE_SCRIPTS)/scan.tcl tools/hooks/tile_place.tcl,\
	    $(PNR_VERSION),\
	    $(call tile_stage,3_place,place))

.PHONY: cts-tile
cts-tile: place-tile ## tile clock tree balanced against the partitions' latency, timing and hold repair
	$(call stage,$(TILE_DIR)/4_cts.odb,\
	    $(TILE_DIR)/3_place.odb $(TILE_SETUP) $(TILE_SCRIPTS)/cts.tcl $(PART_VIEW_DIR)/$(PART)_ss.clock,\
	    $(PNR_VERSION),\
	    $(call tile_stage,4_cts,cts))

.PHONY: grt-tile
grt-tile: cts-tile ## tile global route, repair and the overflow count at the keep-out
	$(call stage,$(TILE_DIR)/5_1_grt.odb,\
	    $(TILE_DIR)/4_cts.odb $(TILE_SETUP) $(TILE_SCRIPTS)/global_route.tcl tools/hooks/tile_route.tcl,\
	    $(PNR_VERSION),\
	    $(call tile_stage,5_1_grt,global_route))

.PHONY: route-tile
route-tile: grt-tile ## tile detailed route
	$(call stage,$(TILE_DIR)/5_route.odb,\
	    $(TILE_DIR)/5_1_grt.odb $(TILE_SETUP) $(TILE_SCRIPTS)/route.tcl tools/hooks/tile_route_finish.tcl,\
	    $(PNR_VERSION) $(TILE_ROUTED_HOLD_MARGIN),\
	    $(call tile_stage,5_route,route))

.PHONY: final-tile
final-tile: route-tile ## tile fill, parasitics, final database, DEF, netlist and GDS
	$(call stage,$(TILE_DIR)/6_final.def,\
	    $(TILE_DIR)/5_route.odb $(TILE_SETUP) $(TILE_SCRIPTS)/final.tcl,\
	    $(PNR_VERSION),\
	    $(call tile_stage,6_final,final))
	$(call stage,$(TILE_DIR)/6_final.gds,\
	    $(TILE_DIR)/6_final.def $(PART_VIEW_DIR)/$(PART).gds $(TILE_SCRIPTS)/stream.py,,\
	    PLATFORM_DIR=$(PLATFORM_DIR) PART_VIEWS=$(PART_VIEW_DIR) LAYOUT_DEF=$(TILE_DIR)/6_final.def \
	    LAYOUT_GDS=$(TILE_DIR)/6_final.gds klayout -zz -r $(TILE_SCRIPTS)/stream.py > $(TILE_LOGS)/6_gds.log 2>&1 && \
	    test -s $(TILE_DIR)/6_final.gds)

# HOLD CELLS BY CAUSE
.PHONY: hold-cells-tile
hold-cells-tile: ## hold cells of the tile's final layout by the class of endpoint that each serves
	mkdir -p $(TILE_DIR)/reports
	export HOLD_LEVEL=$(TILE) HOLD_DB=$(abspath $(TILE_DIR))/6_final.odb HOLD_SPEF=$(abspath $(TILE_DIR))/views/rtr_tile.spef \
	    HOLD_REPORT=$(abspath $(TILE_DIR))/reports/hold_cells.rpt; $(call tile_stage,7_hold_cells,../common/hold_cells)

.PHONY: picture-tile
picture-tile: ## doc/layout_tile.png from the tile's final DEF
	PLATFORM_DIR=$(PLATFORM_DIR) PART_VIEWS=$(PART_VIEW_DIR) PICTURE_DEF=$(TILE_DIR)/6_final.def \
	    PICTURE=doc/layout_tile.png klayout -zz -r $(TILE_SCRIPTS)/picture.py

# EXTRACTION PROBE
.PHONY: extraction-probe-tile
extraction-probe-tile: ## the final tile's worst hold at FF on the flow's parasitics and on sign-off's, and the two extractions net by net
	@test -f $(TILE_SIGNOFF_DIR)/parasitics/FF.spef || { echo "extraction probe: run signoff-tile first"; exit 1; }
	mkdir -p $(TILE_LOGS)
	for spef in flow:$(abspath $(TILE_DIR))/views/rtr_tile.spef sign-off:$(abspath $(TILE_SIGNOFF_DIR))/parasitics/FF.spef; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) PART_VIEWS=$(abspath $(PART_VIEW_DIR)) PROBE_DB=$(abspath $(TILE_DIR))/6_final.odb \
	  FUNC_SDC=$(CURDIR)/constraints/rtr_tile.func.sdc PROBE_LABEL=$${spef%%:*} PROBE_SPEF=$${spef#*:} \
	  $(PNR) -log $(TILE_LOGS)/7_extraction_probe_$${spef%%:*}.log $(TILE_SCRIPTS)/extraction_probe.tcl | grep '^extraction probe' \
	  || exit 1; \
	done
	python3 flow/common/spef_compare.py $(TILE_DIR)/views/rtr_tile.spef $(TILE_SIGNOFF_DIR)/parasitics/FF.spef
