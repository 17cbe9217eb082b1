if {![info exists mode]} {
    set mode func
}

# CLOCK
# Shift runs both clocks at 10 ns, functional mode at 1.067 GHz, or at a speed grade's own period
# (CLK_PERIOD_PS).
set period 937
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set period $::env(CLK_PERIOD_PS)
}
if {$mode eq "shift"} {
    set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The ICG cells carry their own checks. A gate that synthesis or repair builds from plain cells gets 20 ps.
set_clock_gating_check -setup 20 -hold 0 [get_clocks clk]

# MODE
# The flow reads this file as mode "flow" and leaves scan_en free, so that shift paths get hold repair too.
if {$mode ne "flow"} {
    # scan_en selects the scan input of every flop and opens every clock gate, so each mode holds its own value.
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their own arcs get 10% either way.
foreach memory {fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Spine registers of the top drive and load every pin. Shift takes the top's own 4 ns.
source /opt/signoff/sdc.tcl
set budget [expr {$mode eq "shift" ? 4000 : 450}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Scan outputs run on to the top's north edge, 100 um past the spine, so a speed grade gives them more of
# the cycle outside (SCAN_OUT_BUDGET_PS).
if {$mode ne "shift" && [info exists ::env(SCAN_OUT_BUDGET_PS)]} {
    set_output_delay {*}$outside -max $::env(SCAN_OUT_BUDGET_PS) [get_ports scan_out*]
}
