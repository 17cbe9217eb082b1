# Reset pins may reach only the reset synchronizers: the clear pins of their capture registers and the
# first of their plain stages. Any other endpoint is running logic that samples an asynchronous edge.
set netlist $::env(CHECK_NETLIST)
set design $::env(CHECK_DESIGN)
set pins $::env(CHECK_RESET_PINS)
set allowed $::env(CHECK_ALLOWED)

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $netlist
link_design $design

set sources [get_ports $pins]
if {[llength $sources] != [llength $pins]} {
    puts "RESET REACH FAIL: not every reset pin of $pins is a port of $design"
    exit 1
}

# Paths run through the clear-to-output arcs too, so that a reset seen by logic beyond a cleared register
# shows. Every endpoint that a reset pin reaches ends a path of its own.
set sta_preset_clear_arcs_enabled 1
create_clock -name check -period 1 [get_ports $::env(CHECK_CLOCKS)]
set paths [find_timing_paths -from $sources -unconstrained -group_path_count 1000000 -endpoint_path_count 1]
set bad {}
set good 0
foreach path $paths {
    set name [get_full_name [get_property $path endpoint]]
    if {[string match $allowed $name]} {
        incr good
    } else {
        lappend bad $name
    }
}
if {$good == 0} {
    puts "RESET REACH FAIL: the reset pins reach no synchronizer"
    exit 1
}
if {[llength $bad]} {
    puts "RESET REACH FAIL: [llength $bad] endpoints outside the synchronizers, for example:"
    foreach name [lrange [lsort $bad] 0 9] {
        puts "RESET REACH   $name"
    }
    exit 1
}
puts "RESET REACH PASS: $pins reach $good pins, all inside the reset synchronizers"
