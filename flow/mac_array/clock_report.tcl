# Rising-edge latency at the top's registers, by clock, and at the partitions' clock pins, at both corners.
# A partition's own registers follow its pin by the latency that its Liberty view gives.
proc report_clock_insertion {stage} {
    set report [open $::env(BUILD)/reports/${stage}_clock.rpt w]
    puts $report [format "%-6s %-10s %-9s %6s %9s %9s %9s %9s" corner sinks clock count "late min" "late max" skew "early min"]
    set partition_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend partition_pins [get_pins "[$inst getName]/clk"]
        }
    }
    foreach scene {slow fast} {
        set times [dict create]
        foreach {kind pins} [list registers [all_registers -clock_pins] partitions $partition_pins] {
            foreach pin $pins {
                if {$kind eq "registers" && [get_property [$pin instance] is_macro]} {
                    continue
                }
                with_output_to_variable text {report_arrival -scene $scene -digits 1 $pin}
                if {[regexp {\(([a-z_]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
                    dict lappend times "$kind $clock" [list $early $late]
                }
            }
        }
        foreach key {{registers clk} {partitions clk} {registers ring_clk}} {
            if {![dict exists $times $key]} {
                error "clock report: no [lindex $key 0] reached by [lindex $key 1] at $scene"
            }
            set pairs [dict get $times $key]
            set late [lsort -real [lmap pair $pairs {lindex $pair 1}]]
            set early [lsort -real [lmap pair $pairs {lindex $pair 0}]]
            puts $report [format "%-6s %-10s %-9s %6d %9.1f %9.1f %9.1f %9.1f" $scene {*}$key [llength $pairs] \
                [lindex $late 0] [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}] [lindex $early 0]]
        }
    }
    close $report
}
