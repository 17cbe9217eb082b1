# HANDOFF
# Every view of a routed level in one folder a layout, frozen or after the ECO, with a manifest. The
# partition goes first, because the top is timed with the partition's views from its own handoff.
HANDOFF = build/handoff
HANDOFF_LEVELS = lane_partition mac_array
HANDOFF_THREADS = 4
HANDOFF_VARIANT = frozen

.PHONY: handoff handoff_frozen handoff_eco handoff_level views_commit

handoff: handoff_frozen
	@for level in $(HANDOFF_LEVELS); do \
	  if [ -e build/eco/$$level/6_eco.odb ]; then \
	    $(MAKE) handoff_level LEVEL=$$level HANDOFF_VARIANT=eco NUM_THREADS=$(HANDOFF_THREADS) || exit 1; \
	  else \
	    echo "handoff: $$level has no ECO database (build/eco/$$level/6_eco.odb), so $(HANDOFF)/$$level/eco is removed"; \
	    rm -rf $(HANDOFF)/$$level/eco; \
	  fi; \
	done

handoff_frozen:
	$(foreach level,$(HANDOFF_LEVELS),$(MAKE) handoff_level LEVEL=$(level) HANDOFF_VARIANT=frozen NUM_THREADS=$(HANDOFF_THREADS) &&) true

handoff_eco:
	$(foreach level,$(HANDOFF_LEVELS),$(MAKE) handoff_level LEVEL=$(level) HANDOFF_VARIANT=eco NUM_THREADS=$(HANDOFF_THREADS) &&) true

ifeq ($(filter $(HANDOFF_VARIANT),frozen eco),)
$(error HANDOFF_VARIANT is frozen or eco, not $(HANDOFF_VARIANT))
endif

HANDOFF_OUT = $(HANDOFF)/$(LEVEL)/$(HANDOFF_VARIANT)
HANDOFF_WORK = $(HANDOFF)/work/$(LEVEL)/$(HANDOFF_VARIANT)
HANDOFF_SOURCE = $(if $(filter eco,$(HANDOFF_VARIANT)),$(ECO)/6_eco,$(BUILD)/6_final)
HANDOFF_GDS_STAMP = $(dir $(HANDOFF_SOURCE))gds.stamp

# PARTITIONS
# A top reads each partition's views and netlist from the partition's handoff of the same layout.
handoff_part = $(foreach block,$(PARTITIONS),$(HANDOFF)/$(block)/$(HANDOFF_VARIANT)/$(block)$(1))
HANDOFF_PART_FILES = $(call handoff_part,.gds) $(call handoff_part,.v) $(call handoff_part,_routed.lef) \
	$(foreach corner,ss tt ff,$(call handoff_part,_routed_$(corner).lib))
HANDOFF_PART_ENV = $(if $(PARTITIONS),ADDITIONAL_LEFS="$(call handoff_part,_routed.lef)" \
	ADDITIONAL_LIBS="$(call handoff_part,_routed_$(1).lib)" FAST_ADDITIONAL_LIBS="$(call handoff_part,_routed_ff.lib)")

# INPUTS
# The database, SPEF and GDS come first, in this order, since their copies are checked against the stamp.
HANDOFF_INPUTS = $(addprefix $(HANDOFF_SOURCE),.odb .spef .gds .def) constraints/$(LEVEL).sdc constraints/$(LEVEL)_shift.sdc \
	$(FLOW_COMMON) flow/handoff/views.tcl flow/handoff/scan.py $(FLOW_LEVEL)/setup.tcl $(PNR_HOOKS) \
	scripts/scan_chains.py scripts/netlist.py $(SCAN_MODELS) flow/$(LEVEL)/config.mk tools/tools.mk handoff.mk $(HANDOFF_PART_FILES)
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
# One session a mode, since a port delay that has a reference pin can't be replaced once it is read.
HANDOFF_NETLISTS = $(HANDOFF_OUT)/$(DESIGN_NAME).v $(HANDOFF_OUT)/$(DESIGN_NAME)_physical.v
HANDOFF_SDCS = $(HANDOFF_OUT)/$(DESIGN_NAME)_func.sdc $(HANDOFF_OUT)/$(DESIGN_NAME)_shift.sdc

$(HANDOFF_NETLISTS) $(HANDOFF_SDCS) &: $(HANDOFF_COPIES)
	for mode in func:$(LEVEL) shift:$(LEVEL)_shift; do \
	  BUILD=$(HANDOFF_WORK) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_MODE=$${mode%%:*} \
	  HANDOFF_SDC=constraints/$${mode#*:}.sdc $(call HANDOFF_PART_ENV,ss) \
	  $(PNR_CMD) -log $(HANDOFF_WORK)/logs/constraints_$${mode%%:*}.log flow/handoff/constraints.tcl > /dev/null \
	    || { tail -30 $(HANDOFF_WORK)/logs/constraints_$${mode%%:*}.log; exit 1; }; \
	done
	tclsh flow/handoff/sdc_check.tcl $(HANDOFF_SDCS)

# SPEF
# ASAP7 has one set of extraction rules, so each corner gets the level's own extraction.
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
# The frozen layout's LEF and Liberty of each level. Every file is checked against its handoff's manifest
# before any is copied.
VIEWS_COMMITTED = views
view_names = $(1)_routed.lef $(foreach corner,ss tt ff,$(1)_routed_$(corner).lib)
HANDOFF_VIEW_FILES = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/frozen/,$(call view_names,$(level))))

# file
define view_check
[ -s $(1) ] && grep -qxF "$(notdir $(1)) $$(stat -c %s $(1)) $$(sha256sum $(1) | cut -d' ' -f1)" $(dir $(1))manifest.txt \
	  || { echo "views_commit: $(1) is missing or not the one in $(dir $(1))manifest.txt"; exit 1; }
endef

views_commit:
	@$(foreach file,$(HANDOFF_VIEW_FILES),$(call view_check,$(file)) &&) true
	$(foreach level,$(HANDOFF_LEVELS),mkdir -p $(VIEWS_COMMITTED)/$(level) && \
	  cp $(addprefix $(HANDOFF)/$(level)/frozen/,$(call view_names,$(level))) $(VIEWS_COMMITTED)/$(level)/ &&) true
