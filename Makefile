LEVEL ?= lane_partition
NUM_THREADS ?= 8
export NUM_THREADS
export OMP_NUM_THREADS := $(NUM_THREADS)

export BUILD := build/$(LEVEL)
export VIEWS := build/views
export LEVEL

include tools/tools.mk
include tools/equiv.mk
include tools/checks.mk

# LEVEL DEFAULTS
# A level's settings may override these. They are set here so that a call for the partition from the
# top takes none of the top's values from the environment.
PARTITIONS =
PARTITION_DESIGN = $(PARTITIONS)
PARTITION_VIEW_TARGET = abstract
PARTITION_VIEW_SUFFIX =
export SYNTH_ALLOWED_CELLS =
export SYNTH_RESET_INPUTS = rst_n
IMAGE_SCRIPT = flow/common/image.py
# Sources that make writes before synthesis reads them
LEVEL_SOURCES =

# A speed grade is a level of its own that builds on a release 1.0 level (BASE_LEVEL), with that level's
# scripts and constraints and the grade's own period, outline and kit.
BASE_LEVEL = $(LEVEL)
unexport CLK_PERIOD_PS SCAN_OUT_BUDGET_PS
export CORE_SIZE =
export REPAIR_PORT_BUFFERS = 0
export ROUTED_REPAIR_ROUNDS = 0

# KIT
# A level built on the late kit update reads the derived layer RC and extraction rules and bars the
# banned cells, all three in KIT_FILES.
export LAYER_RC = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export BANNED_CELLS =
KIT_FILES =

# The speed grade's levels, which the checks, the hand-off, sign-off and CI name.
GRADE_PART = lane_partition_1200
GRADE_TOP = mac_array_1200

include flow/$(LEVEL)/config.mk
LEVEL_CONFIGS = $(sort flow/$(BASE_LEVEL)/config.mk flow/$(LEVEL)/config.mk)

# PLATFORM
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB = $(PLATFORM_DIR)/lib/NLDM
kit_libs = $(foreach vt,$(VT_FLAVORS),$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib,$(KIT_LIB)/asap7sc7p5t_$(group)))
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SLOW_LIB_FILES = $(call kit_libs,SS)
export TYPICAL_LIB_FILES = $(call kit_libs,TT)
export FAST_LIB_FILES = $(call kit_libs,FF)

# A level with partitions reads their placed or routed views, one Liberty file a corner. Synthesis takes the slow one.
ifneq ($(PARTITIONS),)
view_of = build/$(1)/abstract/$(PARTITION_DESIGN)$(PARTITION_VIEW_SUFFIX)$(2)
PARTITION_VIEWS = $(foreach block,$(PARTITIONS),$(call view_of,$(block),.lef) $(foreach corner,ss tt ff,$(call view_of,$(block),_$(corner).lib)))
export ADDITIONAL_LEFS = $(foreach block,$(PARTITIONS),$(call view_of,$(block),.lef))
export ADDITIONAL_LIBS = $(foreach block,$(PARTITIONS),$(call view_of,$(block),_ss.lib))
export FAST_ADDITIONAL_LIBS = $(foreach block,$(PARTITIONS),$(call view_of,$(block),_ff.lib))
LEVEL_VIEWS = $(PARTITION_VIEWS)
else
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(KIT_LIB)/fakeram_256x64.lib $(VIEWS)/fakeregfile_128x64_tt.lib
LEVEL_VIEWS = $(VIEWS)/fakeregfile_128x64_tt.lib
endif
export SDC_FILE = constraints/$(BASE_LEVEL).sdc
SHIFT_SDC_FILE = constraints/$(BASE_LEVEL)_shift.sdc

DESIGN_JSON = designs/$(LEVEL).json
export RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

