# SIGN-OFF
# Every level from the committed files to GDS, then the late kit update on the frozen layouts, then the
# sign-off command on each configuration and the project's own checks. The layouts are built first and
# in order, so that the frozen and the ECO chains can then run side by side. In each chain the partition
# goes first, because the top's run reads its verdict. Each frozen level's handoff comes ahead of its
# run, which holds the committed views to the handoff's.
SIGNOFF_CORES = 8
SIGNOFF_FLAGS =

.PHONY: signoff signoff_layouts signoff_frozen signoff_partition signoff_top signoff_eco release_defs

# The own checks run even when a level's sign-off fails, and the target fails if anything did. A release
# run is make signoff SIGNOFF_FLAGS=--release, after the figures have been recorded by runs of each
# configuration with --record, since a release run compares with the record.
signoff: signoff_layouts
	$(MAKE) -j 3 -k signoff_frozen signoff_eco signoff_grade

signoff_layouts:
	$(MAKE) LEVEL=lane_partition gds views_routed abstract
	$(MAKE) LEVEL=mac_array gds
	$(MAKE) eco LEVEL=mac_array
	$(MAKE) grade_layouts
	$(MAKE) degraded_eco
	$(MAKE) release_defs

# The seven final DEFs must match release 1.3's run. The hashes of earlier releases in runs/ hold at their
# own release commits.
release_defs:
	sha256sum -c runs/release-1.3.sha256

signoff_frozen:
	status=0; $(MAKE) signoff_top || status=1; $(MAKE) -k own_checks || status=1; exit $$status

signoff_eco:
	status=0; $(MAKE) eco_signoff LEVEL=lane_partition ECO_SIGNOFF_CORES=$(SIGNOFF_CORES) || status=1; \
	  $(MAKE) eco_signoff LEVEL=mac_array ECO_SIGNOFF_CORES=$(SIGNOFF_CORES) || status=1; \
	  $(MAKE) -k eco_own_checks || status=1; exit $$status

# A chain's levels: release 1.0's frozen levels unless the speed grade's are named.
SIGNOFF_PART = lane_partition
SIGNOFF_TOP = mac_array
SIGNOFF_VARIANT = frozen

signoff_top: signoff_partition
	$(MAKE) LEVEL=$(SIGNOFF_TOP) gds
	$(MAKE) handoff_level LEVEL=$(SIGNOFF_TOP) HANDOFF_VARIANT=$(SIGNOFF_VARIANT)
	signoff run signoff/$(SIGNOFF_TOP).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/$(SIGNOFF_TOP)/signoff

signoff_partition:
	$(MAKE) LEVEL=$(SIGNOFF_PART) gds views_routed
	$(MAKE) handoff_level LEVEL=$(SIGNOFF_PART) HANDOFF_VARIANT=$(SIGNOFF_VARIANT)
	signoff run signoff/$(SIGNOFF_PART).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/$(SIGNOFF_PART)/signoff

# SPEED GRADE 1200
# Built from RTL like release 1.0's frozen levels, then taken through the degraded notice's ECO on its top
# (release 1.2). make signoff_1200 builds and signs off the grade alone, before and after the ECO. The ECO's
# run reads the grade partition's and comes last in the chain: run beside the grade's top, it made four tops'
# sign-offs at once, which ran out of memory on 48 GB.
GRADE_VARIANT = final
GRADE_CHAIN = SIGNOFF_PART=$(GRADE_PART) SIGNOFF_TOP=$(GRADE_TOP) SIGNOFF_VARIANT=$(GRADE_VARIANT)

.PHONY: grade_layouts signoff_grade signoff_1200 signoff_degraded

grade_layouts:
	$(MAKE) LEVEL=$(GRADE_PART) gds views_routed abstract
	$(MAKE) LEVEL=$(GRADE_TOP) gds

signoff_grade:
	status=0; $(MAKE) signoff_top $(GRADE_CHAIN) || status=1; $(MAKE) -k own_checks_1200 || status=1; \
	  $(MAKE) signoff_degraded || status=1; exit $$status

signoff_degraded:
	$(MAKE) degraded_eco
	$(MAKE) handoff_level LEVEL=$(GRADE_TOP) HANDOFF_VARIANT=eco
	status=0; signoff run signoff/$(GRADE_TOP)_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/degraded_eco/signoff || status=1; \
	  $(MAKE) -k degraded_own_checks || status=1; exit $$status

signoff_1200: grade_layouts
	$(MAKE) degraded_eco
	$(MAKE) signoff_grade
