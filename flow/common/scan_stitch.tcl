set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_MAX_FLOPS)
set partition_chains $::env(PARTITION_SCAN_CHAINS)
set clocks $::env(SCAN_CLOCKS)
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]

proc scan_error {text} {
    error "scan stitch: $text"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Returns the net on an output pin, with a new one if the pin is open.
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        scan_error "no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# Drops a tie cell once nothing reads its net.
proc drop_tie {net} {
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
        return
    }
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

# Moves the buffer at an output port from the RTL's tie onto the given net.
proc drive_output {chain net} {
    set term [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        scan_error "no net on scan_out\[$chain\]"
    }
    set driver {}
    foreach iterm [[$term getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        scan_error "scan_out\[$chain\] has no output buffer"
    }
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $net
    drop_tie $tie_net
}

# A level that chains by clock reports the clock of each chain.
proc report_chain {report chain clock flops inverter first last} {
    if {[llength $::env(SCAN_CLOCKS)]} {
        puts $report [format "%-6s %-9s %6s %8s  %-40s %s" $chain $clock $flops $inverter $first $last]
    } else {
        puts $report [format "%-6s %6s %8s  %-40s %s" $chain $flops $inverter $first $last]
    }
}

# CLOCK OF EACH FLOP
# Before the tree a clock reaches its flops through port buffers at most, so each clock port's net in
# SCAN_CLOCKS is followed through buffers and inverters. The partition's flops stand behind clock gates,
# so it names no clock and chains all its flops as one group.
set flop_clock [dict create]
foreach clock $clocks {
    set nets [list [port_net $clock]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                dict set flop_clock [$inst getName] $clock
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
}

set groups [expr {[llength $clocks] ? $clocks : "all"}]
set flops [dict create]
foreach group $groups {
    dict set flops $group {}
}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {![llength $clocks]} {
        set group all
    } elseif {[dict exists $flop_clock $name]} {
        set group [dict get $flop_clock $name]
    } else {
        scan_error "$name is reached by none of $clocks"
    }
    lassign [centre $inst] x y
    dict lappend flops $group [list $inst $x $y]
}

# PARTITION CHAINS
# Each partition's chains take the first ports in instance order. Their scan inputs leave the RTL's tie.
set partitions {}
if {$partition_chains > 0} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend partitions $inst
        }
    }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set chain 0
set report [open $::env(BUILD)/reports/3_scan_chains.rpt w]
report_chain $report chain clock flops inverter first last
foreach part $partitions {
    for {set index 0} {$index < $partition_chains} {incr index} {
        set scan_input [$part findITerm "scan_in\[$index\]"]
        set scan_output [$part findITerm "scan_out\[$index\]"]
        if {$scan_input eq "NULL" || $scan_output eq "NULL"} {
            scan_error "[$part getName] has no scan pins of chain $index"
        }
        set tie_net [$scan_input getNet]
        $scan_input disconnect
        $scan_input connect [port_net "scan_in\[$chain\]"]
        drop_tie $tie_net
        drive_output $chain [output_net $part "scan_out\[$index\]"]
        report_chain $report $chain [lindex $groups 0] - no "[$part getName]/scan_in\[$index\]" "[$part getName]/scan_out\[$index\]"
        incr chain
    }
}

# OWN CHAINS BY LOCATION
# The first group is cut into vertical strips, one a chain, and every other clock has a chain of its own.
# Each chain walks one half of its strip away from the scan ports' edge and the other half back, in bands
# of eight rows walked alternately east and west, so that both ends lie near the ports.
set band [expr {8 * 0.27 * [$block getDbUnitsPerMicron]}]
switch $::env(SCAN_PORT_EDGE) {
    bottom {set walk {increasing decreasing}}
    top {set walk {decreasing increasing}}
    default {scan_error "SCAN_PORT_EDGE is $::env(SCAN_PORT_EDGE), not bottom or top"}
}
proc order_strip {strip band walk} {
    set strip [lsort -integer -index 1 $strip]
    set half [expr {([llength $strip] + 1) / 2}]
    set order {}
    foreach side $walk part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] {
        set keyed {}
        foreach flop $part {
            lassign $flop inst x y
            set row [expr {int($y / $band)}]
            lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
        }
        set keyed [lsort -integer -$side -index 1 [lsort -integer -index 2 $keyed]]
        set order [concat $order [lmap entry $keyed {lindex $entry 0}]]
    }
    return $order
}

set main_flops [lsort -integer -index 1 [dict get $flops [lindex $groups 0]]]
set main_chains [expr {$chain_count - [llength $groups] + 1}]
set per_chain [expr {([llength $main_flops] + $main_chains - 1) / $main_chains}]
set orders {}
for {set index 0} {$index < $main_chains} {incr index} {
    lappend orders [list [lindex $groups 0] [order_strip [lrange $main_flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]] $band $walk]]
}
foreach group [lrange $groups 1 end] {
    lappend orders [list $group [order_strip [dict get $flops $group] $band $walk]]
}

# STITCH
set core [$block getCoreArea]
foreach entry $orders {
    lassign $entry clock order
    if {![llength $order] || [llength $order] > $chain_limit} {
        scan_error "chain $chain has [llength $order] flops, limit $chain_limit"
    }

    # A chain never ends on a synchronizer's first stage, which would sample the scan output.
    if {[string match *.u_sync_*.first [[lindex $order end] getName]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # The input buffer stands at the chain's first flop where the ports follow the chains, else inside
    # the core next to its port.
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $previous
    if {$::env(SCAN_PORT_PLACEMENT) eq "chain_ends"} {
        lassign [centre [lindex $order 0]] x y
    } else {
        set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
        set x [$pin_box xMin]
        set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $inst QN]
    }

    # SDFHx1 has QN only, so every link inverts. A chain of odd length gets an inverter ahead of its
    # output buffer, which keeps scan_out equal to scan_in delayed by the chain's length.
    set inverted [expr {[llength $order] % 2}]
    if {$inverted} {
        set inverter [odb::dbInst_create $block $inverter_master "scan_out_inverter_$chain"]
        [$inverter findITerm A] connect $previous
        set previous [odb::dbNet_create $block "scan_out_inverted_$chain"]
        [$inverter findITerm Y] connect $previous
        lassign [centre [lindex $order end]] x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
    }
    drive_output $chain $previous

    if {$::env(SCAN_PORT_PLACEMENT) eq "chain_ends"} {
        place_scan_port "scan_in\[$chain\]" [lindex [centre [lindex $order 0]] 0]
        place_scan_port "scan_out\[$chain\]" [lindex [centre [lindex $order end]] 0]
    }

    report_chain $report $chain $clock [llength $order] [expr {$inverted ? "yes" : "no"}] \
        [[lindex $order 0] getName] [[lindex $order end] getName]
    incr chain
}
close $report

set outputs [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_out*}]]
if {$chain != $outputs} {
    scan_error "$chain chains for $outputs scan outputs"
}
set own_flops [llength [concat {*}[dict values $flops]]]
puts "scan stitch: [llength $partitions] partitions with $partition_chains chains each, $own_flops own flops in $chain_count chains of at most $per_chain"
