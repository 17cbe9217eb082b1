if {![info exists mode]} {
    set mode func
}

# CLOCKS
# Shift runs both clocks at 10 ns, functional mode clk at 1.067 GHz, or at a speed grade's own period
# (CLK_PERIOD_PS), and ring_clk at 100 MHz.
set period 937
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set period $::env(CLK_PERIOD_PS)
}
if {$mode eq "shift"} {
    set period 10000
}
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The flow reads this file as mode "flow" and leaves scan_en free, so that shift paths get hold repair too.
if {$mode ne "flow"} {
    # scan_en selects the scan input of every flop and opens every clock gate, so each mode holds its own value.
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
} else {
    # scan_en is constant in functional mode and changes at the shift period in shift mode, so the flow
    # does not time its setup at the functional period.
    set_false_path -setup -from [get_ports scan_en]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# Shift gives every port 4 ns of its clock.
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# STREAMS
set budget [expr {$mode eq "shift" ? 4000 : 470}]
set_input_delay {*}$main -max $budget [get_ports {act_valid act_data[*] wgt_valid wgt_data[*]}]
set_input_delay {*}$main -min 0 [get_ports {act_valid act_data[*] wgt_valid wgt_data[*]}]
set_output_delay {*}$main -max $budget [get_ports {act_ready wgt_ready}]
set_output_delay {*}$main -min 0 [get_ports {act_ready wgt_ready}]

# RESULTS
set budget [expr {$mode eq "shift" ? 4000 : 375}]
set_input_delay {*}$main -max $budget [get_ports res_ready]
set_input_delay {*}$main -min 0 [get_ports res_ready]
set_output_delay {*}$main -max $budget [get_ports {res_valid res_data[*]}]
set_output_delay {*}$main -min 0 [get_ports {res_valid res_data[*]}]

# INTERRUPT
set budget [expr {$mode eq "shift" ? 4000 : 330}]
set_output_delay {*}$main -max $budget [get_ports fault_irq]
set_output_delay {*}$main -min 0 [get_ports fault_irq]

# REGISTER RING
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# SCAN
# Chains 0 to 38 shift in clk and chain 39 in ring_clk.
set budget [expr {$mode eq "shift" ? 4000 : 375}]
set main_scan_inputs {scan_en}
set main_scan_outputs {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend main_scan_inputs "scan_in\[$chain\]"
    lappend main_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$main -max $budget [get_ports $main_scan_inputs]
set_input_delay {*}$main -min 0 [get_ports $main_scan_inputs]
set_output_delay {*}$main -max $budget [get_ports $main_scan_outputs]
set_output_delay {*}$main -min 0 [get_ports $main_scan_outputs]
set_input_delay {*}$ring -max $budget [get_ports {scan_in[39]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$ring -max $budget [get_ports {scan_out[39]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[39]}]

# RESETS
# rst_n and ring_rst_n reach only the clear pins of the reset synchronizers' capture registers, whose
# output passes two more stages in each clock before any logic uses it. Each pin is bounded to one period
# of clk, so that a capture register is cleared before the next edge. Both edges of the reset are
# synchronized, so hold is not checked from either pin.
set_max_delay -ignore_clock_latency $period -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CROSSINGS
# The ring node's request and acknowledge cross through two-flop synchronizers, and the access words and
# read data that they qualify are held while the handshake is up. Each crossing is bounded to one period
# of clk, so that the words settle before the synchronized handshake samples them. The clocks are
# unrelated, so hold is not checked across them.
set_max_delay -ignore_clock_latency $period -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
