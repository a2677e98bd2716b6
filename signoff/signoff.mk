# SIGN-OFF RUNS
# The tile's run judges the partition by the report of the partition's own run, so that one goes first.
# Each level is built first through its layout stages, which redo only what changed. SIGNOFF_ARGS=--record
# writes each run's figures to runs/signoff.csv, which the record check then leaves uncompared.
SIGNOFF_ARGS ?=

.PHONY: signoff-part signoff-tile
signoff-part: layout-part
	signoff run signoff/rtr_part.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-tile: layout-part final-tile
	signoff run signoff/rtr_tile.toml -j $(THREADS) $(SIGNOFF_ARGS)

# OWN CHECKS
OWN_CHECKS      = build/signoff_checks
BASE_PART_DEF   ?= build/rtr_part/6_final.def
BASE_TILE_DEF   ?= build/rtr_tile/6_final.def
SHRUNK_PART_DEF ?= build/rtr_part_shrink/6_final.def
SHRUNK_TILE_DEF ?= build/rtr_tile_shrink/6_final.def

# FLOORPLAN AND SCAN TARGETS
# A placed partition may lie 5 points off the utilization target, since the tree and repair buffers come later.
# The final layout gets the 2 points of the partition's sign-off goal. The shrunk revision takes the base's
# settings, a target of 56% and the shrunk partition's abstract, and has no north strip left to keep clear.
LEVEL              ?= rtr_part
DEF                ?= build/$(LEVEL)/3_place.def
SETTINGS           ?= flow/$(LEVEL)/config.mk
UTILIZATION_POINTS ?= 5
REVISION           ?= base
UTILIZATION_TARGET ?= $(if $(filter shrunk,$(REVISION)),56,50)
PART_LEF           ?= $(if $(filter shrunk,$(REVISION)),build/rtr_part_shrink,build/rtr_part)/views/rtr_part.lef

.PHONY: floorplan-check
floorplan-check:
	FLOW_HOME=$(FLOW_HOME) LEVEL=$(LEVEL) DEF=$(DEF) SETTINGS=$(SETTINGS) UTILIZATION_POINTS=$(UTILIZATION_POINTS) \
	  REVISION=$(REVISION) UTILIZATION_TARGET=$(UTILIZATION_TARGET) PART_LEF=$(PART_LEF) \
	  openroad -exit -no_init signoff/floorplan.tcl

.PHONY: floorplan-final
floorplan-final:
	@failed=0; for level in rtr_part rtr_tile; do \
	  $(MAKE) --no-print-directory floorplan-check LEVEL=$$level DEF=build/$$level/6_final.def UTILIZATION_POINTS=2 \
	    || failed=1; \
	done; exit $$failed

.PHONY: floorplan-shrink
floorplan-shrink:
	@failed=0; for level in rtr_part rtr_tile; do \
	  $(MAKE) --no-print-directory floorplan-check LEVEL=$$level DEF=build/$${level}_shrink/6_final.def \
	    REVISION=shrunk UTILIZATION_POINTS=2 || failed=1; \
	done; exit $$failed

# FLAT TIMING
# Both levels' final netlists with each partition's parasitics under its instance, one corner a session. The
# layout tool times this in under a minute a session, where the standalone timer takes several. Each
# revision reads the netlists and parasitics of its own sign-off runs.
PART_SIGNOFF_DIR ?= build/signoff/rtr_part
TILE_SIGNOFF_DIR ?= build/signoff/rtr_tile
FLAT_NAME        ?= flat

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(OWN_CHECKS)
	@failed=0; for mode in func shift; do for corner in SS FF; do \
	  MODE=$$mode CORNER=$$corner PART_SIGNOFF=$(PART_SIGNOFF_DIR) TILE_SIGNOFF=$(TILE_SIGNOFF_DIR) \
	    $(PNR) signoff/flat_timing.tcl > $(OWN_CHECKS)/$(FLAT_NAME)-$$mode-$$corner.log 2>&1 || failed=1; \
	  grep -E "^(PASS|FAIL|FLAT|insertion|Error)" $(OWN_CHECKS)/$(FLAT_NAME)-$$mode-$$corner.log; \
	done; done; exit $$failed

