# ECO 1: ENABLE DUTY, SYNTHESIS AND EQUIVALENCE
# Included by flow/eco1_rtl.mk, which names the patched RTL.

# ENABLE DUTY
# Poppy runs the locked testbench's workload with a counter bound to each SRAM model's enable and clock pins.
# eco1-duty measures release 1.0's RTL. On the patched copy, eco1-duty-patched shows each gated clock pin with
# an edge only in the cycles in which its enable is high.
ECO1_DUTY_DIR := $(BUILD)/eco1/duty
ECO1_DUTY_SIM  = poppy sim --top rtr_tile_tb --seed 1 --threads $(THREADS) +test=workload +period_ns=1
RELEASE_RTL   := $(RTL_COMMON) $(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/tile/*.sv))

# $(call eco1_duty,FOLDER,RTL AND MODELS)
eco1_duty = mkdir -p $(1) && \
	printf '%s\n' +incdir+tb +incdir+tests/cases $(2) $(sort $(wildcard models/*.v)) \
	    model/rtr_model_pkg.sv tb/rtr_tile_tb.sv eco/duty_monitor.sv > $(1)/files.f && \
	status=0 && { $(ECO1_DUTY_SIM) -f $(1)/files.f > $(1)/workload.log 2>&1 || status=$$?; } && \
	python3 eco/duty_table.py $(1)/workload.log > $(1)/duty.txt && cat $(1)/duty.txt && \
	{ [ $$status -eq 0 ] || { echo "the simulator exited with $$status"; exit 1; }; }

.PHONY: eco1-duty eco1-duty-patched
eco1-duty: ## enable duty of every SRAM port on the workload run of release 1.0's RTL
	$(call eco1_duty,$(ECO1_DUTY_DIR)/release,$(RELEASE_RTL))

eco1-duty-patched: eco1-rtl ## the same on the patched RTL, with the clock edges that reach each SRAM pin
	$(call eco1_duty,$(ECO1_DUTY_DIR)/patched,$(ECO1_ALL_RTL) $(ECO1_SIM_MODELS))

# TESTBENCH ON THE PATCHED RTL
# Poppy runs the locked testbench on the patched copy in seconds, beside sign-off's bench check.
ECO1_BENCH_DIR   := $(BUILD)/eco1/bench
ECO1_BENCH_TESTS ?= workload forward replica ecc collide backpressure route notify tbase wrap reset candidates

.PHONY: eco1-bench
eco1-bench: eco1-rtl ## the testbench's runs on the patched RTL (ECO1_BENCH_TESTS) in the simulator
	mkdir -p $(ECO1_BENCH_DIR)
	printf '%s\n' +incdir+tb +incdir+tests/cases $(ECO1_ALL_RTL) $(sort $(wildcard models/*.v)) $(ECO1_SIM_MODELS) \
	    model/rtr_model_pkg.sv tb/rtr_tile_tb.sv > $(ECO1_BENCH_DIR)/files.f
	@status=0; \
	for test in $(ECO1_BENCH_TESTS); do \
	  log=$(ECO1_BENCH_DIR)/$$test.log; \
	  poppy sim -f $(ECO1_BENCH_DIR)/files.f --top rtr_tile_tb --seed 1 --threads $(THREADS) +test=$$test +period_ns=1 \
	      > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "$$test: PASS"; \
	  else \
	    echo "$$test: FAIL ($$log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# SRAM CLOCK CHECKS
# The same runs with eco/sram_clock_check.sv bound to every SRAM, as the extra bench of the ECO partition. Its
# totals print after BENCH PASS, so a run passes on the exit code, a BENCH PASS and no BENCH FAIL.
ECO1_CLOCK_CHECK_DIR   := $(BUILD)/eco1/clock_check
ECO1_CLOCK_CHECK_TESTS ?= workload reset

.PHONY: eco1-clock-check
eco1-clock-check: eco1-rtl ## the SRAM clock checks on the patched RTL (ECO1_CLOCK_CHECK_TESTS) in the simulator
	mkdir -p $(ECO1_CLOCK_CHECK_DIR)
	printf '%s\n' +incdir+tb +incdir+tests/cases $(ECO1_ALL_RTL) $(sort $(wildcard models/*.v)) $(ECO1_SIM_MODELS) \
	    model/rtr_model_pkg.sv tb/rtr_tile_tb.sv eco/sram_clock_check.sv > $(ECO1_CLOCK_CHECK_DIR)/files.f
	@status=0; \
	for test in $(ECO1_CLOCK_CHECK_TESTS); do \
	  log=$(ECO1_CLOCK_CHECK_DIR)/$$test.log; \
	  poppy sim -f $(ECO1_CLOCK_CHECK_DIR)/files.f --top rtr_tile_tb --seed 1 --threads $(THREADS) +test=$$test +period_ns=1 \
	      > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "$$test: PASS ($$(grep '^SRAM clock checks' $$log))"; \
	  else \
	    echo "$$test: FAIL ($$log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# LOCKSTEP WITH RELEASE 1.0
# Poppy runs each test of the locked testbench on release 1.0's RTL and on the patched copy with the same seed,
# with eco/lockstep_trace.sv bound to the tile. Each run writes every output port of the tile and of each
# partition once a cycle, and the two traces of a test must agree in every cycle. A run that ends early leaves
# no trailer, which the comparison rejects, and a bench verdict other than BENCH PASS fails the test as well.
ECO1_LOCKSTEP_DIR   := $(BUILD)/eco1/lockstep
ECO1_LOCKSTEP_TESTS ?= workload forward replica ecc collide backpressure route notify tbase wrap reset candidates

# $(call lockstep,FOLDER,RELEASE SOURCES,PATCHED SOURCES,TESTS)
lockstep = mkdir -p $(1)/release $(1)/patched && \
	printf '%s\n' +incdir+tb +incdir+tests/cases $(2) $(sort $(wildcard models/*.v)) \
	    model/rtr_model_pkg.sv tb/rtr_tile_tb.sv eco/lockstep_trace.sv > $(1)/release/files.f && \
	printf '%s\n' +incdir+tb +incdir+tests/cases $(3) $(sort $(wildcard models/*.v)) \
	    model/rtr_model_pkg.sv tb/rtr_tile_tb.sv eco/lockstep_trace.sv > $(1)/patched/files.f && \
	status=0; \
	for test in $(4); do \
	  verdict=""; \
	  for side in release patched; do \
	    run=$(1)/$$side/$$test; \
	    rm -f $$run.trace $$run.log; \
	    poppy sim -f $(1)/$$side/files.f --top rtr_tile_tb --seed 1 --threads $(THREADS) \
	        +test=$$test +period_ns=1 +lockstep_trace=$$run.trace > $$run.log 2>&1; \
	    code=$$?; \
	    if [ $$code -ne 0 ] || ! grep -qx "BENCH PASS" $$run.log || grep -q "BENCH FAIL" $$run.log; then \
	      verdict="$$verdict, bench FAIL on $$side ($$run.log)"; \
	    fi; \
	  done; \
	  result=$$(python3 eco/lockstep_compare.py $(1)/release/$$test.trace $(1)/patched/$$test.trace); \
	  same=$$?; \
	  echo "$$test: $$result$$verdict"; \
	  if [ $$same -ne 0 ] || [ -n "$$verdict" ]; then status=1; fi; \
	done; \
	echo "lockstep traces in $(1)"; \
	exit $$status

.PHONY: eco1-lockstep
eco1-lockstep: eco1-rtl ## the testbench's runs on release 1.0's and the patched RTL, compared port by port each cycle
	@$(call lockstep,$(ECO1_LOCKSTEP_DIR),$(RELEASE_RTL),$(ECO1_ALL_RTL) $(ECO1_SIM_MODELS),$(ECO1_LOCKSTEP_TESTS))

# SYNTHESIS
# The release's script and settings on the patched RTL. The tile reads the ECO partition's views once they
# exist, and release 1.0's before, whose pins are the same.
ECO1_SYNTH_PART_DIR := $(BUILD)/$(PART)_eco1
ECO1_SYNTH_TILE_DIR := $(BUILD)/$(TILE)_eco1
ECO1_TILE_VIEWS      = $(firstword $(wildcard $(ECO1_SYNTH_PART_DIR)/views/$(PART)_ss.lib) $(PART_VIEW_SS))
ECO1_TILE_VIEW_LEF   = $(dir $(ECO1_TILE_VIEWS))$(PART).lef

.PHONY: synth-part-eco1 synth-tile-eco1
synth-part-eco1: eco1-rtl $(LIBS_SS) $(PART_MACRO_LIBS) ## synthesize the patched partition into $(ECO1_SYNTH_PART_DIR)/1_synth.v
	$(call stage,$(ECO1_SYNTH_PART_DIR)/1_synth.v,\
	    $(ECO1_PART_RTL) $(PART_SDC) $(LIBS_SS) $(PART_MACRO_LIBS) tools/synth.tcl,\
	    $(SYNTH_SETTINGS),\
	    $(call synthesis,$(PART),$(ECO1_SYNTH_PART_DIR)/1_synth.v,$(ECO1_PART_RTL),$(PART_MACRO_LIBS),$(PART_MACRO_LEFS),$(PART_SDC),,rst_n))

synth-tile-eco1: eco1-rtl $(LIBS_SS) $(TILE_MACRO_LIBS) ## synthesize the patched top into $(ECO1_SYNTH_TILE_DIR)/1_synth.v
	@[ -s $(ECO1_TILE_VIEWS) ] || { echo "synth-tile-eco1: no partition view $(ECO1_TILE_VIEWS)"; exit 1; }
	$(call stage,$(ECO1_SYNTH_TILE_DIR)/1_synth.v,\
	    $(ECO1_TILE_RTL) $(TILE_SDC) $(LIBS_SS) $(TILE_MACRO_LIBS) $(ECO1_TILE_VIEWS) tools/synth.tcl,\
	    $(SYNTH_SETTINGS) view $(ECO1_TILE_VIEWS),\
	    $(call synthesis,$(TILE),$(ECO1_SYNTH_TILE_DIR)/1_synth.v,$(ECO1_TILE_RTL),$(TILE_MACRO_LIBS) $(ECO1_TILE_VIEWS),$(TILE_MACRO_LEFS) $(ECO1_TILE_VIEW_LEF),$(TILE_SDC),,))

# EQUIVALENCE
# As for the shrunk revision: eqcheck proves each ECO partition's final netlist equal to the patched RTL, and
# the shrunk ECO partition equal to the base ECO partition. The final netlists grow from release 1.0's
# synthesis, whose stages guide the proofs, while the proof of this synthesis takes its own stages.
ECO1_SHRUNK_SYNTH_DIR := $(BUILD)/$(PART)_shrink_eco1
ECO1_EQCHECK_INPUTS    = $(LIBS_SS) $(PART_MACRO_LIBS) tools/eqcheck_job.tcl tools/remove_port.tcl tools/drop_unconnected.tcl

# $(call eqcheck_eco1,FOLDER,REFERENCE SOURCES,NETLIST,STAGES)
eqcheck_eco1 = $(call stage,$(1)/report.json,\
	    $(3) $(2) $(ECO1_EQCHECK_INPUTS),\
	    $(SYNTHESIS_VERSION) $(EQUIVALENCE_VERSION) wall $(EQCHECK_WALL_S) stages $(4),\
	    rm -rf $(1)/inputs $(1)/job.yaml $(1)/report.json $(1)/eqcheck.log && \
	    mkdir -p $(1)/inputs && \
	    $(SYNTHESIS) ref --top $(PART) $(LIBS_SS:%=--lib %) $(PART_MACRO_LIBS:%=--lib %) --remove-port scan_out \
	        --findings $(1)/inputs/reference.found -o $(1)/inputs/reference.v $(2) && \
	    tclsh tools/drop_unconnected.tcl $(3) $(1)/inputs/layout.v && \
	    tclsh tools/remove_port.tcl $(1)/inputs/layout.v $(1)/inputs/netlist.v scan_out && \
	    cp -r $(4) $(1)/inputs/stages && \
	    tclsh tools/eqcheck_job.tcl $(1)/job.yaml $(PART) $(1)/inputs/reference.found \
	        $(EQCHECK_WALL_S) $(THREADS) $(realpath $(LIBS_SS) $(PART_MACRO_LIBS)) && \
	    cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml)

# $(call eco1_needs,FILE)
eco1_needs = @[ -s $(1) ] || { echo "$@: $(1) is missing"; exit 1; }

.PHONY: eqcheck-synth-part-eco1 eqcheck-part-eco1 eqcheck-shrink-eco1
eqcheck-synth-part-eco1: synth-part-eco1 $(LIBS_SS) $(PART_MACRO_LIBS) ## prove the patched partition's synthesis equal to the patched RTL
	$(call eqcheck_eco1,$(ECO1_SYNTH_PART_DIR)/eqcheck/synth_rtl,$(ECO1_PART_RTL),$(ECO1_SYNTH_PART_DIR)/1_synth.v,$(ECO1_SYNTH_PART_DIR)/synth/stages)

eqcheck-part-eco1: eco1-rtl $(LIBS_SS) $(PART_MACRO_LIBS) ## prove the ECO partition's final netlist equal to the patched RTL
	$(call eco1_needs,$(ECO1_SYNTH_PART_DIR)/6_final.v)
	$(call eqcheck_eco1,$(ECO1_SYNTH_PART_DIR)/eqcheck/final_rtl,$(ECO1_PART_RTL),$(ECO1_SYNTH_PART_DIR)/6_final.v,$(PART_DIR)/synth/stages)

eqcheck-shrink-eco1: eco1-rtl $(LIBS_SS) $(PART_MACRO_LIBS) ## prove the shrunk ECO partition equal to the base ECO partition and to the patched RTL
	$(call eco1_needs,$(ECO1_SYNTH_PART_DIR)/6_final.v)
	$(call eco1_needs,$(ECO1_SHRUNK_SYNTH_DIR)/6_final.v)
	mkdir -p $(ECO1_SHRUNK_SYNTH_DIR)/eqcheck && \
	    tclsh tools/drop_unconnected.tcl $(ECO1_SYNTH_PART_DIR)/6_final.v $(ECO1_SHRUNK_SYNTH_DIR)/eqcheck/base_final.v
	$(call eqcheck_eco1,$(ECO1_SHRUNK_SYNTH_DIR)/eqcheck/base,$(ECO1_SHRUNK_SYNTH_DIR)/eqcheck/base_final.v,$(ECO1_SHRUNK_SYNTH_DIR)/6_final.v,$(PART_DIR)/synth/stages)
	$(call eqcheck_eco1,$(ECO1_SHRUNK_SYNTH_DIR)/eqcheck/shrunk_rtl,$(ECO1_PART_RTL),$(ECO1_SHRUNK_SYNTH_DIR)/6_final.v,$(PART_DIR)/synth/stages)

# The proofs of both ECO partitions run among the own checks of make signoff.
OWN_CHECK_TARGETS += eqcheck-part-eco1 eqcheck-shrink-eco1
