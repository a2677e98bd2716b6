# HAND-OFF
# Both levels of both revisions are gathered into $(HANDOFF_DIR)/REVISION/LEVEL with a manifest. The layouts
# in HANDOFF_LAYOUTS are brought up to date first, and HANDOFF_LAYOUTS= takes the build folders as they stand.
HANDOFF_DIR      = $(BUILD)/handoff
HANDOFF_LAYOUTS ?= layout-part final-tile layout-part-shrink final-tile-shrink
HANDOFF_COMMIT  := $(shell git describe --always --dirty 2>/dev/null)
VIEW_CORNERS    := ss tt ff
TILE_VIEWS_SDC  := constraints/$(TILE).views.sdc

# TILE VIEWS
# One corner a session, from the constraints without driving cells, with the partition's view of the same
# corner. The abstract is written in the TT session.
# $(call tile_view,CORNER,TILE FOLDER,PARTITION VIEWS,STAGE COMMAND)
tile_view = $(call stage,$(2)/views/$(TILE)_$(1).lib,\
	    $(2)/6_final.odb $(2)/views/$(TILE).spef $(TILE_VIEWS_SDC) $(TILE_SDC) $(3)/$(PART)_$(1).lib \
	    $(TILE_SCRIPTS)/views.tcl,\
	    $(PNR_VERSION),\
	    export VIEW_CORNER=$(1) VIEWS_SDC_FILE=$(CURDIR)/$(TILE_VIEWS_SDC) && $(4))

.PHONY: views-tile views-tile-shrink
views-tile: $(filter final-tile,$(HANDOFF_LAYOUTS)) ## tile abstract and timing views at SS, TT and FF
	$(call tile_view,ss,$(TILE_DIR),$(PART_VIEW_DIR),$(call tile_stage,7_views_ss,views))
	$(call tile_view,tt,$(TILE_DIR),$(PART_VIEW_DIR),$(call tile_stage,7_views_tt,views))
	$(call tile_view,ff,$(TILE_DIR),$(PART_VIEW_DIR),$(call tile_stage,7_views_ff,views))

views-tile-shrink: $(filter final-tile-shrink,$(HANDOFF_LAYOUTS)) ## shrunk tile abstract and timing views at SS, TT and FF
	$(call tile_view,ss,$(SHRUNK_TILE_DIR),$(SHRUNK_VIEW_DIR),$(call shrunk_tile_stage,7_views_ss,$(TILE_SCRIPTS)/views.tcl))
	$(call tile_view,tt,$(SHRUNK_TILE_DIR),$(SHRUNK_VIEW_DIR),$(call shrunk_tile_stage,7_views_tt,$(TILE_SCRIPTS)/views.tcl))
	$(call tile_view,ff,$(SHRUNK_TILE_DIR),$(SHRUNK_VIEW_DIR),$(call shrunk_tile_stage,7_views_ff,$(TILE_SCRIPTS)/views.tcl))

# FILES OF A LEVEL
# Each entry is NAME:SOURCE:RECORD, where RECORD is the record of the stage that wrote SOURCE. The kit has one
# set of extraction rules, so the SPEF of every corner is the one extraction of the final stage.
committed_sdc = $(foreach file,$(1).func.sdc $(1).shift.sdc $(1).sdc $(1).views.sdc,$(file):constraints/$(file):committed)

part_files = \
	$(PART).odb:$(1)/6_final.odb:$(1)/6_final.odb.inputs \
	$(PART).gds:$(1)/6_final.gds:$(1)/6_final.gds.inputs \
	$(PART).v:$(1)/6_final.v:$(1)/6_final.odb.inputs \
	$(PART).lef:$(1)/views/$(PART).lef:$(1)/views/$(PART)_tt.lib.inputs \
	$(foreach corner,$(VIEW_CORNERS),\
	    $(PART)_$(corner).lib:$(1)/views/$(PART)_$(corner).lib:$(1)/views/$(PART)_$(corner).lib.inputs \
	    $(PART)_$(corner).clock:$(1)/views/$(PART)_$(corner).clock:$(1)/views/$(PART)_$(corner).lib.inputs \
	    $(PART)_$(corner).spef:$(1)/6_final.spef:$(1)/6_final.odb.inputs) \
	$(call committed_sdc,$(PART))

