source flow/lane_partition/setup.tcl
source flow/lane_partition/clock_report.tcl

read_db $build/3_place.odb
set mode flow
read_sdc $::env(SDC_FILE)
source flow/common/parasitics.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# CLOCK TREE
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -max_skew $::env(CTS_MAX_SKEW)
estimate_parasitics -placement
report_stage 4_1_tree

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, so the constraints are read again now that
# the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
estimate_parasitics -placement

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage 4_cts
report_clock_insertion 4_cts
write_db $build/4_cts.odb
write_def $build/4_cts.def
write_verilog $build/4_cts.v
