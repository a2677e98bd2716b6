# EQUIVALENCE OF THE SHRUNK REVISION
# eqcheck proves the shrunk partition's final netlist equal to the base partition's final netlist, and each
# of them equal to the RTL. The reference is written by gatesyn ref from the RTL or from the base's netlist,
# the scan outputs are taken off both sides, and each proof runs in a folder of the shrunk build, as
# eqcheck-part does in the base's.
SHRUNK_EQCHECK_DIR := $(SHRUNK_PART_DIR)/eqcheck
SHRUNK_EQCHECK_INPUTS = $(LIBS_SS) $(PART_MACRO_LIBS) tools/eqcheck_job.tcl tools/remove_port.tcl tools/drop_unconnected.tcl

# $(call eqcheck_shrink,FOLDER,REFERENCE SOURCES,NETLIST)
eqcheck_shrink = $(call stage,$(1)/report.json,\
	    $(3) $(2) $(SHRUNK_EQCHECK_INPUTS),\
	    $(SYNTHESIS_VERSION) $(EQUIVALENCE_VERSION) wall $(EQCHECK_WALL_S),\
	    rm -rf $(1)/inputs $(1)/job.yaml $(1)/report.json $(1)/eqcheck.log && \
	    mkdir -p $(1)/inputs && \
	    $(SYNTHESIS) ref --top $(PART) $(LIBS_SS:%=--lib %) $(PART_MACRO_LIBS:%=--lib %) --remove-port scan_out \
	        --findings $(1)/inputs/reference.found -o $(1)/inputs/reference.v $(2) && \
	    tclsh tools/drop_unconnected.tcl $(3) $(1)/inputs/layout.v && \
	    tclsh tools/remove_port.tcl $(1)/inputs/layout.v $(1)/inputs/netlist.v scan_out && \
	    cp -r $(BASE_PART_DIR)/synth/stages $(1)/inputs/stages && \
	    tclsh tools/eqcheck_job.tcl $(1)/job.yaml $(PART) $(1)/inputs/reference.found \
	        $(EQCHECK_WALL_S) $(THREADS) $(realpath $(LIBS_SS) $(PART_MACRO_LIBS)) && \
	    cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml)

# The proofs run among the own checks of make signoff.
OWN_CHECK_TARGETS += eqcheck-shrink

.PHONY: eqcheck-shrink
eqcheck-shrink: final-part-shrink $(LIBS_SS) $(PART_MACRO_LIBS) ## prove the shrunk partition equal to the base's final netlist and both to the RTL
	mkdir -p $(SHRUNK_EQCHECK_DIR) && tclsh tools/drop_unconnected.tcl $(BASE_PART_DIR)/6_final.v $(SHRUNK_EQCHECK_DIR)/base_final.v
	$(call eqcheck_shrink,$(SHRUNK_EQCHECK_DIR)/base,$(SHRUNK_EQCHECK_DIR)/base_final.v,$(SHRUNK_PART_DIR)/6_final.v)
	$(call eqcheck_shrink,$(SHRUNK_EQCHECK_DIR)/shrunk_rtl,$(PART_RTL),$(SHRUNK_PART_DIR)/6_final.v)
	$(call eqcheck_shrink,$(SHRUNK_EQCHECK_DIR)/base_rtl,$(PART_RTL),$(BASE_PART_DIR)/6_final.v)
