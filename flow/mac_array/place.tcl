source flow/mac_array/setup.tcl

read_db $build/2_floorplan.odb
set mode flow
read_sdc $::env(SDC_FILE)
source flow/common/parasitics.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -skip_io

# The legalizer keeps every cell outside a group out of its region, so that repair and clock buffers were
# carried up to 120 um off their loads. The regions go once global placement has drawn the groups in.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# SCAN CHAINS
source flow/mac_array/scan_stitch.tcl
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

# FUNCTIONAL MODE
# The flow's mode leaves scan_en free, so the figures for sign-off are taken again in functional mode.
set mode func
read_sdc $::env(SDC_FILE)
report_stage 3_place_func
