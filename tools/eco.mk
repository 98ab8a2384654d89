# Equivalence of a metal-only change's synthesized netlist with its patched RTL: gatesyn writes the
# reference, eqcheck proves it, with the hints of release 1.1's synthesis and of the new one
include tools/tools.mk

# eqcheck refuses paths through links and inputs in its working folder: it works in the real build
# folder with its inputs one below.
ECO_INPUTS = $(ECO_WORK)/in

.PHONY: eco-eqcheck

eco-eqcheck:
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_INPUTS)
	cp $(ECO_NETLIST) $(ECO_INPUTS)/impl.v
	$(SYNTH_REF) --top sulafat_trk -G LANES=$(LANES) --lib $(SLOW_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
	    -o $(ECO_INPUTS)/ref.v $(ECO_RTL) > $(ECO_WORK)/ref.log 2>&1
	index=0; for stages in $(ECO_STAGES); do cp -r $$stages $(ECO_INPUTS)/stages$$index; index=$$((index + 1)); done
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/impl.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'sulafat_trk'" \
	    "verilog_design2_top: 'sulafat_trk'" \
	    "liberty_files: ['$(SLOW_LIB)'$(foreach lib,$(SRAM_LIBS),, '$(lib)')]" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: ['core_clk', 'obs_clk']" \
	    "control_rule: off" \
	    "hints: [$$(cd $(ECO_INPUTS) && ls -d stages* | sed "s/.*/'in\/&'/" | paste -sd, -)]" \
	    "report_json: report.json" \
	    "budget_wall_s: 3000" > $(ECO_WORK)/job.yaml
	cd $(ECO_WORK) && $(EQUIV_CMD) job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
