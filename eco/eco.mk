# Metal-only changes on release 1.1's routed layout
#
# Each change in eco/NAME holds patches of the RTL, model and testbench, the connections of its spares
# and its settings. make applies the patches to a copy of the project, proves the change's netlist
# against the patched RTL, makes the connections on release 1.1's database and routes only the
# change's nets, then signs the change off under signoff/sulafat_trk_NAME.toml.
ECO            ?= settings_changed
# The change's own folder is CHANGE_DIR, since the Makefile's slew ECO stage already has ECO_DIR.
CHANGE_DIR      = eco/$(ECO)
include $(CHANGE_DIR)/change.mk

ECO_BUILD       = $(abspath build/eco/$(ECO))
ECO_COPY        = $(ECO_BUILD)/project
ECO_RESULTS     = $(ORFS_WORK)/results/sky130hd/sulafat_trk/$(ECO)
ECO_LAYOUT      = $(ECO_BUILD)/layout
ECO_FINAL       = $(ECO_BUILD)/final
ECO_SIGNOFF_OUT = $(abspath build/signoff/sulafat_trk_$(ECO))
ECO_CHECKS      = $(ECO_BUILD)/checks
ECO_LEFS        = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
ECO_SOURCES     = $(shell git ls-files rtl model tb tests design.json 2>/dev/null || find rtl model tb tests design.json -type f)
ECO_PATCHES     = $(sort $(wildcard $(CHANGE_DIR)/*.patch))
BASE_ODB        = $(RESULTS)/6_final.odb

.PHONY: eco-function-checks eco-source eco-model-test eco-bench eco-synth eco-transplant eco-equivalence eco-layout \
        eco-signoff eco-checks eco-handoff eco-all

# Patched copy of the project
# The copy holds the patched sources and links to every other file, so that the simulator and the
# model's tests run in it unchanged. Sign-off runs from the project's root on the change's design
# file, which names the copy's sources and points the testbench at the copy's cases.
ECO_COPY_PATH = build/eco/$(ECO)/project

eco-source: $(ECO_COPY)/.patched

$(ECO_COPY)/.patched: $(ECO_PATCHES) $(ECO_SOURCES) eco/design_file.py
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r rtl model tb tests design.json $(ECO_COPY)/
	rm -rf $(ECO_COPY)/model/__pycache__ $(ECO_COPY)/model/.pytest_cache
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_COPY) < $$patch || exit 1; done
	cd $(ECO_COPY) && $(PYTHON) model/gen_cases.py > $(ECO_BUILD)/cases.log
	for item in $$(ls -A | grep -v -x -e build -e .git -e rtl -e model -e tb -e tests -e design.json); do \
	    ln -s $(CURDIR)/$$item $(ECO_COPY)/$$item; done
	ln -s $(abspath build) $(ECO_COPY)/build
	$(PYTHON) eco/design_file.py $(ECO_COPY_PATH) design.json $(ECO_BUILD)/design.json
	touch $@

eco-model-test: eco-source
	cd $(ECO_COPY) && $(PYTHON) -m pytest -q -p no:cacheprovider model

# The change's testbench on its RTL in both simulators
eco-bench: eco-source
	$(MAKE) -C $(ECO_COPY) -f tools/sim.mk bench-verilator bench-poppy TB_BUILD=$(ECO_BUILD)/tb

# Synthesis of the patched RTL, with release 1.1's set-up and script
ECO_RTL = $(addprefix $(ECO_COPY)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

eco-synth: eco-source
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD)/flow RTL_FILES="$(ECO_RTL)"

# Release 1.1's netlist with the changed unit's cones from the new synthesis
ECO_SYNTH = $(ECO_BUILD)/transplant/synth.v

eco-transplant: eco-synth
	mkdir -p $(dir $(ECO_SYNTH))
	$(PYTHON) scripts/cone_transplant.py --release $(SYNTH_DIR)/synth.v --new $(ECO_BUILD)/flow/synth/synth.v \
	    --lib $(SLOW_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) --unit $(ECO_UNIT) \
	    $(foreach bias,$(ECO_BIAS),--bias $(bias)) --out $(ECO_SYNTH) --report $(dir $(ECO_SYNTH))/transplant.txt

eco-equivalence: eco-transplant
	$(MAKE) --no-print-directory -f tools/eco.mk eco-eqcheck ECO_WORK=$(ECO_BUILD)/eqcheck ECO_NETLIST=$(ECO_SYNTH) \
	    ECO_RTL="$(ECO_RTL)" ECO_STAGES="$(SYNTH_DIR)/stages $(ECO_BUILD)/flow/synth/stages" LANES=$(LANES) \
	    SLOW_LIB=$(SLOW_LIB) SRAM_LIBS="$(abspath $(SRAM_LIBS))"

# The change on the routed database
# Connections first; then a scratch copy in which every other net is special wiring, so that the
# router leaves it as it lies; then the change's nets alone are routed and spliced into the DEF.
eco-layout: $(ECO_FINAL)/sulafat_trk.gds

ECO_LAYOUT_SCRIPTS = $(addprefix $(CHANGE_DIR)/,connect.tcl hold_nets.py route.tcl splice.py database.tcl)

$(ECO_FINAL)/sulafat_trk.gds: $(BASE_ODB) $(CHANGE_DIR)/connections.csv $(CHANGE_DIR)/change.mk $(ECO_LAYOUT_SCRIPTS)
	rm -rf $(ECO_LAYOUT) $(ECO_RESULTS) $(ECO_FINAL)
	mkdir -p $(ECO_LAYOUT) $(ECO_RESULTS) $(ECO_FINAL)
	env BASE_ODB=$(BASE_ODB) CONNECTIONS=$(CHANGE_DIR)/connections.csv CHANGED_NETS=$(ECO_LAYOUT)/changed_nets.txt \
	    PATCHED_ODB=$(ECO_LAYOUT)/patched.odb PATCHED_DEF=$(ECO_LAYOUT)/patched.def \
	    $(PNR_CMD) $(CHANGE_DIR)/connect.tcl > $(ECO_LAYOUT)/connect.log 2>&1 || { tail -5 $(ECO_LAYOUT)/connect.log; exit 1; }
	env TECH_LEF=$(TECH_LEF) LEFS="$(CELL_LEF) $(SRAM_LEFS)" CHANGED_NETS=$(ECO_LAYOUT)/changed_nets.txt CONNECTIONS=$(CHANGE_DIR)/connections.csv \
	    PATCHED_DEF=$(ECO_LAYOUT)/patched.def HELD_DEF=$(ECO_LAYOUT)/held.def \
	    openroad -python -exit $(CHANGE_DIR)/hold_nets.py > $(ECO_LAYOUT)/hold_nets.log 2>&1 \
	    || { tail -5 $(ECO_LAYOUT)/hold_nets.log; exit 1; }
	env LEFS="$(ECO_LEFS)" HELD_DEF=$(ECO_LAYOUT)/held.def ECO_LAYERS="$(firstword $(subst $(comma), ,$(ECO_WIRE_LAYERS))) \
	    $(lastword $(subst $(comma), ,$(ECO_WIRE_LAYERS)))" ECO_DIR=$(ECO_LAYOUT) ROUTED_DEF=$(ECO_LAYOUT)/routed.def \
	    $(PNR_CMD) -threads $(NUM_CORES) $(CHANGE_DIR)/route.tcl > $(ECO_LAYOUT)/route.log 2>&1 \
	    || { tail -5 $(ECO_LAYOUT)/route.log; exit 1; }
	$(PYTHON) $(CHANGE_DIR)/splice.py --patched $(ECO_LAYOUT)/patched.def --routed $(ECO_LAYOUT)/routed.def \
	    --nets $(ECO_LAYOUT)/changed_nets.txt --layers $(ECO_WIRE_LAYERS) --vias "$(ECO_VIAS)" --out $(ECO_LAYOUT)/spliced.def
	env LEFS="$(ECO_LEFS)" SPLICED_DEF=$(ECO_LAYOUT)/spliced.def FILLED_ODB=$(ECO_RESULTS)/6_1_fill.odb \
	    $(PNR_CMD) $(CHANGE_DIR)/database.tcl > $(ECO_LAYOUT)/database.log 2>&1 || { tail -5 $(ECO_LAYOUT)/database.log; exit 1; }
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/spares_plan.csv $(RESULTS)/spares_inserted.csv $(ECO_RESULTS)/
	$(FLOW) FLOW_VARIANT=$(ECO) do-6_report do-gds > $(ECO_LAYOUT)/final.log 2>&1 || { tail -5 $(ECO_LAYOUT)/final.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/sulafat_trk.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/sulafat_trk.v
	$(PYTHON) flow/gds_pins.py $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/sulafat_trk.gds
	$(MAKE) --no-print-directory layout-digest FINAL=$(ECO_FINAL)

# The change's chain report: release 1.1's, with the spliced chain one flip-flop longer
ECO_CHAINS = $(ECO_BUILD)/scan_chains.txt

$(ECO_CHAINS): $(CHECK_CHAINS) $(CHANGE_DIR)/change.mk
	awk '$$1 == "chain" && $$2 == $(ECO_SPLICED_CHAIN) { $$4 = $$4 + 1 } { print }' $< > $@

comma := ,

# Sign-off of the change
ECO_CONFIG = signoff/sulafat_trk_$(ECO).toml

eco-signoff: eco-source eco-equivalence eco-layout
	signoff run $(ECO_CONFIG) --record -j $(NUM_CORES) --out $(ECO_SIGNOFF_OUT)

# What CI runs of the change: the model's tests, and the bench, coverage and mutants on the patched RTL
eco-function-checks: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out $(abspath build/signoff/function_$(ECO))

# The project's checks on the changed layout. The scan and spare checks take the change's own list
# of used spares; the rest are release 1.1's. Route correlation and stage margins judge the stages of
# a full run, which a metal-only change does not repeat.
ECO_CHECK_VARS = CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_NETLIST=$(ECO_RESULTS)/6_final.v CHECKS_BUILD=$(ECO_CHECKS)
ECO_SPARE_ARGS = --def $(ECO_CHECKS)/layout.def --lef $(CELL_LEF) $(SRAM_LEF_ARGS) --inserted $(RESULTS)/spares_inserted.csv \
                 --plan $(RESULTS)/spares_plan.csv --used $(CHANGE_DIR)/spares.csv
ECO_SCAN_ARGS  = --netlist $(ECO_RESULTS)/6_final.v --chains $(ECO_CHAINS) --used-spares $(CHANGE_DIR)/spares.csv \
                 --threads $(CHECK_THREADS)
ECO_BASE_CHECKS = clock-insertion clock-slew outline pin-sides layer-rc

.PHONY: eco-picture eco-paths eco-spare-reach eco-spare-reach-test eco-scan-shift eco-scan-shift-test eco-port-figures

eco-spare-reach: eco-layout
	$(MAKE) --no-print-directory layout-def $(ECO_CHECK_VARS)
	$(PYTHON) scripts/spare_change.py $(ECO_SPARE_ARGS) --build $(ECO_CHECKS)/spare_change

# It must fail with an input of an unlisted spare moved onto a net of the change.
eco-spare-reach-test: eco-layout
	$(MAKE) --no-print-directory layout-def $(ECO_CHECK_VARS)
	$(PYTHON) scripts/spare_change.py --self-test $(ECO_SPARE_ARGS) --build $(ECO_CHECKS)/spare_change_test

eco-scan-shift: eco-layout $(ECO_CHAINS)
	$(PYTHON) scripts/scan_shift_change.py $(ECO_SCAN_ARGS) --build $(ECO_CHECKS)/scan_shift

# It must fail with the scan link through the spliced flip-flop broken.
eco-scan-shift-test: eco-layout $(ECO_CHAINS)
	$(PYTHON) scripts/scan_shift_change.py --self-test $(ECO_SCAN_ARGS) --build $(ECO_CHECKS)/scan_shift_test

eco-checks: eco-layout
	@passed=0; failed=0; failures=""; \
	for target in eco-scan-shift eco-scan-shift-test eco-spare-reach eco-spare-reach-test \
	    $(foreach check,$(ECO_BASE_CHECKS),$(check) $(check)-test); do \
	    if $(MAKE) --no-print-directory $$target $(ECO_CHECK_VARS); then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$target"; fi; \
	done; \
	test -z "$$failures" || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Setup and hold of the change's own paths in both modes at every corner, a figure report for the
# run record. It fails when a session fails or a path is not found.
ECO_PATHS = $(ECO_CHECKS)/paths

eco-paths: eco-layout
	@mkdir -p $(ECO_PATHS)
	@rm -f $(ECO_PATHS)/*.log $(ECO_CHECKS)/paths.txt
	@for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do for mode in func shift; do \
	    log=$(ECO_PATHS)/$${mode}_$$corner.log; \
	    env CHANGED_ODB=$(ECO_RESULTS)/6_final.odb MODE=$$mode CORNER=$$corner MODE_SDC=constraints/$$mode.sdc \
	        LIB_FILES="$(PORT_CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" \
	        SPEF=$(ECO_SIGNOFF_OUT)/parasitics/$$corner.spef $(CHECK_PNR) $(CHANGE_DIR)/paths.tcl > $$log 2>&1 \
	        || { tail -5 $$log; exit 1; }; \
	    grep -q '^paths done' $$log && ! grep -q '^path .* none$$' $$log || { echo "eco-paths: $$log is incomplete"; exit 1; }; \
	    grep '^path ' $$log >> $(ECO_CHECKS)/paths.txt; \
	done; done
	@cat $(ECO_CHECKS)/paths.txt

eco-port-figures: eco-layout
	$(MAKE) --no-print-directory port-figures $(ECO_CHECK_VARS) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

# Picture of the changed region for the run record, the change's nets highlighted
ECO_PICTURE      ?= $(ECO_CHECKS)/change.png
ECO_PICTURE_AREA ?= 990 760 1170 915

eco-picture: eco-layout
	mkdir -p $(dir $(ECO_PICTURE))
	env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(SRAM_LEFS)" \
	    CHANGED_DEF=$(ECO_FINAL)/sulafat_trk.def CHANGED_NETS=$(ECO_LAYOUT)/changed_nets.txt \
	    PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE=$(ECO_PICTURE) openroad -no_splash -gui $(CHANGE_DIR)/picture.tcl

# Hand-off of the changed layout, checked against its sign-off, with the used spares marked
ECO_HANDOFF_VARS = RESULTS=$(ECO_RESULTS) HANDOFF=$(ECO_BUILD)/handoff FINAL_ODB=$(ECO_RESULTS)/6_final.odb \
                   FINAL_GDS=$(ECO_FINAL)/sulafat_trk.gds FINAL_DEF=$(ECO_FINAL)/sulafat_trk.def SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

eco-handoff: eco-layout
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)
	$(PYTHON) scripts/spare_map_used.py --map $(ECO_BUILD)/handoff/sulafat_trk_spares.csv --used $(CHANGE_DIR)/spares.csv \
	    --change $(ECO)
	$(MAKE) --no-print-directory handoff-views-test $(ECO_HANDOFF_VARS)

# The whole change, each step to its end
eco-all:
	@status=0; \
	for target in eco-model-test eco-bench eco-equivalence eco-layout eco-signoff eco-checks eco-paths eco-port-figures \
	    eco-picture eco-handoff; do \
	    $(MAKE) --no-print-directory $$target || { status=1; echo "eco: $$target failed"; }; \
	done; \
	exit $$status


