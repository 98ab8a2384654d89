# Sulafat-TRK: set-up, synthesis, layout and sign-off on sky130hd, for one level at a time
#   sulafat_trk   the base, three lanes (design.json)
#   sulafat_trk4  four lanes (designs/sulafat_trk4.json)
LEVELS    = sulafat_trk sulafat_trk4
LEVEL    ?= sulafat_trk
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif
DESIGN_FILE = $(if $(filter sulafat_trk,$(LEVEL)),design.json,designs/$(LEVEL).json)
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
# The constraints read core_clk's period from the level's design file.
export TRK_DESIGN_FILE = $(DESIGN_FILE)

include tools/tools.mk
-include scripts/checks.mk
-include flow/handoff.mk
include flow/levels.mk

LEVEL_BUILD = build/$(LEVEL)
BUILD     ?= $(LEVEL_BUILD)/flow
PYTHON    ?= python3
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

SETUP     = $(BUILD)/setup
SYNTH_DIR = $(BUILD)/synth
PLAN_DIR  = $(BUILD)/floorplan
ORFS_WORK = $(abspath $(BUILD)/orfs)
RESULTS   = $(ORFS_WORK)/results/sky130hd/$(LEVEL)/base
REPORTS   = $(BUILD)/reports
PLACED_DEF = $(BUILD)/placed.def

SLOW_LIB  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAMS     = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS = $(foreach sram,$(SRAMS),$(SETUP)/sram/$(sram).lib)
SRAM_LEFS = $(foreach sram,$(SRAMS),$(SETUP)/sram/$(sram).lef)
TECH_LEF  = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF  = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
CONSTRAINTS = constraints/common.sdc constraints/func.sdc constraints/shift.sdc constraints/period.tcl $(DESIGN_FILE)

FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
       FLOW_BUILD=$(abspath $(BUILD)) FLOW_LEVEL=$(LEVEL) NUM_CORES=$(NUM_CORES) LIB_FILES="$(SLOW_LIB) $(abspath $(SRAM_LIBS))" \
       SLOW_LIB_FILES="$(SLOW_LIB) $(abspath $(SRAM_LIBS))" FAST_LIB_FILES="$(FAST_LIB) $(abspath $(SRAM_LIBS))" \
       $(FLOW_TOOL_ARGS)
# The flow would otherwise redo synthesis at every call. Since make then takes the netlist as old,
# a netlist or flow constraints of new content remove the flow's databases by hand.
FLOW_KEEP = -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: FORCE all test test-function test-layout bench-release signoff-level $(addprefix signoff-,$(LEVELS)) early-synth derived-rtl derived-rtl-check layout-digest model-test function-checks bench-bad-inputs fifo-bench fifo-bench-test setup synth floorplan place cts global-route route finish signoff flow-checks-test picture congestion-map clock-stages check-placed check-placed-test xcheck xcheck-test early equivalence ci-flow clean-flow

all: place

# The checks that CI runs on every landing
# The function checks of both levels beside the base's flow through placement and the four-lane level's
# early check on its synthesized netlist; each side runs its own steps one at a time.
test:
	$(MAKE) -j2 --output-sync=recurse test-function test-layout

test-function:
	$(MAKE) -j1 derived-rtl-check model-test function-checks bench-bad-inputs fifo-bench fifo-bench-test
	$(MAKE) -j1 function-checks bench-bad-inputs LEVEL=sulafat_trk4

test-layout:
	$(MAKE) -j1 ci-flow
	$(MAKE) -j1 early-synth LEVEL=sulafat_trk4

# The derived level's top, generated from the base's
derived-rtl:
	$(PYTHON) scripts/derive_level.py --name sulafat_trk4 --lanes 4 --out rtl/sulafat_trk4.sv

# It must fail on a copy whose lane count is the base's.
derived-rtl-check:
	$(PYTHON) scripts/derive_level.py --name sulafat_trk4 --lanes 4 --out rtl/sulafat_trk4.sv --check
	mkdir -p build
	sed 's/^\(  parameter int LANES = \)4/\13/' rtl/sulafat_trk4.sv > build/sulafat_trk4_bad.sv
	! cmp -s rtl/sulafat_trk4.sv build/sulafat_trk4_bad.sv
	! $(PYTHON) scripts/derive_level.py --name sulafat_trk4 --lanes 4 --out build/sulafat_trk4_bad.sv --check

