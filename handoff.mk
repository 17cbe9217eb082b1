# HANDOFF
# Every view of a routed level in one folder a layout, with a manifest. Release 1.0's levels have two
# layouts, frozen and after the ECO. A speed grade has one, its final layout on the updated kit. The
# partition goes first, because the top is timed with the partition's views from its own handoff.
HANDOFF = build/handoff
HANDOFF_LEVELS = lane_partition mac_array
HANDOFF_GRADE_LEVELS = $(GRADE_PART) $(GRADE_TOP)
HANDOFF_THREADS = 4
# A speed grade is a level whose base is another level. The grade's top has a second layout, after the
# degraded notice's ECO (release 1.2), whose partitions are the grade's final ones.
HANDOFF_VARIANTS = $(if $(filter $(BASE_LEVEL),$(LEVEL)),frozen eco,final $(if $(filter $(GRADE_TOP),$(LEVEL)),eco))
HANDOFF_VARIANT = $(firstword $(HANDOFF_VARIANTS))
HANDOFF_PART_VARIANT = $(if $(filter $(BASE_LEVEL),$(LEVEL)),$(HANDOFF_VARIANT),final)

.PHONY: handoff handoff_frozen handoff_eco handoff_grade handoff_level views_commit views_check views_copy

handoff: handoff_frozen
	@for level in $(HANDOFF_LEVELS); do \
	  if [ -e build/eco/$$level/6_eco.odb ]; then \
	    $(MAKE) handoff_level LEVEL=$$level HANDOFF_VARIANT=eco NUM_THREADS=$(HANDOFF_THREADS) || exit 1; \
	  else \
	    echo "handoff: $$level has no ECO database (build/eco/$$level/6_eco.odb), so $(HANDOFF)/$$level/eco is removed"; \
	    rm -rf $(HANDOFF)/$$level/eco; \
	  fi; \
	done
	$(MAKE) handoff_grade
	@if [ -e build/degraded_eco/6_eco.odb ]; then \
	  $(MAKE) handoff_level LEVEL=$(GRADE_TOP) HANDOFF_VARIANT=eco NUM_THREADS=$(HANDOFF_THREADS) || exit 1; \
	else \
	  echo "handoff: $(GRADE_TOP) has no ECO database (build/degraded_eco/6_eco.odb), so $(HANDOFF)/$(GRADE_TOP)/eco is removed"; \
	  rm -rf $(HANDOFF)/$(GRADE_TOP)/eco; \
	fi

handoff_frozen:
	$(foreach level,$(HANDOFF_LEVELS),$(MAKE) handoff_level LEVEL=$(level) HANDOFF_VARIANT=frozen NUM_THREADS=$(HANDOFF_THREADS) &&) true

handoff_eco:
	$(foreach level,$(HANDOFF_LEVELS),$(MAKE) handoff_level LEVEL=$(level) HANDOFF_VARIANT=eco NUM_THREADS=$(HANDOFF_THREADS) &&) true

handoff_grade:
	$(foreach level,$(HANDOFF_GRADE_LEVELS),$(MAKE) handoff_level LEVEL=$(level) HANDOFF_VARIANT=final NUM_THREADS=$(HANDOFF_THREADS) &&) true

ifeq ($(filter $(HANDOFF_VARIANT),$(HANDOFF_VARIANTS)),)
$(error HANDOFF_VARIANT of $(LEVEL) is $(subst $() , or ,$(HANDOFF_VARIANTS)), not $(HANDOFF_VARIANT))
endif

HANDOFF_OUT = $(HANDOFF)/$(LEVEL)/$(HANDOFF_VARIANT)
HANDOFF_WORK = $(HANDOFF)/work/$(LEVEL)/$(HANDOFF_VARIANT)
HANDOFF_ECO = $(if $(filter $(BASE_LEVEL),$(LEVEL)),$(ECO)/6_eco,build/degraded_eco/6_eco)
HANDOFF_SOURCE = $(if $(filter eco,$(HANDOFF_VARIANT)),$(HANDOFF_ECO),$(BUILD)/6_final)
HANDOFF_GDS_STAMP = $(dir $(HANDOFF_SOURCE))gds.stamp

# PARTITIONS
# A top reads each partition's views and netlist from the partition's handoff of the same layout.
handoff_part = $(foreach block,$(PARTITIONS),$(HANDOFF)/$(block)/$(HANDOFF_PART_VARIANT)/$(PARTITION_DESIGN)$(1))
HANDOFF_PART_FILES = $(call handoff_part,.gds) $(call handoff_part,.v) $(call handoff_part,_routed.lef) \
	$(foreach corner,ss tt ff,$(call handoff_part,_routed_$(corner).lib))
HANDOFF_PART_ENV = $(if $(PARTITIONS),ADDITIONAL_LEFS="$(call handoff_part,_routed.lef)" \
	ADDITIONAL_LIBS="$(call handoff_part,_routed_$(1).lib)" FAST_ADDITIONAL_LIBS="$(call handoff_part,_routed_ff.lib)")

