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
include flow/$(LEVEL)/config.mk

# PLATFORM
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB = $(PLATFORM_DIR)/lib/NLDM
kit_libs = $(foreach vt,$(VT_FLAVORS),$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib,$(KIT_LIB)/asap7sc7p5t_$(group)))
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(KIT_LIB)/fakeram_256x64.lib $(VIEWS)/fakeregfile_128x64_tt.lib
export SLOW_LIB_FILES = $(call kit_libs,SS)
export FAST_LIB_FILES = $(call kit_libs,FF)
export SDC_FILE = constraints/$(LEVEL).sdc

DESIGN_JSON = designs/$(LEVEL).json
export RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

FLOW_COMMON = $(wildcard flow/common/*.tcl)
FLOW_LEVEL = flow/$(LEVEL)

.DELETE_ON_ERROR:

.PHONY: views synth floorplan place check_floorplan equiv_scan early clean_level FORCE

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

# SYNTHESIS
SYNTH_INPUTS = $(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk flow/$(LEVEL)/config.mk $(VIEWS)/fakeregfile_128x64_tt.lib

synth: $(BUILD)/1_synth.v

$(BUILD)/synth.stamp: $(VIEWS)/fakeregfile_128x64_tt.lib FORCE
	$(call stamp,$(SYNTH_INPUTS),$(VT_FLAVORS) $(PLATFORM_DIR))

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(SYNTH_CMD) > $(BUILD)/logs/1_synth.log 2>&1 || { tail -30 $(BUILD)/logs/1_synth.log; exit 1; }
	@cat $(BUILD)/reports/1_synth_results.rpt

# FLOORPLAN
FLOORPLAN_INPUTS = $(BUILD)/1_synth.v $(SDC_FILE) $(FLOW_COMMON) $(FLOW_LEVEL)/setup.tcl $(FLOW_LEVEL)/floorplan.tcl $(FLOW_LEVEL)/pdn.tcl flow/$(LEVEL)/config.mk tools/tools.mk $(VIEWS)/fakeregfile_128x64_tt.lib

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(PLATFORM_DIR))

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	$(PNR_CMD) -log $(BUILD)/logs/2_floorplan.log $(FLOW_LEVEL)/floorplan.tcl > /dev/null || { tail -30 $(BUILD)/logs/2_floorplan.log; exit 1; }

# PLACEMENT
PLACE_INPUTS = $(BUILD)/2_floorplan.odb $(SDC_FILE) $(FLOW_COMMON) $(FLOW_LEVEL)/setup.tcl $(FLOW_LEVEL)/place.tcl flow/$(LEVEL)/config.mk tools/tools.mk

place: $(BUILD)/3_place.odb

$(BUILD)/place.stamp: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLATFORM_DIR))

$(BUILD)/3_place.odb: $(BUILD)/place.stamp
	$(PNR_CMD) -log $(BUILD)/logs/3_place.log $(FLOW_LEVEL)/place.tcl > /dev/null || { tail -30 $(BUILD)/logs/3_place.log; exit 1; }
	$(IMAGE_CMD) $(BUILD)/3_place.def $(BUILD)/reports/3_place.png > $(BUILD)/logs/3_place_image.log 2>&1 || { tail -30 $(BUILD)/logs/3_place_image.log; exit 1; }
	@cat $(BUILD)/reports/3_place_summary.rpt

# CHECKS
comma := ,

equiv_scan: $(BUILD)/2_floorplan.odb
	$(EQUIV_SCAN_CMD)

check_floorplan: $(BUILD)/3_place.odb
	python3 scripts/check_floorplan.py --config flow/$(LEVEL)/config.mk --floorplan $(BUILD)/2_floorplan.def --placed $(BUILD)/3_place.def --lef $(TECH_LEF) $(ADDITIONAL_LEFS) $(SC_LEF)

equiv_rtl: $(BUILD)/3_place.odb
	$(EQUIV_RTL_CMD)

early: $(BUILD)/3_place.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/3_place.def --out $(BUILD)/early

clean_level:
	rm -rf $(BUILD)
include ci.mk
