# CONTINUOUS INTEGRATION
# Function on both levels, the partition's flow through placement with its checks and its proof against
# the RTL, and the constraints of every level. Each step stops the run on its first failure.
CI_OUT = build/ci

.PHONY: ci ci_function ci_partition ci_top

ci: ci_function xprop ci_partition ci_top

ci_function:
	python3 model/gen_cases.py --check
	signoff run signoff/lane_partition.toml --only lock,design,bench -j $(NUM_THREADS) --out $(CI_OUT)/lane_partition_function
	signoff run signoff/mac_array.toml --only lock,design,bench,mutants -j $(NUM_THREADS) --out $(CI_OUT)/mac_array_function

ci_partition:
	$(MAKE) LEVEL=lane_partition place check_floorplan equiv_rtl early

ci_top:
	$(MAKE) LEVEL=mac_array synth early

.PHONY: xprop
xprop:
	$(XPROP_CMD)
