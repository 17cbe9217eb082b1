# FOUR-STATE CHECK
# The RTL runs in four states with the memories' own models, and the run fails on any unknown control
# output after reset. Each set of own checks runs it in a folder of its own, since the chains of make
# signoff may run it at the same time.
XPROP_DIR = $(CHECKS)/xprop
XPROP_LIST = $(XPROP_DIR)/files.f
XPROP_DESIGN ?= designs/mac_array.json
XPROP_BENCH ?= tb/xprop_tb.sv
define XPROP_CMD
	mkdir -p $(XPROP_DIR)
	python3 -c 'import json, sys; print("\n".join(sys.argv[2:] + json.load(open(sys.argv[1]))["files"] + ["$(XPROP_BENCH)"]))' \
	  $(XPROP_DESIGN) sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v > $(XPROP_LIST)
	poppy sim -f $(XPROP_LIST) --top xprop_tb --seed 1 --threads 2 > $(XPROP_DIR)/run.log 2>&1 || { tail -20 $(XPROP_DIR)/run.log; exit 1; }
	@grep -q '^XPROP PASS' $(XPROP_DIR)/run.log || { tail -20 $(XPROP_DIR)/run.log; exit 1; }
	@grep '^XPROP' $(XPROP_DIR)/run.log
endef
