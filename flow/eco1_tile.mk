# ECO 1 OF THE TILE: MASTER TABLE CLOCK GATES
# Each revision's routed tile of release 1.0 gets the gates of its master table by a scripted stage, on the
# ECO partition of the same revision and timed on the parasitics that sign-off extracted from the start.
# GDS and views then follow as the release's stages make them.
ECO1_TILE_DIR        := $(BUILD)/$(TILE)_eco1
ECO1_SHRUNK_TILE_DIR := $(BUILD)/$(TILE)_shrink_eco1
ECO1_TILE_SCRIPTS    := flow/rtr_tile_eco1
ECO1_TILE_SPEF_DIR        ?= $(BUILD)/signoff/$(TILE)/parasitics
ECO1_SHRUNK_TILE_SPEF_DIR ?= $(SHRUNK_TILE_DIR)/so/parasitics

# The ECO partitions' views. ECO1_TILE_PARTS= takes them as they stand.
ECO1_TILE_PART_VIEWS        ?= $(BUILD)/$(PART)_eco1/views
ECO1_SHRUNK_TILE_PART_VIEWS ?= $(BUILD)/$(PART)_shrink_eco1/views
ECO1_TILE_PARTS             ?= layout-part-eco1
ECO1_SHRUNK_TILE_PARTS      ?= layout-part-shrink-eco1

# The release's tiles are brought up to date first. ECO1_TILE_BASE= or ECO1_SHRUNK_TILE_BASE= take them as they stand.
ECO1_TILE_BASE        ?= final-tile
ECO1_SHRUNK_TILE_BASE ?= final-tile-shrink

# An ICGx3 puts the master table's clock within 2 ps of the BUFx4 that it replaces, at SS and FF, and loads the
# tree's leaf as little as an ICGx4; the DC gates slow that leaf by 20 ps.
ECO1_TILE_GATE_CELL   := ICGx3_ASAP7_75t_L
# Hold slack kept in hand at the repair, in ps, on sign-off's parasitics of the start.
ECO1_TILE_HOLD_MARGIN := 2

ECO1_TILE_SETTINGS = $(PNR_VERSION) $(ECO1_TILE_GATE_CELL) $(ECO1_TILE_HOLD_MARGIN)
ECO1_TILE_INPUTS   = $(TILE_SCRIPTS)/setup.tcl $(TILE_SCRIPTS)/config.mk $(TILE_FUNC_SDC) $(TILE_SDC) \
                     tools/hooks/hold_options.tcl tools/hooks/eco_timing.tcl flow/common/eco.tcl flow/common/report.tcl \
                     flow/common/spef_without.py \
                     $(ECO1_TILE_SCRIPTS)/eco.tcl

# $(call eco1_tile_stage,FOLDER,PARTITION VIEWS,LOG,SCRIPT[,SETTINGS]) runs a tile script on an ECO folder.
eco1_tile_stage = mkdir -p $(1)/logs && \
	PLATFORM_DIR=$(PLATFORM_DIR) TILE_BUILD=$(abspath $(1)) TILE_SDC=$(CURDIR)/$(TILE_SDC) \
	PART_VIEWS=$(abspath $(2)) PNR_HOOKS=$(CURDIR)/tools/hooks THREADS=$(THREADS) FLOW_DIR=$(CURDIR)/flow \
	REPORTS_DIR=$(abspath $(1))/reports $(5) \
	$(PNR) -log $(1)/logs/$(3).log $(4) > /dev/null

# $(call eco1_tile_run,FOLDER,START FOLDER,PARASITICS FOLDER,PARTITION VIEWS,RELEASE PARTITION VIEWS)
eco1_tile_run = $(call stage,$(1)/6_final.def,\
	    $(2)/6_final.odb $(3)/SS.spef $(3)/FF.spef $(4)/$(PART).lef $(4)/$(PART)_ss.lib $(4)/$(PART)_ff.lib \
	    $(5)/$(PART).lef $(ECO1_TILE_INPUTS),\
	    $(ECO1_TILE_SETTINGS),\
	    $(call eco1_tile_stage,$(1),$(4),6_eco,$(ECO1_TILE_SCRIPTS)/eco.tcl,\
	        ECO_START_DB=$(abspath $(2))/6_final.odb ECO_SPEF_DIR=$(abspath $(3)) \
	        ECO_START_PART_LEF=$(abspath $(5))/$(PART).lef ECO_SDC_FILE=$(CURDIR)/$(TILE_FUNC_SDC) \
	        ECO_TIMING_HOOK=$(CURDIR)/tools/hooks/eco_timing.tcl ECO_GATE_CELL=$(ECO1_TILE_GATE_CELL) \
	        ECO_HOLD_MARGIN=$(ECO1_TILE_HOLD_MARGIN)))

