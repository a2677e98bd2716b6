# ECO 1: SRAM CLOCK GATES
# Each revision's routed database of release 1.0 gets its SRAM clock gates by a scripted stage, timed on the
# parasitics that sign-off extracted from that database. The ECO folders then take GDS and views as the
# release's stages make them.
ECO1_PART_DIR        := $(BUILD)/$(PART)_eco1
ECO1_SHRUNK_PART_DIR := $(BUILD)/$(PART)_shrink_eco1
ECO1_SCRIPTS         := flow/rtr_part_eco1
ECO1_BASE_SPEF_DIR   ?= $(BUILD)/signoff/$(PART)/parasitics
ECO1_SHRUNK_SPEF_DIR ?= $(BUILD)/$(PART)_shrink/so/parasitics
ECO1_TIMING_HOOK     := tools/hooks/eco_timing.tcl

# The release's stages are brought up to date first. ECO1_BASE= or ECO1_SHRUNK_BASE= take them as they stand.
ECO1_BASE        ?= final-part
ECO1_SHRUNK_BASE ?= final-part-shrink

# The gate takes the place of the release's BUFx12 on the clock leaf. An ICGx8DC loads the leaf with 5.7 fF of clock
# pin, against the buffer's 1.2, and put the SRAM clocks up to 21 ps late at SS; an ICGx5 loads it with 2.1 fF, and in
# SLVT it keeps the base's SRAM clocks within 7.3 ps of the release's at SS and FF.
ECO1_GATE_CELL := ICGx5_ASAP7_75t_SL

# The gates load the clock tree's upper nets a little more than the buffers did, which took 1.3 ps off the
# partition's worst hold at FF in sign-off (to +4.7 ps at fields4[11], against +5.9 at release 1.0). Flat
# timing reads hold inside the partition up to 6 ps worse than the partition alone, so the ECO's repair keeps
# 7 ps at the ends that it pads.
ECO1_HOLD_MARGIN := 7

# A tree net that carries several banks' gates beside register leaves gets a copy of its buffer, on the same
# input, for the gates alone. On the shrunk revision banks 4 to 7 hang from the 111 um clknet_4_5__f_clk,
# whose pin load their eight gates raise from 4.6 to 17 fF, which put their clocks up to 12.8 ps late at FF;
# the gates of banks 1 to 3 took the register leaves of clknet_4_9__f_clk 13 ps late at SS. On the base a copy
# puts the SRAM clocks 10 to 14.5 ps early at SS, so the base keeps its nets as they are.
ECO1_BASE_CLOCK_CLONES   :=
ECO1_SHRUNK_CLOCK_CLONES := clknet_4_5__f_clk clknet_4_9__f_clk

ECO1_SETTINGS = $(LIBRARY_SETTINGS) $(ROUTE_SETTINGS) $(ECO1_GATE_CELL) $(ECO1_HOLD_MARGIN)
ECO1_INPUTS   = $(PART_SETUP) $(PART_FUNC_SDC) $(PART_SDC) $(ECO1_SCRIPTS)/eco.tcl $(ECO1_TIMING_HOOK) \
                flow/common/eco.tcl flow/common/spef_without.py

# $(call eco1_stage,FOLDER,LOG,SCRIPT[,SETTINGS]) runs a script on an ECO folder, as part_stage does on the base's.
eco1_stage = mkdir -p $(1)/logs && \
	env $(foreach name,$(PART_SETTINGS),$(name)='$($(name))') FLOW_DIR=$(CURDIR)/flow \
	    RESULTS_DIR=$(abspath $(1)) REPORTS_DIR=$(abspath $(1))/reports SDC_FILE=$(CURDIR)/$(PART_SDC) $(4) \
	    $(PNR) -log $(1)/logs/$(2).log $(3) > /dev/null

# $(call eco1_run,FOLDER,START FOLDER,PARASITICS FOLDER,CLOCK LEAVES TO SPLIT)
eco1_run = $(call stage,$(1)/6_final.odb,\
	    $(2)/6_final.odb $(3)/SS.spef $(3)/FF.spef $(ECO1_INPUTS),\
	    $(ECO1_SETTINGS) clones $(4),\
	    $(call eco1_stage,$(1),6_eco,$(ECO1_SCRIPTS)/eco.tcl,\
	        ECO_START_DB=$(abspath $(2))/6_final.odb ECO_SPEF_DIR=$(abspath $(3)) \
	        ECO_SDC_FILE=$(CURDIR)/$(PART_FUNC_SDC) ECO_TIMING_HOOK=$(CURDIR)/$(ECO1_TIMING_HOOK) \
	        ECO_GATE_CELL=$(ECO1_GATE_CELL) HOLD_SLACK_MARGIN=$(ECO1_HOLD_MARGIN) \
	        ECO_CLOCK_CLONE_NETS='$(4)'))

