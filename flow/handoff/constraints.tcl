source $::env(FLOW_LEVEL)/setup.tcl

set work $::env(HANDOFF_WORK)
set out $::env(HANDOFF_OUT)
set design $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)

read_db $work/6_final.odb
read_spef $work/6_final.spef

# NETLISTS
# Written once, in the functional session. The physical netlist keeps fill, decap and tap cells and the
# supply connections.
if {$mode eq "func"} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/$design.v
    write_verilog -include_pwr_gnd $out/${design}_physical.v
}

# CONSTRAINTS
# The mode's file is read as the flow's final stage reads it, so the port budgets take their reference
# registers from the routed tree, and write_sdc resolves every sourced script and variable.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc $out/${design}_$mode.sdc
