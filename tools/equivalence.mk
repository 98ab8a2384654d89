# Equivalence of the placed netlist with the RTL: gatesyn writes the reference, eqcheck proves it
include tools/tools.mk

# The RTL reads some arrays past their end (gatesyn SV-276), which the reference writes as x, so
# an x of the reference may take any value (golden_x: dont_care).
# eqcheck refuses paths through links, so it works in the real build folder with its inputs one below.
WORK   := $(realpath $(BUILD))/eqcheck
INPUTS := $(WORK)/in

.PHONY: eqcheck
eqcheck:
	rm -rf $(WORK)
	mkdir -p $(INPUTS)
	env PLACED_ODB=$(PLACED_ODB) PLACED_NETLIST=$(INPUTS)/placed_full.v $(PNR_CMD) flow/write_netlist.tcl > $(WORK)/netlist.log 2>&1
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	    text = re.sub(r',\s*scan_out\)', ')', text, count=1).replace('output [7:0] scan_out;', 'wire [7:0] scan_out;'); \
	    open(sys.argv[2], 'w').write(text)" $(INPUTS)/placed_full.v $(INPUTS)/placed.v
	$(SYNTH_REF) --top $(TOP) --lib $(SLOW_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(abspath $(lib))) \
	    --remove-port scan_out -o $(INPUTS)/ref.v $(abspath $(RTL_FILES)) > $(WORK)/ref.log 2>&1
	cp -r $(realpath $(BUILD))/synth/stages $(INPUTS)/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/placed.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: ['$(SLOW_LIB)'$(foreach lib,$(SRAM_LIBS),, '$(abspath $(lib))')]" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: ['core_clk', 'obs_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "report_json: report.json" \
	    "budget_wall_s: 1800" > $(WORK)/job.yaml
	cd $(WORK) && $(EQUIV_CMD) job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
