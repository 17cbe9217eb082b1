source $::env(FLOW_LEVEL)/setup.tcl
source $::env(FLOW_LEVEL)/clock_report.tcl
source $::env(ECO_HOOKS)
source eco/common.tcl

set rules $::env(RCX_RULES)

proc eco_error {text} {
    error "degraded eco: $text"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# START DATABASE
read_db $build/start/6_final.odb
set mode flow
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/common/parasitics.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

extract_for_timing $rules $build/eco_0_start.spef
report_stage eco_0_start

# START CELLS
proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "degraded eco: [dict size $start] start cells"

open_edits

# NETLIST PATCH
set new_cells {}
set new_flops {}

proc eco_cell {name master kind} {
    set db [ord::get_db]
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
        eco_error "no cell $master"
    }
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        eco_error "$name is already in the database"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell_master $name]
    lappend ::new_cells $inst
    if {$kind eq "flop"} {
        lappend ::new_flops $inst
    }
}

proc patch_net {kind args} {
    set block [ord::get_db_block]
    if {$kind eq "new"} {
        set net [$block findNet [lindex $args 0]]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [lindex $args 0]]
        }
        return $net
    }
    lassign $args inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        eco_error "no instance $inst_name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        eco_error "$inst_name/$pin has no net"
    }
    return $net
}

proc eco_connect {inst_name pin kind args} {
    set inst [[ord::get_db_block] findInst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        eco_error "$inst_name has no pin $pin"
    }
    $iterm connect [patch_net $kind {*}$args]
}

# The register's D pin moves to the stage's output, and the stage reads the old D net.
proc eco_insert {inst_name pin net_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [patch_net new $net_name]
}

source $build/patch.tcl
puts "degraded eco: [llength $new_cells] cells added, [llength $new_flops] of them registers"

# FIRST PLACES
# Each new cell starts at the centre of the placed cells on its nets, those of its new neighbours once
# they have a place, so that the clock leaf and the scan chain can be chosen by distance.
proc placed_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour isPlaced]} {
                lappend points [centre $neighbour]
            }
        }
    }
    return $points
}

for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $new_cells {
        if {[$inst isPlaced]} {
            continue
        }
        set points [placed_neighbours $inst]
        if {[llength $points]} {
            set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_cells {
    if {![$inst isPlaced]} {
        eco_error "[$inst getName] has no placed neighbour"
    }
}

# CLOCK
# A new register takes its clock from the nearest leaf buffer of the main clock's tree.
set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*_clock_registers_* [$net getName]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaves [list $net [centre [$iterm getInst]]]
            }
        }
    }
}
if {![llength $leaves]} {
    eco_error "no leaf of the register clock tree"
}
foreach flop $new_flops {
    set best {}
    foreach leaf $leaves {
        set gap [distance [lindex $leaf 1] [centre $flop]]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list [lindex $leaf 0] $gap]
        }
    }
    [$flop findITerm CLK] connect [lindex $best 0]
    puts "degraded eco: [$flop getName] clocked by [[lindex $best 0] getName], [format %.1f [expr {[lindex $best 1] / double($dbu)}]] um away"
}

# SCAN
# Each new register joins the nearest chain of the main clock just ahead of the chain's last register,
# and takes scan_en from that register. The last register keeps driving the output port, so that the
# chain's path to scan_out stays as placed.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    eco_error "nothing drives [$net getName]"
}

# The chain's last register drives the output port through buffers and inverters, the stitch's and
# repair's.
proc chain_last {index} {
    set term [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
    set driver [driver_of [$term getNet]]
    while {![string match SDF* [[$driver getMaster] getName]]} {
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            eco_error "chain $index reaches [$driver getName] on its way back from scan_out\[$index\]"
        }
        set driver [driver_of [[$driver findITerm A] getNet]]
    }
    return $driver
}