# GATE-LEVEL SIMULATION
.PHONY: scan-shift four-state
scan-shift four-state:
	@failed=0; for level in rtr_part rtr_tile; do \
	  echo "$@ $$level"; tools/netlist_sim.sh $(if $(filter scan-shift,$@),scan,reset) $$level || failed=1; \
	done; exit $$failed

# CELLS AND PINS
.PHONY: slvt-share pin-revisions
slvt-share:
	python3 signoff/slvt_share.py build/rtr_part/6_final.def build/rtr_tile/6_final.def $(SHRUNK_PART_DEF) $(SHRUNK_TILE_DEF)

pin-revisions:
	python3 signoff/pin_revisions.py $(BASE_PART_DEF) $(SHRUNK_PART_DEF) $(BASE_TILE_DEF) $(SHRUNK_TILE_DEF)

# STATIC DROP WITH THE PARTITIONS' LOAD
# Sign-off draws each partition's power into its straps along one row. This check spreads it over the
# crossings of the partition's M5 supply pins with the tile's M6 straps, and adds the partition's own drop.
IR_TILE_DEF     ?= build/rtr_tile/6_final.def
IR_PART_LEF     ?= build/rtr_part/views/rtr_part.lef
IR_TILE_SIGNOFF ?= build/signoff/rtr_tile
IR_PART_SIGNOFF ?= build/signoff/rtr_part
IR_OUT          ?= $(OWN_CHECKS)/ir-partitions

.PHONY: ir-partitions
ir-partitions:
	PLATFORM_DIR=$(PLATFORM_DIR) TILE_DEF=$(IR_TILE_DEF) PART_LEF=$(IR_PART_LEF) TILE_SIGNOFF=$(IR_TILE_SIGNOFF) \
	  PART_SIGNOFF=$(IR_PART_SIGNOFF) IR_OUT=$(IR_OUT) THREADS=$(THREADS) \
	  python3 signoff/ir_partitions.py

# SHRUNK REVISION
# Flat timing, scan shift, four-state reset and the static drop with the partitions' load, on the shrunk
# revision's layouts and sign-off runs.
SHRUNK_PART_SIGNOFF ?= build/rtr_part_shrink/so
SHRUNK_TILE_SIGNOFF ?= build/rtr_tile_shrink/so

.PHONY: flat-timing-shrink scan-shift-shrink four-state-shrink ir-partitions-shrink
flat-timing-shrink:
	@$(MAKE) --no-print-directory flat-timing PART_SIGNOFF_DIR=$(SHRUNK_PART_SIGNOFF) \
	  TILE_SIGNOFF_DIR=$(SHRUNK_TILE_SIGNOFF) FLAT_NAME=flat-shrunk

scan-shift-shrink four-state-shrink:
	@failed=0; for level in rtr_part rtr_tile; do \
	  echo "$@ $$level"; \
	  PART_NETLIST=$(SHRUNK_PART_SIGNOFF)/layout/final.v TILE_NETLIST=$(SHRUNK_TILE_SIGNOFF)/layout/final.v \
	  SIM_OUT=$(OWN_CHECKS)/$@-$$level tools/netlist_sim.sh $(if $(filter scan-shift-shrink,$@),scan,reset) $$level \
	    || failed=1; \
	done; exit $$failed

ir-partitions-shrink:
	@$(MAKE) --no-print-directory ir-partitions IR_TILE_DEF=$(SHRUNK_TILE_DEF) \
	  IR_PART_LEF=build/rtr_part_shrink/views/rtr_part.lef IR_TILE_SIGNOFF=$(SHRUNK_TILE_SIGNOFF) \
	  IR_PART_SIGNOFF=$(SHRUNK_PART_SIGNOFF) IR_OUT=$(OWN_CHECKS)/ir-partitions-shrunk

# Every check runs, and the target fails if any of them did. The tools' make include adds the proof of
# the shrunk revision.
OWN_CHECK_TARGETS += floorplan-final floorplan-shrink flat-timing scan-shift four-state slvt-share pin-revisions ir-partitions \
                     flat-timing-shrink scan-shift-shrink four-state-shrink ir-partitions-shrink
