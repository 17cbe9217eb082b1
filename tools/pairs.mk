# BENCH AT OTHER SIZES
# The top's bench in Verilator, the simulator that sign-off's bench check uses, with sign-off's options:
# timing, a unique random start of every register and memory, warnings shown but not stopping the build.
# $(1) is a folder laid out as the repository (rtl/, tb/, sim/, tests/cases), $(2) the run's plusargs.
# The build runs in the folder, from the files of designs/mac_array.json and its bench, with the
# memories' and clock gate's models of sim/, and the run passes when its last BENCH line is BENCH PASS.
PAIRS_THREADS ?= 4
PAIRS_VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
  -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1'
PAIRS_BENCH_FILES = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' designs/mac_array.json
PAIRS_PERIOD = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' designs/mac_array.json
define PAIRS_BENCH_CMD
	cd $(1) && verilator $(PAIRS_VERILATOR_FLAGS) -j $(PAIRS_THREADS) --Mdir obj --top-module mac_array_tb -o bench -Itb -Irtl \
	  sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v $$($(PAIRS_BENCH_FILES)) \
	  > build.log 2>&1 || { tail -20 build.log; exit 1; }
	cd $(1) && obj/bench +verilator+seed+1 $(2) +period_ns=$$($(PAIRS_PERIOD)) > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep -E '^BENCH (PASS|FAIL)' $(1)/run.log | tail -1 | grep -q '^BENCH PASS$$' || { tail -20 $(1)/run.log; exit 1; }
	@echo "$(1): $(2) $$(grep -c . $(1)/run.log) lines, BENCH PASS"
endef
