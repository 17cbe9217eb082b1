set build $::env(BUILD)
set design $::env(DESIGN_NAME)
set corner $::env(ABSTRACT_CORNER)
set views $build/abstract
file mkdir $views

# LIBRARIES
# One corner a session, since with several loaded every view takes the slow clock to output.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
set libraries [dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $build/3_place.odb

# CONSTRAINTS
# The driving cell on the clock port would be counted into every arc of the model, so the view is
# timed from a copy of the partition's constraints without set_driving_cell.
set source [open $::env(SDC_FILE)]
set copy [open $views/${design}_abstract.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $copy $line
    }
}
close $source
close $copy
set mode func
read_sdc $views/${design}_abstract.sdc
source flow/common/parasitics.tcl
estimate_parasitics -placement

# VIEWS
set name [string tolower $corner]
write_timing_model -library_name ${design}_$name $views/${design}_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
