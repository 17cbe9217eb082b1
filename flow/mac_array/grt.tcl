source flow/mac_array/setup.tcl

read_db $build/4_cts.odb
source $::env(PNR_TOP_SETTINGS)
set mode flow
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/common/parasitics.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(UPPER_ROUTING_LAYERS) $::env(UPPER_ROUTING_ADJUSTMENT)

# GLOBAL ROUTE
global_route -congestion_report_file $build/reports/5_1_congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON ROUTED WIRES
# The long register-to-register wires along the spine (return stages to the register file, loaders to the
# column stages) come out 200 ps slower on their routes than on placement's estimates, so they are
# buffered here, with the routes kept for every net that repair leaves alone.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt
write_db $build/5_1_grt.odb
write_def $build/5_1_grt.def
