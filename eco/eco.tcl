set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/$level/clock_report.tcl
source $::env(ECO_HOOKS)
source eco/common.tcl

set kit $::env(ECO_KIT)
set rules $kit/rcx_patterns.rules

# BANNED CELLS
set banned {}
set list [open $kit/banned_cells.txt]
foreach name [split [read $list] \n] {
    if {$name ne ""} {
        dict set banned $name 1
    }
}
close $list

proc banned_instances {banned} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $banned [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# FROZEN DATABASE
read_db $build/frozen/6_final.odb
set mode flow
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/common/parasitics.tcl

# KIT UPDATE
# The derived layer RC replaces the platform's, and the clock estimate is taken again from the new M5.
source $kit/layer_rc.tcl
set_wire_rc -clock -layer M5
set_dont_use [dict keys $banned]

extract_for_timing $rules $build/eco_0_frozen.spef
report_stage eco_0_frozen
set before [llength [banned_instances $banned]]
puts "eco: $before banned instances in the frozen database"

# SWAP
# Each banned cell goes to its LVT twin, which has the same layout apart from the implant, so the wiring
# and the place stay as they are.
set db [ord::get_db]
set swaps [dict create]
foreach inst [banned_instances $banned] {
    set master [$inst getMaster]
    set name [$master getName]
    regsub {_SL$} $name {_L} twin_name
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || $twin eq ""} {
        error "eco: no LVT twin $twin_name for [$inst getName]"
    }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        error "eco: $twin_name differs in size from $name"
    }
    $inst swapMaster $twin
    dict incr swaps "$name -> $twin_name"
}
dict for {pair count} $swaps {
    puts "eco: swapped $count $pair"
}

extract_for_timing $rules $build/eco_1_swapped.spef
report_stage eco_1_swapped

# REPAIR
# The flow keeps port buffers out of its repairs, so that they stay at their pins. With the added wire
# capacitance five of them broke the slew limit on an earlier top, so the ECO may size them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match port_buffer* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

# Fillers and decaps are taken out so that repair can place and size cells, and laid again after.
remove_fillers
set rounds [expr {[info exists ::env(ROUTED_REPAIR_ROUNDS)] ? $::env(ROUTED_REPAIR_ROUNDS) : 0}]
repair_eco $rounds $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $rules
detailed_route -check_only -output_drc $build/reports/6_eco_drc.rpt
if {[check_routed_wiring]} {
    error "eco: the wiring has opens or dead ends"
}

# FILL
set fillers [lmap cell $::env(FILL_CELLS) {regsub {_[A-Z]+$} $cell {_*}}]
filler_placement $fillers
global_connect
check_placement -verbose

set after [banned_instances $banned]
if {[llength $after] > 0} {
    error "eco: [llength $after] banned instances are left, first [[lindex $after 0] getName]"
}

# RESULTS
write_eco_results $build $rules
if {$level eq "mac_array"} {
    set mode func
    read_sdc $::env(SDC_FILE)
    report_stage 6_eco_func
}
puts "eco: banned instances $before before, 0 after"
