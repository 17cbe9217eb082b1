# ROUTED REPAIR
# A speed grade's repair sizes the port buffers too, as the late kit update's ECO does, because the added
# wire capacitance put some of them over the slew limit.
if {$::env(REPAIR_PORT_BUFFERS)} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match port_buffer* [$inst getName]]} {
            $inst setDoNotTouch 0
        }
    }
}
repair_routed $::env(ROUTED_REPAIR_ROUNDS) $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)