# $(call eco1_tile_gds,FOLDER,PARTITION VIEWS)
eco1_tile_gds = $(call stage,$(1)/6_final.gds,\
	    $(1)/6_final.def $(2)/$(PART).gds $(TILE_SCRIPTS)/stream.py,,\
	    PLATFORM_DIR=$(PLATFORM_DIR) PART_VIEWS=$(2) LAYOUT_DEF=$(1)/6_final.def \
	    LAYOUT_GDS=$(1)/6_final.gds klayout -zz -r $(TILE_SCRIPTS)/stream.py > $(1)/logs/6_gds.log 2>&1 && \
	    test -s $(1)/6_final.gds)

# $(call eco1_tile_view,CORNER,FOLDER,PARTITION VIEWS), one corner a session, as for the release
eco1_tile_view = $(call tile_view,$(1),$(2),$(3),$(call eco1_tile_stage,$(2),$(3),7_views_$(1),$(TILE_SCRIPTS)/views.tcl))

# $(call eco1_tile_clocks,FOLDER,PARTITION VIEWS,DATABASE,PARASITICS,TABLE) writes the master table's clock
# pins and the leaf that feeds them at SS and FF into TABLE.tsv, and the gates' enable slacks into TABLE_slack.tsv.
eco1_tile_clocks = rm -f $(5).tsv $(5)_slack.tsv && for corner in ss ff; do \
	  $(call eco1_tile_stage,$(1),$(2),7_sram_clocks_$$corner,$(ECO1_TILE_SCRIPTS)/sram_clocks.tcl,\
	      CLOCK_CORNER=$$corner CLOCK_DB=$(abspath $(3)) CLOCK_SDC=$(CURDIR)/$(TILE_FUNC_SDC) \
	      CLOCK_SPEF=$$(echo $(abspath $(4)) | sed "s/@/$${corner^^}/") CLOCK_TABLE=$(abspath $(5)).tsv \
	      CLOCK_SLACKS=$(abspath $(5))_slack.tsv) || exit 1; \
	done

# BASE REVISION
.PHONY: eco-tile-eco1 final-tile-eco1 views-tile-eco1 signoff-tile-eco1 sram-clocks-tile-eco1
eco-tile-eco1: $(ECO1_TILE_BASE) $(ECO1_TILE_PARTS) ## ECO 1 on the base tile's release database: master table gates, repair, route, fill
	$(call eco1_tile_run,$(ECO1_TILE_DIR),$(TILE_DIR),$(ECO1_TILE_SPEF_DIR),$(ECO1_TILE_PART_VIEWS),$(PART_VIEW_DIR))

final-tile-eco1: eco-tile-eco1 ## base ECO tile through GDS
	$(call eco1_tile_gds,$(ECO1_TILE_DIR),$(ECO1_TILE_PART_VIEWS))

views-tile-eco1: final-tile-eco1 ## abstract and SS, TT and FF timing views of the base ECO tile
	$(call eco1_tile_view,ss,$(ECO1_TILE_DIR),$(ECO1_TILE_PART_VIEWS))
	$(call eco1_tile_view,tt,$(ECO1_TILE_DIR),$(ECO1_TILE_PART_VIEWS))
	$(call eco1_tile_view,ff,$(ECO1_TILE_DIR),$(ECO1_TILE_PART_VIEWS))

signoff-tile-eco1: final-tile-eco1 ## sign-off run of the base ECO tile
	signoff run signoff/rtr_tile_eco1.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(ECO1_TILE_DIR)/so

# The ECO tiles are read on their own sign-off run's extraction once that has run, else on the flow's; @ stands
# for the corner's SS or FF.
eco1_tile_clock_spef = $(if $(wildcard $(1)/so/parasitics/SS.spef),$(1)/so/parasitics/@.spef,$(1)/views/$(TILE).spef)
ECO1_TILE_CLOCK_SPEF        ?= $(call eco1_tile_clock_spef,$(ECO1_TILE_DIR))
ECO1_SHRUNK_TILE_CLOCK_SPEF ?= $(call eco1_tile_clock_spef,$(ECO1_SHRUNK_TILE_DIR))

sram-clocks-tile-eco1: ## master table clock arrival and slew at SS and FF, release and ECO, of the base tile
	$(call eco1_tile_clocks,$(ECO1_TILE_DIR),$(PART_VIEW_DIR),$(TILE_DIR)/6_final.odb,$(ECO1_TILE_SPEF_DIR)/@.spef,\
	    $(ECO1_TILE_DIR)/reports/sram_clocks_release)
	$(call eco1_tile_clocks,$(ECO1_TILE_DIR),$(ECO1_TILE_PART_VIEWS),$(ECO1_TILE_DIR)/6_final.odb,\
	    $(ECO1_TILE_CLOCK_SPEF),$(ECO1_TILE_DIR)/reports/sram_clocks_eco1)

