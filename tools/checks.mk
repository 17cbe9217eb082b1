# FOUR-STATE CHECK
# The RTL runs in four states with the memories' own models, and the run fails on any unknown control
# output after reset.
XPROP_LIST = build/xprop/files.f
define XPROP_CMD
	mkdir -p build/xprop
	python3 -c 'import json, sys; print("\n".join(sys.argv[2:] + json.load(open(sys.argv[1]))["files"] + ["tb/xprop_tb.sv"]))' \
	  designs/mac_array.json sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v > $(XPROP_LIST)
	poppy sim -f $(XPROP_LIST) --top xprop_tb --seed 1 --threads 2 > build/xprop/run.log 2>&1 || { tail -20 build/xprop/run.log; exit 1; }
	@grep -q '^XPROP PASS' build/xprop/run.log || { tail -20 build/xprop/run.log; exit 1; }
	@grep '^XPROP' build/xprop/run.log
endef
