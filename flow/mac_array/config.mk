export DESIGN_NAME = mac_array
export MACRO_NAMES = lane_partition
PARTITIONS = lane_partition
# The routed partition's views, whose Liberty carries its clock tree's latency.
PARTITION_VIEW_TARGET = views_routed
PARTITION_VIEW_SUFFIX = _routed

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
# Cells by instance name, the first match deciding. The output and skid registers stand in the east strip
# beside the result pins. The loaders, the register file and the ring node stand in the west strip.
export OUTPUT_CELLS = u_result_collector.res_* u_result_collector.skid_*
export WEST_CELLS = u_act_loader.* u_weight_loader.* u_register_file.* u_ring_node.* u_reset_*
# The return stage, the collector's entries and the broadcast stage of each column stand on the spine beside
# the pins of the partitions that they serve, a region per column. Each register family is given as
# name/rule, and the rule finds the partition from the indices: first (the first index), major (the last
# index over the bits a partition) or minor (the last index modulo the partitions). A column's broadcast
# stage takes the place of its north partition, whose index is the column's.
export RETURN_CELLS = g_column/first u_centre_return.data_out/major u_centre_return.control_out/minor u_result_collector.entry/first u_result_collector.entry_count/major
export PARTITION_NAME = u_part%d
export STRIP_UTILIZATION = 55
# The spine's regions are sparser, since the broadcast's buffer trees and the partitions' pin buffers
# share the spine with them.
export SPINE_UTILIZATION = 45
# Reach in um of a column's region up and down the channel east of it.
export CHANNEL_REACH = 30
# A strip is never narrower than a channel, which leaves room for the pin buffers beside the cells.
export STRIP_MIN_WIDTH = 12
# The west units take a band centred on the spine. At 12 um wide it was 148 um tall, and the loaders' length
# compare and the register file's reads crossed it through four buffers (-22 ps at global route).
export WEST_STRIP_MIN_WIDTH = 24
export TAP_DISTANCE = 25

# PINS
export PIN_SIDES = left:act_*,wgt_* right:res_* bottom:ring_*,fault_irq top:clk,rst_n,scan_*
# Scan ports over a partition can only be on M7.
export SCAN_PIN_LAYER = M7
export PIN_LAYERS_HORIZONTAL = M4 M6
export PIN_LAYERS_VERTICAL = M5 M7
export CLOCK_PIN_LAYER = M7

# POWER GRID
export PDN_STRAP_PITCH = 5.4
export PDN_MESH_PITCH = 10

# ROUTING
# M1 carries the rails and cell pins only, and M8 and M9 carry power alone.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export ROUTING_ADJUSTMENT = 0.25
# Over the partitions M6 and M7 are the only layers, and they carry long straight wires, so they keep more
# of their tracks.
export UPPER_ROUTING_LAYERS = M6-M7
export UPPER_ROUTING_ADJUSTMENT = 0.10

# CLOCK TREE
# Trunk and H-tree are built by hand on M6 and M7, and the tree builder adds the trees under the taps.
export CLOCK_ROUTING_LAYERS = M6-M7
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
# The top's registers are held back to the partitions' registers by chains of these, each stage taken
# at this delay in ps.
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_DELAY_STAGE = 28
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW = 30
# Slew at the registers' clock pins at SS in ps, which keeps them near 50 ps at TT.
export CTS_MAX_SINK_SLEW = 70
export HOLD_MARGIN = 10
export SETUP_MARGIN = 30
# Rounds of repair on the routed and extracted top.
export ROUTED_REPAIR_ROUNDS = 2

# SCAN
# The partitions' chains come first, four each in instance order, then the top's own, the last of them
# in ring_clk.
export SCAN_CHAINS = 8
export SCAN_CHAIN_MAX_FLOPS = 1000
export PARTITION_SCAN_CHAINS = 4
export SCAN_CLOCKS = clk ring_clk
# The own chains start and end near the north edge, and their ports then move above the chain ends.
export SCAN_PORT_EDGE = top
export SCAN_PORT_PLACEMENT = chain_ends
# The reset synchronizers' set-reset flops have no scan twin and stay out of the chains.
export SCAN_EXCLUDED_FLOPS = u_reset_*

# PLACEMENT
export PLACE_DENSITY = 0.60

# FINISH
export FILL_CELLS = DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
# The kit has no layout of either memory inside the partitions.
export GDS_ALLOW_EMPTY = fake.*
export FINAL_REPORTS = functional

# PICTURES
export IMAGE_COLOURING = regions
export IMAGE_STRAP_LAYER =
export IMAGE_SIZE = 1000x500
export IMAGE_GRID = 0

