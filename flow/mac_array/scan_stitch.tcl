set block [ord::get_db_block]
set db [ord::get_db]
set own_chains $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_MAX_FLOPS)
set part_chains $::env(PARTITION_SCAN_CHAINS)
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]

proc scan_error {text} {
    error "scan stitch: $text"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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

# CLOCK OF EACH FLOP
# Before the tree a clock reaches its flops through port buffers at most, so each clock port's net is
# followed through buffers and inverters.
set flop_clock [dict create]
foreach clock {clk ring_clk} {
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

set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $flop_clock $name]} {
        scan_error "$name is reached by neither clk nor ring_clk"
    }
    lassign [centre $inst] x y
    dict lappend flops [dict get $flop_clock $name] [list $inst $x $y]
}

# PARTITION CHAINS
# Each partition's chains take the next ports in instance order. Their scan inputs leave the RTL's tie.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions $inst
    }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set chain 0
set report [open $::env(BUILD)/reports/3_scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s %8s  %-40s %s" chain clock flops inverter first last]
foreach part $partitions {
    for {set index 0} {$index < $part_chains} {incr index} {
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
        puts $report [format "%-6d %-9s %6s %8s  %-40s %s" $chain clk - no "[$part getName]/scan_in\[$index\]" "[$part getName]/scan_out\[$index\]"]
        incr chain
    }
}

# OWN CHAINS BY LOCATION
# The clk flops are cut into vertical strips, one a chain, and ring_clk has the last chain alone. Each
# chain comes down its strip's west half and climbs its east half, in bands of eight rows walked
# alternately east and west, so that both ends lie toward the north edge with the ports.
set band [expr {8 * 0.27 * [$block getDbUnitsPerMicron]}]
proc order_strip {strip band} {
    set strip [lsort -integer -index 1 $strip]
    set half [expr {([llength $strip] + 1) / 2}]
    set order {}
    foreach side {decreasing increasing} part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] {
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

set main_flops [lsort -integer -index 1 [dict get $flops clk]]
set main_chains [expr {$own_chains - 1}]
set per_chain [expr {([llength $main_flops] + $main_chains - 1) / $main_chains}]
set orders {}
for {set index 0} {$index < $main_chains} {incr index} {
    lappend orders [list clk [order_strip [lrange $main_flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]] $band]]
}
lappend orders [list ring_clk [order_strip [dict get $flops ring_clk] $band]]

foreach entry $orders {
    lassign $entry clock order
    if {![llength $order] || [llength $order] > $chain_limit} {
        scan_error "chain $chain has [llength $order] flops, limit $chain_limit"
    }

    # A chain never ends on a synchronizer's first stage, which would sample the scan output.
    if {[string match *.u_sync_*.first [[lindex $order end] getName]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $previous
    lassign [centre [lindex $order 0]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $inst QN]
    }

    # Every link inverts, so a chain of odd length gets an inverter at its end.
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

    # The ports move to the north edge above the chain's ends.
    place_scan_port "scan_in\[$chain\]" [lindex [centre [lindex $order 0]] 0]
    place_scan_port "scan_out\[$chain\]" [lindex [centre [lindex $order end]] 0]

    puts $report [format "%-6d %-9s %6d %8s  %-40s %s" $chain $clock [llength $order] [expr {$inverted ? "yes" : "no"}] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
}
close $report

set outputs [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_out*}]]
if {$chain != $outputs} {
    scan_error "$chain chains for $outputs scan outputs"
}
puts "scan stitch: [llength $partitions] partitions with $part_chains chains each, [dict size $flop_clock] own flops in $own_chains chains of at most $per_chain"
