source flow/mac_array/setup.tcl

read_verilog $build/1_synth.v
link_design $::env(DESIGN_NAME)
set mode flow
read_sdc $::env(SDC_FILE)
source flow/common/parasitics.tcl

# CELL AREAS
# Flops count at their scan twin's size, since they are swapped before placement.
set groups {output collector centre west}
proc cell_group {name} {
    foreach group $::groups {
        foreach pattern $::env([string toupper $group]_CELLS) {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return other
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area [dict create output 0.0 collector 0.0 centre 0.0 west 0.0 other 0.0]
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend partitions $inst
        continue
    }
    if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive suffix]} {
        set master [[ord::get_db] findMaster "SDF${edge}${drive}_${suffix}"]
    }
    set group [cell_group [$inst getName]]
    dict set area $group [expr {[dict get $area $group] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
dict for {group value} $area {
    puts "floorplan: $group cells [format %.1f $value] um2"
}

# GEOMETRY
# Partition origins stay on the M5 pitch, so that their pins fall on the top's M5 tracks. The spine is a
# whole number of rows and the channels are as wide as the pitch allows under their limit.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set m5_pitch 0.048
set master [[lindex $partitions 0] getMaster]
set part_width [expr {[$master getWidth] / double($dbu)}]
set part_height [expr {[$master getHeight] / double($dbu)}]
set margin $::env(CORE_MARGIN)
set spine [expr {floor($::env(SPINE_WIDTH) / $row_height) * $row_height}]
set step [expr {floor(($part_width + $::env(CHANNEL_WIDTH)) / $m5_pitch) * $m5_pitch}]
set channel [expr {$step - $part_width}]
set core_height [expr {2 * $part_height + $spine}]

# The strips take the west cells and the output stage at the strip utilization, over the full height.
set strip {}
foreach {side group} {west west east output} {
    set width [expr {[dict get $area $group] / ($core_height * $::env(STRIP_UTILIZATION) / 100.0)}]
    dict set strip $side [expr {max($width, $::env(STRIP_MIN_WIDTH))}]
}
set first_x [expr {ceil(($margin + [dict get $strip west]) / $m5_pitch) * $m5_pitch}]
set last_x [expr {$first_x + 3 * $step + $part_width}]
set core_width [expr {ceil(($last_x + [dict get $strip east] - $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, spine [format %.3f $spine] um,\
      channels [format %.3f $channel] um, strips [format %.3f [expr {$first_x - $margin}]] and\
      [format %.3f [expr {$margin + $core_width - $last_x}]] um"

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# PARTITIONS
# Each row is filled west to east in name order. The south row is mirrored, so its pin edge is on top.
set north_y [expr {$margin + $part_height + $spine}]
set south_y $margin
foreach entry [split [string trim $::env(PARTITION_PLACEMENT)]] {
    lassign [split $entry /] master_name pattern orientation row
    set found {}
    foreach inst $partitions {
        if {[[$inst getMaster] getName] eq $master_name && [regexp -- $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 4} {
        error "floorplan: [llength $found] partitions match $entry, a row takes four"
    }
    set y [dict get [list north $north_y south $south_y] $row]
    set index 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found] {
        place_macro -macro_name [$inst getName] -location [list [expr {$first_x + $index * $step}] $y] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        incr index
    }
}
foreach inst $partitions {
    if {![$inst isPlaced]} {
        error "floorplan: no place for partition [$inst getName]"
    }
}

# TAPS
set halo $::env(PARTITION_HALO)
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo \
    -halo_width_y $halo

# CLOCK CHANNEL
# The channel between the second and third partition of the north row carries the clock trunk from the
# north pin down to the spine, so it is kept free of logic in global placement. Repair buffers may still
# be legalized there.
set trunk_left [expr {$first_x + $step + $part_width}]
set trunk_right [expr {$trunk_left + $channel}]
create_blockage -region [list $trunk_left [expr {$north_y + $halo}] $trunk_right [expr {$margin + $core_height}]] -soft

set centre_x [expr {($trunk_left + $trunk_right) / 2}]
set centre_y [expr {$margin + $part_height + $spine / 2}]

# The output stage takes as much of the east strip's height as the strip utilization asks, centred on the
# spine, and the result pins share that span of the edge.
set east_left [expr {$last_x + $halo}]
set output_height [expr {min($core_height, [dict get $area output] / (($margin + $core_width - $east_left) * $::env(STRIP_UTILIZATION) / 100.0))}]
set output_bottom [expr {$centre_y - $output_height / 2}]
set output_top [expr {$centre_y + $output_height / 2}]

# PINS
# Loads enter on the west edge and results leave on the east edge. The ring and the interrupt leave on
# the south edge under the west strip, and the clock enters mid-north in the trunk channel, with reset and
# scan beside it. Pins on the north and south edges stay off the partitions, which block M1 to M5.
place_pin -pin_name clk -layer $::env(CLOCK_PIN_LAYER) -location [list $centre_x $die_height] -force_to_die_boundary
set west_end [expr {$first_x - $halo}]
set_io_pin_constraint -pin_names [get_ports {act_valid act_ready act_data[*]}] -region left:[expr {$die_height / 2}]-[expr {$die_height - $margin}]
set_io_pin_constraint -pin_names [get_ports {wgt_valid wgt_ready wgt_data[*]}] -region left:$margin-[expr {$die_height / 2}]
set_io_pin_constraint -pin_names [get_ports {res_valid res_ready res_data[*]}] -region right:$output_bottom-$output_top
set_io_pin_constraint -pin_names [get_ports {ring_* fault_irq}] -region bottom:$margin-$west_end
set_io_pin_constraint -pin_names [get_ports {rst_n scan_*}] -region top:[expr {$trunk_left + 0.5}]-[expr {$trunk_right - 0.5}]
place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL)

# POWER GRID
source flow/mac_array/pdn.tcl

# SCAN
source flow/mac_array/scan_swap.tcl
global_connect

# REGIONS
# Each group of cells is drawn to its place along the data flow. Other cells may share the regions. They
# are made after the scan swap, which makes the flops anew.
proc draw_to_region {name boxes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[cell_group [$inst getName]] eq $name} {
            $group addInst $inst
            incr count
        }
    }
    puts "floorplan: region $name holds $count cells"
}

set spine_bottom [expr {$south_y + $part_height + $halo}]
set spine_top [expr {$north_y - $halo}]
set centre_length [expr {[dict get $area centre] / ($spine * $::env(STRIP_UTILIZATION) / 100.0)}]
set centre_left [expr {$centre_x - $centre_length / 2}]
set centre_right [expr {$centre_x + $centre_length / 2}]
draw_to_region centre [list [list $centre_left $spine_bottom $centre_right $spine_top]]
draw_to_region west [list \
    [list $margin $margin [expr {$first_x - $halo}] [expr {$margin + $core_height}]] \
    [list [expr {$first_x - $halo}] $spine_bottom $centre_left $spine_top]]
draw_to_region output [list [list $east_left $output_bottom [expr {$margin + $core_width}] $output_top]]

report_stage 2_floorplan
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
write_verilog $build/2_floorplan.v
