# COMMANDS
SYNTHESIS   := gatesyn
EQUIVALENCE := eqcheck

SYNTHESIS_VERSION   := $(shell gatesyn --version 2>/dev/null | head -n 1)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null | head -n 1)

# SYNTHESIS
# SLVT cells cost this share of area more than their RVT twins.
SYNTH_SLVT_PRICE := 0.04

# $(call synthesis,TOP,OUTPUT,RTL,MACRO LIBS,MACRO LEFS,SDC,BLACK BOXES,RESETS)
synthesis = mkdir -p $(dir $(2))synth && \
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_REPORTS=$(dir $(2))synth \
	SYNTH_RTL="$(3)" SYNTH_LIBS="$(LIBS_SS)" SYNTH_MACRO_LIBS="$(4)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(5)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_SDC=$(6) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) SYNTH_BLACKBOXES="$(7)" SYNTH_RESETS="$(8)" \
	SYNTH_SLVT_PRICE=$(SYNTH_SLVT_PRICE) SYNTH_SLVT_LIMIT=$(SLVT_LIMIT_PCT) THREADS=$(THREADS) \
	$(SYNTHESIS) tools/synth.tcl 2>&1 | tee $(dir $(2))synth/synth.log

SYNTH_SETTINGS = $(SYNTHESIS_VERSION) dont_use $(DONT_USE_CELLS) slvt $(SYNTH_SLVT_PRICE) $(SLVT_LIMIT_PCT)

.PHONY: synth-part
synth-part: $(LIBS_SS) $(PART_MACRO_LIBS) ## synthesize the partition into $(BUILD)/$(PART)/1_synth.v
	$(call stage,$(PART_DIR)/1_synth.v,\
	    $(PART_RTL) $(PART_SDC) $(LIBS_SS) $(PART_MACRO_LIBS) tools/synth.tcl,\
	    $(SYNTH_SETTINGS),\
	    $(call synthesis,$(PART),$(PART_DIR)/1_synth.v,$(PART_RTL),$(PART_MACRO_LIBS),$(PART_MACRO_LEFS),$(PART_SDC),,rst_n))

# The layout's make include names the netlist as a file.
$(PART_DIR)/1_synth.v $(CURDIR)/$(PART_DIR)/1_synth.v: synth-part ;

# The tile reads the partition's slow view once the layout has written it, and else the partition's RTL as a
# black box with its ports alone.
ifneq ($(wildcard $(PART_VIEW_SS)),)
TILE_SYNTH_RTL    := $(TILE_RTL)
TILE_SYNTH_LIBS   := $(TILE_MACRO_LIBS) $(PART_VIEW_SS)
TILE_SYNTH_LEFS   := $(TILE_MACRO_LEFS) $(PART_VIEW_LEF)
TILE_BLACKBOXES   :=
else
TILE_SYNTH_RTL    := $(TILE_RTL) $(filter-out $(RTL_COMMON),$(PART_RTL))
TILE_SYNTH_LIBS   := $(TILE_MACRO_LIBS)
TILE_SYNTH_LEFS   := $(TILE_MACRO_LEFS)
TILE_BLACKBOXES   := $(PART)
endif

.PHONY: synth-tile
synth-tile: $(LIBS_SS) $(TILE_MACRO_LIBS) ## synthesize the tile, with the partition as a hardened block
	$(call stage,$(TILE_DIR)/1_synth.v,\
	    $(TILE_SYNTH_RTL) $(TILE_SDC) $(LIBS_SS) $(TILE_SYNTH_LIBS) tools/synth.tcl,\
	    $(SYNTH_SETTINGS) blackboxes $(TILE_BLACKBOXES),\
	    $(call synthesis,$(TILE),$(TILE_DIR)/1_synth.v,$(TILE_SYNTH_RTL),$(TILE_SYNTH_LIBS),$(TILE_SYNTH_LEFS),$(TILE_SDC),$(TILE_BLACKBOXES),))

$(TILE_DIR)/1_synth.v $(CURDIR)/$(TILE_DIR)/1_synth.v: synth-tile ;

# EQUIVALENCE
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real build
# folder with its inputs one level below. The scan outputs are taken off both designs.
EQCHECK_NETLIST ?= $(PART_DIR)/1_synth.v
EQCHECK_DIR     := $(PART_DIR)/eqcheck
EQCHECK_WALL_S  := 3600

.PHONY: eqcheck-part
eqcheck-part: synth-part ## prove the partition netlist (EQCHECK_NETLIST) equal to its RTL
	$(call stage,$(EQCHECK_DIR)/report.json,\
	    $(EQCHECK_NETLIST) $(PART_RTL) $(LIBS_SS) $(PART_MACRO_LIBS) tools/eqcheck_job.tcl tools/remove_port.tcl,\
	    $(SYNTHESIS_VERSION) $(EQUIVALENCE_VERSION) wall $(EQCHECK_WALL_S),\
	    rm -rf $(EQCHECK_DIR)/inputs $(EQCHECK_DIR)/job.yaml $(EQCHECK_DIR)/report.json $(EQCHECK_DIR)/eqcheck.log && \
	    mkdir -p $(EQCHECK_DIR)/inputs && \
	    $(SYNTHESIS) ref --top $(PART) $(LIBS_SS:%=--lib %) $(PART_MACRO_LIBS:%=--lib %) --remove-port scan_out \
	        --findings $(EQCHECK_DIR)/inputs/reference.found -o $(EQCHECK_DIR)/inputs/reference.v $(PART_RTL) && \
	    tclsh tools/remove_port.tcl $(EQCHECK_NETLIST) $(EQCHECK_DIR)/inputs/netlist.v scan_out && \
	    cp -r $(PART_DIR)/synth/stages $(EQCHECK_DIR)/inputs/stages && \
	    tclsh tools/eqcheck_job.tcl $(EQCHECK_DIR)/job.yaml $(PART) $(EQCHECK_DIR)/inputs/reference.found \
	        $(EQCHECK_WALL_S) $(THREADS) $(realpath $(LIBS_SS) $(PART_MACRO_LIBS)) && \
	    cd $$(realpath $(EQCHECK_DIR)) && $(EQUIVALENCE) --config job.yaml)

# CI proves the netlist of the partition's global placement, in which the scan chains are stitched.
.PHONY: ci-equiv
ci-equiv: ## prove the placed partition netlist equal to its RTL
	$(MAKE) eqcheck-part EQCHECK_NETLIST=$(PART_DIR)/3_place.v