# Release 1.0's own, without the ECO's proofs that the tools' make include adds.
RELEASE_1_0_CHECKS := $(filter-out %-eco1,$(OWN_CHECK_TARGETS))

.PHONY: signoff-checks
# A check that fails while signoff/pending lists its target name is a listed miss. A listed check that passes
# is named at the end as a stale row, to be taken out of signoff/pending; it does not fail the run, since the
# check itself passed.
signoff-checks:
	@failed=""; listed=""; stale=""; for target in $(OWN_CHECK_TARGETS); do \
	  echo "=== $$target"; \
	  row=no; grep -q "^$$target[[:space:]]" signoff/pending && row=yes; \
	  if $(MAKE) --no-print-directory $$target; then \
	    [ $$row = no ] || { echo "=== $$target passes: its row in signoff/pending is stale"; stale="$$stale $$target"; }; \
	  elif [ $$row = yes ]; then \
	    echo "=== $$target: listed in signoff/pending"; listed="$$listed $$target"; \
	  else \
	    failed="$$failed $$target"; \
	  fi; \
	done; \
	[ -z "$$listed" ] || echo "own checks missed, listed in signoff/pending:$$listed"; \
	[ -z "$$stale" ] || echo "own checks passed whose rows in signoff/pending are stale:$$stale"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# ECO 1
# Sign-off runs of the four ECO configurations, and every own check of release 1.0 on the ECO layouts and
# their sign-off runs. Each tile judges its partition by the ECO partition's run of the same revision.
ECO1_PART_SIGNOFF        := $(ECO1_PART_DIR)/so
ECO1_SHRUNK_PART_SIGNOFF := $(ECO1_SHRUNK_PART_DIR)/so
ECO1_TILE_SIGNOFF        := $(ECO1_TILE_DIR)/so
ECO1_SHRUNK_TILE_SIGNOFF := $(ECO1_SHRUNK_TILE_DIR)/so

.PHONY: signoff-part-eco1 signoff-part-shrink-eco1
signoff-part-eco1: layout-part-eco1 synth-part-eco1 ## sign-off run of the base ECO partition
	signoff run signoff/rtr_part_eco1.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(ECO1_PART_SIGNOFF)

signoff-part-shrink-eco1: layout-part-shrink-eco1 synth-part-eco1 ## sign-off run of the shrunk ECO partition
	signoff run signoff/rtr_part_shrink_eco1.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(ECO1_SHRUNK_PART_SIGNOFF)

.PHONY: floorplan-eco1 flat-timing-eco1 scan-shift-eco1 four-state-eco1 slvt-share-eco1 pin-revisions-eco1 ir-partitions-eco1
floorplan-eco1:
	@failed=0; for revision in base shrunk; do for level in rtr_part rtr_tile; do \
	  folder=$(BUILD)/$$level$$([ $$revision = shrunk ] && echo _shrink)_eco1; \
	  $(MAKE) --no-print-directory floorplan-check LEVEL=$$level DEF=$$folder/6_final.def REVISION=$$revision \
	    UTILIZATION_POINTS=2 || failed=1; \
	done; done; exit $$failed

flat-timing-eco1:
	@failed=0; \
	$(MAKE) --no-print-directory flat-timing PART_SIGNOFF_DIR=$(ECO1_PART_SIGNOFF) TILE_SIGNOFF_DIR=$(ECO1_TILE_SIGNOFF) \
	  FLAT_NAME=flat-eco1 || failed=1; \
	$(MAKE) --no-print-directory flat-timing PART_SIGNOFF_DIR=$(ECO1_SHRUNK_PART_SIGNOFF) \
	  TILE_SIGNOFF_DIR=$(ECO1_SHRUNK_TILE_SIGNOFF) FLAT_NAME=flat-shrunk-eco1 || failed=1; \
	exit $$failed

