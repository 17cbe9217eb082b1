export DESIGN_NAME = mac_array
export MACRO_NAMES = lane_partition
PARTITIONS = lane_partition

# SYNTHESIS
export VT_FLAVORS = L R SL
export SLVT_MAX_PCT = 35
# The reset synchronizers clear asynchronously, so the set-reset flop is freed. Synthesis builds it only
# where the RTL has an asynchronous clear, which is in the synchronizers alone.
export SYNTH_ALLOWED_CELLS = DFFASRHQNx1_*
export SYNTH_RESET_INPUTS = rst_n ring_rst_n

# FLOORPLAN
export CORE_MARGIN = 1.08
# Each partition as master/instance pattern/orientation/row. The north row stands in R0 and the south row
# mirrored, so that both pin edges face the spine. Instances are placed west to east in name order.
export PARTITION_PLACEMENT = lane_partition/u_part[0-3]$$/R0/north lane_partition/u_part[4-7]$$/MX/south
export CHANNEL_WIDTH = 12
export SPINE_WIDTH = 12
export PARTITION_HALO = 1
# Cells by instance name, the first match deciding. The collector's output stage stands in the east strip
# beside the result pins, and its entries are left to find their place between it and the centre stage of
# the spine pipeline, which stands in the middle. The loaders, the register file and the ring node stand
# in the west strip and the west half of the spine.
export OUTPUT_CELLS = u_result_collector.res_* u_result_collector.skid_*
export COLLECTOR_CELLS = u_result_collector.*
export CENTRE_CELLS = u_centre_*
export WEST_CELLS = u_act_loader.* u_weight_loader.* u_register_file.* u_ring_node.* u_reset_*
export STRIP_UTILIZATION = 55
# A strip is never narrower than a channel, which leaves room for the pin buffers beside the cells.
export STRIP_MIN_WIDTH = 12
export TAP_DISTANCE = 25

# PINS
export PIN_SIDES = left:act_*,wgt_* right:res_* bottom:ring_*,fault_irq top:clk,rst_n,scan_*
export PIN_LAYERS_HORIZONTAL = M4 M6
export PIN_LAYERS_VERTICAL = M5 M7
export CLOCK_PIN_LAYER = M7

# POWER GRID
export PDN_STRAP_PITCH = 5.4
export PDN_MESH_PITCH = 20

# ROUTING
# M1 carries the rails and cell pins only, and M8 and M9 carry power alone.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SCAN
export SCAN_CHAINS = 8
export SCAN_CHAIN_MAX_FLOPS = 1050

# PLACEMENT
export PLACE_DENSITY = 0.60
IMAGE_SCRIPT = flow/mac_array/image.py
