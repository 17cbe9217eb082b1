# KIT UPDATE ECO
# The ECO runs on copies of the frozen databases, so the flow's own stages and their stamps stay as they are.
ECO_KIT = build/eco/kit
ECO = build/eco/$(LEVEL)
ECO_FROZEN = $(ECO)/frozen
ECO_SIGNOFF_CORES = 4

.PHONY: eco_kit eco_frozen eco eco_gds eco_views eco_partitions eco_banned eco_vt_mix eco_signoff eco_own_checks

# KIT
ECO_KIT_FILES = $(ECO_KIT)/banned_cells.txt $(ECO_KIT)/rcx_patterns.rules $(ECO_KIT)/layer_rc.tcl
ECO_KIT_SOURCES = $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(wildcard $(KIT_LIB)/*_SLVT_*.lib*)

eco_kit: $(ECO_KIT_FILES)

$(ECO_KIT)/kit.stamp: eco/derive_kit.py FORCE
	$(call stamp,eco/derive_kit.py $(ECO_KIT_SOURCES),$(PLATFORM_DIR))

$(ECO_KIT_FILES) &: $(ECO_KIT)/kit.stamp
	python3 eco/derive_kit.py --platform $(PLATFORM_DIR) --out $(ECO_KIT) > $(ECO_KIT)/changes.txt || { cat $(ECO_KIT)/changes.txt; exit 1; }
	@cat $(ECO_KIT)/changes.txt

# FROZEN COPY
# The level's own make flow builds these. They are copied once, so that a rebuild under way does not
# change them halfway through the ECO.
ECO_FROZEN_NAMES = 1_synth.v 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds
ECO_FROZEN_FILES = $(addprefix $(ECO_FROZEN)/,$(ECO_FROZEN_NAMES))

eco_frozen: $(ECO_FROZEN_FILES)

$(ECO_FROZEN)/frozen.stamp: FORCE
	@for name in $(ECO_FROZEN_NAMES); do [ -s $(BUILD)/$$name ] || { echo "eco: no $(BUILD)/$$name, run make LEVEL=$(LEVEL) gds first"; exit 1; }; done
	@grep -q "^$$(sha256sum $(BUILD)/6_final.def | cut -d' ' -f1) " $(BUILD)/gds.stamp \
	  || { echo "eco: $(BUILD)/6_final.gds is not made from the present 6_final.def, run make LEVEL=$(LEVEL) gds first"; exit 1; }
	$(call stamp,$(addprefix $(BUILD)/,$(ECO_FROZEN_NAMES)),$(LEVEL))

$(ECO_FROZEN_FILES) &: $(ECO_FROZEN)/frozen.stamp
	@mkdir -p $(ECO_FROZEN)
	cp $(addprefix $(BUILD)/,$(ECO_FROZEN_NAMES)) $(ECO_FROZEN)/
	@cd $(ECO_FROZEN) && sha256sum $(ECO_FROZEN_NAMES) | cut -d' ' -f1 > copied.sha \
	  && head -n $(words $(ECO_FROZEN_NAMES)) frozen.stamp | cut -d' ' -f1 | cmp -s - copied.sha \
	  || { echo "eco: $(BUILD) changed while it was copied, run again"; rm -f frozen.stamp; exit 1; }

# PARTITION VIEWS FOR THE TOP
# Each partition's own make call decides by its stamps whether its ECO and views are redone.
ifneq ($(PARTITIONS),)
eco_view_of = build/eco/$(1)/views/abstract/$(1)_routed$(2)
ECO_PARTITION_LEFS = $(foreach block,$(PARTITIONS),$(call eco_view_of,$(block),.lef))
ECO_PARTITION_SLOW = $(foreach block,$(PARTITIONS),$(call eco_view_of,$(block),_ss.lib))
ECO_PARTITION_FAST = $(foreach block,$(PARTITIONS),$(call eco_view_of,$(block),_ff.lib))
ECO_PARTITION_GDS = $(foreach block,$(PARTITIONS),build/eco/$(block)/6_eco.gds)
ECO_LEVEL_VIEWS = $(ECO_PARTITION_LEFS) $(ECO_PARTITION_SLOW) $(ECO_PARTITION_FAST) $(ECO_PARTITION_GDS)
ECO_VIEW_ENV = ADDITIONAL_LEFS="$(ECO_PARTITION_LEFS)" ADDITIONAL_LIBS="$(ECO_PARTITION_SLOW)" FAST_ADDITIONAL_LIBS="$(ECO_PARTITION_FAST)"

eco_partitions:
	$(foreach block,$(PARTITIONS),$(MAKE) eco_banned eco_gds eco_views LEVEL=$(block) &&) true

$(ECO_LEVEL_VIEWS) &: eco_partitions
	@true
endif

# ECO
ECO_OUTPUTS = $(ECO)/6_eco.odb $(ECO)/6_eco.def $(ECO)/6_eco.v $(ECO)/6_eco.spef
ECO_FLOW_COMMON = flow/common/platform.tcl flow/common/parasitics.tcl flow/common/report.tcl
ECO_INPUTS = $(ECO_FROZEN)/6_final.odb $(ECO_KIT_FILES) eco/eco.tcl eco/common.tcl tools/eco_hooks.tcl $(SDC_FILE) $(ECO_FLOW_COMMON) \
	$(FLOW_LEVEL)/setup.tcl $(FLOW_LEVEL)/clock_report.tcl flow/$(LEVEL)/config.mk tools/tools.mk $(PNR_HOOKS) $(ECO_LEVEL_VIEWS)

ifeq ($(PARTITIONS),)
eco: $(ECO_OUTPUTS) eco_banned eco_gds eco_views
else
eco: $(ECO_OUTPUTS) eco_banned eco_gds eco_vt_mix
endif

$(ECO)/eco.stamp: $(ECO_FROZEN)/6_final.odb $(ECO_KIT_FILES) $(ECO_LEVEL_VIEWS) FORCE
	$(call stamp,$(ECO_INPUTS),$(PLATFORM_DIR))

$(ECO_OUTPUTS) &: $(ECO)/eco.stamp
	@mkdir -p $(ECO)/logs $(ECO)/reports
	BUILD=$(ECO) ECO_KIT=$(ECO_KIT) ECO_HOOKS=tools/eco_hooks.tcl $(ECO_VIEW_ENV) \
	  $(PNR_CMD) -log $(ECO)/logs/6_eco.log eco/eco.tcl > /dev/null || { tail -30 $(ECO)/logs/6_eco.log; exit 1; }
	@grep '^eco:' $(ECO)/logs/6_eco.log
	@cat $(ECO)/reports/eco_0_frozen_summary.rpt $(ECO)/reports/6_eco_summary.rpt

# BANNED CELLS
eco_banned: $(ECO)/6_eco.def $(ECO_KIT)/banned_cells.txt
	python3 eco/banned_check.py --banned $(ECO_KIT)/banned_cells.txt --report $(ECO)/reports/6_eco_banned.rpt $(ECO)/6_eco.def

# GDS
eco_gds: $(ECO)/6_eco.gds

$(ECO)/gds.stamp: $(ECO)/6_eco.odb FORCE
	$(call stamp,$(ECO)/6_eco.def $(ECO_PARTITION_GDS) flow/common/gds.py tools/tools.mk flow/$(LEVEL)/config.mk,$(KIT_GDS))

$(ECO)/6_eco.gds: $(ECO)/gds.stamp
ifneq ($(PARTITIONS),)
	$(ECO_VIEW_ENV) $(GDS_CMD) $(ECO)/6_eco.def $@ $(DESIGN_NAME) $(foreach block,$(PARTITIONS),$(block)=build/eco/$(block)/6_eco.gds) $(KIT_GDS) \
	  > $(ECO)/logs/6_eco_gds.log 2>&1 || { tail -30 $(ECO)/logs/6_eco_gds.log; exit 1; }
else
	$(GDS_CMD) $(ECO)/6_eco.def $@ $(DESIGN_NAME) $(KIT_GDS) > $(ECO)/logs/6_eco_gds.log 2>&1 || { tail -30 $(ECO)/logs/6_eco_gds.log; exit 1; }
endif

# VIEWS
# The flow's own view script runs on the ECO database, named as it expects in a folder of its own.
ECO_VIEWS = $(ECO)/views
ECO_ROUTED_VIEWS = $(ECO_VIEWS)/abstract/$(DESIGN_NAME)_routed.lef $(foreach corner,ss tt ff,$(ECO_VIEWS)/abstract/$(DESIGN_NAME)_routed_$(corner).lib)

eco_views: $(ECO_ROUTED_VIEWS)

$(ECO)/views.stamp: $(ECO)/6_eco.odb FORCE
	$(call stamp,$(ECO)/6_eco.odb $(ECO)/6_eco.spef $(SDC_FILE) flow/handoff/views.tcl tools/tools.mk,$(PLATFORM_DIR))

$(ECO_ROUTED_VIEWS) &: $(ECO)/views.stamp
	@mkdir -p $(ECO_VIEWS)/logs
	ln -f $(ECO)/6_eco.odb $(ECO_VIEWS)/6_final.odb
	ln -f $(ECO)/6_eco.spef $(ECO_VIEWS)/6_final.spef
	for corner in SS TT FF; do \
	  BUILD=$(ECO_VIEWS) ABSTRACT_CORNER=$$corner $(PNR_CMD) -log $(ECO_VIEWS)/logs/views_$$corner.log flow/handoff/views.tcl > /dev/null \
	    || { tail -30 $(ECO_VIEWS)/logs/views_$$corner.log; exit 1; }; \
	done

# VT MIX
# Both levels, frozen and after the ECO, so it runs at the top.
ECO_VT_MIX = build/eco/mac_array/reports/vt_mix.rpt

eco_vt_mix: build/eco/lane_partition/6_eco.v build/eco/mac_array/6_eco.v
	@mkdir -p $(dir $(ECO_VT_MIX))
	{ echo "frozen:" && python3 scripts/vt_mix.py --max-pct $(SLVT_MAX_PCT) --partition lane_partition=build/eco/lane_partition/frozen/6_final.v \
	    --top mac_array=build/eco/mac_array/frozen/6_final.v && \
	  echo "eco:" && python3 scripts/vt_mix.py --max-pct $(SLVT_MAX_PCT) --partition lane_partition=build/eco/lane_partition/6_eco.v \
	    --top mac_array=build/eco/mac_array/6_eco.v; } > $(ECO_VT_MIX) || { cat $(ECO_VT_MIX); exit 1; }
	@cat $(ECO_VT_MIX)

# SIGN-OFF
eco_signoff: eco
	signoff run signoff/$(DESIGN_NAME)_eco.toml -j $(ECO_SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(ECO)/signoff

# OWN CHECKS
# The project's own checks of the layouts on the ECO's layouts, through the netlists and parasitics of
# their sign-off runs. Reset reach, the four-state check and the floorplan checks read the RTL, the
# synthesis netlist and the placement, which the ECO keeps, so they run with the frozen levels' checks.
ECO_CHECK_VARS = CHECKS=build/eco/checks PART_SIGNOFF=build/eco/lane_partition/signoff TOP_SIGNOFF=build/eco/mac_array/signoff \
	PART_STAGE=6_final TOP_STAGE=6_final PART_PARASITICS=signoff TOP_PARASITICS=signoff PART_TREE=1 TOP_TREE=1

eco_own_checks:
	$(MAKE) -k flat_timing clock_insertion vt_mix ir_sum scan_shift scan_shift_top $(ECO_CHECK_VARS)
