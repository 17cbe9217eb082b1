# ECO REPAIR
# Setup, hold and limits repaired on parasitics from the given extraction rules, the changes routed and
# extracted again with the same rules. A round count of 0 leaves the router's own.
proc repair_eco {rounds setup_margin hold_margin rules} {
    set options [list -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules -exact]]
    if {$rounds > 0} {
        lappend options -rounds $rounds
    }
    repair_routed_timing {*}$options
}

# EDITS
# Cells and nets changed by hand are placed next to where they start and routed, and the rest of the
# layout stays as it lies. The first call opens the session, ahead of the edits.
proc open_edits {} {
    follow_edits
}

proc route_edits {rules} {
    return [follow_edits -detailed -extract_args [list -ext_model_file $rules -exact]]
}
