# OWN CHECKS
# Flat timing, clock insertion, Vt mix, IR drop over both levels, scan shift, reset reach, the four-state
# check and the floorplan checks. Each runs on the latest stage of each level that has a netlist, unless
# PART_STAGE or TOP_STAGE names one (3_place, 4_cts, 6_final).
include tools/own_checks.mk

# LEVELS
# A level is a build folder and a design is a module. They share their names in release 1.0, and a speed
# grade's levels hold release 1.0's designs.
CHECKS = build/checks
PART_LEVEL = lane_partition
TOP_LEVEL = mac_array
PART_DESIGN = lane_partition
TOP_DESIGN = mac_array

.PHONY: own_checks flat_timing clock_insertion vt_mix ir_sum scan_shift floorplans

own_checks: flat_timing clock_insertion vt_mix ir_sum scan_shift scan_shift_top reset_reach xprop floorplans

# The floorplan and scan targets of both levels.
floorplans:
	$(MAKE) check_floorplan LEVEL=$(PART_LEVEL)
	$(MAKE) check_floorplan LEVEL=$(TOP_LEVEL)

# Prints the check's failure and stops when a named file is missing.
define need_files
	@for file in $(2); do [ -s "$$file" ] || { echo "$(1) FAIL: no file $$file"; exit 1; }; done
endef

# STAGES
latest_stage = $(lastword $(foreach stage,3_place 4_cts 6_final,$(if $(wildcard build/$(1)/$(stage).v),$(stage))))
PART_STAGE ?= $(call latest_stage,$(PART_LEVEL))
TOP_STAGE ?= $(call latest_stage,$(TOP_LEVEL))
PART_SIGNOFF ?= build/$(PART_LEVEL)/signoff
TOP_SIGNOFF ?= build/$(TOP_LEVEL)/signoff
has_tree = $(if $(filter 4_cts 6_final,$(1)),1,0)
PART_TREE ?= $(call has_tree,$(PART_STAGE))
TOP_TREE ?= $(call has_tree,$(TOP_STAGE))

# Prints the check's failure and stops when a level has no placed netlist yet.
define need_stages
	$(if $(PART_STAGE),,@echo "$(1) FAIL: no placed netlist in build/$(PART_LEVEL)"; exit 1)
	$(if $(TOP_STAGE),,@echo "$(1) FAIL: no placed netlist in build/$(TOP_LEVEL)"; exit 1)
endef

# PARASITICS
# A final stage is timed with sign-off's extraction and its netlist when that run exists, else with the
# flow's own extraction. Earlier stages get wire estimates from placement.
parasitics_of = $(if $(1),$(if $(filter 6_final,$(1)),$(if $(wildcard $(2)/parasitics/SS.spef),signoff,flow),estimate),none)
PART_PARASITICS ?= $(call parasitics_of,$(PART_STAGE),$(PART_SIGNOFF))
TOP_PARASITICS ?= $(call parasitics_of,$(TOP_STAGE),$(TOP_SIGNOFF))

# source, level, stage, sign-off folder
netlist_of = $(if $(filter signoff,$(1)),$(4)/layout/final.v,$(if $(3),build/$(2)/$(3).v))
# source, level, stage, sign-off folder, corner
spef_of = $(if $(filter signoff,$(1)),$(4)/parasitics/$(5).spef,$(if $(filter flow,$(1)),build/$(2)/6_final.spef,$(if $(3),$(CHECKS)/parasitics/$(2)_$(3).spef)))

PART_NETLIST = $(call netlist_of,$(PART_PARASITICS),$(PART_LEVEL),$(PART_STAGE),$(PART_SIGNOFF))
TOP_NETLIST = $(call netlist_of,$(TOP_PARASITICS),$(TOP_LEVEL),$(TOP_STAGE),$(TOP_SIGNOFF))
PARASITICS_NOTE = $(PART_LEVEL) $(PART_STAGE) $(PART_PARASITICS), $(TOP_LEVEL) $(TOP_STAGE) $(TOP_PARASITICS)

MEMORY_LIBS = $(KIT_LIB)/fakeram_256x64.lib $(VIEWS)/fakeregfile_128x64_tt.lib
PART_ABSTRACT_LIB = build/$(PART_LEVEL)/abstract/$(PART_DESIGN)_ss.lib

$(CHECKS)/parasitics/$(PART_LEVEL)_%.spef: FORCE
	$(call need_files,FLAT TIMING,build/$(PART_LEVEL)/$*.odb)
	@mkdir -p $(@D)
	CHECK_DB=build/$(PART_LEVEL)/$*.odb CHECK_SPEF=$@ CHECK_LIBS="$(SLOW_LIB_FILES) $(MEMORY_LIBS)" \
	  $(CHECK_PNR_CMD) -log $(@:.spef=.log) scripts/level_parasitics.tcl > /dev/null || { tail -20 $(@:.spef=.log); exit 1; }