model-test:
	$(PYTHON) -m pytest -q model

# The lock is the project's, so it is compared in the base's run alone.
FUNCTION_ONLY_sulafat_trk  = lock,design,bench,coverage,mutants
FUNCTION_ONLY_sulafat_trk4 = design,bench,coverage,mutants

function-checks:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_ONLY_$(LEVEL)) -j 4 --out build/signoff/function_$(LEVEL)

# The observable FIFO alone, with a synchronizer model whose first stage settles late or early, in both
# simulators, and the same testbench on broken copies of the RTL, each of which must fail it
fifo-bench:
	$(MAKE) -f tools/sim.mk fifo-bench-all DESIGN_FILE=$(DESIGN_FILE)

fifo-bench-test:
	$(MAKE) -f tools/sim.mk fifo-bench-test DESIGN_FILE=$(DESIGN_FILE)

# Release 1.5's testbench, taken from its commit, on the base's RTL as it is now
bench-release:
	$(MAKE) -f tools/sim.mk bench-release

# The bench must fail on a copy of the RTL that keeps a signal's old half after a flagged block, and
# on one whose track reads of a status word ignore a write of that word in the same cycle.
BENCH_BAD = build/bench_bad/$(LEVEL)

bench-bad-inputs:
	rm -rf $(BENCH_BAD)
	for copy in keep_half read_during_write; do \
	    mkdir -p $(BENCH_BAD)/$$copy && cp -r rtl $(BENCH_BAD)/$$copy/ && \
	    for folder in tb tests tools design.json designs; do ln -s $(abspath $$folder) $(BENCH_BAD)/$$copy/$$folder; done; \
	done
	sed -i 's/stored_valid\[smp_signal\] <= !smp_ctx.flagged;/stored_valid[smp_signal] <= 1'"'"'b1;/' \
	    $(BENCH_BAD)/keep_half/rtl/trk_window.sv
	sed -i "s/^  assign status_rd_grant = .*/  assign status_rd_grant = 1'b1;/" $(BENCH_BAD)/read_during_write/rtl/trk_assoc.sv
	! cmp -s rtl/trk_window.sv $(BENCH_BAD)/keep_half/rtl/trk_window.sv
	! cmp -s rtl/trk_assoc.sv $(BENCH_BAD)/read_during_write/rtl/trk_assoc.sv
	! $(MAKE) -C $(BENCH_BAD)/keep_half -f tools/sim.mk bench-verilator DESIGN_FILE=$(DESIGN_FILE) TB_BUILD=out TB_RUNS=malformed
	grep -q "^BENCH FAIL" $(BENCH_BAD)/keep_half/out/logs/malformed.verilator.log
	! $(MAKE) -C $(BENCH_BAD)/read_during_write -f tools/sim.mk bench-verilator DESIGN_FILE=$(DESIGN_FILE) TB_BUILD=out TB_RUNS=gaps
	grep -q "status RAM word read and written in one cycle" $(BENCH_BAD)/read_during_write/out/logs/gaps.verilator.log

# Set-up over the kit
setup: $(SETUP)/setup.json

# Stamps of a step's inputs by content. A stamp is written again, and the step redone, only when a
# checksum changes, so that a checkout or a copy, whose dates are all new, redoes nothing.
define content_stamp
	mkdir -p $(dir $@)
	sha256sum $(filter-out FORCE,$^) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; $(1) fi
endef

$(SETUP)/inputs: flow/setup.py $(CAPACITANCE_CALIBRATION) constraints/common.sdc FORCE
	$(call content_stamp)

$(SETUP)/setup.json: $(SETUP)/inputs
	$(PYTHON) flow/setup.py --out $(SETUP) --sdc constraints/common.sdc --calibration $(CAPACITANCE_CALIBRATION)

# Synthesis
synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/inputs: $(RTL_FILES) tools/synth.tcl $(CONSTRAINTS) $(SETUP)/setup.json FORCE
	$(call content_stamp)

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/inputs
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=$(LEVEL) SYNTH_OUT=$(SYNTH_DIR) NUM_CORES=$(NUM_CORES) \
	SYNTH_DONT_USE_FILE=$(SETUP)/cells/synth_dont_use.txt SLOW_LIB=$(SLOW_LIB) \
	MACRO_LIBS="$(SRAM_LIBS)" MACRO_LEFS="$(SRAM_LEFS)" TECH_LEF=$(TECH_LEF) SC_LEF=$(CELL_LEF) \
	RTL_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/func.sdc \
	SYNTH_MARGIN=$$(sed -n 's/^MARGIN_SYNTHESIS = //p' $(SETUP)/margins.mk) \
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(PYTHON) tools/flow_log.py --synthesis $(SYNTH_DIR)/synth.log || { rm -f $@; exit 1; }

