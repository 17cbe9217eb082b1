# DEGRADED NOTICE
# Release 1.2 changes grade 1200's register file. rtl/, tb/, model/ and tests/cases stay as released:
# make copies them to build/degraded and applies the patches of eco/degraded there, and the copy's
# generator must give the copy's cases.
DEGRADED = build/degraded
DEGRADED_PATCHES = $(sort $(wildcard eco/degraded/*.patch))
DEGRADED_TREES = rtl tb model sim tests
DEGRADED_SOURCES = $(sort $(shell find $(DEGRADED_TREES) -type f -not -name '*.pyc'))

.PHONY: degraded

degraded: $(DEGRADED)/copied

$(DEGRADED)/sources.stamp: FORCE
	$(call stamp,$(DEGRADED_PATCHES) $(DEGRADED_SOURCES),$(DEGRADED_TREES))

$(DEGRADED)/copied: $(DEGRADED)/sources.stamp
	rm -rf $(addprefix $(DEGRADED)/,$(DEGRADED_TREES)) $@
	cp -r $(DEGRADED_TREES) $(DEGRADED)/
	for patch in $(DEGRADED_PATCHES); do \
	  patch -d $(DEGRADED) -p1 -s --no-backup-if-mismatch -r - < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	python3 $(DEGRADED)/model/gen_cases.py --check
	@touch $@

# REFERENCE NETLIST
# The patched RTL synthesized with the grade's settings, the reference that equivalence proves the ECO
# against.
DEGRADED_LEVEL = $(GRADE_TOP)_eco
DEGRADED_SYNTH = build/$(DEGRADED_LEVEL)/1_synth.v

.PHONY: degraded_synth degraded_eco degraded_layout degraded_gds degraded_banned

degraded_synth: $(DEGRADED)/copied
	$(MAKE) LEVEL=$(DEGRADED_LEVEL) synth

# ECO
# A scripted stage on a copy of grade 1200's final top, like the kit update's. make degraded_eco runs it
# from the grade's level, whose settings, partition views and kit it takes.
degraded_eco: degraded_synth
	$(MAKE) LEVEL=$(GRADE_TOP) degraded_layout degraded_gds degraded_banned

ifeq ($(LEVEL),$(GRADE_TOP))
DEGRADED_ECO = build/degraded_eco
DEGRADED_START = $(DEGRADED_ECO)/start
DEGRADED_START_NAMES = 1_synth.v 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds
DEGRADED_START_FILES = $(addprefix $(DEGRADED_START)/,$(DEGRADED_START_NAMES))
# The top's chains of the main clock, which the new registers join.
export DEGRADED_SCAN_CHAINS = 32 33 34 35 36 37 38
# Setup and hold margins of the ECO's repair, in ps.
export DEGRADED_SETUP_MARGIN = 0
export DEGRADED_HOLD_MARGIN = -1

$(DEGRADED_START)/start.stamp: FORCE
	@for name in $(DEGRADED_START_NAMES); do [ -s $(BUILD)/$$name ] || { echo "degraded eco: no $(BUILD)/$$name, run make LEVEL=$(LEVEL) gds first"; exit 1; }; done
	@grep -q "^$$(sha256sum $(BUILD)/6_final.def | cut -d' ' -f1) " $(BUILD)/gds.stamp \
	  || { echo "degraded eco: $(BUILD)/6_final.gds is not made from the present 6_final.def, run make LEVEL=$(LEVEL) gds first"; exit 1; }
	$(call stamp,$(addprefix $(BUILD)/,$(DEGRADED_START_NAMES)),$(LEVEL))

$(DEGRADED_START_FILES) &: $(DEGRADED_START)/start.stamp
	@mkdir -p $(DEGRADED_START)
	cp $(addprefix $(BUILD)/,$(DEGRADED_START_NAMES)) $(DEGRADED_START)/
	@cd $(DEGRADED_START) && sha256sum $(DEGRADED_START_NAMES) | cut -d' ' -f1 > copied.sha \
	  && head -n $(words $(DEGRADED_START_NAMES)) start.stamp | cut -d' ' -f1 | cmp -s - copied.sha \
	  || { echo "degraded eco: $(BUILD) changed while it was copied, run again"; rm -f start.stamp; exit 1; }

# NETLIST PATCH
DEGRADED_PATCH_INPUTS = eco/degraded_patch.py $(DEGRADED_SYNTH) $(DEGRADED_START)/1_synth.v eco/degraded/read_stage.v

$(DEGRADED_ECO)/patch.stamp: $(DEGRADED_START)/1_synth.v FORCE
	$(call stamp,$(DEGRADED_PATCH_INPUTS),$(SC_LEF))

$(DEGRADED_ECO)/patch.tcl: $(DEGRADED_ECO)/patch.stamp
	python3 eco/degraded_patch.py --new $(DEGRADED_SYNTH) --old $(DEGRADED_START)/1_synth.v --stage eco/degraded/read_stage.v \
	  --lef $(SC_LEF) --out $@

# LAYOUT
DEGRADED_OUTPUTS = $(DEGRADED_ECO)/6_eco.odb $(DEGRADED_ECO)/6_eco.def $(DEGRADED_ECO)/6_eco.v $(DEGRADED_ECO)/6_eco.spef
DEGRADED_INPUTS = $(DEGRADED_START)/6_final.odb $(DEGRADED_ECO)/patch.tcl eco/degraded.tcl eco/common.tcl tools/eco_hooks.tcl $(SDC_FILE) \
	$(ECO_FLOW_COMMON) $(FLOW_LEVEL)/setup.tcl $(FLOW_LEVEL)/clock_report.tcl $(LEVEL_CONFIGS) tools/tools.mk $(PNR_HOOKS) \
	$(KIT_FILES) $(LEVEL_VIEWS)

degraded_layout: $(DEGRADED_OUTPUTS)

$(DEGRADED_ECO)/eco.stamp: $(DEGRADED_START)/6_final.odb $(DEGRADED_ECO)/patch.tcl FORCE
	$(call stamp,$(DEGRADED_INPUTS),$(PLATFORM_DIR) $(DEGRADED_SETUP_MARGIN) $(DEGRADED_HOLD_MARGIN))

$(DEGRADED_OUTPUTS) &: $(DEGRADED_ECO)/eco.stamp
	@mkdir -p $(DEGRADED_ECO)/logs $(DEGRADED_ECO)/reports
	BUILD=$(DEGRADED_ECO) ECO_HOOKS=tools/eco_hooks.tcl $(PNR_CMD) -log $(DEGRADED_ECO)/logs/6_eco.log eco/degraded.tcl > /dev/null \
	  || { tail -30 $(DEGRADED_ECO)/logs/6_eco.log; exit 1; }
	@grep '^degraded eco:' $(DEGRADED_ECO)/logs/6_eco.log | tail -4
	@cat $(DEGRADED_ECO)/reports/eco_0_start_summary.rpt $(DEGRADED_ECO)/reports/6_eco_summary.rpt $(DEGRADED_ECO)/reports/6_eco_func_summary.rpt

# GDS
degraded_gds: $(DEGRADED_ECO)/6_eco.gds

$(DEGRADED_ECO)/gds.stamp: $(DEGRADED_ECO)/6_eco.odb FORCE
	$(call stamp,$(DEGRADED_ECO)/6_eco.def $(PARTITION_GDS) flow/common/gds.py tools/tools.mk $(LEVEL_CONFIGS),$(KIT_GDS))

$(DEGRADED_ECO)/6_eco.gds: $(DEGRADED_ECO)/gds.stamp
	$(GDS_CMD) $(DEGRADED_ECO)/6_eco.def $@ $(DESIGN_NAME) $(foreach block,$(PARTITIONS),$(PARTITION_DESIGN)=build/$(block)/6_final.gds) $(KIT_GDS) \
	  > $(DEGRADED_ECO)/logs/6_eco_gds.log 2>&1 || { tail -30 $(DEGRADED_ECO)/logs/6_eco_gds.log; exit 1; }

# BANNED CELLS
degraded_banned: $(DEGRADED_ECO)/6_eco.def $(BANNED_CELLS)
	python3 eco/banned_check.py --banned $(BANNED_CELLS) --report $(DEGRADED_ECO)/reports/6_eco_banned.rpt $(DEGRADED_ECO)/6_eco.def
endif

# OWN CHECKS
# The project's own checks on the ECO's layout, through the netlists and parasitics of its sign-off run
# and the grade partition's. The four-state check and reset reach take the patched RTL and its netlist,
# and the floorplan check the ECO's placement.
DEGRADED_CHECKS = LEVEL=$(GRADE_TOP) PART_LEVEL=$(GRADE_PART) TOP_LEVEL=$(GRADE_TOP) CHECKS=build/checks_degraded \
	TOP_SIGNOFF=build/degraded_eco/signoff PART_STAGE=6_final TOP_STAGE=6_final PART_PARASITICS=signoff TOP_PARASITICS=signoff \
	PART_TREE=1 TOP_TREE=1 XPROP_DESIGN=designs/$(DEGRADED_LEVEL).json RESET_REACH_NETLIST=$(DEGRADED_SYNTH)

.PHONY: degraded_own_checks degraded_floorplan

degraded_own_checks: $(DEGRADED)/copied
	status=0; $(MAKE) -k flat_timing clock_insertion vt_mix ir_sum scan_shift scan_shift_top reset_reach xprop $(DEGRADED_CHECKS) || status=1; \
	  $(MAKE) -k LEVEL=$(GRADE_TOP) degraded_floorplan degraded_banned || status=1; exit $$status

ifeq ($(LEVEL),$(GRADE_TOP))
degraded_floorplan: $(DEGRADED_ECO)/6_eco.def
	python3 scripts/check_floorplan.py --config flow/$(LEVEL)/config.mk --floorplan $(BUILD)/2_floorplan.def --placed $(DEGRADED_ECO)/6_eco.def \
	  --lef $(TECH_LEF) $(ADDITIONAL_LEFS) $(SC_LEF)
endif
