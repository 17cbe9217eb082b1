set build $::env(BUILD)
set_thread_count $::env(NUM_THREADS)

# LIBRARIES
# The kit's cells come first, since the first library sets the time unit, and the memories last.
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)

# Every flop must have a scan twin, so the Q-output and set-reset flops, the latches and the scan cells
# themselves are barred. Clock gates come only from the RTL's wrapper. A level may free cells by
# SYNTH_ALLOWED_CELLS, as the top frees the set-reset flop for its reset synchronizers.
set barred {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*} {
    if {$pattern ni $::env(SYNTH_ALLOWED_CELLS)} {
        lappend barred $pattern
    }
}

# A level built on the late kit update never uses its banned cells.
if {$::env(BANNED_CELLS) ne ""} {
    set list [open $::env(BANNED_CELLS)]
    lappend barred {*}[split [string trim [read $list]] \n]
    close $list
}
set_dont_use $barred

# REGISTERS
# Registers keep their RTL names and polarity, so the sign-off's RTL check and eqcheck can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESET_INPUTS)

# DESIGN
read_slang -top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)
set mode func
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $build/synth_stages
write_netlist $build/1_synth.v

# REPORTS
report_results > $build/reports/1_synth_results.rpt
report_cell_usage -flat > $build/reports/1_synth_cell_usage.rpt
report_design_area > $build/reports/1_synth_area.rpt
report_checks -path_count 20 > $build/reports/1_synth_paths.rpt
report_wns > $build/reports/1_synth_wns.rpt
