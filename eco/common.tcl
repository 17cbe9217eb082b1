# Procedures shared by the kit update's ECO (eco/eco.tcl) and the degraded notice's (eco/degraded.tcl).

# Extracts the open database with the given rules and times it from that extraction, through a SPEF that
# stays beside the stage's results.
proc extract_for_timing {rules spef} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
}

# Writes the ECO's database, DEF and netlist to the build folder, ahead of extraction, which drops the
# router's patches; then extracts, and reports timing and the clock insertion as the stage 6_eco.
proc write_eco_results {build rules} {
    write_db $build/6_eco.odb
    write_def $build/6_eco.def
    write_verilog $build/6_eco.v
    extract_for_timing $rules $build/6_eco.spef
    report_stage 6_eco
    report_clock_insertion 6_eco
}
