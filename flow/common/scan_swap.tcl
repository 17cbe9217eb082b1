set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}

# ASAP7's scan flops have QN only, like the flops that synthesis may use, so the pins map by name.
# SI takes the flop's own QN until the chains are stitched, which keeps the function with scan_en low.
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

# Set-reset flops have no twin. Those that match SCAN_EXCLUDED_FLOPS stay out of the chains, and any
# other plain flop left here fails the swap.
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master] && [string match $::env(SCAN_EXCLUDED_FLOPS) [$inst getName]]} {
        continue
    }
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
if {[llength $plain]} {
    error "scan swap: flops without a scan twin: [lrange $plain 0 9]"
}
puts "scan swap: $swapped flops"
