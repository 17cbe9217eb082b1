include = "signoff/mac_array_1200.limits.toml"
design = "designs/mac_array_1200_eco.json"

# The degraded notice is an ECO on grade 1200's routed top. Its patched RTL, synthesized with the grade's
# settings, is the reference for equivalence.
[files]
synth = "build/mac_array_1200_eco/1_synth.v"
def = "build/degraded_eco/6_eco.def"
gds = "build/degraded_eco/6_eco.gds"

# START LAYOUT
# The layout keeps release 1.1's ports, pins, outline, placement and clock tree. The exceptions are the
# twelve new registers (u_register_file.degraded*, irq_degraded* and settle*), which join the clock tree
# at its nearest leaf buffers as new sinks. No start cell is removed: the fillers that made room for the
# new cells are fill, which placement does not count.
[frozen]
start = "build/degraded_eco/start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_register_file.degraded*", "u_register_file.irq_degraded*", "u_register_file.settle*"]
reason = "the degraded notice is a functional ECO on grade 1200's routed top: new registers and their logic placed in free sites, every start cell locked, routed incrementally"

# ECO GOALS
# No start cell is moved or removed. The patch gives 107 cells (twelve registers, 65 cells of their cones,
# the read stage's 29 and the reset buffer), and repair adds none.
[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "cells_removed"
max = 0.0

[[goal]]
figure = "cells_added"
min = 107.0
max = 107.0

# KIT UPDATE
# Wire capacitance on M1 to M7 is 10% above the kit's in the rules derived by make eco_kit.
[[corner]]
name = "SS"
role = "slow"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/eco/kit/rcx_patterns.rules"

# PARTITIONS
# Each copy is timed by the routed partition's own view of the corner, which carries its clock tree.
[[macro]]
name = "lane_partition"
lef = "build/lane_partition_1200/abstract/lane_partition_routed.lef"
gds = "build/lane_partition_1200/6_final.gds"
lib = { slow = "build/lane_partition_1200/abstract/lane_partition_routed_ss.lib", typical = "build/lane_partition_1200/abstract/lane_partition_routed_tt.lib", fast = "build/lane_partition_1200/abstract/lane_partition_routed_ff.lib" }
report = "build/lane_partition_1200/signoff/report.json"

# MEMORIES
# The partitions hold the memories, which need their entries at this level too.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The kit's model of the register file has the single-port pins, so the generated one stands in.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/views/fakeregfile_128x64_tt.lib" }
model = ["sim/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and chained after placement, and the partitions' scan inputs, tied low in the RTL, are joined to the scan ports"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mac_array.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/mac_array_shift.sdc"]

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/mac_array_1200_eco/mac_array_routed*"
built = "build/handoff/mac_array_1200/eco/mac_array_routed*"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "pin resets, captured by a register that the pin clears and passed through two plain stages in each clock that they reset, when they fall as when they rise"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "four-phase handshake of the ring node between ring_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.header_high", "u_ring_node.header_low", "u_ring_node.write_data"]
to = ["u_ring_node.access_write", "u_ring_node.access_addr", "u_ring_node.access_wdata"]
reason = "access words, held in ring_clk while the request is up and taken in clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data"]
to = ["u_ring_node.reply"]
reason = "read data, held in clk once the access is done and taken in ring_clk only on the synchronized acknowledge"

# COVERAGE
[[coverage.exclude]]
module = "register_file"
text = ["if (map_hit) begin"]
reason = "the ring node answers every address outside the register map with status 2, so only LANE_MAP addresses reach the default read arm"

