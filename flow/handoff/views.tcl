set build $::env(BUILD)
set design $::env(DESIGN_NAME)
set corner $::env(ABSTRACT_CORNER)
set views $build/abstract
file mkdir $views

# LIBRARIES
# One corner a session, since with several loaded every view takes the slow clock to output. A top's
# partitions give their views of the same corner in ADDITIONAL_LIBS.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
set libraries [dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $build/6_final.odb

# CONSTRAINTS
# The driving cell on the clock ports would be counted into every arc of the model, so the views are
# timed from a copy of the level's constraints without set_driving_cell.
set name [string tolower $corner]
set source [open $::env(SDC_FILE)]
set copy [open $views/${design}_routed_$name.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $copy $line
    }
}
close $source
close $copy
set mode func
set ::clock_tree_built 1
read_sdc $views/${design}_routed_$name.sdc
read_spef $build/6_final.spef

# VIEWS
write_timing_model -library_name ${design}_routed_$name $views/${design}_routed_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/${design}_routed.lef
}