scan-shift-eco1 four-state-eco1:
	@failed=0; for revision in base shrunk; do for level in rtr_part rtr_tile; do \
	  echo "$@ $$revision $$level"; \
	  if [ $$revision = base ]; then part=$(ECO1_PART_SIGNOFF); tile=$(ECO1_TILE_SIGNOFF); \
	  else part=$(ECO1_SHRUNK_PART_SIGNOFF); tile=$(ECO1_SHRUNK_TILE_SIGNOFF); fi; \
	  PART_NETLIST=$$part/layout/final.v TILE_NETLIST=$$tile/layout/final.v SIM_OUT=$(OWN_CHECKS)/$@-$$revision-$$level \
	    tools/netlist_sim.sh $(if $(filter scan-shift-eco1,$@),scan,reset) $$level || failed=1; \
	done; done; exit $$failed

slvt-share-eco1:
	python3 signoff/slvt_share.py $(ECO1_PART_DIR)/6_final.def $(ECO1_TILE_DIR)/6_final.def \
	  $(ECO1_SHRUNK_PART_DIR)/6_final.def $(ECO1_SHRUNK_TILE_DIR)/6_final.def

pin-revisions-eco1:
	python3 signoff/pin_revisions.py $(ECO1_PART_DIR)/6_final.def $(ECO1_SHRUNK_PART_DIR)/6_final.def \
	  $(ECO1_TILE_DIR)/6_final.def $(ECO1_SHRUNK_TILE_DIR)/6_final.def

ir-partitions-eco1:
	@failed=0; \
	$(MAKE) --no-print-directory ir-partitions IR_TILE_DEF=$(ECO1_TILE_DIR)/6_final.def \
	  IR_PART_LEF=$(ECO1_PART_DIR)/views/rtr_part.lef IR_TILE_SIGNOFF=$(ECO1_TILE_SIGNOFF) \
	  IR_PART_SIGNOFF=$(ECO1_PART_SIGNOFF) IR_OUT=$(OWN_CHECKS)/ir-partitions-eco1 || failed=1; \
	$(MAKE) --no-print-directory ir-partitions IR_TILE_DEF=$(ECO1_SHRUNK_TILE_DIR)/6_final.def \
	  IR_PART_LEF=$(ECO1_SHRUNK_PART_DIR)/views/rtr_part.lef IR_TILE_SIGNOFF=$(ECO1_SHRUNK_TILE_SIGNOFF) \
	  IR_PART_SIGNOFF=$(ECO1_SHRUNK_PART_SIGNOFF) IR_OUT=$(OWN_CHECKS)/ir-partitions-shrunk-eco1 || failed=1; \
	exit $$failed

OWN_CHECK_TARGETS += floorplan-eco1 flat-timing-eco1 scan-shift-eco1 four-state-eco1 \
                     slvt-share-eco1 pin-revisions-eco1 ir-partitions-eco1

# RELEASE 1.3
# Every own check of release 1.0 on release 1.3's layouts and sign-off runs, the SRAM clock tables against
# release 1.0's and DRC with two further draws of windows. The final partitions hold fewer cells in release
# 1.0's outlines, so the floorplan check takes the plan's expected utilization of the recovery layouts (47% and
# 52.5%, plan "Recovery") in place of 50% and 56%, within the same 2 points.
REC_PART_SIGNOFF        := $(REC_PART_DIR)/so
REC_SHRUNK_PART_SIGNOFF := $(REC_SHRUNK_PART_DIR)/so
REC_TILE_SIGNOFF        := $(REC_TILE_DIR)/so
REC_SHRUNK_TILE_SIGNOFF := $(REC_SHRUNK_TILE_DIR)/so
REC_UTILIZATION_base    := 47
REC_UTILIZATION_shrunk  := 52.5

.PHONY: floorplan-rec flat-timing-rec scan-shift-rec four-state-rec slvt-share-rec pin-revisions-rec ir-partitions-rec \
        sram-clocks-rec drc-seeds-rec
floorplan-rec:
	@failed=0; for revision in base shrunk; do for level in rtr_part rtr_tile; do \
	  folder=$(BUILD)/$$level$$([ $$revision = shrunk ] && echo _shrink)_rec; \
	  lef=$(BUILD)/rtr_part$$([ $$revision = shrunk ] && echo _shrink)_rec/views/rtr_part.lef; \
	  target=$$([ $$level = rtr_part ] && { [ $$revision = shrunk ] && echo $(REC_UTILIZATION_shrunk) || echo $(REC_UTILIZATION_base); }); \
	  $(MAKE) --no-print-directory floorplan-check LEVEL=$$level DEF=$$folder/6_final.def REVISION=$$revision \
	    UTILIZATION_POINTS=2 PART_LEF=$$lef $${target:+UTILIZATION_TARGET=$$target} || failed=1; \
	done; done; exit $$failed