# $(call eco1_gds,FOLDER)
eco1_gds = $(call stage,$(1)/6_final.gds,\
	    $(1)/6_final.def $(PART_SCRIPTS)/merge_gds.py,\
	    $(KLAYOUT_VERSION) $(PART_CELL_GDS),\
	    klayout -zz -rd def=$(1)/6_final.def -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	        -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(PART_MACRO_LEFS)" -rd gds="$(PART_CELL_GDS)" \
	        -rd allow_empty='fake.*' -rd out=$(1)/6_final.gds -r $(PART_SCRIPTS)/merge_gds.py \
	        > $(1)/logs/6_gds.log 2>&1 && \
	    mkdir -p $(1)/views && cp $(1)/6_final.gds $(1)/views/$(PART).gds)

# $(call eco1_view,FOLDER,CORNER), one corner a session
eco1_view = $(call stage,$(1)/views/$(PART)_$(2).lib,\
	    $(1)/6_final.odb $(1)/6_final.spef $(PART_VIEWS_SDC) $(PART_SDC) $(PART_SCRIPTS)/setup.tcl \
	    $(PART_SCRIPTS)/views.tcl,\
	    $(PNR_VERSION) $(ASAP7_USE_VT),\
	    $(call eco1_stage,$(1),7_views_$(2),$(PART_SCRIPTS)/views.tcl,CORNERS=$(2) VIEWS_SDC_FILE=$(CURDIR)/$(PART_VIEWS_SDC)))

# BASE REVISION
.PHONY: eco-part-eco1 gds-part-eco1 views-part-eco1 layout-part-eco1
eco-part-eco1: $(ECO1_BASE) ## ECO 1 on the base partition's release database: SRAM clock gates, repair, route, fill
	$(call eco1_run,$(ECO1_PART_DIR),$(PART_DIR),$(ECO1_BASE_SPEF_DIR),$(ECO1_BASE_CLOCK_CLONES))

gds-part-eco1: eco-part-eco1 ## GDS of the base ECO partition
	$(call eco1_gds,$(ECO1_PART_DIR))

views-part-eco1: eco-part-eco1 ## abstract and SS, TT and FF timing views of the base ECO partition
	$(call eco1_view,$(ECO1_PART_DIR),ss)
	$(call eco1_view,$(ECO1_PART_DIR),tt)
	$(call eco1_view,$(ECO1_PART_DIR),ff)

layout-part-eco1: gds-part-eco1 views-part-eco1 ## base ECO partition through GDS and views

# SHRUNK REVISION
.PHONY: eco-part-shrink-eco1 gds-part-shrink-eco1 views-part-shrink-eco1 layout-part-shrink-eco1
eco-part-shrink-eco1: $(ECO1_SHRUNK_BASE) ## ECO 1 on the shrunk partition's release database, with the base's edits
	$(call eco1_run,$(ECO1_SHRUNK_PART_DIR),$(SHRUNK_PART_DIR),$(ECO1_SHRUNK_SPEF_DIR),$(ECO1_SHRUNK_CLOCK_CLONES))

gds-part-shrink-eco1: eco-part-shrink-eco1 ## GDS of the shrunk ECO partition
	$(call eco1_gds,$(ECO1_SHRUNK_PART_DIR))

views-part-shrink-eco1: eco-part-shrink-eco1 ## abstract and SS, TT and FF timing views of the shrunk ECO partition
	$(call eco1_view,$(ECO1_SHRUNK_PART_DIR),ss)
	$(call eco1_view,$(ECO1_SHRUNK_PART_DIR),tt)
	$(call eco1_view,$(ECO1_SHRUNK_PART_DIR),ff)

layout-part-shrink-eco1: gds-part-shrink-eco1 views-part-shrink-eco1 ## shrunk ECO partition through GDS and views

# SRAM CLOCK ARRIVAL
# Each SRAM clock pin's arrival and slew at SS and FF, on release 1.0's layout and on the ECO's, each read on
# parasitics that sign-off extracted from it, with the register leaves that shared a tree net with an SRAM
# clock driver. The target fails where a pin, or a leaf on a net that the ECO split, moved by more than 10 ps,
# or where a pin's slew is over the register file view's limit.
ECO1_BASE_SIGNOFF_DIR   ?= $(ECO1_PART_DIR)/so
ECO1_SHRUNK_SIGNOFF_DIR ?= $(ECO1_SHRUNK_PART_DIR)/so
ECO1_SRAM_SLEW_LIMIT_PS := 227

# $(call eco1_clock_table,DATABASE,PARASITICS FOLDER,CORNER,TABLE)
eco1_clock_table = $(call eco1_stage,$(dir $(4)),clocks_$(basename $(notdir $(4))),$(ECO1_SCRIPTS)/sram_clocks.tcl,\
	    CORNERS=$(3) CLOCK_DB=$(abspath $(1)) CLOCK_SPEF=$(abspath $(2))/$(if $(filter ss,$(3)),SS,FF).spef CLOCK_SDC=$(CURDIR)/$(PART_FUNC_SDC) \
	    CLOCK_TABLE=$(abspath $(4)) ECO_TIMING_HOOK=$(CURDIR)/$(ECO1_TIMING_HOOK))

# $(call eco1_clocks,ECO FOLDER,START FOLDER,START PARASITICS,ECO PARASITICS,SPLIT NETS)
eco1_clocks = mkdir -p $(1)/clocks && \
	$(call eco1_clock_table,$(2)/6_final.odb,$(3),ss,$(1)/clocks/release_ss.tsv) && \
	$(call eco1_clock_table,$(2)/6_final.odb,$(3),ff,$(1)/clocks/release_ff.tsv) && \
	$(call eco1_clock_table,$(1)/6_final.odb,$(4),ss,$(1)/clocks/eco_ss.tsv) && \
	$(call eco1_clock_table,$(1)/6_final.odb,$(4),ff,$(1)/clocks/eco_ff.tsv) && \
	python3 $(ECO1_SCRIPTS)/sram_clocks.py --before $(1)/clocks/release_ss.tsv $(1)/clocks/release_ff.tsv \
	    --after $(1)/clocks/eco_ss.tsv $(1)/clocks/eco_ff.tsv --slew-limit-ps $(ECO1_SRAM_SLEW_LIMIT_PS) \
	    --split-nets $(5) --out $(1)/clocks/sram_clocks.rst

.PHONY: sram-clocks-part-eco1 sram-clocks-part-shrink-eco1
sram-clocks-part-eco1: ## SRAM clock arrival and slew of the base partition before and after ECO 1, on sign-off's parasitics
	$(call eco1_clocks,$(ECO1_PART_DIR),$(PART_DIR),$(ECO1_BASE_SPEF_DIR),$(ECO1_BASE_SIGNOFF_DIR)/parasitics,$(ECO1_BASE_CLOCK_CLONES))

sram-clocks-part-shrink-eco1: ## the same for the shrunk partition
	$(call eco1_clocks,$(ECO1_SHRUNK_PART_DIR),$(SHRUNK_PART_DIR),$(ECO1_SHRUNK_SPEF_DIR),$(ECO1_SHRUNK_SIGNOFF_DIR)/parasitics,$(ECO1_SHRUNK_CLOCK_CLONES))

# GATE ENABLES
# Worst setup at SS and hold at FF in both modes at the gates' ENA and SE pins, beside the register files'
# own enable pins at release 1.0, each layout on sign-off's parasitics of it.
# $(call eco1_enable_table,DATABASE,PARASITICS FOLDER,CORNER,MODE,TABLE)
eco1_enable_table = $(call eco1_stage,$(dir $(5)),enables_$(basename $(notdir $(5))),$(ECO1_SCRIPTS)/gate_enables.tcl,\
	    CORNERS=$(3) CLOCK_DB=$(abspath $(1)) CLOCK_SPEF=$(abspath $(2))/$(if $(filter ss,$(3)),SS,FF).spef \
	    CLOCK_SDC=$(CURDIR)/$(if $(filter func,$(4)),$(PART_FUNC_SDC),$(PART_SHIFT_SDC)) \
	    CLOCK_TABLE=$(abspath $(5)) ECO_TIMING_HOOK=$(CURDIR)/$(ECO1_TIMING_HOOK))

# $(call eco1_enables,ECO FOLDER,START FOLDER,START PARASITICS,ECO PARASITICS)
eco1_enables = mkdir -p $(1)/enables && \
	$(foreach side,release eco,$(foreach mode,func shift,$(foreach corner,ss ff,\
	    $(call eco1_enable_table,$(if $(filter release,$(side)),$(2),$(1))/6_final.odb,$(if $(filter release,$(side)),$(3),$(4)),$(corner),$(mode),$(1)/enables/$(side)_$(mode)_$(corner).tsv) && ))) \
	python3 $(ECO1_SCRIPTS)/gate_enables.py \
	    --before $(foreach mode,func shift,$(foreach corner,ss ff,$(1)/enables/release_$(mode)_$(corner).tsv)) \
	    --after $(foreach mode,func shift,$(foreach corner,ss ff,$(1)/enables/eco_$(mode)_$(corner).tsv)) \
	    --out $(1)/enables/gate_enables.rst

.PHONY: gate-enables-part-eco1 gate-enables-part-shrink-eco1
gate-enables-part-eco1: ## enable slack at the base partition's SRAM clock gates against release 1.0's enable pins
	$(call eco1_enables,$(ECO1_PART_DIR),$(PART_DIR),$(ECO1_BASE_SPEF_DIR),$(ECO1_BASE_SIGNOFF_DIR)/parasitics)

gate-enables-part-shrink-eco1: ## the same for the shrunk partition
	$(call eco1_enables,$(ECO1_SHRUNK_PART_DIR),$(SHRUNK_PART_DIR),$(ECO1_SHRUNK_SPEF_DIR),$(ECO1_SHRUNK_SIGNOFF_DIR)/parasitics)
