# SIGN-OFF
# Every level from the committed files to GDS, the sign-off command on each, then the project's own
# checks across the levels. The partition goes first, because the top's run reads its verdict. Each
# level's handoff comes ahead of its run, which holds the committed views to the handoff's.
SIGNOFF_CORES = 8
SIGNOFF_FLAGS =

.PHONY: signoff signoff_partition signoff_top signoff_eco

# The own checks run even when a level's sign-off fails, and the target fails if anything did. The late
# kit update follows on the frozen layouts, with its own sign-off and the same own checks. A release run
# is make signoff SIGNOFF_FLAGS="--release --record".
signoff:
	status=0; $(MAKE) signoff_top || status=1; $(MAKE) -k own_checks || status=1; \
	  $(MAKE) signoff_eco || status=1; $(MAKE) -k eco_own_checks || status=1; exit $$status

signoff_eco:
	$(MAKE) eco_signoff LEVEL=lane_partition ECO_SIGNOFF_CORES=$(SIGNOFF_CORES)
	$(MAKE) eco_signoff LEVEL=mac_array ECO_SIGNOFF_CORES=$(SIGNOFF_CORES)

signoff_top: signoff_partition
	$(MAKE) LEVEL=mac_array gds
	$(MAKE) handoff_level LEVEL=mac_array HANDOFF_VARIANT=frozen
	signoff run signoff/mac_array.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/mac_array/signoff

signoff_partition:
	$(MAKE) LEVEL=lane_partition gds views_routed
	$(MAKE) handoff_level LEVEL=lane_partition HANDOFF_VARIANT=frozen
	signoff run signoff/lane_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/lane_partition/signoff
