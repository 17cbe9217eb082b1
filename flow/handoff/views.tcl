set work $::env(HANDOFF_WORK)
set out $::env(HANDOFF_OUT)
set design $::env(DESIGN_NAME)
set corner $::env(ABSTRACT_CORNER)
set name [string tolower $corner]

# LIBRARIES
# One corner a session, since with several loaded every view takes the slow clock to output. The
# partitions' views of the same corner stand in ADDITIONAL_LIBS.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
set libraries [dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $work/6_final.odb

# CONSTRAINTS
# The driving cell on the clock ports would be counted into every arc of the model, so the views are
# timed from a copy of the constraints without set_driving_cell.
set source [open $::env(SDC_FILE)]
set copy [open $work/${design}_views_$name.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $copy $line
    }
}
close $source
close $copy
set mode func
set ::clock_tree_built 1
read_sdc $work/${design}_views_$name.sdc
read_spef $work/6_final.spef

# VIEWS
write_timing_model -library_name ${design}_routed_$name $out/${design}_routed_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/${design}_routed.lef
}
