# SYNTHESIS
SYNTH_CMD = gatesyn --run-record $(BUILD)/logs/1_synth.record.json tools/synth.tcl

# PLACE AND ROUTE
PNR_CMD = laypnr -no_init -no_splash -exit -threads $(NUM_THREADS)
# Procedures for the router's own commands, which every layout script sources.
export PNR_HOOKS = tools/pnr_hooks.tcl

# PICTURES
# laypnr draws no picture, and openroad's save_image wrote no file here, so KLayout draws from the DEF.
PYTHON_EXE ?= python3
IMAGE_CMD = $(PYTHON_EXE) $(IMAGE_SCRIPT)
ROUTED_IMAGE_CMD = $(PYTHON_EXE) flow/common/routed_image.py

# GDS
# KLayout merges the final DEF with the kit's cell layouts.
GDS_CMD = $(PYTHON_EXE) flow/common/gds.py

# SIMULATION AND EQUIVALENCE
SIM_CMD = poppy sim
EQUIV_CMD = eqcheck
# The top's bench in Verilator at other lane pair counts (make pairs)
include tools/pairs.mk

# SCAN SWAP EQUIVALENCE
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real build folder
# with copies of both netlists one folder below. SI reads the flop's own QN until stitching, which the
# control rule would flag as a new reader, and only one clock exists, so the rule is off.
EQUIV_DIR = $(realpath build)/$(LEVEL)/equiv_scan
define EQUIV_SCAN_CMD
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	cp $(BUILD)/1_synth.v $(EQUIV_DIR)/inputs/synth.v
	cp $(BUILD)/2_floorplan.v $(EQUIV_DIR)/inputs/floorplan.v
	@{ echo "input_paths: [inputs/synth.v, inputs/floorplan.v]"; \
	  echo "verilog_design1_top: $(DESIGN_NAME)"; \
	  echo "verilog_design2_top: $(DESIGN_NAME)"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(SLOW_LIB_FILES) $(abspath $(ADDITIONAL_LIBS)))]"; \
	  echo "registers: paired"; \
	  echo "clock: [clk]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "budget_wall_s: 600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@grep -o 'Verdict: [A-Z]*[^:]*' $(EQUIV_DIR)/run.log
endef

# CONSTRAINT MATCHES
# The timer only warns when a constraint names nothing (object not found, an empty list, no such
# clock), so a stage's log is searched for those warnings and the stage fails on any of them.
SDC_NOMATCH_PATTERN = STA-0(138|349|351|353|361|363|366|47[0-9])
SDC_MATCH_CHECK = ! grep -E '$(SDC_NOMATCH_PATTERN)' $(1) || { echo "a constraint matches nothing, see $(1)"; exit 1; }