# INPUTS
# The database, SPEF and GDS come first, in this order, since their copies are checked against the stamp.
# A speed grade's period and kit files come from its own settings, and the SDC check reads the period
# from the level's design file.
HANDOFF_INPUTS = $(addprefix $(HANDOFF_SOURCE),.odb .spef .gds .def) $(SDC_FILE) $(SHIFT_SDC_FILE) $(DESIGN_JSON) \
	$(FLOW_COMMON) flow/handoff/views.tcl flow/handoff/scan.py $(FLOW_LEVEL)/setup.tcl $(PNR_HOOKS) \
	scripts/scan_chains.py scripts/netlist.py $(SCAN_MODELS) $(LEVEL_CONFIGS) tools/tools.mk handoff.mk $(HANDOFF_PART_FILES) $(KIT_FILES)
HANDOFF_STAMP = $(HANDOFF)/work/$(LEVEL)/$(HANDOFF_VARIANT).stamp

# The GDS must be the one merged from the present DEF, and a top's GDS must hold the partition layout
# whose handoff it reads.
$(HANDOFF_STAMP): FORCE
	@for file in $(HANDOFF_INPUTS); do [ -s $$file ] || { echo "handoff: no $$file"; exit 1; }; done
	@grep -q "^$$(sha256sum $(HANDOFF_SOURCE).def | cut -d' ' -f1) " $(HANDOFF_GDS_STAMP) \
	  || { echo "handoff: $(HANDOFF_SOURCE).gds is not made from the present $(notdir $(HANDOFF_SOURCE)).def"; exit 1; }
	@for gds in $(call handoff_part,.gds); do \
	  grep -q "^$$(sha256sum $$gds | cut -d' ' -f1) " $(HANDOFF_GDS_STAMP) \
	    || { echo "handoff: $(HANDOFF_SOURCE).gds holds another partition layout than $$gds"; exit 1; }; \
	done
	$(call stamp,$(HANDOFF_INPUTS),$(PLATFORM_DIR) $(HANDOFF_VARIANT))

# COPY
# The layout is copied once, so that a rebuild under way can't mix two layouts in one handoff.
HANDOFF_COPIES = $(HANDOFF_WORK)/6_final.odb $(HANDOFF_WORK)/6_final.spef $(HANDOFF_OUT)/$(DESIGN_NAME).gds

$(HANDOFF_COPIES) &: $(HANDOFF_STAMP)
	rm -rf $(HANDOFF_WORK) $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_OUT)
	cp $(HANDOFF_SOURCE).odb $(HANDOFF_WORK)/6_final.odb
	cp $(HANDOFF_SOURCE).spef $(HANDOFF_WORK)/6_final.spef
	cp $(HANDOFF_SOURCE).gds $(HANDOFF_OUT)/$(DESIGN_NAME).gds
	@sha256sum $(HANDOFF_COPIES) | cut -d' ' -f1 > $(HANDOFF_WORK)/copied.sha
	@head -n 3 $< | cut -d' ' -f1 | cmp -s - $(HANDOFF_WORK)/copied.sha \
	  || { echo "handoff: $(HANDOFF_SOURCE).* changed while it was copied, run again"; rm -f $<; exit 1; }

# LEF AND LIBERTY
# One session a corner, by the flow's own view script on the copy, which lies under the names that the
# script reads. A top reads its partitions' views of the same corner.
HANDOFF_VIEWS = $(HANDOFF_OUT)/$(DESIGN_NAME)_routed.lef $(foreach corner,ss tt ff,$(HANDOFF_OUT)/$(DESIGN_NAME)_routed_$(corner).lib)

$(HANDOFF_VIEWS) &: $(HANDOFF_COPIES)
	for corner in ss tt ff; do \
	  BUILD=$(HANDOFF_WORK) ABSTRACT_CORNER=$$(echo $$corner | tr a-z A-Z) $(call HANDOFF_PART_ENV,$$corner) \
	  $(PNR_CMD) -log $(HANDOFF_WORK)/logs/views_$$corner.log flow/handoff/views.tcl > /dev/null \
	    || { tail -30 $(HANDOFF_WORK)/logs/views_$$corner.log; exit 1; }; \
	done
	cp $(addprefix $(HANDOFF_WORK)/abstract/,$(notdir $(HANDOFF_VIEWS))) $(HANDOFF_OUT)/

