source flow/mac_array/setup.tcl
source flow/mac_array/clock_report.tcl

read_db $build/3_place.odb
set mode flow
read_sdc $::env(SDC_FILE)
source flow/common/parasitics.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(0.27 * $dbu)}]

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Fixes a cell on the sites nearest to x in the row that holds y, clear of taps and fixed cells, so that
# legalization moves the logic around it and not the cell.
proc place_fixed {inst x y} {
    set block [ord::get_db_block]
    set found {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            set found $row
            break
        }
    }
    if {$found eq ""} {
        error "clock tree: no row at [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] for [$inst getName]"
    }
    set site [[$found getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set x [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site}]
    set fixed {}
    foreach other [$block getInsts] {
        if {[$other isFixed] && ![[$other getMaster] isBlock]} {
            set other_box [$other getBBox]
            if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
                lappend fixed [list [$other_box xMin] [$other_box xMax]]
            }
        }
    }
    for {set step 0} {$step < 200} {incr step} {
        set left [expr {$x + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
        set clear 1
        foreach span $fixed {
            if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} {
                set clear 0
                break
            }
        }
        if {$clear} {
            $inst setOrient [$found getOrient]
            $inst setLocation $left [$box yMin]
            $inst setPlacementStatus FIRM
            return
        }
    }
    error "clock tree: no free sites for [$inst getName] near [expr {$x / double([$block getDbUnitsPerMicron])}]"
}

# Fixes a buffer at x and y, between the input net and a new net named after it. The net must not take the
# buffer's own name, which the netlist's readers refuse.
proc clock_buffer {master name x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    place_fixed $buffer $x $y
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    lappend ::hand_buffers $buffer
    return $output
}

# Midpoint of rise arrivals, early and late, at the slow corner.
proc arrival_midpoint {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock tree: no arrival of clk at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Midpoint of the partition's min and max clock tree path at the given input slew, from its slow view.
proc partition_latency {slew} {
    set library [lindex $::env(ADDITIONAL_LIBS) 0]
    set stream [open $library]
    set text [read $stream]
    close $stream
    set pin [string first {pin("clk")} $text]
    set result 0.0
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $kind]
        if {![regexp -start $pin $pattern $text -> template values]} {
            error "clock tree: no ${kind}_clock_tree_path on clk in $library"
        }
        regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template] $text -> index
        set index [split $index ,]
        set values [split $values ,]
        set at [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
        for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $at} {incr i} {}
        lassign [lrange $index [expr {$i - 1}] $i] x0 x1
        lassign [lrange $values [expr {$i - 1}] $i] y0 y1
        set result [expr {$result + ($y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)) / 2}]
    }
    return $result
}

# TAPS
# A tap stands on the spine between the clock pins of a north partition and the south one below it.
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [centre_of [[$inst findITerm clk] getBBox]] x y
        dict lappend columns $x [list $inst $y]
    }
}
set taps {}
foreach x [lsort -integer [dict keys $columns]] {
    set pins [dict get $columns $x]
    if {[llength $pins] != 2} {
        error "clock tree: [llength $pins] partition clock pins at x [expr {$x / double($dbu)}], a tap takes two"
    }
    lappend taps [list $x [expr {([lindex $pins 0 1] + [lindex $pins 1 1]) / 2}] [lmap pin $pins {lindex $pin 0}]]
}
if {[llength $taps] != 4} {
    error "clock tree: [llength $taps] taps, the H-tree has four"
}
set spine_y [lindex $taps 0 1]

# TRUNK AND H-TREE
# The trunk runs from the pin down the channel to the middle of the spine, where the H-tree splits west
# and east, and again to the four taps. Each branch is as long as its mirror.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
lassign [centre_of [[lindex [$clock_port getBPins] 0] getBBox]] pin_x pin_y
set trunk $::env(CLOCK_TRUNK_BUFFER)
set hand_buffers {}
set trunk_net [clock_buffer $trunk clock_root $pin_x [expr {[[$block getCoreArea] yMax] - 2 * $row_height}] $clock_net]
set spine_net [clock_buffer $trunk clock_spine $pin_x $spine_y $trunk_net]
set trunk_nets [list $clock_net $trunk_net $spine_net]
set tap_nets {}
foreach side {west east} first {0 2} {
    set left [lindex $taps $first 0]
    set right [lindex $taps [expr {$first + 1}] 0]
    set branch_net [clock_buffer $trunk clock_$side [expr {($left + $right) / 2}] $spine_y $spine_net]
    lappend trunk_nets $branch_net
    foreach x [list $left $right] {
        lappend tap_nets [clock_buffer $trunk clock_tap_[llength $tap_nets] $x $spine_y $branch_net]
    }
}
set trunk_nets [lmap net $trunk_nets {get_nets [$net getName]}]
keep_net_layers $::env(CLOCK_ROUTING_LAYERS) $trunk_nets

