read_db $::env(BUILD)/6_final.odb

# UNITS
# Registers and the layout's own cells go by name. A gate goes to the unit of the first register that
# it drives, through other gates, and the rest are counted apart.
set unit_patterns {
    u_act_loader.*          loaders
    u_weight_loader.*       loaders
    g_column*               {broadcast and return stages}
    u_centre_return.*       {broadcast and return stages}
    u_result_collector.*    collector
    u_register_file.*       {register file and log}
    u_ring_node.*           {ring node}
    u_reset_*               {reset synchronizers}
    port_buffer*            {port buffers}
    clkbuf*                 {clock tree}
    clock_*                 {clock tree}
    hold*                   {hold repair}
    rebuffer*               {setup and slew repair}
    load_slew*              {setup and slew repair}
    split*                  {setup and slew repair}
    remap*                  {setup and slew repair}
    max_*                   {setup and slew repair}
    wire*                   {setup and slew repair}
    PHY_EDGE*               {taps and end caps}
    TAP_*                   {taps and end caps}
}

proc unit_of_name {name} {
    set name [string map [list \\ {}] $name]
    foreach {pattern unit} $::unit_patterns {
        if {[string match $pattern $name]} {
            return $unit
        }
    }
    return {}
}

proc is_register {inst} {
    regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]
}

set block [ord::get_db_block]
set counts [dict create]
set gates {}
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        incr physical
        continue
    }
    set unit [unit_of_name [$inst getName]]
    if {$unit ne ""} {
        dict incr counts $unit
        dict set owner [$inst getName] $unit
    } elseif {[is_register $inst]} {
        dict incr counts {other registers}
    } else {
        lappend gates $inst
    }
}

# GATES
proc driven_unit {inst depth} {
    if {$depth > 12} {
        return {}
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set other [$load getInst]
            if {[[$other getMaster] isBlock]} {
                return {partition inputs}
            }
            set name [$other getName]
            if {[dict exists $::owner $name] && ([is_register $other] || [string match port_buffer* $name])} {
                return [dict get $::owner $name]
            }
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                set found [driven_unit [$load getInst] [expr {$depth + 1}]]
                if {$found ne ""} {
                    return $found
                }
            }
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
            return {output ports}
        }
    }
    return {}
}
foreach inst $gates {
    set unit [driven_unit $inst 0]
    dict incr counts [expr {$unit eq "" ? "unassigned gates" : "gates of $unit"}]
}

set total 0
dict for {unit count} $counts {
    incr total $count
}
foreach unit [lsort [dict keys $counts]] {
    puts [format "top_cells: %-44s %6d" $unit [dict get $counts $unit]]
}
puts [format "top_cells: %-44s %6d" total $total]
puts [format "top_cells: %-44s %6d" {fill and decap, not counted} $physical]