flat-timing-rec:
	@failed=0; \
	$(MAKE) --no-print-directory flat-timing PART_SIGNOFF_DIR=$(REC_PART_SIGNOFF) TILE_SIGNOFF_DIR=$(REC_TILE_SIGNOFF) \
	  FLAT_NAME=flat-rec || failed=1; \
	$(MAKE) --no-print-directory flat-timing PART_SIGNOFF_DIR=$(REC_SHRUNK_PART_SIGNOFF) \
	  TILE_SIGNOFF_DIR=$(REC_SHRUNK_TILE_SIGNOFF) FLAT_NAME=flat-shrunk-rec || failed=1; \
	exit $$failed

scan-shift-rec four-state-rec:
	@failed=0; for revision in base shrunk; do for level in rtr_part rtr_tile; do \
	  echo "$@ $$revision $$level"; \
	  if [ $$revision = base ]; then part=$(REC_PART_SIGNOFF); tile=$(REC_TILE_SIGNOFF); \
	  else part=$(REC_SHRUNK_PART_SIGNOFF); tile=$(REC_SHRUNK_TILE_SIGNOFF); fi; \
	  PART_NETLIST=$$part/layout/final.v TILE_NETLIST=$$tile/layout/final.v SIM_OUT=$(OWN_CHECKS)/$@-$$revision-$$level \
	    tools/netlist_sim.sh $(if $(filter scan-shift-rec,$@),scan,reset) $$level || failed=1; \
	done; done; exit $$failed

slvt-share-rec:
	python3 signoff/slvt_share.py $(REC_PART_DIR)/6_final.def $(REC_TILE_DIR)/6_final.def \
	  $(REC_SHRUNK_PART_DIR)/6_final.def $(REC_SHRUNK_TILE_DIR)/6_final.def

pin-revisions-rec:
	python3 signoff/pin_revisions.py $(REC_PART_DIR)/6_final.def $(REC_SHRUNK_PART_DIR)/6_final.def \
	  $(REC_TILE_DIR)/6_final.def $(REC_SHRUNK_TILE_DIR)/6_final.def

ir-partitions-rec:
	@failed=0; \
	$(MAKE) --no-print-directory ir-partitions IR_TILE_DEF=$(REC_TILE_DIR)/6_final.def \
	  IR_PART_LEF=$(REC_PART_DIR)/views/rtr_part.lef IR_TILE_SIGNOFF=$(REC_TILE_SIGNOFF) \
	  IR_PART_SIGNOFF=$(REC_PART_SIGNOFF) IR_OUT=$(OWN_CHECKS)/ir-partitions-rec || failed=1; \
	$(MAKE) --no-print-directory ir-partitions IR_TILE_DEF=$(REC_SHRUNK_TILE_DIR)/6_final.def \
	  IR_PART_LEF=$(REC_SHRUNK_PART_DIR)/views/rtr_part.lef IR_TILE_SIGNOFF=$(REC_SHRUNK_TILE_SIGNOFF) \
	  IR_PART_SIGNOFF=$(REC_SHRUNK_PART_SIGNOFF) IR_OUT=$(OWN_CHECKS)/ir-partitions-shrunk-rec || failed=1; \
	exit $$failed

sram-clocks-rec:
	@failed=0; \
	$(MAKE) --no-print-directory sram-clocks-part-rec || failed=1; \
	$(MAKE) --no-print-directory sram-clocks-part-shrink-rec || failed=1; \
	exit $$failed

# The deck runs on windows drawn from the die; each configuration gets two further draws, side by side, at low
# priority, so that they take the cores that the layout and sign-off runs leave. The draws of a configuration
# are a stage of their own: they run again only when the configuration, its limits or a layout file that it
# names changes, and their verdicts are kept beside the runs. drc-seeds-rec passes only where every draw of
# every configuration gave PASS drc; a run that ends without a verdict counts as failed. A tile's draw takes
# REC_DRC_TILE_THREADS threads and a partition's one.
REC_DRC_SEEDS        ?= 2 3
REC_DRC_CONFIGS      ?= $(PART)_rec $(PART)_shrink_rec $(TILE)_rec $(TILE)_shrink_rec
REC_DRC_TILE_THREADS ?= 3
REC_DRC_DIR          := $(OWN_CHECKS)/drc-rec

