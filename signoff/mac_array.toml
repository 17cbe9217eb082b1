include = "signoff/mac_array.limits.toml"
design = "designs/mac_array.json"

[files]
synth = "build/mac_array/1_synth.v"
def = "build/mac_array/3_place.def"

# PARTITIONS
# Each copy is timed by the placed partition's own view of the corner.
[[macro]]
name = "lane_partition"
lef = "build/lane_partition/abstract/lane_partition.lef"
lib = { slow = "build/lane_partition/abstract/lane_partition_ss.lib", typical = "build/lane_partition/abstract/lane_partition_tt.lib", fast = "build/lane_partition/abstract/lane_partition_ff.lib" }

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and chained after placement"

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
reason = "pin resets, asserted at once and released through two stages in each clock that they reset"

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
