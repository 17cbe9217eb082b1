source flow/mac_array/setup.tcl

read_db $build/2_floorplan.odb
set mode flow
read_sdc $::env(SDC_FILE)
source flow/common/parasitics.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -skip_io

# The legalizer keeps every cell outside a group out of its region, so that repair and clock buffers were
# carried up to 120 um off their loads. The regions go once global placement has drawn the groups in.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# SCAN CHAINS
source flow/common/scan_stitch.tcl
source flow/common/port_buffers.tcl

# Output ports stand at the die's edge, up to 15 um from their registers, so their buffers are x4: two of
# the common step's x2 buffers broke the slew limit there.
foreach inst [$block getInsts] {
    if {[string match port_buffer* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [llength [[$iterm getNet] getBTerms]]} {
                $inst setDoNotTouch 0
                $inst swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
                $inst setDoNotTouch 1
            }
        }
    }
}

# An output that the top also reads inside (act_ready, wgt_ready) left its buffer driving those loads as
# well, and the placer set the buffer 108 um from its pin, between the two. Loads inside stay on the
# driver's net, so the buffer drives the port alone.
foreach inst [$block getInsts] {
    if {![string match port_buffer* [$inst getName]]} {
        continue
    }
    set driven [[$inst findITerm Y] getNet]
    set source [[$inst findITerm A] getNet]
    if {![llength [$driven getBTerms]] || $source eq "NULL"} {
        continue
    }
    foreach iterm [$driven getITerms] {
        if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $source
            puts "place: [[$iterm getInst] getName] reads [$source getName] ahead of the port buffer of [[lindex [$driven getBTerms] 0] getName]"
        }
    }
}

# The common step leaves an input that meets a scan flop alone. At the top two ring_in_data bits then met
# their flop with no buffer, which the sign-off's port check failed, so such inputs get one too. Their
# flops may stand far from the pins, so the buffer is an x4: as x2, five of them broke the slew limit.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
        continue
    }
    set flops {}
    foreach iterm [$net getITerms] {
        if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend flops [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $flops]} {
        set_dont_touch [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $flops -buffer_name port_buffer]
    }
}

estimate_parasitics -placement
report_stage 3_1_global

# ELECTRICAL REPAIR
repair_design
estimate_parasitics -placement
report_stage 3_2_repair_design

# TIMING REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
estimate_parasitics -placement

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect
source flow/common/place_checks.tcl

report_stage 3_place
write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v

# FUNCTIONAL MODE
# The flow's mode leaves scan_en free, so the figures for sign-off are taken again in functional mode.
set mode func
read_sdc $::env(SDC_FILE)
report_stage 3_place_func