FLOW_COMMON = $(wildcard flow/common/*.tcl)
export FLOW_LEVEL = flow/$(BASE_LEVEL)

.DELETE_ON_ERROR:

.PHONY: views abstract partitions synth floorplan place check_floorplan equiv_scan early clean_level FORCE

# CONTENT STAMPS
# A stage runs again only when the hash of its inputs changes, since its stamp is rewritten only then.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# MEMORY VIEWS
VIEW_FILES = $(VIEWS)/fakeregfile_128x64_tt.lib sim/fakeram_256x64.v sim/fakeregfile_128x64.v

views: $(VIEW_FILES)

$(VIEWS)/views.stamp: scripts/gen_sram_views.py FORCE
	$(call stamp,$<,$(PLATFORM_DIR))

$(VIEW_FILES) &: $(VIEWS)/views.stamp
	python3 scripts/gen_sram_views.py --platform $(PLATFORM_DIR) --views $(VIEWS) --sim sim
	@touch $(VIEW_FILES)

# PARTITION VIEWS
# Each partition's own make call decides by its stamps whether its views are rebuilt.
partitions:
	$(foreach block,$(PARTITIONS),$(MAKE) $(PARTITION_VIEW_TARGET) LEVEL=$(block) &&) true

ifneq ($(PARTITIONS),)
$(PARTITION_VIEWS) &: partitions
	@true
endif

# SYNTHESIS
SYNTH_INPUTS = $(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk $(LEVEL_CONFIGS) $(KIT_FILES) $(LEVEL_VIEWS)

synth: $(BUILD)/1_synth.v

$(BUILD)/synth.stamp: $(LEVEL_VIEWS) $(KIT_FILES) $(LEVEL_SOURCES) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(VT_FLAVORS) $(PLATFORM_DIR))

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(SYNTH_CMD) > $(BUILD)/logs/1_synth.log 2>&1 || { tail -30 $(BUILD)/logs/1_synth.log; exit 1; }
	@cat $(BUILD)/reports/1_synth_results.rpt

# FLOORPLAN
FLOORPLAN_INPUTS = $(BUILD)/1_synth.v $(SDC_FILE) $(FLOW_COMMON) $(FLOW_LEVEL)/setup.tcl $(FLOW_LEVEL)/floorplan.tcl $(FLOW_LEVEL)/pdn.tcl $(LEVEL_CONFIGS) tools/tools.mk $(KIT_FILES) $(LEVEL_VIEWS)

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(PLATFORM_DIR))

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	$(PNR_CMD) -log $(BUILD)/logs/2_floorplan.log $(FLOW_LEVEL)/floorplan.tcl > /dev/null || { tail -30 $(BUILD)/logs/2_floorplan.log; exit 1; }

# PLACEMENT
PLACE_INPUTS = $(BUILD)/2_floorplan.odb $(SDC_FILE) $(FLOW_COMMON) $(FLOW_LEVEL)/setup.tcl $(FLOW_LEVEL)/place.tcl $(LEVEL_CONFIGS) tools/tools.mk $(KIT_FILES) $(LEVEL_VIEWS)

place: $(BUILD)/3_place.odb

$(BUILD)/place.stamp: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLATFORM_DIR))

$(BUILD)/3_place.odb: $(BUILD)/place.stamp
	$(PNR_CMD) -log $(BUILD)/logs/3_place.log $(FLOW_LEVEL)/place.tcl > /dev/null || { tail -30 $(BUILD)/logs/3_place.log; exit 1; }
	@$(call SDC_MATCH_CHECK,$(BUILD)/logs/3_place.log)
	$(IMAGE_CMD) $(BUILD)/3_place.def $(BUILD)/reports/3_place.png > $(BUILD)/logs/3_place_image.log 2>&1 || { tail -30 $(BUILD)/logs/3_place_image.log; exit 1; }
	@cat $(BUILD)/reports/3_place_summary.rpt

# ABSTRACT
# The placed partition's LEF and one Liberty view a corner, each corner in a session of its own.
ABSTRACT_VIEWS = $(BUILD)/abstract/$(DESIGN_NAME).lef $(foreach corner,ss tt ff,$(BUILD)/abstract/$(DESIGN_NAME)_$(corner).lib)
ABSTRACT_INPUTS = $(BUILD)/3_place.odb $(SDC_FILE) flow/common/parasitics.tcl $(FLOW_LEVEL)/abstract.tcl tools/tools.mk $(KIT_FILES)

abstract: $(ABSTRACT_VIEWS)

$(BUILD)/abstract.stamp: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(ABSTRACT_INPUTS),$(PLATFORM_DIR))

$(ABSTRACT_VIEWS) &: $(BUILD)/abstract.stamp
	@mkdir -p $(BUILD)/logs
	for corner in SS TT FF; do \
	  ABSTRACT_CORNER=$$corner $(PNR_CMD) -log $(BUILD)/logs/abstract_$$corner.log $(FLOW_LEVEL)/abstract.tcl > /dev/null \
	    || { tail -30 $(BUILD)/logs/abstract_$$corner.log; exit 1; }; \
	done

# CHECKS
comma := ,

equiv_scan: $(BUILD)/2_floorplan.odb
	$(EQUIV_SCAN_CMD)

check_floorplan: $(BUILD)/3_place.odb
	python3 scripts/check_floorplan.py --config flow/$(LEVEL)/config.mk --floorplan $(BUILD)/2_floorplan.def --placed $(BUILD)/3_place.def --lef $(TECH_LEF) $(ADDITIONAL_LEFS) $(SC_LEF)

equiv_rtl: $(BUILD)/3_place.odb
	$(EQUIV_RTL_CMD)

# A top's supply bumps in its sign-off configurations, its ECO's included, follow its floorplan. A call at
# the partition's level takes release 1.0's top.
BUMPS_LEVEL = $(if $(PARTITIONS),$(LEVEL),mac_array)
BUMPS_PARTITION_LEF = $(if $(PARTITIONS),$(ADDITIONAL_LEFS),build/lane_partition/abstract/lane_partition_routed.lef)
TOP_CONFIGS = signoff/$(BUMPS_LEVEL).toml $(wildcard signoff/$(BUMPS_LEVEL)_eco.toml)
.PHONY: bumps check_bumps
bumps: build/$(BUMPS_LEVEL)/2_floorplan.odb
	python3 scripts/gen_bumps.py build/$(BUMPS_LEVEL)/2_floorplan.def $(BUMPS_PARTITION_LEF) $(TOP_CONFIGS)

check_bumps: build/$(BUMPS_LEVEL)/2_floorplan.odb
	python3 scripts/gen_bumps.py --check build/$(BUMPS_LEVEL)/2_floorplan.def $(BUMPS_PARTITION_LEF) $(TOP_CONFIGS)

early: $(BUILD)/3_place.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/3_place.def --out $(BUILD)/early

clean_level:
	rm -rf $(BUILD)

# PATH CLASSES
# The worst path of each class that the plan names for the level, at a stage (3_place unless STAGE says).
STAGE ?= 3_place
.PHONY: path_classes
path_classes: $(BUILD)/$(STAGE).odb
	CHECK_DB=$< $(PNR_CMD) -log $(BUILD)/logs/$(STAGE)_classes.log scripts/path_classes.tcl > /dev/null \
	  || { tail -20 $(BUILD)/logs/$(STAGE)_classes.log; exit 1; }
	@grep '^class' $(BUILD)/logs/$(STAGE)_classes.log

# PARTITION BACK END
# Clock tree, global and detailed route, fill and extraction, each stage stamped like placement, then the
# GDS and the routed partition's views for the top.
ifeq ($(PARTITIONS),)
.PHONY: cts grt route finish gds views_routed

BACK_END_COMMON = $(SDC_FILE) $(FLOW_COMMON) $(FLOW_LEVEL)/setup.tcl $(FLOW_LEVEL)/clock_report.tcl $(LEVEL_CONFIGS) tools/tools.mk $(PNR_HOOKS) $(KIT_FILES)

cts: $(BUILD)/4_cts.odb

$(BUILD)/cts.stamp: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(BUILD)/3_place.odb $(FLOW_LEVEL)/cts.tcl $(BACK_END_COMMON),$(PLATFORM_DIR))

$(BUILD)/4_cts.odb: $(BUILD)/cts.stamp
	$(PNR_CMD) -log $(BUILD)/logs/4_cts.log $(FLOW_LEVEL)/cts.tcl > /dev/null || { tail -30 $(BUILD)/logs/4_cts.log; exit 1; }
	@cat $(BUILD)/reports/4_cts_summary.rpt

grt: $(BUILD)/5_1_grt.odb

$(BUILD)/grt.stamp: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(BUILD)/4_cts.odb $(FLOW_LEVEL)/grt.tcl $(BACK_END_COMMON),$(PLATFORM_DIR))

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.stamp
	$(PNR_CMD) -log $(BUILD)/logs/5_1_grt.log $(FLOW_LEVEL)/grt.tcl > /dev/null || { tail -30 $(BUILD)/logs/5_1_grt.log; exit 1; }
	@cat $(BUILD)/reports/5_1_grt_summary.rpt

route: $(BUILD)/5_2_route.odb

$(BUILD)/route.stamp: $(BUILD)/5_1_grt.odb FORCE
	$(call stamp,$(BUILD)/5_1_grt.odb $(FLOW_LEVEL)/route.tcl $(BACK_END_COMMON),$(PLATFORM_DIR))

$(BUILD)/5_2_route.odb: $(BUILD)/route.stamp
	$(PNR_CMD) -log $(BUILD)/logs/5_2_route.log $(FLOW_LEVEL)/route.tcl > /dev/null || { tail -30 $(BUILD)/logs/5_2_route.log; exit 1; }

finish: $(BUILD)/6_final.odb

$(BUILD)/finish.stamp: $(BUILD)/5_2_route.odb FORCE
	$(call stamp,$(BUILD)/5_2_route.odb $(BACK_END_COMMON),$(PLATFORM_DIR))

$(BUILD)/6_final.odb: $(BUILD)/finish.stamp
	$(PNR_CMD) -log $(BUILD)/logs/6_final.log flow/common/finish.tcl > /dev/null || { tail -30 $(BUILD)/logs/6_final.log; exit 1; }
	$(ROUTED_IMAGE_CMD) $(BUILD)/6_final.def $(BUILD)/reports/6_final.png > $(BUILD)/logs/6_final_image.log 2>&1 || { tail -30 $(BUILD)/logs/6_final_image.log; exit 1; }
	@cat $(BUILD)/reports/6_final_summary.rpt

KIT_GDS = $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(BUILD)/6_final.gds

$(BUILD)/gds.stamp: $(BUILD)/6_final.odb FORCE
	$(call stamp,$(BUILD)/6_final.def flow/common/gds.py tools/tools.mk $(LEVEL_CONFIGS),$(KIT_GDS))

$(BUILD)/6_final.gds: $(BUILD)/gds.stamp
	$(GDS_CMD) $(BUILD)/6_final.def $@ $(DESIGN_NAME) $(KIT_GDS) > $(BUILD)/logs/6_gds.log 2>&1 || { tail -30 $(BUILD)/logs/6_gds.log; exit 1; }

ROUTED_VIEWS = $(BUILD)/abstract/$(DESIGN_NAME)_routed.lef $(foreach corner,ss tt ff,$(BUILD)/abstract/$(DESIGN_NAME)_routed_$(corner).lib)

views_routed: $(ROUTED_VIEWS)

$(BUILD)/views_routed.stamp: $(BUILD)/6_final.odb FORCE
	$(call stamp,$(BUILD)/6_final.odb $(BUILD)/6_final.spef $(SDC_FILE) flow/handoff/views.tcl tools/tools.mk $(KIT_FILES),$(PLATFORM_DIR))

$(ROUTED_VIEWS) &: $(BUILD)/views_routed.stamp
	for corner in SS TT FF; do \
	  ABSTRACT_CORNER=$$corner $(PNR_CMD) -log $(BUILD)/logs/7_views_routed_$$corner.log flow/handoff/views.tcl > /dev/null \
	    || { tail -30 $(BUILD)/logs/7_views_routed_$$corner.log; exit 1; }; \
	done
endif

# TOP BACK END
# Clock tree, global and detailed route, fill and extraction, each stage stamped like placement, then the
# GDS with the partitions' own layouts in it.
ifneq ($(PARTITIONS),)
.PHONY: cts grt route finish gds

TOP_BACK_END = $(SDC_FILE) $(FLOW_COMMON) $(FLOW_LEVEL)/setup.tcl $(FLOW_LEVEL)/clock_report.tcl $(LEVEL_CONFIGS) tools/tools.mk $(PNR_HOOKS) $(KIT_FILES) $(LEVEL_VIEWS)
# Router settings of the top from global route on, kept in the database.
export PNR_TOP_SETTINGS = tools/pnr_top.tcl

cts: $(BUILD)/4_cts.odb

$(BUILD)/cts.stamp: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(BUILD)/3_place.odb $(FLOW_LEVEL)/cts.tcl $(TOP_BACK_END),$(PLATFORM_DIR))

$(BUILD)/4_cts.odb: $(BUILD)/cts.stamp
	$(PNR_CMD) -log $(BUILD)/logs/4_cts.log $(FLOW_LEVEL)/cts.tcl > /dev/null || { tail -30 $(BUILD)/logs/4_cts.log; exit 1; }
	@cat $(BUILD)/reports/4_cts_summary.rpt $(BUILD)/reports/4_cts_clock.rpt

grt: $(BUILD)/5_1_grt.odb

$(BUILD)/grt.stamp: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(BUILD)/4_cts.odb $(FLOW_LEVEL)/grt.tcl $(PNR_TOP_SETTINGS) $(TOP_BACK_END),$(PLATFORM_DIR))

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.stamp
	$(PNR_CMD) -log $(BUILD)/logs/5_1_grt.log $(FLOW_LEVEL)/grt.tcl > /dev/null || { tail -30 $(BUILD)/logs/5_1_grt.log; exit 1; }
	@cat $(BUILD)/reports/5_1_grt_summary.rpt

route: $(BUILD)/5_2_route.odb

$(BUILD)/route.stamp: $(BUILD)/5_1_grt.odb FORCE
	$(call stamp,$(BUILD)/5_1_grt.odb $(FLOW_LEVEL)/route.tcl $(TOP_BACK_END),$(PLATFORM_DIR))

$(BUILD)/5_2_route.odb: $(BUILD)/route.stamp
	$(PNR_CMD) -log $(BUILD)/logs/5_2_route.log $(FLOW_LEVEL)/route.tcl > /dev/null || { tail -30 $(BUILD)/logs/5_2_route.log; exit 1; }

finish: $(BUILD)/6_final.odb

$(BUILD)/finish.stamp: $(BUILD)/5_2_route.odb FORCE
	$(call stamp,$(BUILD)/5_2_route.odb $(TOP_BACK_END),$(PLATFORM_DIR))

$(BUILD)/6_final.odb: $(BUILD)/finish.stamp
	$(PNR_CMD) -log $(BUILD)/logs/6_final.log flow/common/finish.tcl > /dev/null || { tail -30 $(BUILD)/logs/6_final.log; exit 1; }
	$(ROUTED_IMAGE_CMD) $(BUILD)/6_final.def $(BUILD)/reports/6_final.png > $(BUILD)/logs/6_final_image.log 2>&1 || { tail -30 $(BUILD)/logs/6_final_image.log; exit 1; }
	@cat $(BUILD)/reports/6_final_summary.rpt $(BUILD)/reports/6_final_clock.rpt

KIT_GDS = $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PARTITION_GDS = $(foreach block,$(PARTITIONS),build/$(block)/6_final.gds)

gds: $(BUILD)/6_final.gds

$(BUILD)/gds.stamp: $(BUILD)/6_final.odb FORCE
	$(call stamp,$(BUILD)/6_final.def $(PARTITION_GDS) flow/common/gds.py tools/tools.mk $(LEVEL_CONFIGS),$(KIT_GDS))

$(BUILD)/6_final.gds: $(BUILD)/gds.stamp
	$(GDS_CMD) $(BUILD)/6_final.def $@ $(DESIGN_NAME) $(foreach block,$(PARTITIONS),$(PARTITION_DESIGN)=build/$(block)/6_final.gds) $(KIT_GDS) \
	  > $(BUILD)/logs/6_gds.log 2>&1 || { tail -30 $(BUILD)/logs/6_gds.log; exit 1; }
endif

include ci.mk
include checks.mk
include images.mk
include signoff.mk
include eco.mk
include handoff.mk
include degraded.mk
