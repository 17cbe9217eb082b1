proc count_cells {} {
    set counts [dict create cells 0 flops 0 macros 0 L 0 R 0 SL 0 area 0.0]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr counts macros
            continue
        }
        if {![string match CORE* [$master getType]]} {
            continue
        }
        set name [$master getName]
        if {[string match TAPCELL* $name]} {
            continue
        }
        dict incr counts cells
        dict set counts area [expr {[dict get $counts area] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[regexp {^(SDF|DFF)} $name]} {
            dict incr counts flops
        }
        regexp {_([A-Z]+)$} $name -> flavor
        dict incr counts $flavor
    }
    return $counts
}

proc report_stage {stage} {
    set reports $::env(BUILD)/reports
    report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_paths.rpt
    report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/${stage}_hold_paths.rpt
    report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical.rpt

    set counts [count_cells]
    set cells [dict get $counts cells]
    set summary [open $reports/${stage}_summary.rpt w]
    puts $summary "stage            $stage"
    foreach {label command} {setup {report_worst_slack -max} setup {report_tns -max} hold {report_worst_slack -min}} {
        with_output_to_variable text {{*}$command -digits 1}
        puts $summary "$label [string trim $text]"
    }
    puts $summary "cells            $cells (flops [dict get $counts flops], macros [dict get $counts macros])"
    foreach flavor {L R SL} {
        puts $summary "vt $flavor            [format %5.1f [expr {100.0 * [dict get $counts $flavor] / max($cells, 1)}]] %"
    }
    puts $summary "cell area        [format %.1f [dict get $counts area]] um2"
    with_output_to_variable text {report_design_area}
    puts $summary [string trim $text]
    close $summary
}
