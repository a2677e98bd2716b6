# ECO 1 RTL
# Release 1.0's RTL stays as it is, so release 1.1's is a copy of it with eco/eco1.patch applied. The copy
# keeps the folders of rtl/, and the patch adds the SRAM clock gate to lib/.
ECO1_RTL_DIR     := $(BUILD)/eco1/rtl
ECO1_PATCH       := eco/eco1.patch
ECO1_RTL_SOURCES := $(sort $(wildcard rtl/*.sv rtl/*/*.sv))
ECO1_RTL_ADDED   := lib/rtr_sram_clock_gate.sv

eco1_copy = $(patsubst rtl/%,$(ECO1_RTL_DIR)/%,$(1))

ECO1_RTL_COMMON := $(ECO1_RTL_DIR)/rtr_pkg.sv \
                   $(sort $(call eco1_copy,$(wildcard rtl/lib/*.sv)) $(ECO1_RTL_ADDED:%=$(ECO1_RTL_DIR)/%))
ECO1_PART_RTL   := $(ECO1_RTL_COMMON) $(call eco1_copy,$(sort $(wildcard rtl/part/*.sv)))
ECO1_TILE_RTL   := $(ECO1_RTL_COMMON) $(call eco1_copy,$(sort $(wildcard rtl/tile/*.sv)))
ECO1_ALL_RTL    := $(ECO1_PART_RTL) $(call eco1_copy,$(sort $(wildcard rtl/tile/*.sv)))

# The kit gives the gate cell's model only to sign-off's own runs, so the simulator takes this one.
ECO1_SIM_MODELS := eco/models/ICGx8DC_ASAP7_75t_R.v

# A hunk that needs fuzz fails the stage rather than land on a moved line.
.PHONY: eco1-rtl
eco1-rtl: ## release 1.0's RTL with the ECO 1 patch applied, in $(ECO1_RTL_DIR)
	@[ -d $(ECO1_RTL_DIR) ] || rm -f $(ECO1_RTL_DIR).files
	$(call stage,$(ECO1_RTL_DIR).files,\
	    $(ECO1_RTL_SOURCES) $(ECO1_PATCH),\
	    patch -p1 --fuzz=0,\
	    rm -rf $(ECO1_RTL_DIR) && mkdir -p $(ECO1_RTL_DIR) && cp -r rtl/. $(ECO1_RTL_DIR) && \
	    patch -d $(ECO1_RTL_DIR) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(ECO1_PATCH) && \
	    ls $(ECO1_ALL_RTL) > $(ECO1_RTL_DIR).files)

include tools/eco1.mk
