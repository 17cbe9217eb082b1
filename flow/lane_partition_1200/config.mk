include flow/lane_partition/config.mk
BASE_LEVEL = lane_partition

# Layouts repeat exactly only at one thread count, and the grade's were closed at six.
override NUM_THREADS := 6

# CLOCK
export CLK_PERIOD_PS = 833
# The top's first route at 0.833 ns missed by 1.8 ps from a partition's scan output to the north edge,
# four buffers past the pin, with the partition's side 55 ps inside the common 450 ps.
export SCAN_OUT_BUDGET_PS = 520

# KIT
# The late kit update from synthesis on, as derived for the ECO (make eco_kit).
export LAYER_RC = build/eco/kit/layer_rc.tcl
export RCX_RULES = build/eco/kit/rcx_patterns.rules
export BANNED_CELLS = build/eco/kit/banned_cells.txt
KIT_FILES = $(LAYER_RC) $(RCX_RULES) $(BANNED_CELLS)

# FLOORPLAN
# Release 1.0's core, since the SoC keeps the block's outline. Utilization is what the grade's cells take.
export CORE_SIZE = 91.8 91.8

# ROUTING
export REPAIR_PORT_BUFFERS = 1
