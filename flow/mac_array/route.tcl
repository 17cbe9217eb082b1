source flow/mac_array/setup.tcl

read_db $build/5_1_grt.odb
set mode flow
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/common/parasitics.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(UPPER_ROUTING_LAYERS) $::env(UPPER_ROUTING_ADJUSTMENT)

# DETAILED ROUTE
# The guides are not kept in the database, so the global route is run again.
global_route
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

source flow/common/routed_repair.tcl
detailed_route -check_only -output_drc $build/reports/5_2_route_drc.rpt

# ANTENNAS
# The kit has no antenna rules and no diode, so this only confirms that nothing is found.
check_antennas -report_file $build/reports/5_2_route_antenna.rpt

if {[check_routed_wiring]} {
    error "route: the wiring has opens or dead ends"
}
write_db $build/5_2_route.odb
write_def $build/5_2_route.def