# NETLISTS AND CONSTRAINTS
# One session a mode, since a port delay that has a reference pin can't be replaced once it is read. The
# functional file must create every clock of the design file at its period in ps.
HANDOFF_NETLISTS = $(HANDOFF_OUT)/$(DESIGN_NAME).v $(HANDOFF_OUT)/$(DESIGN_NAME)_physical.v
HANDOFF_SDCS = $(HANDOFF_OUT)/$(DESIGN_NAME)_func.sdc $(HANDOFF_OUT)/$(DESIGN_NAME)_shift.sdc
HANDOFF_PERIODS = $(shell python3 -c 'import json, sys; print(" ".join(clock["port"] + "=" + str(round(clock["period_ns"] * 1000)) \
	for clock in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON))

$(HANDOFF_NETLISTS) $(HANDOFF_SDCS) &: $(HANDOFF_COPIES)
	for mode in func:$(SDC_FILE) shift:$(SHIFT_SDC_FILE); do \
	  BUILD=$(HANDOFF_WORK) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_MODE=$${mode%%:*} \
	  HANDOFF_SDC=$${mode#*:} $(call HANDOFF_PART_ENV,ss) \
	  $(PNR_CMD) -log $(HANDOFF_WORK)/logs/constraints_$${mode%%:*}.log flow/handoff/constraints.tcl > /dev/null \
	    || { tail -30 $(HANDOFF_WORK)/logs/constraints_$${mode%%:*}.log; exit 1; }; \
	done
	tclsh flow/handoff/sdc_check.tcl $(addprefix -period ,$(HANDOFF_PERIODS)) $(HANDOFF_OUT)/$(DESIGN_NAME)_func.sdc
	tclsh flow/handoff/sdc_check.tcl $(HANDOFF_OUT)/$(DESIGN_NAME)_shift.sdc

# SPEF
# The kit has one set of extraction rules (for a level on the updated kit, the derived set), so each corner
# gets the level's own extraction.
HANDOFF_SPEFS = $(foreach corner,ss tt ff,$(HANDOFF_OUT)/$(DESIGN_NAME)_$(corner).spef)

$(HANDOFF_SPEFS) &: $(HANDOFF_COPIES)
	for spef in $(HANDOFF_SPEFS); do cp $(HANDOFF_WORK)/6_final.spef $$spef || exit 1; done

# SCAN CHAINS
# A top's chains are traced through the partitions' netlists, so its list names every flop.
HANDOFF_SCAN = $(HANDOFF_OUT)/$(DESIGN_NAME)_scan_chains.txt

$(HANDOFF_SCAN): $(HANDOFF_OUT)/$(DESIGN_NAME).v
	python3 flow/handoff/scan.py --top $(DESIGN_NAME) --netlist $< $(foreach netlist,$(call handoff_part,.v),--netlist $(netlist)) \
	  --kit-models $(PLATFORM_DIR)/verilog/stdcell $(foreach model,$(SCAN_MODELS),--model $(model)) --out $@

# MANIFEST
HANDOFF_FILES = $(HANDOFF_OUT)/$(DESIGN_NAME).gds $(HANDOFF_VIEWS) $(HANDOFF_NETLISTS) $(HANDOFF_SDCS) $(HANDOFF_SPEFS) $(HANDOFF_SCAN)

handoff_level: $(HANDOFF_OUT)/manifest.txt
	@cat $<

$(HANDOFF_OUT)/manifest.txt: $(HANDOFF_FILES)
	@for file in $^; do [ -s $$file ] || { echo "handoff: $$file is empty"; exit 1; }; done
	cd $(@D) && { echo "file size sha256"; for file in $$(ls | grep -vx manifest.txt); do \
	  echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1)"; done; } > manifest.txt

# COMMITTED VIEWS
# The LEF and Liberty of each level's first layout, frozen for release 1.0 and final for a speed grade.
# Every file is checked against its handoff's manifest before any is copied.
VIEWS_COMMITTED = views
VIEWS_COMMIT_LEVELS = $(HANDOFF_LEVELS) $(HANDOFF_GRADE_LEVELS)
VIEWS_SOURCE = $(HANDOFF)/$(LEVEL)/$(firstword $(HANDOFF_VARIANTS))
VIEWS_SOURCE_FILES = $(addprefix $(VIEWS_SOURCE)/,$(DESIGN_NAME)_routed.lef $(foreach corner,ss tt ff,$(DESIGN_NAME)_routed_$(corner).lib))

views_commit:
	$(foreach level,$(VIEWS_COMMIT_LEVELS),$(MAKE) views_check LEVEL=$(level) &&) true
	$(foreach level,$(VIEWS_COMMIT_LEVELS),$(MAKE) views_copy LEVEL=$(level) &&) true

views_check:
	@for file in $(VIEWS_SOURCE_FILES); do \
	  [ -s $$file ] && grep -qxF "$$(basename $$file) $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1)" $(VIEWS_SOURCE)/manifest.txt \
	    || { echo "views_commit: $$file is missing or not the one in $(VIEWS_SOURCE)/manifest.txt"; exit 1; }; \
	done

VIEWS_FOLDER = $(LEVEL)

views_copy:
	mkdir -p $(VIEWS_COMMITTED)/$(VIEWS_FOLDER)
	cp $(VIEWS_SOURCE_FILES) $(VIEWS_COMMITTED)/$(VIEWS_FOLDER)/

# The grade's top after the degraded notice's ECO, committed as views/<top>_eco.
.PHONY: views_commit_degraded
DEGRADED_VIEWS = LEVEL=$(GRADE_TOP) VIEWS_SOURCE=$(HANDOFF)/$(GRADE_TOP)/eco VIEWS_FOLDER=$(GRADE_TOP)_eco

views_commit_degraded:
	$(MAKE) views_check $(DEGRADED_VIEWS)
	$(MAKE) views_copy $(DEGRADED_VIEWS)
