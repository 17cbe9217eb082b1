# PLACEMENT CHECKS
# The stage stops on an endpoint that no constraint times, a register that no clock reaches, a supply
# pin on no net, or a macro that is not fixed inside the core, clear of every other macro.
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    error "placement check: unconstrained endpoints or unclocked registers, listed above"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set loose {}
set macros {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $loose]} {
    error "placement check: [llength $loose] supply pins on no net, first [lrange $loose 0 4]"
}

foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "placement check: macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "placement check: macro [$inst getName] reaches outside the core"
    }
    foreach other $macros {
        set near [$other getBBox]
        set width [expr {min([$box xMax], [$near xMax]) - max([$box xMin], [$near xMin])}]
        set height [expr {min([$box yMax], [$near yMax]) - max([$box yMin], [$near yMin])}]
        if {$other ne $inst && $width > 0 && $height > 0} {
            error "placement check: macros [$inst getName] and [$other getName] overlap"
        }
    }
}
puts "placement check: constraints cover every endpoint, [llength $macros] macros fixed and apart, every supply pin connected"
