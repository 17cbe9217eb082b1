proc sdc_command {name args} {
    if {![regexp {^(set_|create_|get_|all_|current_design$|group_path$)} $name]} {
        return -code error "$name is not an SDC command"
    }
    if {$name eq "create_clock"} {
        incr ::clocks
    }
    return $name
}

# The file runs in an interpreter where every SDC command does nothing and Tcl's own commands are gone
# but for list, which write_sdc uses to group objects. A sourced script, a variable or an expression
# left in the file is an error.
proc check {path} {
    set ::clocks 0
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
    return ""
}

set failed [expr {![llength $argv]}]
if {$failed} {
    puts "SDC CHECK FAIL: no file named"
}
foreach path $argv {
    set problem [check $path]
    if {$problem ne ""} {
        puts "SDC CHECK FAIL: $path: $problem"
        set failed 1
    }
}
exit $failed
