# Layout settings of rtr_tile. The tile's scripts read this file themselves and make does not
# include it, so names that the partition's settings share keep their own values.

# DESIGN
PLATFORM = asap7
ASAP7_USE_VT = RVT LVT SLVT
CORNERS = ss ff

# FLOORPLAN
# Widths and heights in um. The spine holds the 20 um keep-out with a strip of about 6 um on
# each side, enough M4 tracks for the ring and time_now that pass it.
WEST_MARGIN = 5.0
CHANNEL = 10.0
SPINE = 32.4
NORTH_STRIP = 8.0
EAST_COLUMN = 45.0
EAST_PIN_STRIP = 10.0
KEEPOUT_SIZE = 20.0
# The shrink takes 44 rows (11.88 um) off the north edge; east and west pins and macros stay below.
SHRINK_ROWS = 44
MACRO_ROWS_HALO = 0.54
TAP_DISTANCE = 25

# POWER GRID
# Every fourth M6 strap pair is kept over the band of M6_BAND_HEIGHT um from the south edge,
# M6_BAND_MARGIN um either side of the keep-out.
M5_STRAP_PITCH = 5.4
M6_STRAP_PITCH = 4.32
# The offset puts the partitions' south edge, where their pins are, midway between two M6 strap pairs.
M6_STRAP_OFFSET = 3.24
M7_STRAP_PITCH = 10.8
M6_BAND_HEIGHT = 40.0
M6_BAND_MARGIN = 20.0

# PLACEMENT
PORT_BUFFER = BUFx2_ASAP7_75t_R
PORT_HOLD_BUFFER = HB4xp67_ASAP7_75t_R
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
MIN_CLK_ROUTING_LAYER = M4
PLACE_DENSITY = 0.6

# CLOCK TREE
CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
CTS_MAX_SKEW = 25
CTS_CLUSTER_SIZE = 20
CTS_CLUSTER_DIAMETER = 40
# Slew limit at register clock pins, in ps at the slow corner; the tree aims below it.
CTS_MAX_SLEW = 50

# Delay in front of each partition's clock pin: about 25 ps a buffer at SS, six at most.
PART_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
PART_CLOCK_STEP = 25
PART_CLOCK_BUFFERS = 6

# TIMING REPAIR
# Setup slack kept in hand, in ps. The flow times both corners in one session, so the register
# that stands for the mean clock arrival is not the one of a session per corner, and it read
# port paths up to 17 ps better than that.
SETUP_SLACK_MARGIN = 20
# Hold repair pads no end that meets hold already; at 0 it pads those that meet narrowly too.
HOLD_SLACK_MARGIN = -0.5
HOLD_BUFFER_PERCENT = 60
HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# ROUTING
SLEW_BUFFER = BUFx4_ASAP7_75t_R
ROUTING_LAYER_ADJUSTMENT = 0.25
UPPER_LAYER_ADJUSTMENT = 0.1
DETAILED_ROUTE_ITERATIONS = 64
