# HAND-OFF
# Both levels of both revisions of a release are gathered into $(HANDOFF_DIR)/REVISION/LEVEL with a manifest.
# Release 1.3, the newest, is the recovery layout of the RTL with both ECO patches; HANDOFF_RELEASE=1.1
# gathers ECO 1 on release 1.0's layouts, and HANDOFF_RELEASE=1.0 release 1.0. The layouts in HANDOFF_LAYOUTS
# are brought up to date first, and HANDOFF_LAYOUTS= takes the build folders as they stand.
HANDOFF_RELEASE ?= 1.3
HANDOFF_DIR      = $(BUILD)/handoff/$(HANDOFF_RELEASE)
# The commit, marked dirty where a tracked file differs from it; the run record runs/signoff.csv, which a
# sign-off run with --record writes before the hand-off step, does not count.
HANDOFF_COMMIT  := $(shell git describe --always 2>/dev/null)$(shell git status --porcelain --untracked-files=no -- . ':!runs/signoff.csv' 2>/dev/null | grep -q . && echo -dirty)

ifeq ($(HANDOFF_RELEASE),1.3)
HANDOFF_PART_DIR        = $(REC_PART_DIR)
HANDOFF_TILE_DIR        = $(REC_TILE_DIR)
HANDOFF_SHRUNK_PART_DIR = $(REC_SHRUNK_PART_DIR)
HANDOFF_SHRUNK_TILE_DIR = $(REC_SHRUNK_TILE_DIR)
HANDOFF_PART_LAYOUT     = layout-part-rec
HANDOFF_SHRUNK_LAYOUT   = layout-part-shrink-rec
HANDOFF_TILE_VIEWS      = views-tile-rec
HANDOFF_SHRUNK_VIEWS    = views-tile-shrink-rec
HANDOFF_LAYOUTS        ?= layout-part-rec final-tile-rec layout-part-shrink-rec final-tile-shrink-rec
else ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF_PART_DIR        = $(PART_DIR)
HANDOFF_TILE_DIR        = $(TILE_DIR)
HANDOFF_SHRUNK_PART_DIR = $(SHRUNK_PART_DIR)
HANDOFF_SHRUNK_TILE_DIR = $(SHRUNK_TILE_DIR)
HANDOFF_PART_LAYOUT     = layout-part
HANDOFF_SHRUNK_LAYOUT   = layout-part-shrink
HANDOFF_TILE_VIEWS      = views-tile
HANDOFF_SHRUNK_VIEWS    = views-tile-shrink
HANDOFF_LAYOUTS        ?= layout-part final-tile layout-part-shrink final-tile-shrink
else
HANDOFF_PART_DIR        = $(ECO1_PART_DIR)
HANDOFF_TILE_DIR        = $(ECO1_TILE_DIR)
HANDOFF_SHRUNK_PART_DIR = $(ECO1_SHRUNK_PART_DIR)
HANDOFF_SHRUNK_TILE_DIR = $(ECO1_SHRUNK_TILE_DIR)
HANDOFF_PART_LAYOUT     = layout-part-eco1
HANDOFF_SHRUNK_LAYOUT   = layout-part-shrink-eco1
HANDOFF_TILE_VIEWS      = views-tile-eco1
HANDOFF_SHRUNK_VIEWS    = views-tile-shrink-eco1
HANDOFF_LAYOUTS        ?= layout-part-eco1 final-tile-eco1 layout-part-shrink-eco1 final-tile-shrink-eco1
endif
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
committed_sdc = $(foreach file,$(1).func.sdc $(1).shift.sdc $(1).views.sdc,$(file):constraints/$(file):committed)
standalone_sdc = $(1).sdc:$(HANDOFF_SDC_DIR)/$(2)/$(1)/$(1).sdc:$(HANDOFF_SDC_DIR)/$(2)/$(1)/$(1).sdc.inputs

part_files = \
	$(PART).odb:$(1)/6_final.odb:$(1)/6_final.odb.inputs \
	$(PART).gds:$(1)/6_final.gds:$(1)/6_final.gds.inputs \
	$(PART).v:$(1)/6_final.v:$(1)/6_final.odb.inputs \
	$(PART).lef:$(1)/views/$(PART).lef:$(1)/views/$(PART)_tt.lib.inputs \
	$(foreach corner,$(VIEW_CORNERS),\
	    $(PART)_$(corner).lib:$(1)/views/$(PART)_$(corner).lib:$(1)/views/$(PART)_$(corner).lib.inputs \
	    $(PART)_$(corner).clock:$(1)/views/$(PART)_$(corner).clock:$(1)/views/$(PART)_$(corner).lib.inputs \
	    $(PART)_$(corner).spef:$(1)/6_final.spef:$(1)/6_final.odb.inputs) \
	$(call committed_sdc,$(PART)) \
	$(call standalone_sdc,$(PART),$(2))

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
	$(call committed_sdc,$(TILE)) \
	$(call standalone_sdc,$(TILE),$(2))

