# CONTINUOUS INTEGRATION
# Six independent chains run side by side: the function checks of the top (bench, coverage and mutants
# over the whole RTL), a further mutant draw of the top, those of the partition with the four-state check,
# those of the degraded notice's patched top with its four-state check, and for release 1.0 and speed grade
# 1200 each the flow of both levels through placement with the floorplan checks, the partition's proof
# against the RTL and the early sign-off of each level. The grade has release 1.0's RTL, so its function is
# not checked again. The ECO's equivalence needs the grade's routed top, which CI does not build. Each chain
# stops on its first failure, and so does the run.
CI_OUT = build/ci
CI_TOP_CORES = 6
CI_PART_CORES = 1
CI_DEGRADED_CORES = 4
CI_FLOW_THREADS = 4
CI_SEED_CORES = 3
# Seed 1 missed both bars on the released bench of release 1.2.
CI_TOP_SEED = 1

.PHONY: ci ci_top_function ci_top_seed ci_part_function ci_degraded_function ci_flow ci_flow_1200 xprop

# pairs (about 75 s on 4 cores) runs first. The memory views and the updated kit follow, since several
# chains read them and two flows would write them.
ci: pairs
	$(MAKE) views
	$(MAKE) eco_kit
	$(MAKE) -j 6 ci_top_function ci_top_seed ci_part_function ci_degraded_function ci_flow ci_flow_1200

ci_top_function:
	python3 model/gen_cases.py --check
	signoff run signoff/mac_array.toml --only lock,design,bench,coverage,mutants -j $(CI_TOP_CORES) --out $(CI_OUT)/mac_array_function

ci_top_seed:
	signoff run signoff/mac_array.toml --only mutants --seed $(CI_TOP_SEED) -j $(CI_SEED_CORES) --out $(CI_OUT)/mac_array_seed

ci_part_function: xprop
	signoff run signoff/lane_partition.toml --only lock,design,bench -j $(CI_PART_CORES) --out $(CI_OUT)/lane_partition_function

ci_degraded_function: degraded
	$(MAKE) xprop CHECKS=$(CI_OUT)/degraded XPROP_DESIGN=designs/$(DEGRADED_LEVEL).json
	signoff run signoff/$(DEGRADED_LEVEL).toml --only lock,design,bench,coverage,mutants -j $(CI_DEGRADED_CORES) \
	  --out $(CI_OUT)/$(DEGRADED_LEVEL)_function

# Each top is placed on its partition's routed views, which its own chain builds. A chain's levels are
# release 1.0's unless the grade's are named.
CI_PART = lane_partition
CI_TOP = mac_array

ci_flow:
	$(MAKE) LEVEL=$(CI_PART) NUM_THREADS=$(CI_FLOW_THREADS) place check_floorplan equiv_rtl early
	$(MAKE) LEVEL=$(CI_TOP) NUM_THREADS=$(CI_FLOW_THREADS) place check_floorplan check_bumps early

ci_flow_1200:
	$(MAKE) ci_flow CI_PART=$(GRADE_PART) CI_TOP=$(GRADE_TOP)

xprop:
	$(XPROP_CMD)

# LANE PAIRS
# The requirements accept 1 to 3 lane pairs a partition; the design is built with 2. For 1 and 3, rtl/,
# model/, the bench (tb/, sim/ and designs/) are copied to build/pairs/N and LANE_PAIRS is set in the copy's
# package, so no committed file changes. The copy's generator, which reads its sizes from that package,
# writes the copy's cases, and Verilator elaborates and builds the top with its bench there and runs
# test=basic once (PAIRS_BENCH_CMD in tools/pairs.mk). The target fails if either size fails at any step.
PAIRS_SIZES = 1 3
PAIRS_RUN = +test=basic
PAIRS_OUT = build/pairs

.PHONY: pairs $(addprefix pairs_,$(PAIRS_SIZES))

pairs: $(addprefix pairs_,$(PAIRS_SIZES))

$(addprefix pairs_,$(PAIRS_SIZES)): pairs_%:
	rm -rf $(PAIRS_OUT)/$* && mkdir -p $(PAIRS_OUT)/$*
	cp -r rtl model tb sim designs $(PAIRS_OUT)/$*/
	sed -i -E 's/^( *localparam int LANE_PAIRS = )[0-9]+;/\1$*;/' $(PAIRS_OUT)/$*/rtl/mac_pkg.sv
	grep -Eq '^ *localparam int LANE_PAIRS = $*;' $(PAIRS_OUT)/$*/rtl/mac_pkg.sv
	python3 $(PAIRS_OUT)/$*/model/gen_cases.py > $(PAIRS_OUT)/$*/cases.log 2>&1 || { tail -20 $(PAIRS_OUT)/$*/cases.log; exit 1; }
	$(call PAIRS_BENCH_CMD,$(PAIRS_OUT)/$*,$(PAIRS_RUN))

# A layout script of one's own in a level's settings, e.g. make script LEVEL=mac_array SCRIPT=FILE
.PHONY: script
script:
	$(PNR_CMD) $(SCRIPT)
