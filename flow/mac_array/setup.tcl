set build $::env(BUILD)
file mkdir $build/reports
source $::env(PNR_HOOKS)

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}

# Each corner reads the partition's own view of that corner.
define_corners slow fast
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)] {
    read_liberty -corner fast $lib
}

source flow/common/dont_use.tcl

source flow/common/report.tcl

# SCAN PORTS
# A scan port on the north edge takes the first track at or east of x that keeps clear of the straps on
# its layer and two tracks from the ports already there.
proc place_scan_port {name x} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[$block getTech] findLayer $::env(SCAN_PIN_LAYER)]
    set die_top [[$block getDieArea] yMax]
    if {![info exists ::scan_tracks]} {
        set straps {}
        foreach net_name {VDD VSS} {
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [$box getTechLayer] eq $layer} {
                        lappend straps [list [expr {[$box xMin] - 100}] [expr {[$box xMax] + 100}]]
                    }
                }
            }
        }
        set ::scan_tracks {}
        foreach track [[$block findTrackGrid $layer] getGridX] {
            set clear 1
            foreach span $straps {
                if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend ::scan_tracks $track
            }
        }
        set ::scan_taken {}
        foreach term [$block getBTerms] {
            foreach pin [$term getBPins] {
                foreach box [$pin getBoxes] {
                    if {[$box getTechLayer] eq $layer && [$box yMax] >= $die_top} {
                        lappend ::scan_taken [expr {([$box xMin] + [$box xMax]) / 2}]
                    }
                }
            }
        }
    }
    set spacing [expr {2 * [$layer getPitchX]}]
    foreach track $::scan_tracks {
        if {$track < round($x)} {
            continue
        }
        set free 1
        foreach taken $::scan_taken {
            if {abs($track - $taken) < $spacing} {
                set free 0
                break
            }
        }
        if {$free} {
            place_pin -pin_name $name -layer $::env(SCAN_PIN_LAYER) -location [list [expr {$track / double($dbu)}] [expr {$die_top / double($dbu)}]] \
                -force_to_die_boundary
            lappend ::scan_taken $track
            return
        }
    }
    error "scan port: no free track for $name east of [expr {$x / double($dbu)}] um"
}
