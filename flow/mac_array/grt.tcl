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
# Repair is left to the routed stage. Buffers added here for slew alone (2,300) or for setup and hold
# (4,500 and 3,750) overflowed column 0's spine and the channel beside it once the nets were routed anew.
global_route -congestion_report_file $build/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt
write_db $build/5_1_grt.odb
write_def $build/5_1_grt.def