# Floorplan: outline and SRAM rows from the netlist, then the flow's floorplan steps
$(PLAN_DIR)/inputs: $(SYNTH_DIR)/synth.v flow/floorplan.py flow/levels.mk FORCE
	$(call content_stamp)

$(PLAN_DIR)/floorplan.json: $(PLAN_DIR)/inputs
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_DIR)/synth.v --lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
	    --setup $(SETUP)/setup.json --level $(LEVEL) $(if $(FROZEN_CORE),--frozen-core $(FROZEN_CORE)) --out $(PLAN_DIR)

$(BUILD)/flow.sdc: constraints/func.sdc
	echo "# Generated by the Makefile: the functional constraints for the flow" > $@
	echo "source $(abspath constraints/func.sdc)" >> $@

# The shift mode, which the flow's repair steps read beside the functional one
$(BUILD)/shift.sdc: constraints/shift.sdc
	echo "# Generated by the Makefile: the shift-mode constraints for the flow" > $@
	echo "source $(abspath constraints/shift.sdc)" >> $@

$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/synth.v FORCE
	mkdir -p $(RESULTS)
	cmp -s $< $@ || { rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*; cp $< $@; }

$(RESULTS)/1_2_yosys.sdc: $(BUILD)/flow.sdc FORCE
	mkdir -p $(RESULTS)
	cmp -s $< $@ || { rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*; cp $< $@; }

# A change of the flow's settings or of a placement script restarts the flow at the floorplan, and
# a later stage's script restarts it at that stage.
PLACE_HOOKS = flow/dont_use.tcl flow/post_detail_place.tcl flow/port_region.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/tapcell.tcl \
              flow/pdn.tcl flow/padding.tcl flow/stage_repair.tcl flow/net_weights.tcl tools/pnr_hooks.tcl
CTS_HOOKS   = flow/clock_trunk.tcl flow/clock_balance.tcl flow/post_cts.tcl flow/scan_enable.tcl flow/spares.tcl scripts/spares.py
GRT_HOOKS   = flow/global_route.tcl flow/post_global_route.tcl

$(RESULTS)/flow_inputs: flow/config.mk tools/tools.mk $(PLACE_HOOKS) $(CONSTRAINTS) $(PLAN_DIR)/floorplan.json $(BUILD)/shift.sdc FORCE
	$(call content_stamp,rm -f $(RESULTS)/[2-6]_*;)

$(RESULTS)/cts_inputs: $(CTS_HOOKS) $(RESULTS)/flow_inputs FORCE
	$(call content_stamp,rm -f $(RESULTS)/[4-6]_*;)

$(RESULTS)/grt_inputs: $(GRT_HOOKS) $(RESULTS)/cts_inputs FORCE
	$(call content_stamp,rm -f $(RESULTS)/[5-6]_*;)

$(RESULTS)/eco_inputs: flow/eco.tcl tools/pnr_hooks.tcl flow/clock_rebalance.tcl flow/antenna_check.tcl flow/stage_repair.tcl $(RESULTS)/grt_inputs FORCE
	$(call content_stamp)

floorplan: $(PLAN_DIR)/floorplan.json $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(RESULTS)/flow_inputs
	$(FLOW) $(FLOW_KEEP) floorplan

# Placement, then the placed DEF and its timing
place: floorplan
	$(FLOW) $(FLOW_KEEP) place
	env PLACED_ODB=$(RESULTS)/3_place.odb PLACED_DEF=$(PLACED_DEF) $(PNR_CMD) flow/write_def.tcl
	mkdir -p $(REPORTS)
	env PLACED_ODB=$(RESULTS)/3_place.odb LIB_FILES="$(SLOW_LIB) $(SRAM_LIBS)" \
	    LAYER_PARASITICS_FILE=$(SETUP)/rc/max.tcl MODE_SDC=$(BUILD)/flow.sdc \
	    $(PNR_CMD) flow/placed_checks.tcl > $(REPORTS)/placed_checks.log 2>&1
	$(PYTHON) tools/flow_log.py $(REPORTS)/placed_checks.log