# SHRUNK REVISION
.PHONY: eco-tile-shrink-eco1 final-tile-shrink-eco1 views-tile-shrink-eco1 signoff-tile-shrink-eco1 sram-clocks-tile-shrink-eco1
eco-tile-shrink-eco1: $(ECO1_SHRUNK_TILE_BASE) $(ECO1_SHRUNK_TILE_PARTS) ## ECO 1 on the shrunk tile's release database
	$(call eco1_tile_run,$(ECO1_SHRUNK_TILE_DIR),$(SHRUNK_TILE_DIR),$(ECO1_SHRUNK_TILE_SPEF_DIR),$(ECO1_SHRUNK_TILE_PART_VIEWS),\
	    $(SHRUNK_VIEW_DIR))

final-tile-shrink-eco1: eco-tile-shrink-eco1 ## shrunk ECO tile through GDS
	$(call eco1_tile_gds,$(ECO1_SHRUNK_TILE_DIR),$(ECO1_SHRUNK_TILE_PART_VIEWS))

views-tile-shrink-eco1: final-tile-shrink-eco1 ## abstract and SS, TT and FF timing views of the shrunk ECO tile
	$(call eco1_tile_view,ss,$(ECO1_SHRUNK_TILE_DIR),$(ECO1_SHRUNK_TILE_PART_VIEWS))
	$(call eco1_tile_view,tt,$(ECO1_SHRUNK_TILE_DIR),$(ECO1_SHRUNK_TILE_PART_VIEWS))
	$(call eco1_tile_view,ff,$(ECO1_SHRUNK_TILE_DIR),$(ECO1_SHRUNK_TILE_PART_VIEWS))

signoff-tile-shrink-eco1: final-tile-shrink-eco1 ## sign-off run of the shrunk ECO tile
	signoff run signoff/rtr_tile_shrink_eco1.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(ECO1_SHRUNK_TILE_DIR)/so

sram-clocks-tile-shrink-eco1: ## master table clock arrival and slew at SS and FF, release and ECO, of the shrunk tile
	$(call eco1_tile_clocks,$(ECO1_SHRUNK_TILE_DIR),$(SHRUNK_VIEW_DIR),$(SHRUNK_TILE_DIR)/6_final.odb,\
	    $(ECO1_SHRUNK_TILE_SPEF_DIR)/@.spef,$(ECO1_SHRUNK_TILE_DIR)/reports/sram_clocks_release)
	$(call eco1_tile_clocks,$(ECO1_SHRUNK_TILE_DIR),$(ECO1_SHRUNK_TILE_PART_VIEWS),$(ECO1_SHRUNK_TILE_DIR)/6_final.odb,\
	    $(ECO1_SHRUNK_TILE_CLOCK_SPEF),$(ECO1_SHRUNK_TILE_DIR)/reports/sram_clocks_eco1)

# PICTURES
# The ECO's layout pictures mark each SRAM clock gate with a square and a line to its SRAM: the partition's twenty
# and, in the tile, each partition's twenty and the top's two. They draw the final DEFs as they stand.
ECO1_PICTURE_MARK := (u_ram[^.]*)\.u_(read|write|clock)_gate\.u_icg$$
ECO1_PICTURE_LEFS  = $(ADDITIONAL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
eco1_picture = PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_MARK='$(ECO1_PICTURE_MARK)' PICTURE_MACRO='$(ECO1_PICTURE_MARK)=\1.u_macro' \
	PICTURE_DEF=$(1) PICTURE_LEFS='$(ECO1_PICTURE_LEFS) $(3)' PICTURE_BLOCKS='$(4)' PICTURE=$(2) PICTURE_SIZE='$(5)' \
	klayout -zz -r flow/common/eco_picture.py

.PHONY: picture-eco1
picture-eco1: ## doc/layout_part_eco1.png and doc/layout_tile_eco1.png from the base revision's ECO 1 layouts
	@test -f $(ECO1_PART_DIR)/6_final.def -a -f $(ECO1_TILE_DIR)/6_final.def || { echo "picture-eco1: build final-tile-eco1 first"; exit 1; }
	$(call eco1_picture,$(ECO1_PART_DIR)/6_final.def,doc/layout_part_eco1.png,,,800 700)
	$(call eco1_picture,$(ECO1_TILE_DIR)/6_final.def,doc/layout_tile_eco1.png,$(ECO1_TILE_PART_VIEWS)/$(PART).lef,\
	    $(PART)=$(ECO1_PART_DIR)/6_final.def,1200 330)
