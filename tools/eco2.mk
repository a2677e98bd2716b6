# ECO 2: TESTS OF THE MEND IN POPPY
# Included by flow/eco2_rtl.mk, which names the patched RTL and testbench.
ECO2_BENCH_DIR   := $(BUILD)/eco2/bench
ECO2_TESTS       ?= flowlet_write score_write
ECO2_BENCH_TESTS ?= $(ECO2_TESTS) $(ECO1_BENCH_TESTS)
# SCORE's fields were read at one edge before the mend, so only the FLOWLET test fails there.
ECO2_FAILING     ?= flowlet_write
ECO2_SIM          = poppy sim --top rtr_tile_tb --seed 1 --threads $(THREADS) +period_ns=1

# $(call eco2_bench,FOLDER,RTL,TESTS,EXPECTED) runs each test on the patched testbench and RTL. With EXPECTED
# pass a test passes on its exit code and a last line BENCH PASS; with EXPECTED fail it must end in an
# assertion's error and a BENCH FAIL, and its first misses are shown.
eco2_bench = mkdir -p $(1) && \
	printf '%s\n' +incdir+$(ECO2_TB_DIR) +incdir+tests/cases $(2) $(sort $(wildcard models/*.v)) $(ECO1_SIM_MODELS) \
	    model/rtr_model_pkg.sv $(ECO2_TB_DIR)/rtr_tile_tb.sv > $(1)/files.f && \
	status=0; \
	for test in $(3); do \
	  log=$(1)/$$test.log; \
	  $(ECO2_SIM) -f $(1)/files.f +test=$$test > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then verdict=pass; \
	  elif [ $$code -ne 0 ] && grep -q "BENCH FAIL" $$log && grep -q "^ERROR:" $$log; then verdict=fail; \
	  else verdict="no verdict (exit $$code)"; fi; \
	  if [ "$$verdict" = $(4) ]; then echo "$$test: $$verdict as expected"; \
	  else echo "$$test: $$verdict, expected $(4) ($$log)"; status=1; fi; \
	  [ "$$verdict" = pass ] || grep -m 8 "MISMATCH" $$log; \
	done; \
	exit $$status

.PHONY: eco2-bench eco2-before
eco2-bench: eco2-rtl eco2-tb ## the ECO 2 tests and the testbench's other runs (ECO2_BENCH_TESTS) on the patched RTL
	@$(call eco2_bench,$(ECO2_BENCH_DIR)/patched,$(ECO2_ALL_RTL),$(ECO2_BENCH_TESTS),pass)

eco2-before: eco1-rtl eco2-tb ## the FLOWLET test of ECO 2 on release 1.2's RTL, where it must fail
	@$(call eco2_bench,$(ECO2_BENCH_DIR)/release,$(ECO1_ALL_RTL),$(ECO2_FAILING),fail)

# LOCKSTEP WITH RELEASE 1.2
# The locked testbench's twelve runs on release 1.2's RTL and on the RTL with ECO 2, compared port by port in
# every cycle as for ECO 1. None of them writes FLOWLET with a descriptor in flight, so every trace must agree.
ECO2_LOCKSTEP_DIR := $(BUILD)/eco2/lockstep

.PHONY: eco2-lockstep
eco2-lockstep: eco1-rtl eco2-rtl ## the testbench's runs on release 1.2's and release 1.3's RTL, compared port by port each cycle
	@$(call lockstep,$(ECO2_LOCKSTEP_DIR),$(ECO1_ALL_RTL) $(ECO1_SIM_MODELS),$(ECO2_ALL_RTL) $(ECO1_SIM_MODELS),$(ECO1_LOCKSTEP_TESTS))

# All three run among the own checks of release 1.3.
REC_OWN_CHECK_TARGETS += eco2-bench eco2-before eco2-lockstep
