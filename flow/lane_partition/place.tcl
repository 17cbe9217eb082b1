source flow/lane_partition/setup.tcl

read_db $build/2_floorplan.odb
set mode flow
read_sdc $::env(SDC_FILE)
source flow/common/parasitics.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -skip_io

# SCAN CHAINS
source flow/common/scan_stitch.tcl

source flow/common/port_buffers.tcl
estimate_parasitics -placement
report_stage 3_1_global

# ELECTRICAL REPAIR
repair_design
estimate_parasitics -placement
report_stage 3_2_repair_design

# TIMING REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
estimate_parasitics -placement

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect
source flow/common/place_checks.tcl

report_stage 3_place
write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
