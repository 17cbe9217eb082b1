include = "signoff/mac_array.limits.toml"
design = "designs/mac_array.json"

# The frozen top's synthesis netlist, so that equiv proves the ECO netlist against the same reference as
# the frozen layout's own run.
[files]
synth = "build/eco/mac_array/frozen/1_synth.v"
def = "build/eco/mac_array/6_eco.def"
gds = "build/eco/mac_array/6_eco.gds"

# FROZEN LAYOUT
[frozen]
start = "build/eco/mac_array/frozen/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the late kit update is an ECO on the frozen top: banned cells swapped to their LVT twins in place, timing repaired with sizes and hold buffers on the ECO partition's views"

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
# Each copy is timed by the ECO partition's own view of the corner, and its level is judged by the ECO
# partition's own run.
[[macro]]
name = "lane_partition"
lef = "build/eco/lane_partition/views/abstract/lane_partition_routed.lef"
gds = "build/eco/lane_partition/6_eco.gds"
lib = { slow = "build/eco/lane_partition/views/abstract/lane_partition_routed_ss.lib", typical = "build/eco/lane_partition/views/abstract/lane_partition_routed_tt.lib", fast = "build/eco/lane_partition/views/abstract/lane_partition_routed_ff.lib" }
report = "build/eco/lane_partition/signoff/report.json"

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

[[mode]]
name = "shift"
sdc = ["constraints/mac_array_shift.sdc"]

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

[[coverage.exclude]]
module = "ring_node"
text = ["if (in_valid && in_second) begin"]
reason = "a frame is a header and its data word in consecutive cycles, so a request header is never followed by a free cycle"

