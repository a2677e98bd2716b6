# RELEASE 1.3: EQUIVALENCE OF THE SHRUNK PARTITION
# Included by flow/rec.mk. eqcheck proves the shrunk recovery partition's final netlist equal to the base
# recovery partition's, as for ECO 1, since a [frozen] table has one start; the final netlists grow from
# the recovery synthesis, whose stages guide the proof.
.PHONY: eqcheck-shrink-rec
eqcheck-shrink-rec: eco2-rtl $(LIBS_SS) $(PART_MACRO_LIBS) ## prove release 1.3's shrunk partition equal to its base partition
	$(call eco1_needs,$(REC_PART_DIR)/6_final.v)
	$(call eco1_needs,$(REC_SHRUNK_PART_DIR)/6_final.v)
	mkdir -p $(REC_SHRUNK_PART_DIR)/eqcheck && \
	    tclsh tools/drop_unconnected.tcl $(REC_PART_DIR)/6_final.v $(REC_SHRUNK_PART_DIR)/eqcheck/base_final.v
	$(call eqcheck_eco1,$(REC_SHRUNK_PART_DIR)/eqcheck/base,$(REC_SHRUNK_PART_DIR)/eqcheck/base_final.v,$(REC_SHRUNK_PART_DIR)/6_final.v,$(REC_PART_DIR)/layout/synth/stages)

# The proof runs among the own checks of release 1.3.
REC_OWN_CHECK_TARGETS += eqcheck-shrink-rec
