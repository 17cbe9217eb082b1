# RTL EQUIVALENCE
# The last netlist of the placement stage is proved against a word-level reference of the RTL, with the
# memories compared at their pins and scan_en held low. The chains drive scan_out, which the RTL ties
# low, so that port is taken off the reference and turned into a wire in a copy of the netlist.
EQUIV_RTL_DIR = $(realpath build)/$(LEVEL)/equiv_rtl
EQUIV_NETLIST ?= $(BUILD)/3_place.v
EQUIV_LIBS = $(SLOW_LIB_FILES) $(abspath $(ADDITIONAL_LIBS))
define EQUIV_RTL_CMD
	rm -rf $(EQUIV_RTL_DIR) && mkdir -p $(EQUIV_RTL_DIR)/inputs
	gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(foreach macro,$(MACRO_NAMES),--blackbox $(macro)) \
	  --remove-port scan_out --findings $(EQUIV_RTL_DIR)/inputs/findings.txt -o $(EQUIV_RTL_DIR)/inputs/ref.v $(RTL_FILES) \
	  > $(EQUIV_RTL_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_RTL_DIR)/ref.log; exit 1; }
	sed -E -e '/^ +scan_out,$$/d' -e 's/^( *)output( \[[0-9]+:0\])? scan_out;/\1wire\2 scan_out;/' $(EQUIV_NETLIST) > $(EQUIV_RTL_DIR)/inputs/net.v
	@grep -Eq '^ *wire( \[[0-9]+:0\])? scan_out;' $(EQUIV_RTL_DIR)/inputs/net.v && ! grep -Eq '^ +scan_out[,)]' $(EQUIV_RTL_DIR)/inputs/net.v \
	  || { echo "equiv_rtl: scan_out could not be taken off $(EQUIV_NETLIST)"; exit 1; }
	cp -r $(BUILD)/synth_stages $(EQUIV_RTL_DIR)/inputs/stages
	@{ echo "input_paths:"; \
	  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
	  echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(DESIGN_NAME)"; \
	  echo "verilog_design2_top: $(DESIGN_NAME)"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(EQUIV_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk]"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_RTL_DIR)/job.yaml
	cd $(EQUIV_RTL_DIR) && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep -o 'Verdict: [A-Z]*[^:]*' $(EQUIV_RTL_DIR)/run.log
endef
