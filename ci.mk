# CONTINUOUS INTEGRATION
# Three independent chains run side by side: the function checks of the top (bench, coverage and mutants
# over the whole RTL), those of the partition with the four-state check, and the flow of both levels
# through placement with the floorplan checks, the partition's proof against the RTL and the early
# sign-off of each level. Each chain stops on its first failure, and so does the run.
CI_OUT = build/ci
CI_TOP_CORES = 8
CI_PART_CORES = 3

.PHONY: ci ci_top_function ci_part_function ci_flow xprop

ci:
	$(MAKE) -j 3 ci_top_function ci_part_function ci_flow

ci_top_function:
	python3 model/gen_cases.py --check
	signoff run signoff/mac_array.toml --only lock,design,bench,coverage,mutants -j $(CI_TOP_CORES) --out $(CI_OUT)/mac_array_function

ci_part_function: xprop
	signoff run signoff/lane_partition.toml --only lock,design,bench -j $(CI_PART_CORES) --out $(CI_OUT)/lane_partition_function

ci_flow:
	$(MAKE) LEVEL=lane_partition NUM_THREADS=4 place check_floorplan equiv_rtl early
	$(MAKE) LEVEL=mac_array NUM_THREADS=4 place check_floorplan check_bumps early

xprop:
	$(XPROP_CMD)

# A layout script of one's own in a level's settings, e.g. make script LEVEL=mac_array SCRIPT=FILE
.PHONY: script
script:
	$(PNR_CMD) $(SCRIPT)