# $(call rec_drc_inputs,CONFIG): the configuration, its limits and the layout files (DEF, GDS, LEF) that it names.
rec_drc_inputs = signoff/$(1).toml signoff/$(1).limits.toml \
	$(sort $(subst $${ROUTED},6_final,$(shell grep -o '"build/[^"]*\.\(def\|gds\|lef\)"' signoff/$(1).toml | tr -d '"')))

# $(call rec_drc_draws,CONFIG,THREADS): each seed's run of the deck; CONFIG.verdicts gets one line a seed.
rec_drc_draws = $(call stage,$(REC_DRC_DIR)/$(1).verdicts,$(call rec_drc_inputs,$(1)),seeds $(REC_DRC_SEEDS),\
	pids=""; for seed in $(REC_DRC_SEEDS); do \
	  nice -n 10 signoff run signoff/$(1).toml --only drc --seed $$seed -j $(2) --out $(REC_DRC_DIR)/$(1)_s$$seed \
	    > $(REC_DRC_DIR)/$(1)_s$$seed.log 2>&1 & pids="$$pids $$!"; \
	done; wait $$pids; \
	for seed in $(REC_DRC_SEEDS); do \
	  echo "$(1) seed $$seed: $$(grep -E '^(PASS|FAIL|ERROR) +drc' $(REC_DRC_DIR)/$(1)_s$$seed.log || echo 'no drc verdict')"; \
	done > $(REC_DRC_DIR)/$(1).verdicts)

.PHONY: drc-seeds-rec drc-seeds-part-rec drc-seeds-tile-rec drc-seeds-tile-shrink-rec
$(addprefix drc-seeds-,$(PART)_rec $(PART)_shrink_rec $(TILE)_rec $(TILE)_shrink_rec):
	@mkdir -p $(REC_DRC_DIR)
	$(call rec_drc_draws,$(patsubst drc-seeds-%,%,$@),$(if $(findstring $(TILE),$@),$(REC_DRC_TILE_THREADS),1))

# The draws of the partitions, of the base tile and of the shrunk tile, as make signoff starts them while other
# runs go on.
drc-seeds-part-rec:
	@$(MAKE) --no-print-directory -j 2 drc-seeds-$(PART)_rec drc-seeds-$(PART)_shrink_rec
drc-seeds-tile-rec: drc-seeds-$(TILE)_rec
drc-seeds-tile-shrink-rec: drc-seeds-$(TILE)_shrink_rec

drc-seeds-rec:
	@$(MAKE) --no-print-directory -j 4 $(addprefix drc-seeds-,$(REC_DRC_CONFIGS)); \
	failed=0; for config in $(REC_DRC_CONFIGS); do \
	  cat $(REC_DRC_DIR)/$$config.verdicts || failed=1; \
	  for seed in $(REC_DRC_SEEDS); do \
	    grep -qE "^$$config seed $$seed: PASS +drc" $(REC_DRC_DIR)/$$config.verdicts 2>/dev/null || \
	      { echo "drc $$config seed $$seed did not pass"; failed=1; }; \
	  done; \
	done; exit $$failed

# Placed cells, SLVT share and hold cells of the partitions, hold cells of the tiles (signoff/recovery_goals.py).
.PHONY: recovery-goals
recovery-goals:
	python3 signoff/recovery_goals.py part $(REC_PART_DIR)/6_final.def $(REC_SHRUNK_PART_DIR)/6_final.def \
	  tile $(REC_TILE_DIR)/6_final.def $(REC_SHRUNK_TILE_DIR)/6_final.def

REC_OWN_CHECK_TARGETS += recovery-goals floorplan-rec flat-timing-rec scan-shift-rec four-state-rec slvt-share-rec pin-revisions-rec \
                         ir-partitions-rec sram-clocks-rec correlation-rec drc-seeds-rec
