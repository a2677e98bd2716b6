# ECO 2 RTL AND TESTBENCH
# Release 1.0's RTL and testbench stay as they are. Release 1.3's RTL is a copy of release 1.0's with
# eco/eco1.patch and then eco/eco2.patch applied, and its testbench a copy of tb/ with eco/eco2_test.patch,
# which adds the tests of the mend. The copies keep the folders of rtl/ and tb/.
ECO2_DIR        := $(BUILD)/eco2
ECO2_RTL_DIR    := $(ECO2_DIR)/rtl
ECO2_TB_DIR     := $(ECO2_DIR)/tb
ECO2_PATCH      := eco/eco2.patch
ECO2_TEST_PATCH := eco/eco2_test.patch
ECO2_TB_SOURCES := $(sort $(wildcard tb/*))

eco2_copy = $(patsubst rtl/%,$(ECO2_RTL_DIR)/%,$(1))

ECO2_RTL_COMMON := $(ECO2_RTL_DIR)/rtr_pkg.sv \
                   $(sort $(call eco2_copy,$(wildcard rtl/lib/*.sv)) $(ECO1_RTL_ADDED:%=$(ECO2_RTL_DIR)/%))
ECO2_PART_RTL   := $(ECO2_RTL_COMMON) $(call eco2_copy,$(sort $(wildcard rtl/part/*.sv)))
ECO2_TILE_RTL   := $(ECO2_RTL_COMMON) $(call eco2_copy,$(sort $(wildcard rtl/tile/*.sv)))
ECO2_ALL_RTL    := $(ECO2_PART_RTL) $(call eco2_copy,$(sort $(wildcard rtl/tile/*.sv)))

# A hunk that needs fuzz fails the stage rather than land on a moved line.
.PHONY: eco2-rtl eco2-tb
eco2-rtl: ## release 1.0's RTL with the ECO 1 and ECO 2 patches applied, in $(ECO2_RTL_DIR)
	@[ -d $(ECO2_RTL_DIR) ] || rm -f $(ECO2_RTL_DIR).files
	$(call stage,$(ECO2_RTL_DIR).files,\
	    $(ECO1_RTL_SOURCES) $(ECO1_PATCH) $(ECO2_PATCH),\
	    patch -p1 --fuzz=0,\
	    rm -rf $(ECO2_RTL_DIR) && mkdir -p $(ECO2_RTL_DIR) && cp -r rtl/. $(ECO2_RTL_DIR) && \
	    patch -d $(ECO2_RTL_DIR) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(ECO1_PATCH) && \
	    patch -d $(ECO2_RTL_DIR) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(ECO2_PATCH) && \
	    ls $(ECO2_ALL_RTL) > $(ECO2_RTL_DIR).files)

eco2-tb: ## the testbench with the ECO 2 tests, in $(ECO2_TB_DIR)
	@[ -d $(ECO2_TB_DIR) ] || rm -f $(ECO2_TB_DIR).files
	$(call stage,$(ECO2_TB_DIR).files,\
	    $(ECO2_TB_SOURCES) $(ECO2_TEST_PATCH),\
	    patch -p1 --fuzz=0,\
	    rm -rf $(ECO2_TB_DIR) && mkdir -p $(ECO2_TB_DIR) && cp -r tb/. $(ECO2_TB_DIR) && \
	    patch -d $(ECO2_TB_DIR) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(ECO2_TEST_PATCH) && \
	    ls $(ECO2_TB_DIR)/* > $(ECO2_TB_DIR).files)

include tools/eco2.mk
