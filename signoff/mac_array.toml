include = "signoff/mac_array.limits.toml"
design = "designs/mac_array.json"

[files]
synth = "build/mac_array/1_synth.v"
def = "build/mac_array/6_final.def"
gds = "build/mac_array/6_final.gds"

# PARTITIONS
# Each copy is timed by the routed partition's own view of the corner, which carries its clock tree.
[[macro]]
name = "lane_partition"
lef = "build/lane_partition/abstract/lane_partition_routed.lef"
gds = "build/lane_partition/6_final.gds"
lib = { slow = "build/lane_partition/abstract/lane_partition_routed_ss.lib", typical = "build/lane_partition/abstract/lane_partition_routed_tt.lib", fast = "build/lane_partition/abstract/lane_partition_routed_ff.lib" }
report = "build/lane_partition/signoff/report.json"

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
# Bumps of 16 um on the M9 straps, each rail's 40 um apart along the die, the two rails staggered. VDD
# straps stand at 10.08 um + 10 um k and VSS straps at 6.08 um + 10 um k, so each bump covers two straps of
# its rail and feeds each at three points. The rows stand beside the middle rows of the partitions (y 57.24
# and 181.44 um), where sign-off takes each partition's current in: VDD at 45, 107, 169 and 224 um, VSS at
# 14, 63, 131 and 187 um, at least 18 um apart.
[power]
sources.VDD = [["M9", 10.08, 39.0], ["M9", 10.08, 45.0], ["M9", 10.08, 51.0], ["M9", 10.08, 101.0], ["M9", 10.08, 107.0], ["M9", 10.08, 113.0], ["M9", 10.08, 163.0], ["M9", 10.08, 169.0], ["M9", 10.08, 175.0], ["M9", 10.08, 218.0], ["M9", 10.08, 224.0], ["M9", 10.08, 230.0], ["M9", 20.08, 39.0], ["M9", 20.08, 45.0], ["M9", 20.08, 51.0], ["M9", 20.08, 101.0], ["M9", 20.08, 107.0], ["M9", 20.08, 113.0], ["M9", 20.08, 163.0], ["M9", 20.08, 169.0], ["M9", 20.08, 175.0], ["M9", 20.08, 218.0], ["M9", 20.08, 224.0], ["M9", 20.08, 230.0], ["M9", 50.08, 39.0], ["M9", 50.08, 45.0], ["M9", 50.08, 51.0], ["M9", 50.08, 101.0], ["M9", 50.08, 107.0], ["M9", 50.08, 113.0], ["M9", 50.08, 163.0], ["M9", 50.08, 169.0], ["M9", 50.08, 175.0], ["M9", 50.08, 218.0], ["M9", 50.08, 224.0], ["M9", 50.08, 230.0], ["M9", 60.08, 39.0], ["M9", 60.08, 45.0], ["M9", 60.08, 51.0], ["M9", 60.08, 101.0], ["M9", 60.08, 107.0], ["M9", 60.08, 113.0], ["M9", 60.08, 163.0], ["M9", 60.08, 169.0], ["M9", 60.08, 175.0], ["M9", 60.08, 218.0], ["M9", 60.08, 224.0], ["M9", 60.08, 230.0], ["M9", 90.08, 39.0], ["M9", 90.08, 45.0], ["M9", 90.08, 51.0], ["M9", 90.08, 101.0], ["M9", 90.08, 107.0], ["M9", 90.08, 113.0], ["M9", 90.08, 163.0], ["M9", 90.08, 169.0], ["M9", 90.08, 175.0], ["M9", 90.08, 218.0], ["M9", 90.08, 224.0], ["M9", 90.08, 230.0], ["M9", 100.08, 39.0], ["M9", 100.08, 45.0], ["M9", 100.08, 51.0], ["M9", 100.08, 101.0], ["M9", 100.08, 107.0], ["M9", 100.08, 113.0], ["M9", 100.08, 163.0], ["M9", 100.08, 169.0], ["M9", 100.08, 175.0], ["M9", 100.08, 218.0], ["M9", 100.08, 224.0], ["M9", 100.08, 230.0], ["M9", 130.08, 39.0], ["M9", 130.08, 45.0], ["M9", 130.08, 51.0], ["M9", 130.08, 101.0], ["M9", 130.08, 107.0], ["M9", 130.08, 113.0], ["M9", 130.08, 163.0], ["M9", 130.08, 169.0], ["M9", 130.08, 175.0], ["M9", 130.08, 218.0], ["M9", 130.08, 224.0], ["M9", 130.08, 230.0], ["M9", 140.08, 39.0], ["M9", 140.08, 45.0], ["M9", 140.08, 51.0], ["M9", 140.08, 101.0], ["M9", 140.08, 107.0], ["M9", 140.08, 113.0], ["M9", 140.08, 163.0], ["M9", 140.08, 169.0], ["M9", 140.08, 175.0], ["M9", 140.08, 218.0], ["M9", 140.08, 224.0], ["M9", 140.08, 230.0], ["M9", 170.08, 39.0], ["M9", 170.08, 45.0], ["M9", 170.08, 51.0], ["M9", 170.08, 101.0], ["M9", 170.08, 107.0], ["M9", 170.08, 113.0], ["M9", 170.08, 163.0], ["M9", 170.08, 169.0], ["M9", 170.08, 175.0], ["M9", 170.08, 218.0], ["M9", 170.08, 224.0], ["M9", 170.08, 230.0], ["M9", 180.08, 39.0], ["M9", 180.08, 45.0], ["M9", 180.08, 51.0], ["M9", 180.08, 101.0], ["M9", 180.08, 107.0], ["M9", 180.08, 113.0], ["M9", 180.08, 163.0], ["M9", 180.08, 169.0], ["M9", 180.08, 175.0], ["M9", 180.08, 218.0], ["M9", 180.08, 224.0], ["M9", 180.08, 230.0], ["M9", 210.08, 39.0], ["M9", 210.08, 45.0], ["M9", 210.08, 51.0], ["M9", 210.08, 101.0], ["M9", 210.08, 107.0], ["M9", 210.08, 113.0], ["M9", 210.08, 163.0], ["M9", 210.08, 169.0], ["M9", 210.08, 175.0], ["M9", 210.08, 218.0], ["M9", 210.08, 224.0], ["M9", 210.08, 230.0], ["M9", 220.08, 39.0], ["M9", 220.08, 45.0], ["M9", 220.08, 51.0], ["M9", 220.08, 101.0], ["M9", 220.08, 107.0], ["M9", 220.08, 113.0], ["M9", 220.08, 163.0], ["M9", 220.08, 169.0], ["M9", 220.08, 175.0], ["M9", 220.08, 218.0], ["M9", 220.08, 224.0], ["M9", 220.08, 230.0], ["M9", 250.08, 39.0], ["M9", 250.08, 45.0], ["M9", 250.08, 51.0], ["M9", 250.08, 101.0], ["M9", 250.08, 107.0], ["M9", 250.08, 113.0], ["M9", 250.08, 163.0], ["M9", 250.08, 169.0], ["M9", 250.08, 175.0], ["M9", 250.08, 218.0], ["M9", 250.08, 224.0], ["M9", 250.08, 230.0], ["M9", 260.08, 39.0], ["M9", 260.08, 45.0], ["M9", 260.08, 51.0], ["M9", 260.08, 101.0], ["M9", 260.08, 107.0], ["M9", 260.08, 113.0], ["M9", 260.08, 163.0], ["M9", 260.08, 169.0], ["M9", 260.08, 175.0], ["M9", 260.08, 218.0], ["M9", 260.08, 224.0], ["M9", 260.08, 230.0], ["M9", 290.08, 39.0], ["M9", 290.08, 45.0], ["M9", 290.08, 51.0], ["M9", 290.08, 101.0], ["M9", 290.08, 107.0], ["M9", 290.08, 113.0], ["M9", 290.08, 163.0], ["M9", 290.08, 169.0], ["M9", 290.08, 175.0], ["M9", 290.08, 218.0], ["M9", 290.08, 224.0], ["M9", 290.08, 230.0], ["M9", 300.08, 39.0], ["M9", 300.08, 45.0], ["M9", 300.08, 51.0], ["M9", 300.08, 101.0], ["M9", 300.08, 107.0], ["M9", 300.08, 113.0], ["M9", 300.08, 163.0], ["M9", 300.08, 169.0], ["M9", 300.08, 175.0], ["M9", 300.08, 218.0], ["M9", 300.08, 224.0], ["M9", 300.08, 230.0], ["M9", 330.08, 39.0], ["M9", 330.08, 45.0], ["M9", 330.08, 51.0], ["M9", 330.08, 101.0], ["M9", 330.08, 107.0], ["M9", 330.08, 113.0], ["M9", 330.08, 163.0], ["M9", 330.08, 169.0], ["M9", 330.08, 175.0], ["M9", 330.08, 218.0], ["M9", 330.08, 224.0], ["M9", 330.08, 230.0], ["M9", 340.08, 39.0], ["M9", 340.08, 45.0], ["M9", 340.08, 51.0], ["M9", 340.08, 101.0], ["M9", 340.08, 107.0], ["M9", 340.08, 113.0], ["M9", 340.08, 163.0], ["M9", 340.08, 169.0], ["M9", 340.08, 175.0], ["M9", 340.08, 218.0], ["M9", 340.08, 224.0], ["M9", 340.08, 230.0], ["M9", 370.08, 39.0], ["M9", 370.08, 45.0], ["M9", 370.08, 51.0], ["M9", 370.08, 101.0], ["M9", 370.08, 107.0], ["M9", 370.08, 113.0], ["M9", 370.08, 163.0], ["M9", 370.08, 169.0], ["M9", 370.08, 175.0], ["M9", 370.08, 218.0], ["M9", 370.08, 224.0], ["M9", 370.08, 230.0], ["M9", 380.08, 39.0], ["M9", 380.08, 45.0], ["M9", 380.08, 51.0], ["M9", 380.08, 101.0], ["M9", 380.08, 107.0], ["M9", 380.08, 113.0], ["M9", 380.08, 163.0], ["M9", 380.08, 169.0], ["M9", 380.08, 175.0], ["M9", 380.08, 218.0], ["M9", 380.08, 224.0], ["M9", 380.08, 230.0], ["M9", 410.08, 39.0], ["M9", 410.08, 45.0], ["M9", 410.08, 51.0], ["M9", 410.08, 101.0], ["M9", 410.08, 107.0], ["M9", 410.08, 113.0], ["M9", 410.08, 163.0], ["M9", 410.08, 169.0], ["M9", 410.08, 175.0], ["M9", 410.08, 218.0], ["M9", 410.08, 224.0], ["M9", 410.08, 230.0], ["M9", 420.08, 39.0], ["M9", 420.08, 45.0], ["M9", 420.08, 51.0], ["M9", 420.08, 101.0], ["M9", 420.08, 107.0], ["M9", 420.08, 113.0], ["M9", 420.08, 163.0], ["M9", 420.08, 169.0], ["M9", 420.08, 175.0], ["M9", 420.08, 218.0], ["M9", 420.08, 224.0], ["M9", 420.08, 230.0], ["M9", 450.08, 39.0], ["M9", 450.08, 45.0], ["M9", 450.08, 51.0], ["M9", 450.08, 101.0], ["M9", 450.08, 107.0], ["M9", 450.08, 113.0], ["M9", 450.08, 163.0], ["M9", 450.08, 169.0], ["M9", 450.08, 175.0], ["M9", 450.08, 218.0], ["M9", 450.08, 224.0], ["M9", 450.08, 230.0], ["M9", 460.08, 39.0], ["M9", 460.08, 45.0], ["M9", 460.08, 51.0], ["M9", 460.08, 101.0], ["M9", 460.08, 107.0], ["M9", 460.08, 113.0], ["M9", 460.08, 163.0], ["M9", 460.08, 169.0], ["M9", 460.08, 175.0], ["M9", 460.08, 218.0], ["M9", 460.08, 224.0], ["M9", 460.08, 230.0], ["M9", 490.08, 39.0], ["M9", 490.08, 45.0], ["M9", 490.08, 51.0], ["M9", 490.08, 101.0], ["M9", 490.08, 107.0], ["M9", 490.08, 113.0], ["M9", 490.08, 163.0], ["M9", 490.08, 169.0], ["M9", 490.08, 175.0], ["M9", 490.08, 218.0], ["M9", 490.08, 224.0], ["M9", 490.08, 230.0], ["M9", 500.08, 39.0], ["M9", 500.08, 45.0], ["M9", 500.08, 51.0], ["M9", 500.08, 101.0], ["M9", 500.08, 107.0], ["M9", 500.08, 113.0], ["M9", 500.08, 163.0], ["M9", 500.08, 169.0], ["M9", 500.08, 175.0], ["M9", 500.08, 218.0], ["M9", 500.08, 224.0], ["M9", 500.08, 230.0]]
sources.VSS = [["M9", 26.08, 8.0], ["M9", 26.08, 14.0], ["M9", 26.08, 20.0], ["M9", 26.08, 57.0], ["M9", 26.08, 63.0], ["M9", 26.08, 69.0], ["M9", 26.08, 125.0], ["M9", 26.08, 131.0], ["M9", 26.08, 137.0], ["M9", 26.08, 181.0], ["M9", 26.08, 187.0], ["M9", 26.08, 193.0], ["M9", 36.08, 8.0], ["M9", 36.08, 14.0], ["M9", 36.08, 20.0], ["M9", 36.08, 57.0], ["M9", 36.08, 63.0], ["M9", 36.08, 69.0], ["M9", 36.08, 125.0], ["M9", 36.08, 131.0], ["M9", 36.08, 137.0], ["M9", 36.08, 181.0], ["M9", 36.08, 187.0], ["M9", 36.08, 193.0], ["M9", 66.08, 8.0], ["M9", 66.08, 14.0], ["M9", 66.08, 20.0], ["M9", 66.08, 57.0], ["M9", 66.08, 63.0], ["M9", 66.08, 69.0], ["M9", 66.08, 125.0], ["M9", 66.08, 131.0], ["M9", 66.08, 137.0], ["M9", 66.08, 181.0], ["M9", 66.08, 187.0], ["M9", 66.08, 193.0], ["M9", 76.08, 8.0], ["M9", 76.08, 14.0], ["M9", 76.08, 20.0], ["M9", 76.08, 57.0], ["M9", 76.08, 63.0], ["M9", 76.08, 69.0], ["M9", 76.08, 125.0], ["M9", 76.08, 131.0], ["M9", 76.08, 137.0], ["M9", 76.08, 181.0], ["M9", 76.08, 187.0], ["M9", 76.08, 193.0], ["M9", 106.08, 8.0], ["M9", 106.08, 14.0], ["M9", 106.08, 20.0], ["M9", 106.08, 57.0], ["M9", 106.08, 63.0], ["M9", 106.08, 69.0], ["M9", 106.08, 125.0], ["M9", 106.08, 131.0], ["M9", 106.08, 137.0], ["M9", 106.08, 181.0], ["M9", 106.08, 187.0], ["M9", 106.08, 193.0], ["M9", 116.08, 8.0], ["M9", 116.08, 14.0], ["M9", 116.08, 20.0], ["M9", 116.08, 57.0], ["M9", 116.08, 63.0], ["M9", 116.08, 69.0], ["M9", 116.08, 125.0], ["M9", 116.08, 131.0], ["M9", 116.08, 137.0], ["M9", 116.08, 181.0], ["M9", 116.08, 187.0], ["M9", 116.08, 193.0], ["M9", 146.08, 8.0], ["M9", 146.08, 14.0], ["M9", 146.08, 20.0], ["M9", 146.08, 57.0], ["M9", 146.08, 63.0], ["M9", 146.08, 69.0], ["M9", 146.08, 125.0], ["M9", 146.08, 131.0], ["M9", 146.08, 137.0], ["M9", 146.08, 181.0], ["M9", 146.08, 187.0], ["M9", 146.08, 193.0], ["M9", 156.08, 8.0], ["M9", 156.08, 14.0], ["M9", 156.08, 20.0], ["M9", 156.08, 57.0], ["M9", 156.08, 63.0], ["M9", 156.08, 69.0], ["M9", 156.08, 125.0], ["M9", 156.08, 131.0], ["M9", 156.08, 137.0], ["M9", 156.08, 181.0], ["M9", 156.08, 187.0], ["M9", 156.08, 193.0], ["M9", 186.08, 8.0], ["M9", 186.08, 14.0], ["M9", 186.08, 20.0], ["M9", 186.08, 57.0], ["M9", 186.08, 63.0], ["M9", 186.08, 69.0], ["M9", 186.08, 125.0], ["M9", 186.08, 131.0], ["M9", 186.08, 137.0], ["M9", 186.08, 181.0], ["M9", 186.08, 187.0], ["M9", 186.08, 193.0], ["M9", 196.08, 8.0], ["M9", 196.08, 14.0], ["M9", 196.08, 20.0], ["M9", 196.08, 57.0], ["M9", 196.08, 63.0], ["M9", 196.08, 69.0], ["M9", 196.08, 125.0], ["M9", 196.08, 131.0], ["M9", 196.08, 137.0], ["M9", 196.08, 181.0], ["M9", 196.08, 187.0], ["M9", 196.08, 193.0], ["M9", 226.08, 8.0], ["M9", 226.08, 14.0], ["M9", 226.08, 20.0], ["M9", 226.08, 57.0], ["M9", 226.08, 63.0], ["M9", 226.08, 69.0], ["M9", 226.08, 125.0], ["M9", 226.08, 131.0], ["M9", 226.08, 137.0], ["M9", 226.08, 181.0], ["M9", 226.08, 187.0], ["M9", 226.08, 193.0], ["M9", 236.08, 8.0], ["M9", 236.08, 14.0], ["M9", 236.08, 20.0], ["M9", 236.08, 57.0], ["M9", 236.08, 63.0], ["M9", 236.08, 69.0], ["M9", 236.08, 125.0], ["M9", 236.08, 131.0], ["M9", 236.08, 137.0], ["M9", 236.08, 181.0], ["M9", 236.08, 187.0], ["M9", 236.08, 193.0], ["M9", 266.08, 8.0], ["M9", 266.08, 14.0], ["M9", 266.08, 20.0], ["M9", 266.08, 57.0], ["M9", 266.08, 63.0], ["M9", 266.08, 69.0], ["M9", 266.08, 125.0], ["M9", 266.08, 131.0], ["M9", 266.08, 137.0], ["M9", 266.08, 181.0], ["M9", 266.08, 187.0], ["M9", 266.08, 193.0], ["M9", 276.08, 8.0], ["M9", 276.08, 14.0], ["M9", 276.08, 20.0], ["M9", 276.08, 57.0], ["M9", 276.08, 63.0], ["M9", 276.08, 69.0], ["M9", 276.08, 125.0], ["M9", 276.08, 131.0], ["M9", 276.08, 137.0], ["M9", 276.08, 181.0], ["M9", 276.08, 187.0], ["M9", 276.08, 193.0], ["M9", 306.08, 8.0], ["M9", 306.08, 14.0], ["M9", 306.08, 20.0], ["M9", 306.08, 57.0], ["M9", 306.08, 63.0], ["M9", 306.08, 69.0], ["M9", 306.08, 125.0], ["M9", 306.08, 131.0], ["M9", 306.08, 137.0], ["M9", 306.08, 181.0], ["M9", 306.08, 187.0], ["M9", 306.08, 193.0], ["M9", 316.08, 8.0], ["M9", 316.08, 14.0], ["M9", 316.08, 20.0], ["M9", 316.08, 57.0], ["M9", 316.08, 63.0], ["M9", 316.08, 69.0], ["M9", 316.08, 125.0], ["M9", 316.08, 131.0], ["M9", 316.08, 137.0], ["M9", 316.08, 181.0], ["M9", 316.08, 187.0], ["M9", 316.08, 193.0], ["M9", 346.08, 8.0], ["M9", 346.08, 14.0], ["M9", 346.08, 20.0], ["M9", 346.08, 57.0], ["M9", 346.08, 63.0], ["M9", 346.08, 69.0], ["M9", 346.08, 125.0], ["M9", 346.08, 131.0], ["M9", 346.08, 137.0], ["M9", 346.08, 181.0], ["M9", 346.08, 187.0], ["M9", 346.08, 193.0], ["M9", 356.08, 8.0], ["M9", 356.08, 14.0], ["M9", 356.08, 20.0], ["M9", 356.08, 57.0], ["M9", 356.08, 63.0], ["M9", 356.08, 69.0], ["M9", 356.08, 125.0], ["M9", 356.08, 131.0], ["M9", 356.08, 137.0], ["M9", 356.08, 181.0], ["M9", 356.08, 187.0], ["M9", 356.08, 193.0], ["M9", 386.08, 8.0], ["M9", 386.08, 14.0], ["M9", 386.08, 20.0], ["M9", 386.08, 57.0], ["M9", 386.08, 63.0], ["M9", 386.08, 69.0], ["M9", 386.08, 125.0], ["M9", 386.08, 131.0], ["M9", 386.08, 137.0], ["M9", 386.08, 181.0], ["M9", 386.08, 187.0], ["M9", 386.08, 193.0], ["M9", 396.08, 8.0], ["M9", 396.08, 14.0], ["M9", 396.08, 20.0], ["M9", 396.08, 57.0], ["M9", 396.08, 63.0], ["M9", 396.08, 69.0], ["M9", 396.08, 125.0], ["M9", 396.08, 131.0], ["M9", 396.08, 137.0], ["M9", 396.08, 181.0], ["M9", 396.08, 187.0], ["M9", 396.08, 193.0], ["M9", 426.08, 8.0], ["M9", 426.08, 14.0], ["M9", 426.08, 20.0], ["M9", 426.08, 57.0], ["M9", 426.08, 63.0], ["M9", 426.08, 69.0], ["M9", 426.08, 125.0], ["M9", 426.08, 131.0], ["M9", 426.08, 137.0], ["M9", 426.08, 181.0], ["M9", 426.08, 187.0], ["M9", 426.08, 193.0], ["M9", 436.08, 8.0], ["M9", 436.08, 14.0], ["M9", 436.08, 20.0], ["M9", 436.08, 57.0], ["M9", 436.08, 63.0], ["M9", 436.08, 69.0], ["M9", 436.08, 125.0], ["M9", 436.08, 131.0], ["M9", 436.08, 137.0], ["M9", 436.08, 181.0], ["M9", 436.08, 187.0], ["M9", 436.08, 193.0], ["M9", 466.08, 8.0], ["M9", 466.08, 14.0], ["M9", 466.08, 20.0], ["M9", 466.08, 57.0], ["M9", 466.08, 63.0], ["M9", 466.08, 69.0], ["M9", 466.08, 125.0], ["M9", 466.08, 131.0], ["M9", 466.08, 137.0], ["M9", 466.08, 181.0], ["M9", 466.08, 187.0], ["M9", 466.08, 193.0], ["M9", 476.08, 8.0], ["M9", 476.08, 14.0], ["M9", 476.08, 20.0], ["M9", 476.08, 57.0], ["M9", 476.08, 63.0], ["M9", 476.08, 69.0], ["M9", 476.08, 125.0], ["M9", 476.08, 131.0], ["M9", 476.08, 137.0], ["M9", 476.08, 181.0], ["M9", 476.08, 187.0], ["M9", 476.08, 193.0], ["M9", 496.08, 8.0], ["M9", 496.08, 14.0], ["M9", 496.08, 20.0], ["M9", 496.08, 57.0], ["M9", 496.08, 63.0], ["M9", 496.08, 69.0], ["M9", 496.08, 125.0], ["M9", 496.08, 131.0], ["M9", 496.08, 137.0], ["M9", 496.08, 181.0], ["M9", 496.08, 187.0], ["M9", 496.08, 193.0], ["M9", 506.08, 8.0], ["M9", 506.08, 14.0], ["M9", 506.08, 20.0], ["M9", 506.08, 57.0], ["M9", 506.08, 63.0], ["M9", 506.08, 69.0], ["M9", 506.08, 125.0], ["M9", 506.08, 131.0], ["M9", 506.08, 137.0], ["M9", 506.08, 181.0], ["M9", 506.08, 187.0], ["M9", 506.08, 193.0]]