# Clock tree, routing and the finished layout
cts: place $(RESULTS)/cts_inputs
	$(FLOW) $(FLOW_KEEP) cts

global-route: cts $(RESULTS)/grt_inputs
	$(FLOW) $(FLOW_KEEP) grt

# Detailed routing, the slew and hold ECO on the routed database, then fill. The ECO starts again
# from the router's database whenever that or the ECO's scripts change.
ECO_DIR   = $(BUILD)/eco
ECO_STAMP = $(RESULTS)/5_2_route.eco
RC_RULES_MAX = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RC_RULES_MIN = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

route: global-route $(RESULTS)/eco_inputs
	$(FLOW) $(FLOW_KEEP) 5_2_route
	if [ ! -f $(ECO_STAMP) ] || [ $(RESULTS)/5_2_route.odb -nt $(ECO_STAMP) ]; then \
	    cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_pre_eco.odb; fi
	if [ ! -f $(ECO_STAMP) ] || [ $(RESULTS)/5_2_route_pre_eco.odb -nt $(ECO_STAMP) ] || \
	   [ $(RESULTS)/eco_inputs -nt $(ECO_STAMP) ]; then \
	    mkdir -p $(ECO_DIR) && \
	    env ROUTED_ODB=$(RESULTS)/5_2_route_pre_eco.odb ECO_ODB=$(RESULTS)/5_2_route.odb ECO_DIR=$(abspath $(ECO_DIR)) \
	        SLOW_LIB_FILES="$(SLOW_LIB) $(SRAM_LIBS)" FAST_LIB_FILES="$(FAST_LIB) $(SRAM_LIBS)" \
	        ECO_SDC=$(BUILD)/flow.sdc ECO_SHIFT_SDC=$(BUILD)/shift.sdc LAYER_PARASITICS_FILE=$(SETUP)/rc/max.tcl \
	        RC_RULES_MAX=$(RC_RULES_MAX) RC_RULES_MIN=$(RC_RULES_MIN) ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 \
	        ECO_HOLD_MARGIN=$$(sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' flow/config.mk) \
	        ECO_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	        MARGIN_GLOBAL_ROUTE=$$(sed -n 's/^MARGIN_GLOBAL_ROUTE = //p' $(SETUP)/margins.mk) \
	        $(PNR_CMD) -threads $(NUM_CORES) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	        || { tail -20 $(ECO_DIR)/eco.log; exit 1; }; \
	    touch $(ECO_STAMP); fi
	$(FLOW) $(FLOW_KEEP) route

# The finished layout for sign-off: DEF, netlist, and the GDS with its pin shapes drawn as metal
FINAL = $(BUILD)/final

finish: route
	$(FLOW) $(FLOW_KEEP) finish
	mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.def $(FINAL)/$(LEVEL).def
	cp $(RESULTS)/6_final.v $(FINAL)/$(LEVEL).v
	$(PYTHON) flow/gds_pins.py $(RESULTS)/6_final.gds $(FINAL)/$(LEVEL).gds

# Whole sign-off of the finished layout, then the project's own layout checks and the hand-off
SIGNOFF_OUT ?= build/signoff/$(LEVEL)

# The project's checks run whatever the verdict, and make fails if either does.
# Both levels side by side, each with its output kept together; runs/signoff.csv holds a row set for
# each level, and sign-off replaces only its own level's rows, under a file lock.
signoff:
	$(MAKE) -j2 --output-sync=recurse $(addprefix signoff-,$(LEVELS))

# Each level's own steps run one at a time, since the stock flow's steps are not safe in parallel.
$(addprefix signoff-,$(LEVELS)): signoff-%:
	$(MAKE) -j1 signoff-level LEVEL=$*

signoff-level: finish
	$(MAKE) layout-digest
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --record -j $(NUM_CORES) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) project-checks || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) handoff-views-test || status=1; \
	echo "$(LEVEL): sign-off, project checks and hand-off $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# Checksums of the finished layout, for the run table: the DEF and netlist as written, the GDS
# with its dates zeroed
layout-digest:
	$(PYTHON) scripts/layout_digest.py --def $(FINAL)/$(LEVEL).def --netlist $(FINAL)/$(LEVEL).v \
	    --gds $(FINAL)/$(LEVEL).gds | tee $(FINAL)/digest.txt

