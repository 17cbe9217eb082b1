source $::env(FLOW_LEVEL)/setup.tcl
source $::env(FLOW_LEVEL)/clock_report.tcl

read_db $build/5_2_route.odb
set mode flow
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/common/parasitics.tcl

# FILL
# Each threshold flavour needs fillers of its own implant, so every cell named is taken in all flavours.
set fillers [lmap cell $::env(FILL_CELLS) {regsub {_[A-Z]+$} $cell {_*}}]
filler_placement $fillers
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
read_spef $build/6_final.spef

report_stage 6_final
report_clock_insertion 6_final

# LEVEL REPORTS
if {"min_period" in $::env(FINAL_REPORTS)} {
    report_clock_min_period > $build/reports/6_final_period.rpt
}

# The flow's mode leaves scan_en free, so the top's figures for sign-off are taken again in functional mode.
if {"functional" in $::env(FINAL_REPORTS)} {
    set mode func
    read_sdc $::env(SDC_FILE)
    report_stage 6_final_func
}
