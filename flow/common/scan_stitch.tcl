set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_MAX_FLOPS)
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

# FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [centre $inst] x y
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
if {$flop_count == 0} {
    scan_error "no scan flops"
}
set per_chain [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$per_chain > $chain_limit} {
    scan_error "$per_chain flops a chain, over the limit of $chain_limit"
}

# ORDER BY LOCATION
# Each chain takes a vertical strip of the core. It climbs the strip's west half and comes down its east
# half, in bands of eight rows walked alternately east and west, so that both ends lie near the pin edge.
set band [expr {8 * 0.27 * $dbu}]
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {([llength $strip] + 1) / 2}]
    set order {}
    foreach side {up down} part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] {
        set keyed {}
        foreach flop $part {
            lassign $flop inst x y
            set row [expr {int($y / $band)}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $inst $row $along]
        }
        set keyed [lsort -integer -index 2 $keyed]
        set keyed [lsort -integer -index 1 -[string map {up increasing down decreasing} $side] $keyed]
        foreach entry $keyed {
            lappend order [lindex $entry 0]
        }
    }
    lappend chains $order
}

# STITCH
# SDFHx1 has QN only, so every link inverts. A chain of odd length gets an inverter ahead of its output
# buffer, which keeps scan_out equal to scan_in delayed by the chain's length.
set report [open $::env(BUILD)/reports/3_scan_chains.rpt w]
puts $report [format "%-6s %6s %8s  %-40s %s" chain flops inverter first last]
set chain 0
foreach order $chains {
    set input_term [$block findBTerm "scan_in\[$chain\]"]
    set output_term [$block findBTerm "scan_out\[$chain\]"]
    if {$input_term eq "NULL" || $output_term eq "NULL"} {
        scan_error "no port scan_in\[$chain\] or scan_out\[$chain\]"
    }

    # Scan input buffer at the pin.
    set input_net [$input_term getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input_term connect $input_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $input_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $previous
    set pin [lindex [$input_term getBPins] 0]
    set pin_box [$pin getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [$pin_box xMin] [$core yMin]
    $buffer setPlacementStatus PLACED

    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $inst QN]
    }

    # Output buffer from the RTL's tie, moved onto the chain.
    set driver {}
    foreach iterm [[$output_term getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        scan_error "scan_out\[$chain\] has no output buffer"
    }
    set tie_net [[$driver findITerm A] getNet]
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
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous

    # The tie goes once nothing reads it.
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    puts $report [format "%-6d %6d %8s  %-40s %s" $chain [llength $order] [expr {$inverted ? "yes" : "no"}] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
}
close $report
puts "scan stitch: $flop_count flops in $chain_count chains of at most $per_chain"
