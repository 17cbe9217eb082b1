include = "signoff/lane_partition.limits.toml"
design = "designs/lane_partition.json"

# The frozen partition's synthesis netlist, so that equiv proves the ECO netlist against the same
# reference as the frozen layout's own run.
[files]
synth = "build/eco/lane_partition/frozen/1_synth.v"
def = "build/eco/lane_partition/6_eco.def"
gds = "build/eco/lane_partition/6_eco.gds"

# FROZEN LAYOUT
[frozen]
start = "build/eco/lane_partition/frozen/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the late kit update is an ECO on the frozen partition: banned cells swapped to their LVT twins in place, timing repaired with sizes and hold buffers"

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
# The frozen partition's own, unchanged by the ECO.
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
