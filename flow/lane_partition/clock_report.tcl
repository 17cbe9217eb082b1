# CLOCK INSERTION
# Rising-edge latency at the registers and at the memories' clock pins, early and late, at both corners.
proc report_clock_insertion {stage} {
    set report [open $::env(BUILD)/reports/${stage}_clock.rpt w]
    puts $report [format "%-6s %-10s %6s %9s %9s %9s %9s" corner sinks count "late min" "late max" "skew" "early min"]
    set memory_pins {}
    set memory_names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                lappend memory_pins $pin
                lappend memory_names [get_full_name $pin]
            }
        }
    }
    foreach scene {slow fast} {
        set times [dict create registers {} memories {}]
        foreach {kind pins} [list registers [all_registers -clock_pins] memories $memory_pins] {
            foreach pin $pins {
                if {$kind eq "registers" && [get_full_name $pin] in $memory_names} {
                    continue
                }
                with_output_to_variable text {report_arrival -scene $scene -digits 1 $pin}
                if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                    dict lappend times $kind [list $early $late]
                }
            }
        }
        dict for {kind pairs} $times {
            if {![llength $pairs]} {
                error "clock report: no $kind reached by clk at $scene"
            }
            set late [lsort -real [lmap pair $pairs {lindex $pair 1}]]
            set early [lsort -real [lmap pair $pairs {lindex $pair 0}]]
            puts $report [format "%-6s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $scene $kind [llength $pairs] \
                [lindex $late 0] [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}] [lindex $early 0]]
        }
    }
    close $report
}
