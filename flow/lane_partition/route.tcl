source flow/lane_partition/setup.tcl

read_db $build/5_1_grt.odb
set mode flow
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/common/parasitics.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# DETAILED ROUTE
# The global route is made again from the repaired placement, so that the guides match it.
global_route
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Extracted wires come out faster than the estimates, which leaves hold short at the fast corner, so hold
# and setup are repaired again on extraction and the changes routed.
source flow/common/routed_repair.tcl
detailed_route -check_only -output_drc $build/reports/5_2_route_drc.rpt

# ANTENNAS
# The kit's LEF has no antenna rules and no diode cell, so this only confirms that nothing is found.
check_antennas -report_file $build/reports/5_2_route_antenna.rpt

if {[check_routed_wiring]} {
    error "route: the wiring has opens or dead ends"
}
write_db $build/5_2_route.odb
write_def $build/5_2_route.def
