add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The grid ends on M5 straps, which are the partition's supply pins. The top joins them from M6.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_STRAP_PITCH) -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Memories have M4 rails under the M5 straps.
define_pdn_grid -name memories -macro -cells $::env(MACRO_NAMES) -halo 1.0
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
