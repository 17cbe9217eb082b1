source flow/mac_array/setup.tcl

read_verilog $build/1_synth.v
link_design $::env(DESIGN_NAME)
set mode flow
read_sdc $::env(SDC_FILE)
source flow/common/parasitics.tcl

# CELL AREAS
# Flops count at their scan twin's size, since they are swapped before placement.
set groups {output west}
proc cell_group {name} {
    foreach group $::groups {
        foreach pattern $::env([string toupper $group]_CELLS) {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    if {[served_partition $name] >= 0} {
        return return
    }
    return other
}

# The database keeps the netlist's escapes before the brackets.
proc register_indices {name} {
    set name [string map [list \\ {}] $name]
    if {[regexp {^([^\[$]+)((?:\[[0-9]+\])+)} $name -> family indices]} {
        return [list $family [regexp -all -inline {[0-9]+} $indices]]
    }
    return {}
}

# Partition whose return path a register belongs to, or -1.
proc served_partition {name} {
    set parsed [register_indices $name]
    if {![llength $parsed] || ![dict exists $::return_rules [lindex $parsed 0]]} {
        return -1
    }
    lassign $parsed family indices
    set last [lindex $indices end]
    switch [dict get $::return_rules $family] {
        first {return [lindex $indices 0]}
        major {return [expr {$last / ([dict get $::family_sizes $family] / $::partition_count)}]}
        minor {return [expr {$last % $::partition_count}]}
    }
    error "floorplan: rule [dict get $::return_rules $family] of $family not understood"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions $inst
    }
}
set partition_count [llength $partitions]

set return_rules [dict create]
foreach entry $::env(RETURN_CELLS) {
    lassign [split $entry /] family rule
    dict set return_rules $family $rule
}
set family_sizes [dict create]
foreach inst [$block getInsts] {
    set parsed [register_indices [$inst getName]]
    if {[llength $parsed] && [dict exists $return_rules [lindex $parsed 0]]} {
        dict incr family_sizes [lindex $parsed 0]
    }
}
dict for {family rule} $return_rules {
    if {![dict exists $family_sizes $family] || ($rule eq "major" && [dict get $family_sizes $family] % $partition_count)} {
        error "floorplan: return family $family has [expr {[dict exists $family_sizes $family] ? [dict get $family_sizes $family] : 0}] registers, not a multiple of $partition_count"
    }
}

set membership [dict create]
foreach inst [$block getInsts] {
    set group [cell_group [$inst getName]]
    if {$group eq "return"} {
        set group "return [served_partition [$inst getName]]"
    }
    if {$group ne "other"} {
        dict set membership [$inst getName] $group
    }
}

# DATA PATH CONES
# Logic follows the registers that it serves. A cell whose inputs all come from one column's return path
# joins it (the entry select), and then a cell whose loads all lie in one group joins that group (the
# write and output muxes). Left free, the output stage's muxes were placed along the spine and each word
# crossed the die three times. Global placement keeps every cell outside a group out of its region, so
# logic left free is squeezed into the gaps between the regions.
proc combinational {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master getType] eq "CORE" && ![regexp {^(SDF|DFF|ICG|TAPCELL|TIE)} [$master getName]]}
}

proc driver_groups {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set source other
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set name [[$other getInst] getName]
                set source [expr {[dict exists $::membership $name] ? [dict get $::membership $name] : "other"}]
            }
        }
        lappend found $source
    }
    lsort -unique $found
}

proc load_groups {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
            lappend found other
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal]} {
                set name [[$other getInst] getName]
                lappend found [expr {[dict exists $::membership $name] ? [dict get $::membership $name] : "other"}]
            }
        }
    }
    lsort -unique $found
}

