include = "signoff/lane_partition_1200.limits.toml"
design = "designs/lane_partition_1200.json"

[files]
synth = "build/lane_partition_1200/1_synth.v"
def = "build/lane_partition_1200/6_final.def"
gds = "build/lane_partition_1200/6_final.gds"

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
# The top's side of a spine path does not shrink with the period, so each port keeps 450 ps of the cycle
# outside the partition. Shift takes the top's 4 ns.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Scan outputs run on to the top's north edge, past the spine.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.520]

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
vars = { CLK_PERIOD_PS = "833", SCAN_OUT_BUDGET_PS = "520" }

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
committed = "views/lane_partition_1200/lane_partition_routed*"
built = "build/handoff/lane_partition_1200/final/lane_partition_routed*"
