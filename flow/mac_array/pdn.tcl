add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The top draws no M5, which would touch the partitions' pins at the spine edge. Rails reach the M6 straps
# through M3 straps in the top's rows, M6 and M7 straps cross the partitions, and M8 and M9 form the mesh
# that the supply enters.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.198 -pitch $::env(PDN_STRAP_PITCH) -offset 0.3
# M6 and M7 straps are as wide as their layers allow (0.544 um), and M7 runs at the strap pitch: sign-off
# feeds each partition's own current (30 mW) in through these straps and their vias. It takes that current
# in at the middle of the partition's M5 straps, and 2.3 um of the thin M5 strap to the nearest M6 strap of
# its rail held 12 of 18 mV of drop. So the M6 pitch is the one nearest the strap pitch that fits a whole
# number of times between the middles of the two partition rows, and a VDD and VSS pair is centred on each.
set strap_width 0.544
set strap_spacing 0.096
set south_middle [expr {$south_y + $part_height / 2}]
set rows_apart [expr {$north_y - $south_y}]
set m6_pitch [expr {round($rows_apart / round($rows_apart / $::env(PDN_STRAP_PITCH)) / 0.004) * 0.004}]
set pair_bottom [expr {$south_middle - $strap_width - $strap_spacing / 2}]
set m6_offset [expr {round(fmod($pair_bottom - $margin, $m6_pitch) / 0.004) * 0.004}]
puts "pdn: M6 pitch [format %.3f $m6_pitch] um, pairs centred on y [format %.3f $south_middle] and [format %.3f [expr {$south_middle + $rows_apart}]] um"
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $::env(PDN_STRAP_PITCH) -offset 1.0
# M8 and M9 carry power alone, so they are drawn dense: M8 at its widest (2 um) and M9 wider still. With
# each partition's 41 mW counted at the top, 1.6 um straps at twice this pitch dropped 5% of the supply.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch $::env(PDN_MESH_PITCH) -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 3.0 -spacing 1.0 -pitch $::env(PDN_MESH_PITCH) -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
# The stack's M4 pads take the height of the via arrays, and M4 may be at most 0.48 um wide across its
# direction (M4.W.2): nine rows of cuts under a 0.544 um M6 strap made them 0.51 um, seven make 0.39 um.
add_pdn_connect -grid core -layers {M3 M6} -max_rows 7
# Cuts above M6 get a wider pitch than pdngen's default arrays, which break the via spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their supply pins are the M5 straps, which the top's M6 straps join. The core grid stops a halo short of
# them: an M3 strap 0.06 um from u_part2 and u_part6 got M5 via pads closer to their edge than M5 spacing.
define_pdn_grid -name partitions -macro -cells $::env(MACRO_NAMES) -halo $::env(PARTITION_HALO)
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen
