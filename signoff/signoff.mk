# SIGN-OFF RUNS
# The tile's run judges the partition by the report of the partition's own run, so that one goes first.
# Each level is built first through its layout stages, which redo only what changed.

.PHONY: signoff-part signoff-tile
signoff-part: layout-part
	signoff run signoff/rtr_part.toml -j $(THREADS)

signoff-tile: layout-part final-tile
	signoff run signoff/rtr_tile.toml -j $(THREADS)

# OWN CHECKS
OWN_CHECKS      = build/signoff_checks
SHRUNK_PART_DEF ?= build/rtr_part_shrink/6_final.def
SHRUNK_TILE_DEF ?= build/rtr_tile_shrink/6_final.def

# FLOORPLAN AND SCAN TARGETS
# A placed partition may lie 5 points off the utilization target, since the tree and repair buffers come later.
# The final layout gets the 2 points of the partition's sign-off goal.
LEVEL              ?= rtr_part
DEF                ?= build/$(LEVEL)/3_place.def
SETTINGS           ?= flow/$(LEVEL)/config.mk
UTILIZATION_POINTS ?= 5

.PHONY: floorplan-check
floorplan-check:
	LEVEL=$(LEVEL) DEF=$(DEF) SETTINGS=$(SETTINGS) UTILIZATION_POINTS=$(UTILIZATION_POINTS) \
	  openroad -exit -no_init signoff/floorplan.tcl

.PHONY: floorplan-final
floorplan-final:
	@failed=0; for level in rtr_part rtr_tile; do \
	  $(MAKE) --no-print-directory floorplan-check LEVEL=$$level DEF=build/$$level/6_final.def UTILIZATION_POINTS=2 \
	    || failed=1; \
	done; exit $$failed

# FLAT TIMING
# Both levels' final netlists with each partition's parasitics under its instance, one corner a session. The
# layout tool times this in under a minute a session, where the standalone timer takes several.
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(OWN_CHECKS)
	@failed=0; for mode in func shift; do for corner in SS FF; do \
	  MODE=$$mode CORNER=$$corner $(PNR) signoff/flat_timing.tcl \
	    > $(OWN_CHECKS)/flat-$$mode-$$corner.log 2>&1 || failed=1; \
	  grep -E "^(PASS|FAIL|FLAT|insertion|Error)" $(OWN_CHECKS)/flat-$$mode-$$corner.log; \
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
	python3 signoff/slvt_share.py build/rtr_part/6_final.def build/rtr_tile/6_final.def

pin-revisions:
	python3 signoff/pin_revisions.py build/rtr_part/6_final.def $(SHRUNK_PART_DEF) \
	  build/rtr_tile/6_final.def $(SHRUNK_TILE_DEF)

# Every check runs, and the target fails if any of them did.
OWN_CHECK_TARGETS = floorplan-final flat-timing scan-shift four-state slvt-share pin-revisions

.PHONY: signoff-checks
signoff-checks:
	@failed=""; for target in $(OWN_CHECK_TARGETS); do \
	  echo "=== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"