# POWER
# Bumps of 16 um on the M9 straps, each rail's 40 um apart along the die and 50 um across it, the two rails
# staggered. Each bump feeds its strap at three points.
[power]
sources.VDD = [["M9", 8.68, 19.0], ["M9", 8.68, 25.0], ["M9", 8.68, 31.0], ["M9", 8.68, 69.0], ["M9", 8.68, 75.0], ["M9", 8.68, 81.0], ["M9", 8.68, 119.0], ["M9", 8.68, 125.0], ["M9", 8.68, 131.0], ["M9", 8.68, 169.0], ["M9", 8.68, 175.0], ["M9", 8.68, 181.0], ["M9", 8.68, 219.0], ["M9", 8.68, 225.0], ["M9", 8.68, 231.0], ["M9", 48.68, 19.0], ["M9", 48.68, 25.0], ["M9", 48.68, 31.0], ["M9", 48.68, 69.0], ["M9", 48.68, 75.0], ["M9", 48.68, 81.0], ["M9", 48.68, 119.0], ["M9", 48.68, 125.0], ["M9", 48.68, 131.0], ["M9", 48.68, 169.0], ["M9", 48.68, 175.0], ["M9", 48.68, 181.0], ["M9", 48.68, 219.0], ["M9", 48.68, 225.0], ["M9", 48.68, 231.0], ["M9", 88.68, 19.0], ["M9", 88.68, 25.0], ["M9", 88.68, 31.0], ["M9", 88.68, 69.0], ["M9", 88.68, 75.0], ["M9", 88.68, 81.0], ["M9", 88.68, 119.0], ["M9", 88.68, 125.0], ["M9", 88.68, 131.0], ["M9", 88.68, 169.0], ["M9", 88.68, 175.0], ["M9", 88.68, 181.0], ["M9", 88.68, 219.0], ["M9", 88.68, 225.0], ["M9", 88.68, 231.0], ["M9", 128.68, 19.0], ["M9", 128.68, 25.0], ["M9", 128.68, 31.0], ["M9", 128.68, 69.0], ["M9", 128.68, 75.0], ["M9", 128.68, 81.0], ["M9", 128.68, 119.0], ["M9", 128.68, 125.0], ["M9", 128.68, 131.0], ["M9", 128.68, 169.0], ["M9", 128.68, 175.0], ["M9", 128.68, 181.0], ["M9", 128.68, 219.0], ["M9", 128.68, 225.0], ["M9", 128.68, 231.0], ["M9", 168.68, 19.0], ["M9", 168.68, 25.0], ["M9", 168.68, 31.0], ["M9", 168.68, 69.0], ["M9", 168.68, 75.0], ["M9", 168.68, 81.0], ["M9", 168.68, 119.0], ["M9", 168.68, 125.0], ["M9", 168.68, 131.0], ["M9", 168.68, 169.0], ["M9", 168.68, 175.0], ["M9", 168.68, 181.0], ["M9", 168.68, 219.0], ["M9", 168.68, 225.0], ["M9", 168.68, 231.0], ["M9", 208.68, 19.0], ["M9", 208.68, 25.0], ["M9", 208.68, 31.0], ["M9", 208.68, 69.0], ["M9", 208.68, 75.0], ["M9", 208.68, 81.0], ["M9", 208.68, 119.0], ["M9", 208.68, 125.0], ["M9", 208.68, 131.0], ["M9", 208.68, 169.0], ["M9", 208.68, 175.0], ["M9", 208.68, 181.0], ["M9", 208.68, 219.0], ["M9", 208.68, 225.0], ["M9", 208.68, 231.0], ["M9", 248.68, 19.0], ["M9", 248.68, 25.0], ["M9", 248.68, 31.0], ["M9", 248.68, 69.0], ["M9", 248.68, 75.0], ["M9", 248.68, 81.0], ["M9", 248.68, 119.0], ["M9", 248.68, 125.0], ["M9", 248.68, 131.0], ["M9", 248.68, 169.0], ["M9", 248.68, 175.0], ["M9", 248.68, 181.0], ["M9", 248.68, 219.0], ["M9", 248.68, 225.0], ["M9", 248.68, 231.0], ["M9", 288.68, 19.0], ["M9", 288.68, 25.0], ["M9", 288.68, 31.0], ["M9", 288.68, 69.0], ["M9", 288.68, 75.0], ["M9", 288.68, 81.0], ["M9", 288.68, 119.0], ["M9", 288.68, 125.0], ["M9", 288.68, 131.0], ["M9", 288.68, 169.0], ["M9", 288.68, 175.0], ["M9", 288.68, 181.0], ["M9", 288.68, 219.0], ["M9", 288.68, 225.0], ["M9", 288.68, 231.0], ["M9", 328.68, 19.0], ["M9", 328.68, 25.0], ["M9", 328.68, 31.0], ["M9", 328.68, 69.0], ["M9", 328.68, 75.0], ["M9", 328.68, 81.0], ["M9", 328.68, 119.0], ["M9", 328.68, 125.0], ["M9", 328.68, 131.0], ["M9", 328.68, 169.0], ["M9", 328.68, 175.0], ["M9", 328.68, 181.0], ["M9", 328.68, 219.0], ["M9", 328.68, 225.0], ["M9", 328.68, 231.0], ["M9", 368.68, 19.0], ["M9", 368.68, 25.0], ["M9", 368.68, 31.0], ["M9", 368.68, 69.0], ["M9", 368.68, 75.0], ["M9", 368.68, 81.0], ["M9", 368.68, 119.0], ["M9", 368.68, 125.0], ["M9", 368.68, 131.0], ["M9", 368.68, 169.0], ["M9", 368.68, 175.0], ["M9", 368.68, 181.0], ["M9", 368.68, 219.0], ["M9", 368.68, 225.0], ["M9", 368.68, 231.0], ["M9", 408.68, 19.0], ["M9", 408.68, 25.0], ["M9", 408.68, 31.0], ["M9", 408.68, 69.0], ["M9", 408.68, 75.0], ["M9", 408.68, 81.0], ["M9", 408.68, 119.0], ["M9", 408.68, 125.0], ["M9", 408.68, 131.0], ["M9", 408.68, 169.0], ["M9", 408.68, 175.0], ["M9", 408.68, 181.0], ["M9", 408.68, 219.0], ["M9", 408.68, 225.0], ["M9", 408.68, 231.0], ["M9", 448.68, 19.0], ["M9", 448.68, 25.0], ["M9", 448.68, 31.0], ["M9", 448.68, 69.0], ["M9", 448.68, 75.0], ["M9", 448.68, 81.0], ["M9", 448.68, 119.0], ["M9", 448.68, 125.0], ["M9", 448.68, 131.0], ["M9", 448.68, 169.0], ["M9", 448.68, 175.0], ["M9", 448.68, 181.0], ["M9", 448.68, 219.0], ["M9", 448.68, 225.0], ["M9", 448.68, 231.0], ["M9", 488.68, 19.0], ["M9", 488.68, 25.0], ["M9", 488.68, 31.0], ["M9", 488.68, 69.0], ["M9", 488.68, 75.0], ["M9", 488.68, 81.0], ["M9", 488.68, 119.0], ["M9", 488.68, 125.0], ["M9", 488.68, 131.0], ["M9", 488.68, 169.0], ["M9", 488.68, 175.0], ["M9", 488.68, 181.0], ["M9", 488.68, 219.0], ["M9", 488.68, 225.0], ["M9", 488.68, 231.0]]
sources.VSS = [["M9", 26.08, 44.0], ["M9", 26.08, 50.0], ["M9", 26.08, 56.0], ["M9", 26.08, 94.0], ["M9", 26.08, 100.0], ["M9", 26.08, 106.0], ["M9", 26.08, 144.0], ["M9", 26.08, 150.0], ["M9", 26.08, 156.0], ["M9", 26.08, 194.0], ["M9", 26.08, 200.0], ["M9", 26.08, 206.0], ["M9", 66.08, 44.0], ["M9", 66.08, 50.0], ["M9", 66.08, 56.0], ["M9", 66.08, 94.0], ["M9", 66.08, 100.0], ["M9", 66.08, 106.0], ["M9", 66.08, 144.0], ["M9", 66.08, 150.0], ["M9", 66.08, 156.0], ["M9", 66.08, 194.0], ["M9", 66.08, 200.0], ["M9", 66.08, 206.0], ["M9", 106.08, 44.0], ["M9", 106.08, 50.0], ["M9", 106.08, 56.0], ["M9", 106.08, 94.0], ["M9", 106.08, 100.0], ["M9", 106.08, 106.0], ["M9", 106.08, 144.0], ["M9", 106.08, 150.0], ["M9", 106.08, 156.0], ["M9", 106.08, 194.0], ["M9", 106.08, 200.0], ["M9", 106.08, 206.0], ["M9", 146.08, 44.0], ["M9", 146.08, 50.0], ["M9", 146.08, 56.0], ["M9", 146.08, 94.0], ["M9", 146.08, 100.0], ["M9", 146.08, 106.0], ["M9", 146.08, 144.0], ["M9", 146.08, 150.0], ["M9", 146.08, 156.0], ["M9", 146.08, 194.0], ["M9", 146.08, 200.0], ["M9", 146.08, 206.0], ["M9", 186.08, 44.0], ["M9", 186.08, 50.0], ["M9", 186.08, 56.0], ["M9", 186.08, 94.0], ["M9", 186.08, 100.0], ["M9", 186.08, 106.0], ["M9", 186.08, 144.0], ["M9", 186.08, 150.0], ["M9", 186.08, 156.0], ["M9", 186.08, 194.0], ["M9", 186.08, 200.0], ["M9", 186.08, 206.0], ["M9", 226.08, 44.0], ["M9", 226.08, 50.0], ["M9", 226.08, 56.0], ["M9", 226.08, 94.0], ["M9", 226.08, 100.0], ["M9", 226.08, 106.0], ["M9", 226.08, 144.0], ["M9", 226.08, 150.0], ["M9", 226.08, 156.0], ["M9", 226.08, 194.0], ["M9", 226.08, 200.0], ["M9", 226.08, 206.0], ["M9", 266.08, 44.0], ["M9", 266.08, 50.0], ["M9", 266.08, 56.0], ["M9", 266.08, 94.0], ["M9", 266.08, 100.0], ["M9", 266.08, 106.0], ["M9", 266.08, 144.0], ["M9", 266.08, 150.0], ["M9", 266.08, 156.0], ["M9", 266.08, 194.0], ["M9", 266.08, 200.0], ["M9", 266.08, 206.0], ["M9", 306.08, 44.0], ["M9", 306.08, 50.0], ["M9", 306.08, 56.0], ["M9", 306.08, 94.0], ["M9", 306.08, 100.0], ["M9", 306.08, 106.0], ["M9", 306.08, 144.0], ["M9", 306.08, 150.0], ["M9", 306.08, 156.0], ["M9", 306.08, 194.0], ["M9", 306.08, 200.0], ["M9", 306.08, 206.0], ["M9", 346.08, 44.0], ["M9", 346.08, 50.0], ["M9", 346.08, 56.0], ["M9", 346.08, 94.0], ["M9", 346.08, 100.0], ["M9", 346.08, 106.0], ["M9", 346.08, 144.0], ["M9", 346.08, 150.0], ["M9", 346.08, 156.0], ["M9", 346.08, 194.0], ["M9", 346.08, 200.0], ["M9", 346.08, 206.0], ["M9", 386.08, 44.0], ["M9", 386.08, 50.0], ["M9", 386.08, 56.0], ["M9", 386.08, 94.0], ["M9", 386.08, 100.0], ["M9", 386.08, 106.0], ["M9", 386.08, 144.0], ["M9", 386.08, 150.0], ["M9", 386.08, 156.0], ["M9", 386.08, 194.0], ["M9", 386.08, 200.0], ["M9", 386.08, 206.0], ["M9", 426.08, 44.0], ["M9", 426.08, 50.0], ["M9", 426.08, 56.0], ["M9", 426.08, 94.0], ["M9", 426.08, 100.0], ["M9", 426.08, 106.0], ["M9", 426.08, 144.0], ["M9", 426.08, 150.0], ["M9", 426.08, 156.0], ["M9", 426.08, 194.0], ["M9", 426.08, 200.0], ["M9", 426.08, 206.0], ["M9", 466.08, 44.0], ["M9", 466.08, 50.0], ["M9", 466.08, 56.0], ["M9", 466.08, 94.0], ["M9", 466.08, 100.0], ["M9", 466.08, 106.0], ["M9", 466.08, 144.0], ["M9", 466.08, 150.0], ["M9", 466.08, 156.0], ["M9", 466.08, 194.0], ["M9", 466.08, 200.0], ["M9", 466.08, 206.0], ["M9", 506.08, 44.0], ["M9", 506.08, 50.0], ["M9", 506.08, 56.0], ["M9", 506.08, 94.0], ["M9", 506.08, 100.0], ["M9", 506.08, 106.0], ["M9", 506.08, 144.0], ["M9", 506.08, 150.0], ["M9", 506.08, 156.0], ["M9", 506.08, 194.0], ["M9", 506.08, 200.0], ["M9", 506.08, 206.0]]
