# TIMER CORRELATION OF THE PARTITION
# The final partition is timed in the flow's tool once as its final stage reads it, and then with one input at
# a time taken from the sign-off run: its parasitics, its mode constraints, its libraries, and timing by the
# tables alone. The last case takes all four. Setup is read at SS and hold at FF, each case in a session of its
# own, and flow/common/correlation.py sets every case against sign-off's own slacks.
CORRELATION_DIR     ?= $(BUILD)/$(PART)_correlation
CORRELATION_SIGNOFF ?= $(BUILD)/signoff/$(PART)
CORRELATION_PINS    ?= u_flowlet_pipe.u_table.g_bank[6].u_ram.u_macro/wdata_in[59] \
                       u_flowlet_pipe.u_table.g_bank[4].u_ram.u_macro/ren_in
CORRELATION_STARTS  ?= u_flowlet_pipe.write_entry[8]$$_DFF_P_ desc2[18]$$_DFF_P_

# case: libraries, constraints, parasitics, aim, session
CORRELATION_CASES := flow:flow:flow:flow:flow:flow spef:flow:flow:signoff:flow:flow sdc:flow:func:flow:flow:flow \
                     libs:signoff:flow:flow:flow:flow session:flow:flow:flow:flow:signoff aim:flow:flow:flow:off:flow \
                     share:flow:flow:flow:share:flow coupling:flow:flow:flow:coupling:flow stacks:flow:flow:flow:stacks:flow \
                     placed:flow:flow:flow:placed:flow plain:flow:flow:flow:plain:flow \
                     eco:flow:func:signoff:off:signoff signoff:signoff:func:signoff:off:signoff
CORRELATION_RUNS  := $(foreach corner,ss ff,$(foreach case,$(CORRELATION_CASES),$(corner)_$(firstword $(subst :, ,$(case)))))

correlation_field = $(word $(2),$(subst :, ,$(filter $(patsubst ss_%,%,$(patsubst ff_%,%,$(1))):%,$(CORRELATION_CASES))))

$(CORRELATION_DIR)/%/ends.tsv: $(PART_DIR)/6_final.odb $(PART_DIR)/6_final.spef flow/common/correlation.tcl \
    tools/hooks/correlation_aim.tcl $(PART_SETUP) $(PART_SDC) $(PART_FUNC_SDC)
	@corner=$(firstword $(subst _, ,$*)); upper=$$(echo $$corner | tr a-z A-Z); \
	test -f $(CORRELATION_SIGNOFF)/parasitics/$$upper.spef || { echo "correlation: run signoff-part first"; exit 1; }; \
	libs=$(call correlation_field,$*,2); sdc=$(call correlation_field,$*,3); \
	spef=$(call correlation_field,$*,4); aim=$(call correlation_field,$*,5); \
	session=$(call correlation_field,$*,6); \
	mkdir -p $(@D) && \
	env $(foreach name,$(PART_SETTINGS),$(name)='$($(name))') FLOW_DIR=$(CURDIR)/flow \
	  CORRELATION_OUT=$(abspath $(@D)) CORRELATION_CORNER=$$corner CORRELATION_DB=$(abspath $(PART_DIR))/6_final.odb \
	  CORRELATION_LIBS=$$([ $$libs = flow ] && echo flow || echo $(abspath $(CORRELATION_SIGNOFF))/timing/func/@/sta.tcl) \
	  SDC_FILE=$(CURDIR)/$$([ $$sdc = flow ] && echo $(PART_SDC) || echo $(PART_FUNC_SDC)) \
	  CORRELATION_SPEF=$$([ $$spef = flow ] && echo $(abspath $(PART_DIR))/6_final.spef || echo $(abspath $(CORRELATION_SIGNOFF))/parasitics/$$upper.spef) \
	  CORRELATION_HOOK=$(CURDIR)/tools/hooks/correlation_aim.tcl CORRELATION_AIM=$$aim CORRELATION_SESSION=$$session \
	  CORRELATION_PINS='$(CORRELATION_PINS)' CORRELATION_STARTS='$(CORRELATION_STARTS)' \
	  $(PNR) -log $(@D)/session.log flow/common/correlation.tcl | grep '^correlation'

.PHONY: correlation-part
correlation-part: $(CORRELATION_RUNS:%=$(CORRELATION_DIR)/%/ends.tsv) ## the final partition's timing in the flow's tool against sign-off's, case by case
	python3 flow/common/correlation.py --runs $(CORRELATION_DIR) --signoff $(CORRELATION_SIGNOFF)/timing/func \
	  --pins $(CORRELATION_PINS) --out $(CORRELATION_DIR)/comparison.txt
