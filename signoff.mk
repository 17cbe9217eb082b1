# SIGN-OFF
# Every level from the committed files to GDS, then the late kit update on the frozen layouts, then the
# sign-off command on each configuration and the project's own checks. The layouts are built first and
# in order, so that the frozen and the ECO chains can then run side by side. In each chain the partition
# goes first, because the top's run reads its verdict. Each frozen level's handoff comes ahead of its
# run, which holds the committed views to the handoff's.
SIGNOFF_CORES = 8
SIGNOFF_FLAGS =

.PHONY: signoff signoff_layouts signoff_frozen signoff_partition signoff_top signoff_eco

# The own checks run even when a level's sign-off fails, and the target fails if anything did. A release
# run is make signoff SIGNOFF_FLAGS=--release, after the figures have been recorded by runs of each
# configuration with --record, since a release run compares with the record.
signoff: signoff_layouts
	$(MAKE) -j 2 -k signoff_frozen signoff_eco

signoff_layouts:
	$(MAKE) LEVEL=lane_partition gds views_routed abstract
	$(MAKE) LEVEL=mac_array gds
	$(MAKE) eco LEVEL=mac_array

signoff_frozen:
	status=0; $(MAKE) signoff_top || status=1; $(MAKE) -k own_checks || status=1; exit $$status

signoff_eco:
	status=0; $(MAKE) eco_signoff LEVEL=lane_partition ECO_SIGNOFF_CORES=$(SIGNOFF_CORES) || status=1; \
	  $(MAKE) eco_signoff LEVEL=mac_array ECO_SIGNOFF_CORES=$(SIGNOFF_CORES) || status=1; \
	  $(MAKE) -k eco_own_checks || status=1; exit $$status

signoff_top: signoff_partition
	$(MAKE) LEVEL=mac_array gds
	$(MAKE) handoff_level LEVEL=mac_array HANDOFF_VARIANT=frozen
	signoff run signoff/mac_array.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/mac_array/signoff

signoff_partition:
	$(MAKE) LEVEL=lane_partition gds views_routed
	$(MAKE) handoff_level LEVEL=lane_partition HANDOFF_VARIANT=frozen
	signoff run signoff/lane_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/lane_partition/signoff
