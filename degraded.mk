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
