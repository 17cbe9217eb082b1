source flow/lane_partition/setup.tcl

read_db $build/4_cts.odb
set mode flow
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/common/parasitics.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# GLOBAL ROUTE
global_route -congestion_report_file $build/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_routed

# TIMING REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion.rpt
estimate_parasitics -global_routing

report_stage 5_1_grt
write_db $build/5_1_grt.odb
write_def $build/5_1_grt.def