$(CHECKS)/parasitics/$(TOP_LEVEL)_%.spef: FORCE
	$(call need_files,FLAT TIMING,build/$(TOP_LEVEL)/$*.odb)
	@mkdir -p $(@D)
	CHECK_DB=build/$(TOP_LEVEL)/$*.odb CHECK_SPEF=$@ CHECK_LIBS="$(SLOW_LIB_FILES) $(PART_ABSTRACT_LIB)" \
	  $(CHECK_PNR_CMD) -log $(@:.spef=.log) scripts/level_parasitics.tcl > /dev/null || { tail -20 $(@:.spef=.log); exit 1; }

# FLAT TIMING
# One session for each mode and corner, with both netlists linked and each copy of the partition given
# its parasitics. SS is judged for setup and FF for hold. The session at func and SS also measures the tree.
# The constraints take a speed grade's period from CLK_PERIOD_PS, which the grade's settings export, and
# the results are held to it.
FLAT_RUNS = func_SS func_FF shift_SS shift_FF
FLAT_RESULTS = $(foreach run,$(FLAT_RUNS),$(CHECKS)/flat/$(run)/result.txt)
flat_sdc = constraints/$(TOP_DESIGN)$(if $(filter shift,$(1)),_shift).sdc
estimated_spefs = $(filter $(CHECKS)/%,$(call spef_of,$(PART_PARASITICS),$(PART_LEVEL),$(PART_STAGE),$(PART_SIGNOFF),SS) \
	$(call spef_of,$(TOP_PARASITICS),$(TOP_LEVEL),$(TOP_STAGE),$(TOP_SIGNOFF),SS))

$(FLAT_RESULTS): $(CHECKS)/flat/%/result.txt: $(estimated_spefs) scripts/flat_timing.tcl FORCE
	$(call need_stages,FLAT TIMING)
	$(eval run_mode := $(word 1,$(subst _, ,$*)))
	$(eval run_corner := $(word 2,$(subst _, ,$*)))
	$(eval run_part_spef := $(call spef_of,$(PART_PARASITICS),$(PART_LEVEL),$(PART_STAGE),$(PART_SIGNOFF),$(run_corner)))
	$(eval run_top_spef := $(call spef_of,$(TOP_PARASITICS),$(TOP_LEVEL),$(TOP_STAGE),$(TOP_SIGNOFF),$(run_corner)))
	$(call need_files,FLAT TIMING,$(PART_NETLIST) $(TOP_NETLIST) $(run_part_spef) $(run_top_spef) $(call flat_sdc,$(run_mode)))
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "flat timing $*: $(PARASITICS_NOTE)"
	@CHECK_MODE=$(run_mode) CHECK_CORNER=$(run_corner) CHECK_OUT=$(@D) CHECK_SDC=$(call flat_sdc,$(run_mode)) \
	  CHECK_CLOCKS=$(if $(filter func_SS,$*),1,0) CLOCK_TREE=$(if $(filter 11,$(PART_TREE)$(TOP_TREE)),1,0) \
	  CHECK_LIBS="$(call kit_libs,$(run_corner)) $(MEMORY_LIBS)" PARASITICS_NOTE="$(PARASITICS_NOTE)" \
	  PART_DESIGN=$(PART_DESIGN) TOP_DESIGN=$(TOP_DESIGN) PART_NETLIST=$(PART_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
	  PART_SPEF=$(run_part_spef) TOP_SPEF=$(run_top_spef) \
	  $(CHECK_PNR_CMD) -log $(@D)/session.log scripts/flat_timing.tcl > /dev/null \
	  || { tail -20 $(@D)/session.log; echo "FLAT TIMING FAIL: the session $* ended with an error"; rm -f $@; exit 1; }

flat_timing: $(FLAT_RESULTS)
	python3 scripts/flat_results.py timing$(if $(CLK_PERIOD_PS), --period $(CLK_PERIOD_PS)) $^

# CLOCK INSERTION
# Clocks are propagated only where both levels have a tree. Without one the check fails.
clock_insertion: $(CHECKS)/flat/func_SS/result.txt
	python3 scripts/flat_results.py clocks $<

# VT MIX
vt_mix:
	$(call need_stages,VT MIX)
	$(call need_files,VT MIX,$(PART_NETLIST) $(TOP_NETLIST))
	python3 scripts/vt_mix.py --max-pct $(SLVT_MAX_PCT) --partition $(PART_DESIGN)=$(PART_NETLIST) --top $(TOP_DESIGN)=$(TOP_NETLIST)

# IR DROP
# The levels' own limits stand in their limits files, and their sum is held to the 3% of the rail.
IR_TOTAL_PCT = 3
ir_sum:
	python3 scripts/ir_sum.py --total-pct $(IR_TOTAL_PCT) \
	  --level $(PART_LEVEL)=$(PART_SIGNOFF)/report.json=signoff/$(PART_LEVEL).limits.toml \
	  --level $(TOP_LEVEL)=$(TOP_SIGNOFF)/report.json=signoff/$(TOP_LEVEL).limits.toml

# SCAN SHIFT
# SCAN_LEVEL picks the partition's design (default) or the top's, whose netlist is linked with the partition's.
SCAN_LEVEL ?= $(PART_DESIGN)
SCAN_DIR = $(CHECKS)/scan_$(SCAN_LEVEL)
SCAN_NETLISTS = $(if $(filter $(TOP_DESIGN),$(SCAN_LEVEL)),$(TOP_NETLIST) $(PART_NETLIST),$(PART_NETLIST))
SCAN_MODELS = sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v

scan_shift:
	$(call need_stages,SCAN SHIFT)
	$(call need_files,SCAN SHIFT,$(SCAN_NETLISTS) $(SCAN_MODELS))
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py --top $(SCAN_LEVEL) $(foreach netlist,$(SCAN_NETLISTS),--netlist $(netlist)) \
	  --kit-models $(PLATFORM_DIR)/verilog/stdcell $(foreach model,$(SCAN_MODELS),--model $(model)) \
	  --testbench tb/scan_shift_tb.sv --out $(SCAN_DIR)
	$(CHECK_SIM_CMD) -f $(SCAN_DIR)/files.f --top scan_shift_tb > $(SCAN_DIR)/run.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/run.log; echo "SCAN SHIFT FAIL: the simulation of $(SCAN_LEVEL) ended with an error"; exit 1; }
	@grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/run.log || { tail -20 $(SCAN_DIR)/run.log; echo "SCAN SHIFT FAIL: no verdict in $(SCAN_DIR)/run.log"; exit 1; }
	@grep '^SCAN SHIFT' $(SCAN_DIR)/run.log

