include flow/mac_array_1200/config.mk

# The degraded notice's RTL, patched into a copy (make degraded). This level is synthesized only: its
# netlist is the reference that the ECO on grade 1200's routed top is proved against.
LEVEL_SOURCES = build/degraded/copied