set free {}
foreach inst [$block getInsts] {
    if {[combinational $inst] && ![dict exists $membership [$inst getName]]} {
        lappend free $inst
    }
}
foreach {rule limit} {driver_groups 2 load_groups 3} {
    for {set round 0} {$round < $limit} {incr round} {
        set joined 0
        set left {}
        foreach inst $free {
            set groups [$rule $inst]
            set group [lindex $groups 0]
            if {[llength $groups] == 1 && ([string match "return *" $group] || ($group ne "other" && $rule eq "load_groups"))} {
                dict set membership [$inst getName] $group
                incr joined
            } else {
                lappend left $inst
            }
        }
        set free $left
        puts "floorplan: $rule round $round, $joined cells joined"
    }
}

set area [dict create output 0.0 west 0.0 return 0.0 other 0.0]
set return_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive suffix]} {
        set master [[ord::get_db] findMaster "SDF${edge}${drive}_${suffix}"]
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set group [expr {[dict exists $membership [$inst getName]] ? [dict get $membership [$inst getName]] : "other"}]
    if {[string match "return *" $group]} {
        set served [lindex $group 1]
        dict set return_area $served [expr {([dict exists $return_area $served] ? [dict get $return_area $served] : 0.0) + $cell_area}]
        set group return
    }
    dict set area $group [expr {[dict get $area $group] + $cell_area}]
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
foreach {side group minimum} {west west WEST_STRIP_MIN_WIDTH east output STRIP_MIN_WIDTH} {
    set width [expr {[dict get $area $group] / ($core_height * $::env(STRIP_UTILIZATION) / 100.0)}]
    dict set strip $side [expr {max($width, $::env($minimum))}]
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

# The west units take a band of the west strip centred on the spine, as high as the strip utilization
# asks. Spread over the full height, their registers sat up to 200 um apart and a loader's own counter
# missed by 160 ps.
set west_end [expr {$first_x - $halo}]
set west_height [expr {min($core_height, [dict get $area west] / (($west_end - $margin) * $::env(STRIP_UTILIZATION) / 100.0))}]
set west_bottom [expr {$centre_y - $west_height / 2}]
set west_top [expr {$centre_y + $west_height / 2}]

# POWER GRID
# Drawn ahead of the pins, so that the scan ports can keep clear of the M7 straps.
source flow/mac_array/pdn.tcl

# PINS
# Loads enter on the west edge and results leave on the east edge. The ring and the interrupt leave on
# the south edge under the west strip, and the clock enters mid-north in the trunk channel, with reset and
# scan enable beside it. Pins on the north and south edges stay off the partitions on M5, which the
# partitions block.
place_pin -pin_name clk -layer $::env(CLOCK_PIN_LAYER) -location [list $centre_x $die_height] -force_to_die_boundary

# Each partition's chains enter and leave on the north edge straight above its own scan pins, the
# north and south partition of a column side by side, so that no chain crosses the die.
set ordered [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set partition_ports {}
foreach inst $ordered {
    set base [expr {[lsearch -exact $ordered $inst] * $::env(PARTITION_SCAN_CHAINS)}]
    for {set index 0} {$index < $::env(PARTITION_SCAN_CHAINS)} {incr index} {
        foreach kind {scan_in scan_out} {
            set box [[$inst findITerm "$kind\[$index\]"] getBBox]
            lappend partition_ports [list "$kind\[[expr {$base + $index}]\]" [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
}
foreach port [lsort -integer -index 1 $partition_ports] {
    place_scan_port {*}$port
}

set own_scan_ports {}
for {set chain [expr {$partition_count * $::env(PARTITION_SCAN_CHAINS)}]} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
    lappend own_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names [get_ports {act_valid act_ready act_data[*]}] -region left:$centre_y-$west_top
set_io_pin_constraint -pin_names [get_ports {wgt_valid wgt_ready wgt_data[*]}] -region left:$west_bottom-$centre_y
set_io_pin_constraint -pin_names [get_ports {res_valid res_ready res_data[*]}] -region right:$output_bottom-$output_top
set_io_pin_constraint -pin_names [get_ports {ring_* fault_irq}] -region bottom:$margin-$west_end
set_io_pin_constraint -pin_names [concat [get_ports {rst_n scan_en}] [get_ports $own_scan_ports]] -region top:[expr {$trunk_left + 0.5}]-[expr {$trunk_right - 0.5}]
place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL)

# SCAN
source flow/common/scan_swap.tcl
global_connect

# REGIONS
# Each group of cells is drawn to its place along the data flow. Other cells may share the regions. They
# are made after the scan swap, which makes the flops anew.
proc draw_to_region {name boxes members} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts "floorplan: region $name holds [llength $members] cells at [join [lmap box $boxes {lmap value $box {format %.1f $value}}] {, }]"
}

set members [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $membership [$inst getName]]} {
        dict lappend members [dict get $membership [$inst getName]] $inst
    }
}

set spine_bottom [expr {$south_y + $part_height + $halo}]
set spine_top [expr {$north_y - $halo}]
draw_to_region output [list [list $east_left $output_bottom [expr {$margin + $core_width}] $output_top]] [dict get $members output]

# The return stage, the entries and the broadcast stage of a column's two partitions take the spine under
# that column, centred on the partitions' output pins.
set columns [dict create]
set column_lefts [dict create]
for {set served 0} {$served < $partition_count} {incr served} {
    set inst [$block findInst [format $::env(PARTITION_NAME) $served]]
    if {$inst eq "NULL"} {
        error "floorplan: no partition [format $::env(PARTITION_NAME) $served]"
    }
    set column [expr {round(([lindex [$inst getLocation] 0] / double($dbu) - $first_x) / $step)}]
    dict lappend columns $column [list $inst $served]
}
foreach column [lsort -integer [dict keys $columns]] {
    set column_left [expr {$first_x + $column * $step}]
    set column_right [expr {$column_left + $part_width}]
    set pins {}
    set cells {}
    set column_area 0.0
    foreach pair [dict get $columns $column] {
        lassign $pair inst served
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && ![string match scan_* [[$iterm getMTerm] getName]]} {
                set box [$iterm getBBox]
                lappend pins [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
        set cells [concat $cells [dict get $members "return $served"]]
        set column_area [expr {$column_area + [dict get $return_area $served]}]
    }
    set length [expr {$column_area / (($spine_top - $spine_bottom) * $::env(SPINE_UTILIZATION) / 100.0)}]
    if {$length > $column_right - $column_left} {
        error "floorplan: return path of column $column needs [format %.1f $length] um of spine, [format %.1f [expr {$column_right - $column_left}]] um free"
    }
    set middle [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
    set left [expr {max($column_left, min($middle - $length / 2, $column_right - $length))}]
    set boxes [list [list $left $spine_bottom [expr {$left + $length}] $spine_top]]
    dict set column_lefts $column $left

    # The channel east of the column takes the overflow near the spine, less the clock's part of the
    # trunk channel. With the spine alone the column's own wiring filled M6 and M7 beside it.
    set channel_left [expr {$first_x + $column * $step + $part_width + $halo}]
    set channel_right [expr {$first_x + ($column + 1) * $step - $halo}]
    if {$channel_right < $last_x} {
        set reach $::env(CHANNEL_REACH)
        foreach {bottom top} [list [expr {$spine_bottom - $halo - $reach}] $spine_bottom $spine_bottom $spine_top \
                                   $spine_top [expr {$spine_top + $halo + $reach}]] {
            set clock_part [expr {$channel_left < $trunk_right && $channel_right > $trunk_left && $top > $spine_bottom}]
            if {!$clock_part} {
                lappend boxes [list $channel_left $bottom $channel_right $top]
            }
        }
    }
    draw_to_region column$column $boxes $cells
}

# The west units take their band and the spine up to the first column's region.
draw_to_region west [list [list $margin $west_bottom $west_end $west_top] \
    [list $west_end $spine_bottom [dict get $column_lefts 0] $spine_top]] [dict get $members west]

report_stage 2_floorplan
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
write_verilog $build/2_floorplan.v