# The top's chains, through its own registers and every partition's.
.PHONY: scan_shift_top
scan_shift_top:
	$(MAKE) scan_shift SCAN_LEVEL=$(TOP_DESIGN)

# RESET REACH
# On the top's synthesized netlist, whose partitions are linked by their views. The router's timer has no
# fanout search, so OpenSTA runs this one.
.PHONY: reset_reach
RESET_REACH_NETLIST ?= build/$(TOP_LEVEL)/1_synth.v
reset_reach:
	$(MAKE) LEVEL=$(PART_LEVEL) abstract
	$(call need_files,RESET REACH,$(RESET_REACH_NETLIST) $(PART_ABSTRACT_LIB))
	@mkdir -p $(CHECKS)
	@CHECK_NETLIST=$(RESET_REACH_NETLIST) CHECK_DESIGN=$(TOP_DESIGN) CHECK_RESET_PINS="rst_n ring_rst_n" CHECK_CLOCKS="clk ring_clk" \
	  CHECK_ALLOWED='u_reset_*' CHECK_LIBS="$(call kit_libs,SS) $(MEMORY_LIBS) $(PART_ABSTRACT_LIB)" \
	  timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -exit scripts/reset_reach.tcl > $(CHECKS)/reset_reach.log 2>&1 \
	  || { grep -h 'RESET REACH' $(CHECKS)/reset_reach.log || tail -20 $(CHECKS)/reset_reach.log; exit 1; }
	@grep -h 'RESET REACH' $(CHECKS)/reset_reach.log

# BANNED CELLS
# A level built on the late kit update must hold none of the kit's banned cells (BANNED_CELLS in its
# settings). Release 1.0's levels name no list, since their ECO is checked instead (make eco_banned).
.PHONY: banned_cells
banned_cells: $(BANNED_CELLS)
	$(if $(BANNED_CELLS),,@echo "BANNED CELLS FAIL: the settings of $(LEVEL) name no banned cells"; exit 1)
	@mkdir -p $(CHECKS)
	python3 eco/banned_check.py --banned $(BANNED_CELLS) --report $(CHECKS)/banned_$(PART_LEVEL).rpt build/$(PART_LEVEL)/6_final.def
	python3 eco/banned_check.py --banned $(BANNED_CELLS) --report $(CHECKS)/banned_$(TOP_LEVEL).rpt build/$(TOP_LEVEL)/6_final.def

# SPEED GRADE 1200
# The grade's levels, checked in the settings of its top, which give the sessions the grade's period and kit.
GRADE_1200_CHECKS = LEVEL=$(GRADE_TOP) PART_LEVEL=$(GRADE_PART) TOP_LEVEL=$(GRADE_TOP) CHECKS=build/checks_1200

.PHONY: own_checks_1200
own_checks_1200:
	$(MAKE) own_checks banned_cells $(GRADE_1200_CHECKS)
