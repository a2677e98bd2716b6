# Layout settings of rtr_part. flow/flow.mk hands each of them to the stage scripts in their environment.

# DESIGN
DESIGN_NAME       = rtr_part
PLATFORM          = asap7
PLATFORM_DIR      = $(FLOW_HOME)/platforms/asap7
ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
ADDITIONAL_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
ASAP7_USE_VT      = RVT LVT SLVT
CORNERS           = ss ff

# LAYERS
MIN_ROUTING_LAYER     = M2
MAX_ROUTING_LAYER     = M5
MIN_CLK_ROUTING_LAYER = M4

# FLOORPLAN
# The core is 416 rows high so that the shrink, which takes 44 rows (11.88 um) off the north edge,
# raises utilization from 50% to 56%. The width follows from the scan netlist's cell area times
# CORE_GROWTH unless CORE_SITES gives one. The cells and taps of the final database over the 2,311 um2
# of the scan netlist at the floorplan came to 1.32, 1.30 and 1.34 in layout runs 11 to 13, because
# repair adds a different number of buffers each time. Their mean of 1.32 rounds up to a core of
# 129.6 um, which stays within 49.6% and 50.2% over that range.
CORE_UTILIZATION  = 50
CORE_ROWS         = 416
SHRINK_ROWS       = 44
CORE_MARGIN       = 1.08
CORE_GROWTH       = 1.32
CORE_SITES        =
FLOWLET_MACROS    = *u_table.g_bank*
ROUTE_MACROS      = *u_route_*
REPLICA_MACROS    = *g_replica*
SOUTH_BAND        = 20.25
PIN_CHANNEL       = 14.04
MIDDLE_CHANNEL    = 10.8
BANK_ROW_GAP      = 8.64
MACRO_GAP         = 2.16
# Rows keep clear of a macro's sides and ends, so that the router reaches the pins at its corners.
MACRO_ROWS_HALO_X = 2.16
MACRO_ROWS_HALO_Y = 1.08
TAP_DISTANCE      = 20

# POWER GRID
PDN_STRAP_WIDTH   = 0.12
PDN_STRAP_PITCH   = 4.32

# PLACEMENT
PLACE_DENSITY     = 0.62
PLACE_SEED        = 1

# CLOCK TREE
# The tree is built of LVT buffers, which take a fifth off the insertion delay of RVT ones.
CTS_BUF_LIST      = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_ROOT_BUF      = BUFx12_ASAP7_75t_L
CTS_MAX_SKEW      = 30
# Sign-off holds clock pins to 60 ps of slew at TT. Compact clusters keep a leaf from reaching past a
# macro, where its routed wire detours; the aim is set at SS with room for that.
CTS_MAX_SLEW      = 45
CTS_CLUSTER_DIAMETER = 20
CTS_SRAM_BUF      = BUFx12_ASAP7_75t_L

# TIMING REPAIR
SETUP_SLACK_MARGIN = 0
HOLD_SLACK_MARGIN  = 5
TNS_END_PERCENT    = 100

# ROUTING
ROUTING_LAYER_ADJUSTMENT  = 0.25
DETAILED_ROUTE_ITERATIONS = 64
