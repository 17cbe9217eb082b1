include = "signoff/lane_partition.limits.toml"
design = "designs/lane_partition.json"

[files]
synth = "build/lane_partition/1_synth.v"
def = "build/lane_partition/6_final.def"
gds = "build/lane_partition/6_final.gds"

# MEMORIES
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The kit's model of the register file has the single-port pins, so the generated one stands in.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/views/fakeregfile_128x64_tt.lib" }
model = ["sim/fakeregfile_128x64.v"]

# PORT BUDGETS
# Spine registers of the top drive and load every pin, so each port gets 450 ps of the cycle outside the
# partition. Shift takes the top's 4 ns.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lane_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_partition_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and chained by location after the first global placement"

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/lane_partition/lane_partition_routed*"
built = "build/handoff/lane_partition/frozen/lane_partition_routed*"
