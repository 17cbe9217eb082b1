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

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/mac_array/mac_array_routed*"
built = "build/handoff/mac_array/frozen/mac_array_routed*"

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
# Written by scripts/gen_bumps.py from the top's floorplan (make bumps). Bumps of 16 um stand on the
# M9 straps, each over two straps of its rail, which it feeds at three points 6 um apart. A rail's bumps
# are 40 um apart along a row, the rails staggered, and the rows alternate between the rails every
# 25.25 um of the die's height: VSS at 12.6, 63.1, 113.6, 164.1 um, VDD at 37.9, 88.4, 138.8, 189.3 um.
[power]
sources.VDD = [["M9", 10.08, 31.87], ["M9", 10.08, 37.87], ["M9", 10.08, 43.87], ["M9", 20.08, 31.87], ["M9", 20.08, 37.87], ["M9", 20.08, 43.87], ["M9", 50.08, 31.87], ["M9", 50.08, 37.87], ["M9", 50.08, 43.87], ["M9", 60.08, 31.87], ["M9", 60.08, 37.87], ["M9", 60.08, 43.87], ["M9", 90.08, 31.87], ["M9", 90.08, 37.87], ["M9", 90.08, 43.87], ["M9", 100.08, 31.87], ["M9", 100.08, 37.87], ["M9", 100.08, 43.87], ["M9", 130.08, 31.87], ["M9", 130.08, 37.87], ["M9", 130.08, 43.87], ["M9", 140.08, 31.87], ["M9", 140.08, 37.87], ["M9", 140.08, 43.87], ["M9", 170.08, 31.87], ["M9", 170.08, 37.87], ["M9", 170.08, 43.87], ["M9", 180.08, 31.87], ["M9", 180.08, 37.87], ["M9", 180.08, 43.87], ["M9", 210.08, 31.87], ["M9", 210.08, 37.87], ["M9", 210.08, 43.87], ["M9", 220.08, 31.87], ["M9", 220.08, 37.87], ["M9", 220.08, 43.87], ["M9", 250.08, 31.87], ["M9", 250.08, 37.87], ["M9", 250.08, 43.87], ["M9", 260.08, 31.87], ["M9", 260.08, 37.87], ["M9", 260.08, 43.87], ["M9", 290.08, 31.87], ["M9", 290.08, 37.87], ["M9", 290.08, 43.87], ["M9", 300.08, 31.87], ["M9", 300.08, 37.87], ["M9", 300.08, 43.87], ["M9", 330.08, 31.87], ["M9", 330.08, 37.87], ["M9", 330.08, 43.87], ["M9", 340.08, 31.87], ["M9", 340.08, 37.87], ["M9", 340.08, 43.87], ["M9", 370.08, 31.87], ["M9", 370.08, 37.87], ["M9", 370.08, 43.87], ["M9", 380.08, 31.87], ["M9", 380.08, 37.87], ["M9", 380.08, 43.87], ["M9", 410.08, 31.87], ["M9", 410.08, 37.87], ["M9", 410.08, 43.87], ["M9", 420.08, 31.87], ["M9", 420.08, 37.87], ["M9", 420.08, 43.87], ["M9", 10.08, 82.36], ["M9", 10.08, 88.36], ["M9", 10.08, 94.36], ["M9", 20.08, 82.36], ["M9", 20.08, 88.36], ["M9", 20.08, 94.36], ["M9", 50.08, 82.36], ["M9", 50.08, 88.36], ["M9", 50.08, 94.36], ["M9", 60.08, 82.36], ["M9", 60.08, 88.36], ["M9", 60.08, 94.36], ["M9", 90.08, 82.36], ["M9", 90.08, 88.36], ["M9", 90.08, 94.36], ["M9", 100.08, 82.36], ["M9", 100.08, 88.36], ["M9", 100.08, 94.36], ["M9", 130.08, 82.36], ["M9", 130.08, 88.36], ["M9", 130.08, 94.36], ["M9", 140.08, 82.36], ["M9", 140.08, 88.36], ["M9", 140.08, 94.36], ["M9", 170.08, 82.36], ["M9", 170.08, 88.36], ["M9", 170.08, 94.36], ["M9", 180.08, 82.36], ["M9", 180.08, 88.36], ["M9", 180.08, 94.36], ["M9", 210.08, 82.36], ["M9", 210.08, 88.36], ["M9", 210.08, 94.36], ["M9", 220.08, 82.36], ["M9", 220.08, 88.36], ["M9", 220.08, 94.36], ["M9", 250.08, 82.36], ["M9", 250.08, 88.36], ["M9", 250.08, 94.36], ["M9", 260.08, 82.36], ["M9", 260.08, 88.36], ["M9", 260.08, 94.36], ["M9", 290.08, 82.36], ["M9", 290.08, 88.36], ["M9", 290.08, 94.36], ["M9", 300.08, 82.36], ["M9", 300.08, 88.36], ["M9", 300.08, 94.36], ["M9", 330.08, 82.36], ["M9", 330.08, 88.36], ["M9", 330.08, 94.36], ["M9", 340.08, 82.36], ["M9", 340.08, 88.36], ["M9", 340.08, 94.36], ["M9", 370.08, 82.36], ["M9", 370.08, 88.36], ["M9", 370.08, 94.36], ["M9", 380.08, 82.36], ["M9", 380.08, 88.36], ["M9", 380.08, 94.36], ["M9", 410.08, 82.36], ["M9", 410.08, 88.36], ["M9", 410.08, 94.36], ["M9", 420.08, 82.36], ["M9", 420.08, 88.36], ["M9", 420.08, 94.36], ["M9", 10.08, 132.85], ["M9", 10.08, 138.85], ["M9", 10.08, 144.85], ["M9", 20.08, 132.85], ["M9", 20.08, 138.85], ["M9", 20.08, 144.85], ["M9", 50.08, 132.85], ["M9", 50.08, 138.85], ["M9", 50.08, 144.85], ["M9", 60.08, 132.85], ["M9", 60.08, 138.85], ["M9", 60.08, 144.85], ["M9", 90.08, 132.85], ["M9", 90.08, 138.85], ["M9", 90.08, 144.85], ["M9", 100.08, 132.85], ["M9", 100.08, 138.85], ["M9", 100.08, 144.85], ["M9", 130.08, 132.85], ["M9", 130.08, 138.85], ["M9", 130.08, 144.85], ["M9", 140.08, 132.85], ["M9", 140.08, 138.85], ["M9", 140.08, 144.85], ["M9", 170.08, 132.85], ["M9", 170.08, 138.85], ["M9", 170.08, 144.85], ["M9", 180.08, 132.85], ["M9", 180.08, 138.85], ["M9", 180.08, 144.85], ["M9", 210.08, 132.85], ["M9", 210.08, 138.85], ["M9", 210.08, 144.85], ["M9", 220.08, 132.85], ["M9", 220.08, 138.85], ["M9", 220.08, 144.85], ["M9", 250.08, 132.85], ["M9", 250.08, 138.85], ["M9", 250.08, 144.85], ["M9", 260.08, 132.85], ["M9", 260.08, 138.85], ["M9", 260.08, 144.85], ["M9", 290.08, 132.85], ["M9", 290.08, 138.85], ["M9", 290.08, 144.85], ["M9", 300.08, 132.85], ["M9", 300.08, 138.85], ["M9", 300.08, 144.85], ["M9", 330.08, 132.85], ["M9", 330.08, 138.85], ["M9", 330.08, 144.85], ["M9", 340.08, 132.85], ["M9", 340.08, 138.85], ["M9", 340.08, 144.85], ["M9", 370.08, 132.85], ["M9", 370.08, 138.85], ["M9", 370.08, 144.85], ["M9", 380.08, 132.85], ["M9", 380.08, 138.85], ["M9", 380.08, 144.85], ["M9", 410.08, 132.85], ["M9", 410.08, 138.85], ["M9", 410.08, 144.85], ["M9", 420.08, 132.85], ["M9", 420.08, 138.85], ["M9", 420.08, 144.85], ["M9", 10.08, 183.34], ["M9", 10.08, 189.34], ["M9", 10.08, 195.34], ["M9", 20.08, 183.34], ["M9", 20.08, 189.34], ["M9", 20.08, 195.34], ["M9", 50.08, 183.34], ["M9", 50.08, 189.34], ["M9", 50.08, 195.34], ["M9", 60.08, 183.34], ["M9", 60.08, 189.34], ["M9", 60.08, 195.34], ["M9", 90.08, 183.34], ["M9", 90.08, 189.34], ["M9", 90.08, 195.34], ["M9", 100.08, 183.34], ["M9", 100.08, 189.34], ["M9", 100.08, 195.34], ["M9", 130.08, 183.34], ["M9", 130.08, 189.34], ["M9", 130.08, 195.34], ["M9", 140.08, 183.34], ["M9", 140.08, 189.34], ["M9", 140.08, 195.34], ["M9", 170.08, 183.34], ["M9", 170.08, 189.34], ["M9", 170.08, 195.34], ["M9", 180.08, 183.34], ["M9", 180.08, 189.34], ["M9", 180.08, 195.34], ["M9", 210.08, 183.34], ["M9", 210.08, 189.34], ["M9", 210.08, 195.34], ["M9", 220.08, 183.34], ["M9", 220.08, 189.34], ["M9", 220.08, 195.34], ["M9", 250.08, 183.34], ["M9", 250.08, 189.34], ["M9", 250.08, 195.34], ["M9", 260.08, 183.34], ["M9", 260.08, 189.34], ["M9", 260.08, 195.34], ["M9", 290.08, 183.34], ["M9", 290.08, 189.34], ["M9", 290.08, 195.34], ["M9", 300.08, 183.34], ["M9", 300.08, 189.34], ["M9", 300.08, 195.34], ["M9", 330.08, 183.34], ["M9", 330.08, 189.34], ["M9", 330.08, 195.34], ["M9", 340.08, 183.34], ["M9", 340.08, 189.34], ["M9", 340.08, 195.34], ["M9", 370.08, 183.34], ["M9", 370.08, 189.34], ["M9", 370.08, 195.34], ["M9", 380.08, 183.34], ["M9", 380.08, 189.34], ["M9", 380.08, 195.34], ["M9", 410.08, 183.34], ["M9", 410.08, 189.34], ["M9", 410.08, 195.34], ["M9", 420.08, 183.34], ["M9", 420.08, 189.34], ["M9", 420.08, 195.34]]
sources.VSS = [["M9", 26.08, 6.62], ["M9", 26.08, 12.62], ["M9", 26.08, 18.62], ["M9", 36.08, 6.62], ["M9", 36.08, 12.62], ["M9", 36.08, 18.62], ["M9", 66.08, 6.62], ["M9", 66.08, 12.62], ["M9", 66.08, 18.62], ["M9", 76.08, 6.62], ["M9", 76.08, 12.62], ["M9", 76.08, 18.62], ["M9", 106.08, 6.62], ["M9", 106.08, 12.62], ["M9", 106.08, 18.62], ["M9", 116.08, 6.62], ["M9", 116.08, 12.62], ["M9", 116.08, 18.62], ["M9", 146.08, 6.62], ["M9", 146.08, 12.62], ["M9", 146.08, 18.62], ["M9", 156.08, 6.62], ["M9", 156.08, 12.62], ["M9", 156.08, 18.62], ["M9", 186.08, 6.62], ["M9", 186.08, 12.62], ["M9", 186.08, 18.62], ["M9", 196.08, 6.62], ["M9", 196.08, 12.62], ["M9", 196.08, 18.62], ["M9", 226.08, 6.62], ["M9", 226.08, 12.62], ["M9", 226.08, 18.62], ["M9", 236.08, 6.62], ["M9", 236.08, 12.62], ["M9", 236.08, 18.62], ["M9", 266.08, 6.62], ["M9", 266.08, 12.62], ["M9", 266.08, 18.62], ["M9", 276.08, 6.62], ["M9", 276.08, 12.62], ["M9", 276.08, 18.62], ["M9", 306.08, 6.62], ["M9", 306.08, 12.62], ["M9", 306.08, 18.62], ["M9", 316.08, 6.62], ["M9", 316.08, 12.62], ["M9", 316.08, 18.62], ["M9", 346.08, 6.62], ["M9", 346.08, 12.62], ["M9", 346.08, 18.62], ["M9", 356.08, 6.62], ["M9", 356.08, 12.62], ["M9", 356.08, 18.62], ["M9", 386.08, 6.62], ["M9", 386.08, 12.62], ["M9", 386.08, 18.62], ["M9", 396.08, 6.62], ["M9", 396.08, 12.62], ["M9", 396.08, 18.62], ["M9", 26.08, 57.11], ["M9", 26.08, 63.11], ["M9", 26.08, 69.11], ["M9", 36.08, 57.11], ["M9", 36.08, 63.11], ["M9", 36.08, 69.11], ["M9", 66.08, 57.11], ["M9", 66.08, 63.11], ["M9", 66.08, 69.11], ["M9", 76.08, 57.11], ["M9", 76.08, 63.11], ["M9", 76.08, 69.11], ["M9", 106.08, 57.11], ["M9", 106.08, 63.11], ["M9", 106.08, 69.11], ["M9", 116.08, 57.11], ["M9", 116.08, 63.11], ["M9", 116.08, 69.11], ["M9", 146.08, 57.11], ["M9", 146.08, 63.11], ["M9", 146.08, 69.11], ["M9", 156.08, 57.11], ["M9", 156.08, 63.11], ["M9", 156.08, 69.11], ["M9", 186.08, 57.11], ["M9", 186.08, 63.11], ["M9", 186.08, 69.11], ["M9", 196.08, 57.11], ["M9", 196.08, 63.11], ["M9", 196.08, 69.11], ["M9", 226.08, 57.11], ["M9", 226.08, 63.11], ["M9", 226.08, 69.11], ["M9", 236.08, 57.11], ["M9", 236.08, 63.11], ["M9", 236.08, 69.11], ["M9", 266.08, 57.11], ["M9", 266.08, 63.11], ["M9", 266.08, 69.11], ["M9", 276.08, 57.11], ["M9", 276.08, 63.11], ["M9", 276.08, 69.11], ["M9", 306.08, 57.11], ["M9", 306.08, 63.11], ["M9", 306.08, 69.11], ["M9", 316.08, 57.11], ["M9", 316.08, 63.11], ["M9", 316.08, 69.11], ["M9", 346.08, 57.11], ["M9", 346.08, 63.11], ["M9", 346.08, 69.11], ["M9", 356.08, 57.11], ["M9", 356.08, 63.11], ["M9", 356.08, 69.11], ["M9", 386.08, 57.11], ["M9", 386.08, 63.11], ["M9", 386.08, 69.11], ["M9", 396.08, 57.11], ["M9", 396.08, 63.11], ["M9", 396.08, 69.11], ["M9", 26.08, 107.60], ["M9", 26.08, 113.60], ["M9", 26.08, 119.60], ["M9", 36.08, 107.60], ["M9", 36.08, 113.60], ["M9", 36.08, 119.60], ["M9", 66.08, 107.60], ["M9", 66.08, 113.60], ["M9", 66.08, 119.60], ["M9", 76.08, 107.60], ["M9", 76.08, 113.60], ["M9", 76.08, 119.60], ["M9", 106.08, 107.60], ["M9", 106.08, 113.60], ["M9", 106.08, 119.60], ["M9", 116.08, 107.60], ["M9", 116.08, 113.60], ["M9", 116.08, 119.60], ["M9", 146.08, 107.60], ["M9", 146.08, 113.60], ["M9", 146.08, 119.60], ["M9", 156.08, 107.60], ["M9", 156.08, 113.60], ["M9", 156.08, 119.60], ["M9", 186.08, 107.60], ["M9", 186.08, 113.60], ["M9", 186.08, 119.60], ["M9", 196.08, 107.60], ["M9", 196.08, 113.60], ["M9", 196.08, 119.60], ["M9", 226.08, 107.60], ["M9", 226.08, 113.60], ["M9", 226.08, 119.60], ["M9", 236.08, 107.60], ["M9", 236.08, 113.60], ["M9", 236.08, 119.60], ["M9", 266.08, 107.60], ["M9", 266.08, 113.60], ["M9", 266.08, 119.60], ["M9", 276.08, 107.60], ["M9", 276.08, 113.60], ["M9", 276.08, 119.60], ["M9", 306.08, 107.60], ["M9", 306.08, 113.60], ["M9", 306.08, 119.60], ["M9", 316.08, 107.60], ["M9", 316.08, 113.60], ["M9", 316.08, 119.60], ["M9", 346.08, 107.60], ["M9", 346.08, 113.60], ["M9", 346.08, 119.60], ["M9", 356.08, 107.60], ["M9", 356.08, 113.60], ["M9", 356.08, 119.60], ["M9", 386.08, 107.60], ["M9", 386.08, 113.60], ["M9", 386.08, 119.60], ["M9", 396.08, 107.60], ["M9", 396.08, 113.60], ["M9", 396.08, 119.60], ["M9", 26.08, 158.09], ["M9", 26.08, 164.09], ["M9", 26.08, 170.09], ["M9", 36.08, 158.09], ["M9", 36.08, 164.09], ["M9", 36.08, 170.09], ["M9", 66.08, 158.09], ["M9", 66.08, 164.09], ["M9", 66.08, 170.09], ["M9", 76.08, 158.09], ["M9", 76.08, 164.09], ["M9", 76.08, 170.09], ["M9", 106.08, 158.09], ["M9", 106.08, 164.09], ["M9", 106.08, 170.09], ["M9", 116.08, 158.09], ["M9", 116.08, 164.09], ["M9", 116.08, 170.09], ["M9", 146.08, 158.09], ["M9", 146.08, 164.09], ["M9", 146.08, 170.09], ["M9", 156.08, 158.09], ["M9", 156.08, 164.09], ["M9", 156.08, 170.09], ["M9", 186.08, 158.09], ["M9", 186.08, 164.09], ["M9", 186.08, 170.09], ["M9", 196.08, 158.09], ["M9", 196.08, 164.09], ["M9", 196.08, 170.09], ["M9", 226.08, 158.09], ["M9", 226.08, 164.09], ["M9", 226.08, 170.09], ["M9", 236.08, 158.09], ["M9", 236.08, 164.09], ["M9", 236.08, 170.09], ["M9", 266.08, 158.09], ["M9", 266.08, 164.09], ["M9", 266.08, 170.09], ["M9", 276.08, 158.09], ["M9", 276.08, 164.09], ["M9", 276.08, 170.09], ["M9", 306.08, 158.09], ["M9", 306.08, 164.09], ["M9", 306.08, 170.09], ["M9", 316.08, 158.09], ["M9", 316.08, 164.09], ["M9", 316.08, 170.09], ["M9", 346.08, 158.09], ["M9", 346.08, 164.09], ["M9", 346.08, 170.09], ["M9", 356.08, 158.09], ["M9", 356.08, 164.09], ["M9", 356.08, 170.09], ["M9", 386.08, 158.09], ["M9", 386.08, 164.09], ["M9", 386.08, 170.09], ["M9", 396.08, 158.09], ["M9", 396.08, 164.09], ["M9", 396.08, 170.09]]