set chains {}
foreach index $::env(DEGRADED_SCAN_CHAINS) {
    lappend chains $index
    set lasts($index) [chain_last $index]
    set appended($index) 0
}
set ordered [lsort -command {apply {{a b} {expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $new_flops]
foreach flop $ordered {
    set best {}
    foreach index $chains {
        set gap [distance [centre $lasts($index)] [centre $flop]]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $index $gap]
        }
    }
    set index [lindex $best 0]
    set last $lasts($index)
    set tail [$last findITerm SI]
    set before [driver_of [$tail getNet]]
    [$flop findITerm SI] connect [$tail getNet]
    [$flop findITerm SE] connect [[$last findITerm SE] getNet]
    $tail disconnect
    $tail connect [[$flop findITerm QN] getNet]
    incr appended($index)
    puts "degraded eco: [$flop getName] joins chain $index after [$before getName], ahead of [$last getName]"
}
foreach index $chains {
    if {$appended($index) % 2} {
        eco_error "chain $index gets $appended($index) registers, which would invert its output"
    }
}

# PLACE AND ROUTE
# Every start cell but the fillers is held where it lies and kept as it is, so that placement can only
# take fillers away for the new cells and repair can only size new cells and add buffers.
dict for {name entry} $start {
    set inst [$block findInst $name]
    if {![is_fill $inst]} {
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
    }
}
set result [route_edits $rules]
puts "degraded eco: edits placed and routed: $result"

proc moved_cells {start} {
    set moved {}
    dict for {name entry} $start {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        if {[$inst getLocation] ne [lindex $entry 1] || [$inst getOrient] ne [lindex $entry 2] || [$inst getMaster] ne [lindex $entry 0]} {
            lappend moved $name
        }
    }
    return $moved
}

set moved [moved_cells $start]
if {[llength $moved]} {
    eco_error "[llength $moved] start cells moved or changed, first [lindex $moved 0]"
}
extract_for_timing $rules $build/eco_1_edits.spef
report_stage eco_1_edits

# REPAIR
# Repair buffers and pads every end that meets setup or hold by less than its margin, on start nets
# across the die. The start layout has many ends within the flow's setup margin, which the edit does not
# touch, so repair works on real misses alone: setup at zero, hold just under it.
repair_eco $::env(ROUTED_REPAIR_ROUNDS) $::env(DEGRADED_SETUP_MARGIN) $::env(DEGRADED_HOLD_MARGIN) $rules
detailed_route -check_only -output_drc $build/reports/6_eco_drc.rpt
if {[check_routed_wiring]} {
    eco_error "the wiring has opens or dead ends"
}
set moved [moved_cells $start]
if {[llength $moved]} {
    eco_error "[llength $moved] start cells moved or changed in repair, first [lindex $moved 0]"
}

# FILL
set fillers [lmap cell $::env(FILL_CELLS) {regsub {_[A-Z]+$} $cell {_*}}]
filler_placement $fillers
global_connect
check_placement -verbose

dict for {name entry} $start {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![is_fill $inst]} {
        $inst setPlacementStatus [lindex $entry 3]
        $inst setDoNotTouch 0
    }
}

# RESULTS
write_eco_results $build $rules
set mode func
read_sdc $::env(SDC_FILE)
report_stage 6_eco_func

# CHANGES
set removed {}
dict for {name entry} $start {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
set added [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        dict incr added [[$inst getMaster] getName]
    }
}
set changes [open $build/reports/6_eco_changes.rpt w]
puts $changes "start cells removed [llength $removed]"
foreach name [lsort $removed] {
    puts $changes "  removed $name [[lindex [dict get $start $name] 0] getName]"
}
puts $changes "cells added [tcl::mathop::+ 0 {*}[dict values $added]]"
foreach master [lsort [dict keys $added]] {
    puts $changes "  added [dict get $added $master] $master"
}
puts $changes "start cells moved 0"
close $changes
puts "degraded eco: [llength $removed] start cells removed, [tcl::mathop::+ 0 {*}[dict values $added]] added, none moved"
