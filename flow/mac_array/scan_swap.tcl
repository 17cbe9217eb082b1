set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}

# Plain flops take their scan twin, whose pins map by name. SI takes the flop's own QN until the chains
# are stitched. The set-reset flops of the reset synchronizers have no twin and stay out of the chains.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive suffix]} {
        continue
    }
    set twin [[ord::get_db] findMaster "SDF${edge}${drive}_${suffix}"]
    if {$twin eq "NULL"} {
        error "scan swap: [$master getName] has no scan twin"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $connections QN]
    incr swapped
}

set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master]} {
        if {![string match u_reset_* [$inst getName]]} {
            lappend plain "[$inst getName] ($master)"
        }
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
if {[llength $plain]} {
    error "scan swap: flops without a scan twin outside the reset synchronizers: [lrange $plain 0 9]"
}
puts "scan swap: $swapped flops"
