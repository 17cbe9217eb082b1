source $::env(FLOW_LEVEL)/setup.tcl

# A stage from the clock tree on is timed with its tree, and a final stage with its own extraction.
read_db $::env(CHECK_DB)
set stage [file rootname $::env(CHECK_DB)]
set mode func
if {![string match *_place $stage] && ![string match *_floorplan $stage]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source flow/common/parasitics.tcl
if {[file exists $stage.spef]} {
    read_spef $stage.spef
} else {
    estimate_parasitics -placement
}

# PATH CLASSES
# Each class is a name and the from and to cells of its paths, as instance patterns; an empty side takes
# every register, and "inputs" or "outputs" the ports.
set classes [dict create \
    lane_partition {
        {lane products} {} {g_lane[*].u_lane.product*}
        {lane accumulate} {} {g_lane[*].u_lane.accumulator* g_lane[*].u_lane.sum*}
        {mismatch to stall} {g_lane[*].u_lane.accumulator*} {*u_icg}
        {crossbar} {} {g_lane[*].u_lane.operand_*}
        {history read} {u_replay.history*} {}
        {inputs} inputs {}
        {outputs} {} outputs
    } \
    mac_array {
        {register file} {} {u_register_file.*}
        {activation loader to columns} {u_act_loader.*} {g_column*}
        {spine to partitions} {} {u_part*}
        {partitions to spine} {u_part*} {}
        {inputs} inputs {}
        {outputs} {} outputs
    }]

proc endpoints {side patterns} {
    if {$patterns eq "inputs"} {
        return [all_inputs -no_clocks]
    }
    if {$patterns eq "outputs"} {
        return [all_outputs]
    }
    if {![llength $patterns]} {
        return [expr {$side eq "from" ? [all_registers -clock_pins] : [all_registers -data_pins]}]
    }
    return [get_cells $patterns]
}

foreach {name from to} [dict get $classes $::env(DESIGN_NAME)] {
    set options [list -path_delay max -group_path_count 1]
    if {[llength $from]} {
        lappend options -from [endpoints from $from]
    }
    if {[llength $to]} {
        lappend options -to [endpoints to $to]
    }
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} {
        error "path classes: no path in class $name"
    }
    set path [lindex $paths 0]
    foreach other $paths {
        if {[get_property $other slack] < [get_property $path slack]} {
            set path $other
        }
    }
    puts [format "class %-30s %8.1f ps  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
