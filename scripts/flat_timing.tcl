set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
file mkdir $out

# LIBRARIES AND NETLISTS
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_DESIGN)

# PARASITICS
set partitions [get_cells -filter "ref_name == $::env(PART_DESIGN)" *]
if {![llength $partitions]} {
    error "flat timing: no instance of $::env(PART_DESIGN) in $::env(TOP_DESIGN)"
}
foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(PART_SPEF)
}
read_spef $::env(TOP_SPEF)

# CONSTRAINTS
# The top's constraints choose the port reference pin by the tree's arrivals only once the tree is built.
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(CHECK_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The memories have a typical view only, so their arcs get 10% either way, as in the partition's own constraints.
foreach memory {fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# SLACK
# The slow corner is judged for setup and the fast one for hold.
set side [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$side eq "min" ? "hold" : "setup"}]
report_checks -path_delay $side -group_path_count 20 -digits 1 > $out/paths.rpt
with_output_to_variable worst {report_worst_slack -$side -digits 1}
with_output_to_variable total {report_tns -$side -digits 1}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {worst slack \S+ (-?[0-9.]+)} $worst -> wns]} {
    error "flat timing: no worst slack in '$worst'"
}
if {![regexp {tns \S+ (-?[0-9.]+)} $total -> tns]} {
    error "flat timing: no total negative slack in '$total'"
}

# PARASITIC ANNOTATION
# A driver without parasitics is timed with no wire. Only tie cells, ports and outputs that drive nothing
# (the adders' unused sum and carry outputs) may be left so. Any other driver, or a partly annotated one,
# means a SPEF that did not match the netlist, and fails the check.
if {![regexp {Found ([0-9]+) unannotated drivers\.\n(.*)\nFound ([0-9]+) partially unannotated drivers} $annotation \
        -> unannotated listing partial]} {
    error "flat timing: no annotation counts in '[string range $annotation 0 200]'"
}
set names [regexp -all -inline {\S+} $listing]
if {[llength $names] != $unannotated} {
    error "flat timing: $unannotated unannotated drivers counted, [llength $names] listed"
}
set kinds [dict create constant 0 port 0 unloaded 0 loaded 0]
set loaded_names {}
foreach name $names {
    if {![string match */* $name]} {
        if {![llength [get_ports -quiet $name]]} {
            error "flat timing: unannotated driver '$name' is neither a pin nor a port"
        }
        dict incr kinds port
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "flat timing: unannotated driver '$name' names [llength $pin] pins"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict incr kinds constant
    } elseif {![llength $net] || [llength [get_pins -quiet -of_objects $net]] < 2} {
        dict incr kinds unloaded
    } else {
        dict incr kinds loaded
        lappend loaded_names $name
    }
}
set listing_file [open $out/unannotated.rpt w]
puts $listing_file [join $loaded_names \n]
close $listing_file

set result [open $out/result.txt w]
puts $result "mode $::env(CHECK_MODE)"
puts $result "corner $corner"
puts $result "check $check"
puts $result "parasitics $::env(PARASITICS_NOTE)"
puts $result "clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts $result "period [get_property [get_clocks clk] period]"
puts $result "wns $wns"
puts $result "tns $tns"
puts $result "unannotated $unannotated"
puts $result "unannotated_kinds [dict get $kinds constant] [dict get $kinds port] [dict get $kinds unloaded] [dict get $kinds loaded]"
puts $result "partially_unannotated $partial"

# CLOCK INSERTION
# Latency of the rising edge of clk at every register and memory clock pin, late and early. Pins that
# only ring_clk reaches are left out.
if {$::env(CHECK_CLOCKS) && $::clock_tree_built} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        with_output_to_variable text {report_arrival -digits 2 $pin}
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend sinks [list [get_full_name $pin] $late $early]
        }
    }
    if {![llength $sinks]} {
        error "flat timing: clk reaches no register"
    }
    set sinks [lsort -real -index 1 $sinks]
    lassign [lindex $sinks 0] first_pin first_late
    lassign [lindex $sinks end] last_pin last_late
    puts $result "sinks [llength $sinks]"
    puts $result "insertion_max $last_late $last_pin"
    puts $result "insertion_min $first_late $first_pin"
    puts $result "skew [expr {$last_late - $first_late}]"

    foreach partition $partitions {
        set name [get_full_name $partition]
        set own [lsearch -all -inline -glob -index 0 $sinks "$name/*"]
        if {![llength $own]} {
            error "flat timing: clk reaches no register in $name"
        }
        puts $result "partition_skew [expr {[lindex $own end 1] - [lindex $own 0 1]}] $name [llength $own]"
    }
} elseif {$::env(CHECK_CLOCKS)} {
    puts $result "clock_tree none"
}
close $result