# The placed checks must fail on constraints with an exception that matches nothing.
flow-checks-test:
	mkdir -p $(REPORTS)
	env PLACED_ODB=$(RESULTS)/3_place.odb LIB_FILES="$(SLOW_LIB) $(SRAM_LIBS)" \
	    LAYER_PARASITICS_FILE=$(SETUP)/rc/max.tcl MODE_SDC=tests/cases/unmatched.sdc \
	    $(PNR_CMD) flow/placed_checks.tcl > $(REPORTS)/placed_checks_test.log 2>&1
	! $(PYTHON) tools/flow_log.py $(REPORTS)/placed_checks_test.log

# Picture of a layout for runs/, by default the placed one
PICTURE_DEF ?= $(PLACED_DEF)
PICTURE     ?= $(REPORTS)/placed.png
PICTURE_WIDTH ?= 1200

picture:
	mkdir -p $(dir $(PICTURE))
	env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(SRAM_LEFS)" \
	    PLACED_DEF=$(PICTURE_DEF) PICTURE=$(PICTURE) PICTURE_WIDTH=$(PICTURE_WIDTH) openroad -exit -no_splash flow/picture.tcl

# Gcell edges over the global router's adjusted capacity at its first route, over the floorplan
CONGESTION_REPORT ?= $(ORFS_WORK)/reports/sky130hd/$(LEVEL)/base/congestion.rpt
CONGESTION_MAP    ?= $(REPORTS)/congestion.png

congestion-map:
	mkdir -p $(dir $(CONGESTION_MAP))
	$(PYTHON) scripts/congestion_map.py --floorplan $(PLAN_DIR)/floorplan.json --report $(CONGESTION_REPORT) \
	    --out $(CONGESTION_MAP)

# Stage table of the core_clk tree at ss on the extraction of the insertion check, for the latest and
# earliest pins and the ready flip-flop of the residual port, and the clock gates with their registers
CLOCK_STAGES ?= $(REPORTS)/clock_stages.txt

clock-stages:
	test -f $(CHECKS_BUILD)/clock/ss_100C_1v60.spef
	mkdir -p $(dir $(CLOCK_STAGES))
	env CHECK_ODB=$(CHECK_ODB) LIB_FILES="$(SLOW_LIB) $(SRAM_LIBS)" MODE_SDC=constraints/func.sdc \
	    SPEF=$(CHECKS_BUILD)/clock/ss_100C_1v60.spef CLOCK_SINKS='u_input.ready_q$$_DFF_PP0_/CLK' \
	    $(PNR_CMD) -threads 4 scripts/clock_stages.tcl > $(CLOCK_STAGES).log 2>&1
	sed -n '/^core_clk sinks/,/^clock stages done/p' $(CLOCK_STAGES).log > $(CLOCK_STAGES)
	grep -q "^clock stages done" $(CLOCK_STAGES)

check-placed:
	$(PYTHON) scripts/check_placed.py --def $(PLACED_DEF) --floorplan $(PLAN_DIR)/floorplan.json \
	    --config flow/config.mk

# The check must fail on a placed DEF whose SRAM was turned.
check-placed-test:
	$(PYTHON) scripts/check_placed.py --self-test --def $(PLACED_DEF) --floorplan $(PLAN_DIR)/floorplan.json \
	    --config flow/config.mk

# Four-state simulation: no control output unknown after reset
XCHECK_BUILD ?= $(LEVEL_BUILD)/xcheck

xcheck:
	$(PYTHON) scripts/xcheck --design $(DESIGN_FILE) --build $(XCHECK_BUILD)

# The check must fail when the observable queue's valid flags have no reset.
xcheck-test:
	$(PYTHON) scripts/xcheck --design $(DESIGN_FILE) --self-test --build $(XCHECK_BUILD)/broken

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# A level that CI does not place, held to its limits on its synthesized netlist
early-synth: synth
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_DIR)/synth.v

equivalence:
	$(MAKE) -f tools/equivalence.mk PLACED_ODB=$(RESULTS)/3_place.odb RTL_FILES="$(RTL_FILES)" TOP=$(LEVEL) \
	    SLOW_LIB=$(SLOW_LIB) SRAM_LIBS="$(SRAM_LIBS)" BUILD=$(BUILD)

ci-flow: place flow-checks-test equivalence early check-placed check-placed-test

clean-flow:
	rm -rf $(BUILD)