tile_files = \
	$(TILE).odb:$(1)/6_final.odb:$(1)/6_final.def.inputs \
	$(TILE).gds:$(1)/6_final.gds:$(1)/6_final.gds.inputs \
	$(TILE).v:$(1)/views/$(TILE).v:$(1)/6_final.def.inputs \
	$(TILE).lef:$(1)/views/$(TILE).lef:$(1)/views/$(TILE)_tt.lib.inputs \
	$(foreach corner,$(VIEW_CORNERS),\
	    $(TILE)_$(corner).lib:$(1)/views/$(TILE)_$(corner).lib:$(1)/views/$(TILE)_$(corner).lib.inputs \
	    $(TILE)_$(corner).clock:$(1)/views/$(TILE)_$(corner).clock:$(1)/views/$(TILE)_$(corner).lib.inputs \
	    $(TILE)_$(corner).spef:$(1)/views/$(TILE).spef:$(1)/6_final.def.inputs) \
	$(TILE).layout.sdc:$(1)/views/$(TILE).sdc:$(1)/6_final.def.inputs \
	$(call committed_sdc,$(TILE))

# $(call handoff,REVISION,LEVEL,FILES) copies the files into the level's folder and writes its manifest, with
# each file's sum, its source and the record of its stage, which is copied beside it.
handoff_sources = $(sort $(foreach file,$(1),$(filter-out committed,$(wordlist 2,3,$(subst :, ,$(file))))))
handoff = $(call stage,$(HANDOFF_DIR)/$(1)/$(2)/MANIFEST.tsv,\
	    $(call handoff_sources,$(3)) flow/handoff.py,\
	    $(HANDOFF_COMMIT),\
	    python3 flow/handoff.py $(HANDOFF_DIR)/$(1)/$(2) '$(HANDOFF_COMMIT)' $(3))

.PHONY: handoff handoff-part handoff-tile handoff-part-shrink handoff-tile-shrink
handoff-part: $(filter layout-part,$(HANDOFF_LAYOUTS)) ## hand-off folder of the partition
	$(call handoff,base,$(PART),$(call part_files,$(PART_DIR)))

handoff-tile: views-tile ## hand-off folder of the tile
	$(call handoff,base,$(TILE),$(call tile_files,$(TILE_DIR)))

handoff-part-shrink: $(filter layout-part-shrink,$(HANDOFF_LAYOUTS)) ## hand-off folder of the shrunk partition
	$(call handoff,shrunk,$(PART),$(call part_files,$(SHRUNK_PART_DIR)))

handoff-tile-shrink: views-tile-shrink ## hand-off folder of the shrunk tile
	$(call handoff,shrunk,$(TILE),$(call tile_files,$(SHRUNK_TILE_DIR)))

handoff: $(HANDOFF_LAYOUTS) handoff-part handoff-tile handoff-part-shrink handoff-tile-shrink ## hand-off folders of both levels and revisions, with manifests

# NORTH PIN MAP
# The map is committed from the routed tiles of both revisions.
NORTH_BASE_DEF   ?= $(TILE_DIR)/6_final.def
NORTH_SHRUNK_DEF ?= $(SHRUNK_TILE_DIR)/6_final.def
NORTH_PIN_MAP    ?= doc/north_pins.rst

.PHONY: north-pin-map
north-pin-map: ## doc/north_pins.rst: the tile's north pins, west to east, in both revisions
	python3 signoff/north_pin_map.py $(NORTH_BASE_DEF) $(NORTH_SHRUNK_DEF) $(NORTH_PIN_MAP)
