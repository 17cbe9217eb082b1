# Steps that the router does by commands of its own. The layout scripts call these procedures by name, so
# that another router needs only another copy of this file.

# ROUTED REPAIR
# Setup, hold and limits repaired on extracted parasitics, the changes routed, and bad rounds undone. A
# round count of 0 leaves the router's own.
proc repair_routed {rounds setup_margin hold_margin} {
    set options [list -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::env(RCX_RULES)]]
    if {$rounds > 0} {
        lappend options -rounds $rounds
    }
    repair_routed_timing {*}$options
}

# WIRING CHECK
# Opens, dead ends and loops by metal alone. Returns the fault count.
proc check_routed_wiring {} {
    check_wiring
}

# NET LAYERS
# Keeps nets on a range of layers through routing and repair.
proc keep_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