# POWER
# Written by scripts/gen_bumps.py from the top's floorplan (make bumps). Bumps of 16 um stand on the
# M9 straps, each over two straps of its rail, which it feeds at three points 6 um apart. A rail's bumps
# are 40 um apart along a row, the rails staggered. The rows alternate between the rails every
# 17.64 um, a VSS row just below and a VDD row just above each partition row's middle
# (y 48.06 and 153.9 um): VSS at 39.2, 74.5, 109.8, 145.1, 180.4 um, VDD at 21.6, 56.9, 92.2, 127.4, 162.7 um.
[power]
sources.VDD = [["M9", 10.08, 15.60], ["M9", 10.08, 21.60], ["M9", 10.08, 27.60], ["M9", 20.08, 15.60], ["M9", 20.08, 21.60], ["M9", 20.08, 27.60], ["M9", 50.08, 15.60], ["M9", 50.08, 21.60], ["M9", 50.08, 27.60], ["M9", 60.08, 15.60], ["M9", 60.08, 21.60], ["M9", 60.08, 27.60], ["M9", 90.08, 15.60], ["M9", 90.08, 21.60], ["M9", 90.08, 27.60], ["M9", 100.08, 15.60], ["M9", 100.08, 21.60], ["M9", 100.08, 27.60], ["M9", 130.08, 15.60], ["M9", 130.08, 21.60], ["M9", 130.08, 27.60], ["M9", 140.08, 15.60], ["M9", 140.08, 21.60], ["M9", 140.08, 27.60], ["M9", 170.08, 15.60], ["M9", 170.08, 21.60], ["M9", 170.08, 27.60], ["M9", 180.08, 15.60], ["M9", 180.08, 21.60], ["M9", 180.08, 27.60], ["M9", 210.08, 15.60], ["M9", 210.08, 21.60], ["M9", 210.08, 27.60], ["M9", 220.08, 15.60], ["M9", 220.08, 21.60], ["M9", 220.08, 27.60], ["M9", 250.08, 15.60], ["M9", 250.08, 21.60], ["M9", 250.08, 27.60], ["M9", 260.08, 15.60], ["M9", 260.08, 21.60], ["M9", 260.08, 27.60], ["M9", 290.08, 15.60], ["M9", 290.08, 21.60], ["M9", 290.08, 27.60], ["M9", 300.08, 15.60], ["M9", 300.08, 21.60], ["M9", 300.08, 27.60], ["M9", 330.08, 15.60], ["M9", 330.08, 21.60], ["M9", 330.08, 27.60], ["M9", 340.08, 15.60], ["M9", 340.08, 21.60], ["M9", 340.08, 27.60], ["M9", 370.08, 15.60], ["M9", 370.08, 21.60], ["M9", 370.08, 27.60], ["M9", 380.08, 15.60], ["M9", 380.08, 21.60], ["M9", 380.08, 27.60], ["M9", 410.08, 15.60], ["M9", 410.08, 21.60], ["M9", 410.08, 27.60], ["M9", 420.08, 15.60], ["M9", 420.08, 21.60], ["M9", 420.08, 27.60], ["M9", 10.08, 50.88], ["M9", 10.08, 56.88], ["M9", 10.08, 62.88], ["M9", 20.08, 50.88], ["M9", 20.08, 56.88], ["M9", 20.08, 62.88], ["M9", 50.08, 50.88], ["M9", 50.08, 56.88], ["M9", 50.08, 62.88], ["M9", 60.08, 50.88], ["M9", 60.08, 56.88], ["M9", 60.08, 62.88], ["M9", 90.08, 50.88], ["M9", 90.08, 56.88], ["M9", 90.08, 62.88], ["M9", 100.08, 50.88], ["M9", 100.08, 56.88], ["M9", 100.08, 62.88], ["M9", 130.08, 50.88], ["M9", 130.08, 56.88], ["M9", 130.08, 62.88], ["M9", 140.08, 50.88], ["M9", 140.08, 56.88], ["M9", 140.08, 62.88], ["M9", 170.08, 50.88], ["M9", 170.08, 56.88], ["M9", 170.08, 62.88], ["M9", 180.08, 50.88], ["M9", 180.08, 56.88], ["M9", 180.08, 62.88], ["M9", 210.08, 50.88], ["M9", 210.08, 56.88], ["M9", 210.08, 62.88], ["M9", 220.08, 50.88], ["M9", 220.08, 56.88], ["M9", 220.08, 62.88], ["M9", 250.08, 50.88], ["M9", 250.08, 56.88], ["M9", 250.08, 62.88], ["M9", 260.08, 50.88], ["M9", 260.08, 56.88], ["M9", 260.08, 62.88], ["M9", 290.08, 50.88], ["M9", 290.08, 56.88], ["M9", 290.08, 62.88], ["M9", 300.08, 50.88], ["M9", 300.08, 56.88], ["M9", 300.08, 62.88], ["M9", 330.08, 50.88], ["M9", 330.08, 56.88], ["M9", 330.08, 62.88], ["M9", 340.08, 50.88], ["M9", 340.08, 56.88], ["M9", 340.08, 62.88], ["M9", 370.08, 50.88], ["M9", 370.08, 56.88], ["M9", 370.08, 62.88], ["M9", 380.08, 50.88], ["M9", 380.08, 56.88], ["M9", 380.08, 62.88], ["M9", 410.08, 50.88], ["M9", 410.08, 56.88], ["M9", 410.08, 62.88], ["M9", 420.08, 50.88], ["M9", 420.08, 56.88], ["M9", 420.08, 62.88], ["M9", 10.08, 86.16], ["M9", 10.08, 92.16], ["M9", 10.08, 98.16], ["M9", 20.08, 86.16], ["M9", 20.08, 92.16], ["M9", 20.08, 98.16], ["M9", 50.08, 86.16], ["M9", 50.08, 92.16], ["M9", 50.08, 98.16], ["M9", 60.08, 86.16], ["M9", 60.08, 92.16], ["M9", 60.08, 98.16], ["M9", 90.08, 86.16], ["M9", 90.08, 92.16], ["M9", 90.08, 98.16], ["M9", 100.08, 86.16], ["M9", 100.08, 92.16], ["M9", 100.08, 98.16], ["M9", 130.08, 86.16], ["M9", 130.08, 92.16], ["M9", 130.08, 98.16], ["M9", 140.08, 86.16], ["M9", 140.08, 92.16], ["M9", 140.08, 98.16], ["M9", 170.08, 86.16], ["M9", 170.08, 92.16], ["M9", 170.08, 98.16], ["M9", 180.08, 86.16], ["M9", 180.08, 92.16], ["M9", 180.08, 98.16], ["M9", 210.08, 86.16], ["M9", 210.08, 92.16], ["M9", 210.08, 98.16], ["M9", 220.08, 86.16], ["M9", 220.08, 92.16], ["M9", 220.08, 98.16], ["M9", 250.08, 86.16], ["M9", 250.08, 92.16], ["M9", 250.08, 98.16], ["M9", 260.08, 86.16], ["M9", 260.08, 92.16], ["M9", 260.08, 98.16], ["M9", 290.08, 86.16], ["M9", 290.08, 92.16], ["M9", 290.08, 98.16], ["M9", 300.08, 86.16], ["M9", 300.08, 92.16], ["M9", 300.08, 98.16], ["M9", 330.08, 86.16], ["M9", 330.08, 92.16], ["M9", 330.08, 98.16], ["M9", 340.08, 86.16], ["M9", 340.08, 92.16], ["M9", 340.08, 98.16], ["M9", 370.08, 86.16], ["M9", 370.08, 92.16], ["M9", 370.08, 98.16], ["M9", 380.08, 86.16], ["M9", 380.08, 92.16], ["M9", 380.08, 98.16], ["M9", 410.08, 86.16], ["M9", 410.08, 92.16], ["M9", 410.08, 98.16], ["M9", 420.08, 86.16], ["M9", 420.08, 92.16], ["M9", 420.08, 98.16], ["M9", 10.08, 121.44], ["M9", 10.08, 127.44], ["M9", 10.08, 133.44], ["M9", 20.08, 121.44], ["M9", 20.08, 127.44], ["M9", 20.08, 133.44], ["M9", 50.08, 121.44], ["M9", 50.08, 127.44], ["M9", 50.08, 133.44], ["M9", 60.08, 121.44], ["M9", 60.08, 127.44], ["M9", 60.08, 133.44], ["M9", 90.08, 121.44], ["M9", 90.08, 127.44], ["M9", 90.08, 133.44], ["M9", 100.08, 121.44], ["M9", 100.08, 127.44], ["M9", 100.08, 133.44], ["M9", 130.08, 121.44], ["M9", 130.08, 127.44], ["M9", 130.08, 133.44], ["M9", 140.08, 121.44], ["M9", 140.08, 127.44], ["M9", 140.08, 133.44], ["M9", 170.08, 121.44], ["M9", 170.08, 127.44], ["M9", 170.08, 133.44], ["M9", 180.08, 121.44], ["M9", 180.08, 127.44], ["M9", 180.08, 133.44], ["M9", 210.08, 121.44], ["M9", 210.08, 127.44], ["M9", 210.08, 133.44], ["M9", 220.08, 121.44], ["M9", 220.08, 127.44], ["M9", 220.08, 133.44], ["M9", 250.08, 121.44], ["M9", 250.08, 127.44], ["M9", 250.08, 133.44], ["M9", 260.08, 121.44], ["M9", 260.08, 127.44], ["M9", 260.08, 133.44], ["M9", 290.08, 121.44], ["M9", 290.08, 127.44], ["M9", 290.08, 133.44], ["M9", 300.08, 121.44], ["M9", 300.08, 127.44], ["M9", 300.08, 133.44], ["M9", 330.08, 121.44], ["M9", 330.08, 127.44], ["M9", 330.08, 133.44], ["M9", 340.08, 121.44], ["M9", 340.08, 127.44], ["M9", 340.08, 133.44], ["M9", 370.08, 121.44], ["M9", 370.08, 127.44], ["M9", 370.08, 133.44], ["M9", 380.08, 121.44], ["M9", 380.08, 127.44], ["M9", 380.08, 133.44], ["M9", 410.08, 121.44], ["M9", 410.08, 127.44], ["M9", 410.08, 133.44], ["M9", 420.08, 121.44], ["M9", 420.08, 127.44], ["M9", 420.08, 133.44], ["M9", 10.08, 156.72], ["M9", 10.08, 162.72], ["M9", 10.08, 168.72], ["M9", 20.08, 156.72], ["M9", 20.08, 162.72], ["M9", 20.08, 168.72], ["M9", 50.08, 156.72], ["M9", 50.08, 162.72], ["M9", 50.08, 168.72], ["M9", 60.08, 156.72], ["M9", 60.08, 162.72], ["M9", 60.08, 168.72], ["M9", 90.08, 156.72], ["M9", 90.08, 162.72], ["M9", 90.08, 168.72], ["M9", 100.08, 156.72], ["M9", 100.08, 162.72], ["M9", 100.08, 168.72], ["M9", 130.08, 156.72], ["M9", 130.08, 162.72], ["M9", 130.08, 168.72], ["M9", 140.08, 156.72], ["M9", 140.08, 162.72], ["M9", 140.08, 168.72], ["M9", 170.08, 156.72], ["M9", 170.08, 162.72], ["M9", 170.08, 168.72], ["M9", 180.08, 156.72], ["M9", 180.08, 162.72], ["M9", 180.08, 168.72], ["M9", 210.08, 156.72], ["M9", 210.08, 162.72], ["M9", 210.08, 168.72], ["M9", 220.08, 156.72], ["M9", 220.08, 162.72], ["M9", 220.08, 168.72], ["M9", 250.08, 156.72], ["M9", 250.08, 162.72], ["M9", 250.08, 168.72], ["M9", 260.08, 156.72], ["M9", 260.08, 162.72], ["M9", 260.08, 168.72], ["M9", 290.08, 156.72], ["M9", 290.08, 162.72], ["M9", 290.08, 168.72], ["M9", 300.08, 156.72], ["M9", 300.08, 162.72], ["M9", 300.08, 168.72], ["M9", 330.08, 156.72], ["M9", 330.08, 162.72], ["M9", 330.08, 168.72], ["M9", 340.08, 156.72], ["M9", 340.08, 162.72], ["M9", 340.08, 168.72], ["M9", 370.08, 156.72], ["M9", 370.08, 162.72], ["M9", 370.08, 168.72], ["M9", 380.08, 156.72], ["M9", 380.08, 162.72], ["M9", 380.08, 168.72], ["M9", 410.08, 156.72], ["M9", 410.08, 162.72], ["M9", 410.08, 168.72], ["M9", 420.08, 156.72], ["M9", 420.08, 162.72], ["M9", 420.08, 168.72]]
sources.VSS = [["M9", 26.08, 33.24], ["M9", 26.08, 39.24], ["M9", 26.08, 45.24], ["M9", 36.08, 33.24], ["M9", 36.08, 39.24], ["M9", 36.08, 45.24], ["M9", 66.08, 33.24], ["M9", 66.08, 39.24], ["M9", 66.08, 45.24], ["M9", 76.08, 33.24], ["M9", 76.08, 39.24], ["M9", 76.08, 45.24], ["M9", 106.08, 33.24], ["M9", 106.08, 39.24], ["M9", 106.08, 45.24], ["M9", 116.08, 33.24], ["M9", 116.08, 39.24], ["M9", 116.08, 45.24], ["M9", 146.08, 33.24], ["M9", 146.08, 39.24], ["M9", 146.08, 45.24], ["M9", 156.08, 33.24], ["M9", 156.08, 39.24], ["M9", 156.08, 45.24], ["M9", 186.08, 33.24], ["M9", 186.08, 39.24], ["M9", 186.08, 45.24], ["M9", 196.08, 33.24], ["M9", 196.08, 39.24], ["M9", 196.08, 45.24], ["M9", 226.08, 33.24], ["M9", 226.08, 39.24], ["M9", 226.08, 45.24], ["M9", 236.08, 33.24], ["M9", 236.08, 39.24], ["M9", 236.08, 45.24], ["M9", 266.08, 33.24], ["M9", 266.08, 39.24], ["M9", 266.08, 45.24], ["M9", 276.08, 33.24], ["M9", 276.08, 39.24], ["M9", 276.08, 45.24], ["M9", 306.08, 33.24], ["M9", 306.08, 39.24], ["M9", 306.08, 45.24], ["M9", 316.08, 33.24], ["M9", 316.08, 39.24], ["M9", 316.08, 45.24], ["M9", 346.08, 33.24], ["M9", 346.08, 39.24], ["M9", 346.08, 45.24], ["M9", 356.08, 33.24], ["M9", 356.08, 39.24], ["M9", 356.08, 45.24], ["M9", 386.08, 33.24], ["M9", 386.08, 39.24], ["M9", 386.08, 45.24], ["M9", 396.08, 33.24], ["M9", 396.08, 39.24], ["M9", 396.08, 45.24], ["M9", 426.08, 33.24], ["M9", 426.08, 39.24], ["M9", 426.08, 45.24], ["M9", 436.08, 33.24], ["M9", 436.08, 39.24], ["M9", 436.08, 45.24], ["M9", 26.08, 68.52], ["M9", 26.08, 74.52], ["M9", 26.08, 80.52], ["M9", 36.08, 68.52], ["M9", 36.08, 74.52], ["M9", 36.08, 80.52], ["M9", 66.08, 68.52], ["M9", 66.08, 74.52], ["M9", 66.08, 80.52], ["M9", 76.08, 68.52], ["M9", 76.08, 74.52], ["M9", 76.08, 80.52], ["M9", 106.08, 68.52], ["M9", 106.08, 74.52], ["M9", 106.08, 80.52], ["M9", 116.08, 68.52], ["M9", 116.08, 74.52], ["M9", 116.08, 80.52], ["M9", 146.08, 68.52], ["M9", 146.08, 74.52], ["M9", 146.08, 80.52], ["M9", 156.08, 68.52], ["M9", 156.08, 74.52], ["M9", 156.08, 80.52], ["M9", 186.08, 68.52], ["M9", 186.08, 74.52], ["M9", 186.08, 80.52], ["M9", 196.08, 68.52], ["M9", 196.08, 74.52], ["M9", 196.08, 80.52], ["M9", 226.08, 68.52], ["M9", 226.08, 74.52], ["M9", 226.08, 80.52], ["M9", 236.08, 68.52], ["M9", 236.08, 74.52], ["M9", 236.08, 80.52], ["M9", 266.08, 68.52], ["M9", 266.08, 74.52], ["M9", 266.08, 80.52], ["M9", 276.08, 68.52], ["M9", 276.08, 74.52], ["M9", 276.08, 80.52], ["M9", 306.08, 68.52], ["M9", 306.08, 74.52], ["M9", 306.08, 80.52], ["M9", 316.08, 68.52], ["M9", 316.08, 74.52], ["M9", 316.08, 80.52], ["M9", 346.08, 68.52], ["M9", 346.08, 74.52], ["M9", 346.08, 80.52], ["M9", 356.08, 68.52], ["M9", 356.08, 74.52], ["M9", 356.08, 80.52], ["M9", 386.08, 68.52], ["M9", 386.08, 74.52], ["M9", 386.08, 80.52], ["M9", 396.08, 68.52], ["M9", 396.08, 74.52], ["M9", 396.08, 80.52], ["M9", 426.08, 68.52], ["M9", 426.08, 74.52], ["M9", 426.08, 80.52], ["M9", 436.08, 68.52], ["M9", 436.08, 74.52], ["M9", 436.08, 80.52], ["M9", 26.08, 103.80], ["M9", 26.08, 109.80], ["M9", 26.08, 115.80], ["M9", 36.08, 103.80], ["M9", 36.08, 109.80], ["M9", 36.08, 115.80], ["M9", 66.08, 103.80], ["M9", 66.08, 109.80], ["M9", 66.08, 115.80], ["M9", 76.08, 103.80], ["M9", 76.08, 109.80], ["M9", 76.08, 115.80], ["M9", 106.08, 103.80], ["M9", 106.08, 109.80], ["M9", 106.08, 115.80], ["M9", 116.08, 103.80], ["M9", 116.08, 109.80], ["M9", 116.08, 115.80], ["M9", 146.08, 103.80], ["M9", 146.08, 109.80], ["M9", 146.08, 115.80], ["M9", 156.08, 103.80], ["M9", 156.08, 109.80], ["M9", 156.08, 115.80], ["M9", 186.08, 103.80], ["M9", 186.08, 109.80], ["M9", 186.08, 115.80], ["M9", 196.08, 103.80], ["M9", 196.08, 109.80], ["M9", 196.08, 115.80], ["M9", 226.08, 103.80], ["M9", 226.08, 109.80], ["M9", 226.08, 115.80], ["M9", 236.08, 103.80], ["M9", 236.08, 109.80], ["M9", 236.08, 115.80], ["M9", 266.08, 103.80], ["M9", 266.08, 109.80], ["M9", 266.08, 115.80], ["M9", 276.08, 103.80], ["M9", 276.08, 109.80], ["M9", 276.08, 115.80], ["M9", 306.08, 103.80], ["M9", 306.08, 109.80], ["M9", 306.08, 115.80], ["M9", 316.08, 103.80], ["M9", 316.08, 109.80], ["M9", 316.08, 115.80], ["M9", 346.08, 103.80], ["M9", 346.08, 109.80], ["M9", 346.08, 115.80], ["M9", 356.08, 103.80], ["M9", 356.08, 109.80], ["M9", 356.08, 115.80], ["M9", 386.08, 103.80], ["M9", 386.08, 109.80], ["M9", 386.08, 115.80], ["M9", 396.08, 103.80], ["M9", 396.08, 109.80], ["M9", 396.08, 115.80], ["M9", 426.08, 103.80], ["M9", 426.08, 109.80], ["M9", 426.08, 115.80], ["M9", 436.08, 103.80], ["M9", 436.08, 109.80], ["M9", 436.08, 115.80], ["M9", 26.08, 139.08], ["M9", 26.08, 145.08], ["M9", 26.08, 151.08], ["M9", 36.08, 139.08], ["M9", 36.08, 145.08], ["M9", 36.08, 151.08], ["M9", 66.08, 139.08], ["M9", 66.08, 145.08], ["M9", 66.08, 151.08], ["M9", 76.08, 139.08], ["M9", 76.08, 145.08], ["M9", 76.08, 151.08], ["M9", 106.08, 139.08], ["M9", 106.08, 145.08], ["M9", 106.08, 151.08], ["M9", 116.08, 139.08], ["M9", 116.08, 145.08], ["M9", 116.08, 151.08], ["M9", 146.08, 139.08], ["M9", 146.08, 145.08], ["M9", 146.08, 151.08], ["M9", 156.08, 139.08], ["M9", 156.08, 145.08], ["M9", 156.08, 151.08], ["M9", 186.08, 139.08], ["M9", 186.08, 145.08], ["M9", 186.08, 151.08], ["M9", 196.08, 139.08], ["M9", 196.08, 145.08], ["M9", 196.08, 151.08], ["M9", 226.08, 139.08], ["M9", 226.08, 145.08], ["M9", 226.08, 151.08], ["M9", 236.08, 139.08], ["M9", 236.08, 145.08], ["M9", 236.08, 151.08], ["M9", 266.08, 139.08], ["M9", 266.08, 145.08], ["M9", 266.08, 151.08], ["M9", 276.08, 139.08], ["M9", 276.08, 145.08], ["M9", 276.08, 151.08], ["M9", 306.08, 139.08], ["M9", 306.08, 145.08], ["M9", 306.08, 151.08], ["M9", 316.08, 139.08], ["M9", 316.08, 145.08], ["M9", 316.08, 151.08], ["M9", 346.08, 139.08], ["M9", 346.08, 145.08], ["M9", 346.08, 151.08], ["M9", 356.08, 139.08], ["M9", 356.08, 145.08], ["M9", 356.08, 151.08], ["M9", 386.08, 139.08], ["M9", 386.08, 145.08], ["M9", 386.08, 151.08], ["M9", 396.08, 139.08], ["M9", 396.08, 145.08], ["M9", 396.08, 151.08], ["M9", 426.08, 139.08], ["M9", 426.08, 145.08], ["M9", 426.08, 151.08], ["M9", 436.08, 139.08], ["M9", 436.08, 145.08], ["M9", 436.08, 151.08], ["M9", 26.08, 174.36], ["M9", 26.08, 180.36], ["M9", 26.08, 186.36], ["M9", 36.08, 174.36], ["M9", 36.08, 180.36], ["M9", 36.08, 186.36], ["M9", 66.08, 174.36], ["M9", 66.08, 180.36], ["M9", 66.08, 186.36], ["M9", 76.08, 174.36], ["M9", 76.08, 180.36], ["M9", 76.08, 186.36], ["M9", 106.08, 174.36], ["M9", 106.08, 180.36], ["M9", 106.08, 186.36], ["M9", 116.08, 174.36], ["M9", 116.08, 180.36], ["M9", 116.08, 186.36], ["M9", 146.08, 174.36], ["M9", 146.08, 180.36], ["M9", 146.08, 186.36], ["M9", 156.08, 174.36], ["M9", 156.08, 180.36], ["M9", 156.08, 186.36], ["M9", 186.08, 174.36], ["M9", 186.08, 180.36], ["M9", 186.08, 186.36], ["M9", 196.08, 174.36], ["M9", 196.08, 180.36], ["M9", 196.08, 186.36], ["M9", 226.08, 174.36], ["M9", 226.08, 180.36], ["M9", 226.08, 186.36], ["M9", 236.08, 174.36], ["M9", 236.08, 180.36], ["M9", 236.08, 186.36], ["M9", 266.08, 174.36], ["M9", 266.08, 180.36], ["M9", 266.08, 186.36], ["M9", 276.08, 174.36], ["M9", 276.08, 180.36], ["M9", 276.08, 186.36], ["M9", 306.08, 174.36], ["M9", 306.08, 180.36], ["M9", 306.08, 186.36], ["M9", 316.08, 174.36], ["M9", 316.08, 180.36], ["M9", 316.08, 186.36], ["M9", 346.08, 174.36], ["M9", 346.08, 180.36], ["M9", 346.08, 186.36], ["M9", 356.08, 174.36], ["M9", 356.08, 180.36], ["M9", 356.08, 186.36], ["M9", 386.08, 174.36], ["M9", 386.08, 180.36], ["M9", 386.08, 186.36], ["M9", 396.08, 174.36], ["M9", 396.08, 180.36], ["M9", 396.08, 186.36], ["M9", 426.08, 174.36], ["M9", 426.08, 180.36], ["M9", 426.08, 186.36], ["M9", 436.08, 174.36], ["M9", 436.08, 180.36], ["M9", 436.08, 186.36]]