# SINKS TO TAPS
# Each tap drives its two partitions directly. The top's registers nearest to it in x hang on a register
# root beside it, whose tree the tree builder makes.
set register_nets {}
foreach tap $taps tap_net $tap_nets {
    lassign $tap x y parts
    foreach part $parts {
        set pin [$part findITerm clk]
        $pin disconnect
        $pin connect $tap_net
    }
    lappend register_nets [clock_buffer $::env(CLOCK_DELAY_BUFFER) clock_registers_[llength $register_nets] $x $y $tap_net]
}
set tap_xs [lmap tap $taps {lindex $tap 0}]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $hand_buffers $inst] >= 0} {
        continue
    }
    lassign [centre_of [$inst getBBox]] x y
    set nearest 0
    for {set index 1} {$index < [llength $tap_xs]} {incr index} {
        if {abs($x - [lindex $tap_xs $index]) < abs($x - [lindex $tap_xs $nearest])} {
            set nearest $index
        }
    }
    $iterm disconnect
    $iterm connect [lindex $register_nets $nearest]
}
foreach net $register_nets {
    puts "clock tree: [$net getName] carries [expr {[llength [$net getITerms]] - 1}] registers"
}

# RING CLOCK ROOT
# ring_clk's pin is driven by a weak cell, so a root buffer stands fixed beside it and the tree hangs below.
set ring_port [$block findBTerm ring_clk]
set ring_port_net [$ring_port getNet]
lassign [centre_of [[lindex [$ring_port getBPins] 0] getBBox]] pin_x pin_y
set ring_sinks [$ring_port_net getITerms]
set ring_net [clock_buffer $::env(CTS_ROOT_BUFFER) clock_ring_root $pin_x [expr {[[$block getCoreArea] yMin] + 2 * $row_height}] $ring_port_net]
foreach iterm $ring_sinks {
    $iterm disconnect
    $iterm connect $ring_net
}

detailed_placement
set_dont_touch [get_cells {clock_root clock_spine clock_west clock_east clock_tap_* clock_ring_root}]
set_dont_touch $trunk_nets

# CLOCK TREES
clock_tree_synthesis -clk_nets [concat [lmap net $register_nets {$net getName}] [$ring_net getName]] \
    -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -max_skew $::env(CTS_MAX_SKEW) \
    -max_sink_slew $::env(CTS_MAX_SINK_SLEW)
estimate_parasitics -placement

# BALANCE TO THE PARTITIONS
# The partitions' registers lie their own tree's latency behind their pins, so each register root gets
# a chain of delay buffers that brings the mean of its registers there. The stage delay is taken a
# little long, and a second round tops up what the first left short. Each stage is fixed beside its tap,
# since a stage that legalization carries off along the crowded spine is slower than the stage assumed.
proc tree_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

foreach round {1 2} {
    foreach tap $taps tap_net $tap_nets register_net $register_nets {
        foreach iterm [$register_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set root [$iterm getInst]
            }
        }
        set pin [get_pins [[lindex $tap 2 0] getName]/clk]
        set target [expr {[arrival_midpoint $pin] + [partition_latency [get_property $pin slew_max]]}]
        set sinks [tree_sinks $register_net]
        set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks {arrival_midpoint $sink}]] / [llength $sinks]}]
        set stages [expr {max(0, int(round(($target - $mean) / $::env(CLOCK_DELAY_STAGE))))}]
        puts [format "clock tree: round %d, %s mean %.1f ps against %.1f ps, %d stages more" \
            $round [$root getName] $mean $target $stages]
        set root_pin [get_pins [$root getName]/A]
        set root_input [$root findITerm A]
        lassign $tap x y
        for {set stage 0} {$stage < $stages} {incr stage} {
            insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $root_pin \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clock_delay -net_name clock_delay_net
            foreach iterm [[$root_input getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    place_fixed [$iterm getInst] $x $y
                }
            }
        }
    }
    detailed_placement
    estimate_parasitics -placement
}
set_dont_touch [get_cells {clock_registers_* clock_delay*}]
set_dont_touch [lmap net $tap_nets {get_nets [$net getName]}]
report_stage 4_1_tree
report_clock_insertion 4_1_tree

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, so the constraints are read again now that
# the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
estimate_parasitics -placement

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage 4_cts
report_clock_insertion 4_cts
write_db $build/4_cts.odb
write_def $build/4_cts.def
write_verilog $build/4_cts.v
