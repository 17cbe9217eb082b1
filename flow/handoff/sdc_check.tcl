proc sdc_command {name args} {
    if {![regexp {^(set_|create_|get_|all_|current_design$|group_path$)} $name]} {
        return -code error "$name is not an SDC command"
    }
    if {$name eq "create_clock"} {
        incr ::clocks
        set clock ""
        set period ""
        for {set index 0} {$index < [llength $args]} {incr index} {
            switch -- [lindex $args $index] {
                -name {set clock [lindex $args [incr index]]}
                -period {set period [lindex $args [incr index]]}
            }
        }
        dict set ::periods $clock $period
    }
    return $name
}

# The file runs in an interpreter where every SDC command does nothing and Tcl's own commands are gone
# but for list, which write_sdc uses to group objects. A sourced script, a variable or an expression
# left in the file is an error.
proc check {path expected} {
    set ::clocks 0
    set ::periods {}
    set interpreter [interp create -safe]
    $interpreter alias unknown sdc_command
    foreach name [$interpreter eval {info commands}] {
        if {$name ni {unknown rename list}} {
            $interpreter eval [list rename $name {}]
        }
    }
    $interpreter eval {rename rename {}}

    set file [open $path]
    set text [read $file]
    close $file
    set failed [catch {$interpreter eval $text} message]
    interp delete $interpreter
    if {$failed} {
        return "not plain SDC: $message"
    }
    if {!$::clocks} {
        return "no create_clock"
    }

    # PERIODS
    foreach {clock period} $expected {
        if {![dict exists $::periods $clock]} {
            return "no create_clock for $clock"
        }
        set written [dict get $::periods $clock]
        if {![string is double -strict $written] || $written != $period} {
            return "$clock has period $written, not $period"
        }
    }
    return ""
}

# OPTIONS
# -period CLOCK=PS, once a clock, holds every file named to that period.
set expected {}
set paths {}
set failed 0
for {set index 0} {$index < [llength $argv]} {incr index} {
    set argument [lindex $argv $index]
    if {$argument eq "-period"} {
        incr index
        if {![regexp {^([^=]+)=([0-9]+(?:\.[0-9]+)?)$} [lindex $argv $index] -> clock period]} {
            puts "SDC CHECK FAIL: -period takes CLOCK=PS, not '[lindex $argv $index]'"
            set failed 1
        } else {
            lappend expected $clock $period
        }
    } else {
        lappend paths $argument
    }
}

if {![llength $paths]} {
    puts "SDC CHECK FAIL: no file named"
    set failed 1
}
foreach path $paths {
    set problem [check $path $expected]
    if {$problem ne ""} {
        puts "SDC CHECK FAIL: $path: $problem"
        set failed 1
    }
}
exit $failed