# $(call handoff,REVISION,LEVEL,FILES) copies the files into the level's folder and writes its manifest, with
# each file's sum, its source and the record of its stage, which is copied beside it.
handoff_sources = $(sort $(foreach file,$(1),$(filter-out committed,$(wordlist 2,3,$(subst :, ,$(file))))))
handoff = $(call stage,$(HANDOFF_DIR)/$(1)/$(2)/MANIFEST.tsv,\
	    $(call handoff_sources,$(3)) flow/handoff.py,\
	    $(HANDOFF_RELEASE) $(HANDOFF_COMMIT),\
	    python3 flow/handoff.py $(HANDOFF_DIR)/$(1)/$(2) '$(HANDOFF_RELEASE)' '$(HANDOFF_COMMIT)' $(3))

# STANDALONE CONSTRAINTS
# The committed LEVEL.sdc takes its port budgets' reference pin from the sign-off command's at_mean_arrival,
# which chip integration does not have. It is run on the hand-off netlist and parasitics in one session
# per mode and corner, and the hand-off gets LEVEL.sdc with the pins it chose written out. The hand-off's
# own mode files are then read alone in sessions of the same kind and must give the same effective
# constraints.
HANDOFF_SDC_DIR   = $(HANDOFF_DIR)/sdc
HANDOFF_SDC_MODES := func shift views
PART_SDC_LEFS      = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
PART_SDC_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
TILE_SDC_LEFS      = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
TILE_SDC_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# $(call sdc_sessions,LEVEL,SDC FOLDER,NETLIST,SPEF,LEFS,LIBS,OUTPUT FOLDER); LIBS may hold CORNER.
# The three corners of a mode run side by side, one thread each.
sdc_sessions = for mode in $(HANDOFF_SDC_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    session=$(7)/$${mode}_$${corner}; rm -rf $$session; mkdir -p $$session; \
	    PLATFORM_DIR=$(PLATFORM_DIR) THREADS=1 VIEW_CORNER=$$corner SDC_OUT=$$session \
	    SDC_LEVEL=$(1) SDC_FILE=$(strip $(2))/$(1).$$mode.sdc SDC_NETLIST=$(strip $(3)) SDC_SPEF=$(strip $(4)) \
	    SDC_LEFS="$(strip $(5))" \
	    SDC_LIBS="$(strip $(subst CORNER,$$corner,$(6)))" openroad -no_init -no_splash -exit flow/handoff_sdc.tcl \
	      > $$session/session.log 2>&1 & \
	  done; \
	  for corner in $(VIEW_CORNERS); do \
	    wait -n || { echo "$(7)/$${mode}: a session failed, see its session.log"; wait; exit 1; }; \
	  done; \
	done

# $(call standalone,REVISION,LEVEL,NETLIST,SPEF,LEFS,LIBS)
standalone = $(call stage,$(HANDOFF_SDC_DIR)/$(1)/$(2)/$(2).sdc,\
	    $(3) $(4) $(5) $(filter-out %CORNER.lib,$(6)) $(subst CORNER,ss,$(filter %CORNER.lib,$(6))) \
	    $(subst CORNER,tt,$(filter %CORNER.lib,$(6))) $(subst CORNER,ff,$(filter %CORNER.lib,$(6))) \
	    $(foreach mode,$(HANDOFF_SDC_MODES),constraints/$(2).$(mode).sdc) constraints/$(2).sdc \
	    flow/handoff_sdc.tcl flow/handoff_sdc.py,\
	    $(HANDOFF_RELEASE) $(HANDOFF_COMMIT) $(HANDOFF_SDC_MODES),\
	    $(call sdc_sessions,$(2),constraints,$(3),$(4),$(5),$(6),$(HANDOFF_SDC_DIR)/$(1)/$(2)/measured) && \
	    python3 flow/handoff_sdc.py write constraints/$(2).sdc $(HANDOFF_SDC_DIR)/$(1)/$(2)/$(2).sdc \
	      '$(HANDOFF_RELEASE)' '$(HANDOFF_COMMIT)' $(HANDOFF_SDC_DIR)/$(1)/$(2)/measured/*/reference.tsv)

# $(call standalone_check,REVISION,LEVEL,LEFS,LIBS): the hand-off folder's own files, read alone.
standalone_check = $(call stage,$(HANDOFF_SDC_DIR)/$(1)/$(2)/compare.tsv,\
	    $(HANDOFF_DIR)/$(1)/$(2)/MANIFEST.tsv flow/handoff_sdc.tcl flow/handoff_sdc.py,\
	    $(HANDOFF_SDC_MODES),\
	    $(call sdc_sessions,$(2),$(HANDOFF_DIR)/$(1)/$(2),$(HANDOFF_DIR)/$(1)/$(2)/$(2).v,\
	      $(HANDOFF_DIR)/$(1)/$(2)/$(2)_ss.spef,$(3),$(4),$(HANDOFF_SDC_DIR)/$(1)/$(2)/standalone) && \
	    python3 flow/handoff_sdc.py compare $(HANDOFF_SDC_DIR)/$(1)/$(2)/measured \
	      $(HANDOFF_SDC_DIR)/$(1)/$(2)/standalone \
	      $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner))) \
	      | tee $(HANDOFF_SDC_DIR)/$(1)/$(2)/compare.tsv.partial && \
	    mv $(HANDOFF_SDC_DIR)/$(1)/$(2)/compare.tsv.partial $(HANDOFF_SDC_DIR)/$(1)/$(2)/compare.tsv)

.PHONY: handoff handoff-part handoff-tile handoff-part-shrink handoff-tile-shrink
handoff-part: $(filter $(HANDOFF_PART_LAYOUT),$(HANDOFF_LAYOUTS)) ## hand-off folder of the partition
	$(call standalone,base,$(PART),$(HANDOFF_PART_DIR)/6_final.v,$(HANDOFF_PART_DIR)/6_final.spef,$(PART_SDC_LEFS),$(PART_SDC_LIBS))
	$(call handoff,base,$(PART),$(call part_files,$(HANDOFF_PART_DIR),base))
	$(call standalone_check,base,$(PART),$(PART_SDC_LEFS),$(PART_SDC_LIBS))

handoff-tile: $(HANDOFF_TILE_VIEWS) handoff-part ## hand-off folder of the tile
	$(call standalone,base,$(TILE),$(HANDOFF_TILE_DIR)/views/$(TILE).v,$(HANDOFF_TILE_DIR)/views/$(TILE).spef,\
	  $(TILE_SDC_LEFS) $(HANDOFF_PART_DIR)/views/$(PART).lef,$(TILE_SDC_LIBS) $(HANDOFF_PART_DIR)/views/$(PART)_CORNER.lib)
	$(call handoff,base,$(TILE),$(call tile_files,$(HANDOFF_TILE_DIR),base))
	$(call standalone_check,base,$(TILE),$(TILE_SDC_LEFS) $(HANDOFF_DIR)/base/$(PART)/$(PART).lef,\
	  $(TILE_SDC_LIBS) $(HANDOFF_DIR)/base/$(PART)/$(PART)_CORNER.lib)

handoff-part-shrink: $(filter $(HANDOFF_SHRUNK_LAYOUT),$(HANDOFF_LAYOUTS)) ## hand-off folder of the shrunk partition
	$(call standalone,shrunk,$(PART),$(HANDOFF_SHRUNK_PART_DIR)/6_final.v,$(HANDOFF_SHRUNK_PART_DIR)/6_final.spef,\
	  $(PART_SDC_LEFS),$(PART_SDC_LIBS))
	$(call handoff,shrunk,$(PART),$(call part_files,$(HANDOFF_SHRUNK_PART_DIR),shrunk))
	$(call standalone_check,shrunk,$(PART),$(PART_SDC_LEFS),$(PART_SDC_LIBS))

handoff-tile-shrink: $(HANDOFF_SHRUNK_VIEWS) handoff-part-shrink ## hand-off folder of the shrunk tile
	$(call standalone,shrunk,$(TILE),$(HANDOFF_SHRUNK_TILE_DIR)/views/$(TILE).v,$(HANDOFF_SHRUNK_TILE_DIR)/views/$(TILE).spef,\
	  $(TILE_SDC_LEFS) $(HANDOFF_SHRUNK_PART_DIR)/views/$(PART).lef,$(TILE_SDC_LIBS) $(HANDOFF_SHRUNK_PART_DIR)/views/$(PART)_CORNER.lib)
	$(call handoff,shrunk,$(TILE),$(call tile_files,$(HANDOFF_SHRUNK_TILE_DIR),shrunk))
	$(call standalone_check,shrunk,$(TILE),$(TILE_SDC_LEFS) $(HANDOFF_DIR)/shrunk/$(PART)/$(PART).lef,\
	  $(TILE_SDC_LIBS) $(HANDOFF_DIR)/shrunk/$(PART)/$(PART)_CORNER.lib)

handoff: $(HANDOFF_LAYOUTS) handoff-part handoff-tile handoff-part-shrink handoff-tile-shrink ## hand-off folders of both levels and revisions, with manifests

# NORTH PIN MAP
# The map is committed from the routed tiles of both revisions.
NORTH_BASE_DEF   ?= $(TILE_DIR)/6_final.def
NORTH_SHRUNK_DEF ?= $(SHRUNK_TILE_DIR)/6_final.def
NORTH_PIN_MAP    ?= doc/north_pins.rst

.PHONY: north-pin-map
north-pin-map: ## doc/north_pins.rst: the tile's north pins, west to east, in both revisions
	python3 signoff/north_pin_map.py $(NORTH_BASE_DEF) $(NORTH_SHRUNK_DEF) $(NORTH_PIN_MAP)
