export DESIGN_NAME = lane_partition
export MACRO_NAMES = fakeram_256x64 fakeregfile_128x64

# SYNTHESIS
export VT_FLAVORS = L R SL
export SLVT_MAX_PCT = 35

# FLOORPLAN
export CORE_UTILIZATION = 54
export CORE_UTILIZATION_TOLERANCE = 2
export CORE_MARGIN = 1.08
export MACRO_EDGE = top
export MACRO_HALO = 3
# Each memory as master/name pattern/orientation/place, the place being the west or east corner or the
# macro's centre as a share of the core's width. Each bank stands over its pair's lanes, and the activation
# buffer, which feeds every lane, stands between them.
export MACRO_PLACEMENT = fakeram_256x64/bank\D*0/MY/west fakeregfile_128x64/./R0/0.48 fakeram_256x64/bank\D*1/R0/east
export PIN_EDGE = bottom
export PIN_LAYER = M5
export TAP_DISTANCE = 25

# POWER GRID
export PDN_STRAP_PITCH = 5.4

# ROUTING
# M1 carries the rails and cell pins only, so signal routing starts on M2.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export CLOCK_ROUTING_LAYERS = M4-M5
export ROUTING_ADJUSTMENT = 0.25

# SCAN
export SCAN_CHAINS = 4
# The plan asks for about 1,000 flops a chain and four chains a partition.
export SCAN_CHAIN_MAX_FLOPS = 1000
# The flops stand behind clock gates, so they are chained by location alone. The chains start and end
# near the ports on the pin edge, and the ports stay where the floorplan put them.
export SCAN_CLOCKS =
export SCAN_PORT_EDGE = $(PIN_EDGE)
export SCAN_PORT_PLACEMENT = fixed
export SCAN_EXCLUDED_FLOPS =
export PARTITION_SCAN_CHAINS = 0

# PLACEMENT
export PLACE_DENSITY = 0.62

# CLOCK TREE
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW = 30
# The top's flat timing reads hold inside the partition 4 to 6 ps worse than the partition alone. Setup
# keeps the reserve for the late kit update.
export HOLD_MARGIN = 10
export SETUP_MARGIN = 30

# FINISH
export FILL_CELLS = DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
# The kit has no layout of either memory.
export GDS_ALLOW_EMPTY = fake.*
export FINAL_REPORTS = min_period

# PICTURES
export IMAGE_COLOURING = lanes
export IMAGE_STRAP_LAYER = M5
export IMAGE_SIZE = 900x900
export IMAGE_GRID = 1
