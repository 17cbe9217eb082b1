# PORT BUFFERS
# Synthesis left a few inputs straight on gates, and a few outputs driven by gates, where sign-off wants a
# buffer. Each such gate or output gets one, kept out of the repairs' reach. Clock ports keep their trees,
# and outputs driven by a register need none.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports} {
        continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![regexp {^(BUF|SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name port_buffer]
                set_dont_touch $buffer
            }
        }
        continue
    }
    if {[$bterm getIoType] ne "INPUT"} {
        continue
    }
    set gates {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|SDF)} [[$inst getMaster] getName]]} {
            lappend gates [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $gates]} {
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $gates -buffer_name port_buffer]
        set_dont_touch $buffer
    }
}
