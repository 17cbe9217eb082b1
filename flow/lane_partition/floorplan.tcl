source flow/lane_partition/setup.tcl

read_verilog $build/1_synth.v
link_design $::env(DESIGN_NAME)
set mode flow
read_sdc $::env(SDC_FILE)
source flow/common/parasitics.tcl

# CORE SIZE
# Flops count at their scan twin's size, since they are swapped before placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive suffix]} {
        set twin [[ord::get_db] findMaster "SDF${edge}${drive}_${suffix}"]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set core_side [expr {sqrt(($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0))}]
set core_width [expr {ceil($core_side / $site_width) * $site_width}]
set core_height [expr {ceil($core_side / $row_height) * $row_height}]

# A speed grade keeps release 1.0's outline, whatever share of the core its cells take.
if {$::env(CORE_SIZE) ne ""} {
    lassign $::env(CORE_SIZE) core_width core_height
}
set margin $::env(CORE_MARGIN)
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2, core [format %.3f $core_width] x [format %.3f $core_height] um,\
      utilization [format %.1f $utilization]%"

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACROS
# Memories stand unrotated on the north edge, away from the spine, with their M4 pins facing into the
# partition. Each pair's lanes lie under its bank, and the activation buffer feeds every lane.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
foreach inst $macros {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set name [$inst getName]
    set place {}
    foreach entry [split [string trim $::env(MACRO_PLACEMENT)]] {
        lassign [split $entry /] master_name pattern orientation position
        if {$master_name eq [$master getName] && [regexp -- $pattern $name]} {
            set place [list $orientation $position]
            break
        }
    }
    if {![llength $place]} {
        error "floorplan: no place for macro $name ([$master getName])"
    }
    lassign $place orientation position
    switch $position {
        west {
            set x $core_left
        }
        east {
            set x [expr {$core_right - $width}]
        }
        default {
            set x [expr {$core_left + round(($position * ($core_right - $core_left) - $width / 2) / $site_width) * $site_width}]
        }
    }

    # place_macro puts the pins on M4 tracks and may move the macro up to half a pitch, so aim one pitch low.
    place_macro -macro_name $name -location [list $x [expr {$core_top - $height - 0.048}]] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Channels beside the memories' pin edges are kept free of logic in global placement, so that the hold
# buffers on the memories' inputs can be legalized there later. Soft blockages are used because the taps
# stand in them. They keep half a micron clear of every halo, where the cut rows get their end caps.
set halo $::env(MACRO_HALO)
set channel 4.0
set clearance [expr {$halo + 0.5}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set left [expr {[$box xMax] / double($dbu) + $clearance}]
    } else {
        set left [expr {[$box xMin] / double($dbu) - $clearance - $channel}]
    }
    set right [expr {$left + $channel}]
    set free 1
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && $right > [$other_box xMin] / double($dbu) - $clearance && $left < [$other_box xMax] / double($dbu) + $clearance} {
            set free 0
        }
    }
    if {$free} {
        create_blockage -region [list $left [expr {[$box yMin] / double($dbu) - $halo}] $right [expr {[$box yMax] / double($dbu)}]] -soft
    } else {
        puts "floorplan: no channel beside [$inst getName], the gap is too narrow"
    }
}

# TAPS
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo \
    -halo_width_y $halo

# PINS
# Every pin is on M5 along the spine edge: inputs west, outputs east, clock in the middle.
set die_width [expr {$core_width + 2 * $margin}]
set clock_x [expr {round($die_width / 2 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer $::env(PIN_LAYER) -location [list $clock_x 0] -force_to_die_boundary
set_io_pin_constraint -pin_names [all_inputs -no_clocks] -region $::env(PIN_EDGE):[expr {0.05 * $die_width}]-[expr {0.47 * $die_width}]
set_io_pin_constraint -pin_names [all_outputs] -region $::env(PIN_EDGE):[expr {0.53 * $die_width}]-[expr {0.95 * $die_width}]
place_pins -hor_layers M4 -ver_layers $::env(PIN_LAYER) -exclude left:* -exclude right:* -exclude top:*

# POWER GRID
source flow/lane_partition/pdn.tcl

# SCAN
source flow/common/scan_swap.tcl
global_connect

report_stage 2_floorplan
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
write_verilog $build/2_floorplan.v
