# The project's own checks of the finished layout, for the targets that sign-off does not measure
#
# The Makefile includes this file ahead of its own settings, so everything here is expanded late,
# and the Makefile's first target stays the default one.
CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# Layout under check; each can be given on the command line (make layer-rc CHECK_ODB=...).
# CHECK_GUIDES names the route guides of a layout that is globally routed only.
CHECKS_BUILD  ?= $(LEVEL_BUILD)/checks
CHECK_ODB     ?= $(RESULTS)/6_final.odb
CHECK_NETLIST ?= $(RESULTS)/6_final.v
CHECK_CHAINS  ?= $(ORFS_WORK)/reports/sky130hd/$(LEVEL)/base/scan_chains.txt
CHECK_GUIDES  ?=
GRT_ODB       ?= $(RESULTS)/5_1_grt.odb
GRT_GUIDES    ?= $(RESULTS)/route.guide
STAGE_REPORTS ?= $(REPORTS)
CHECK_DEF      = $(CHECKS_BUILD)/layout.def
RCX_DIR        = $(CHECKS_BUILD)/rcx
RC_RULES       = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
CHECK_THREADS ?= 4
CHECK_PNR      = $(PNR_CMD) -threads $(CHECK_THREADS)
SRAM_LIB_ARGS  = $(foreach lib,$(SRAM_LIBS),--sram-lib $(lib))
SRAM_LEF_ARGS  = $(foreach lef,$(SRAM_LEFS),--lef $(lef))
CLOCK_ARGS     = --odb $(CHECK_ODB) $(if $(CHECK_GUIDES),--guides $(CHECK_GUIDES)) --setup $(SETUP) $(SRAM_LIB_ARGS) \
                 --pnr "$(CHECK_PNR)"
ROUTE_ARGS     = --grt-odb $(GRT_ODB) --guides $(GRT_GUIDES) --routed-odb $(CHECK_ODB) --spef $(RCX_DIR)/max.spef \
                 --changed $(ECO_DIR)/eco.repairs \
                 --layer-rc $(SETUP)/rc/max.tcl $(SRAM_LIB_ARGS) --pnr "$(CHECK_PNR)"
STAGE_ARGS     = --margins $(SETUP)/margins.mk
STAGE_CASES    = tests/cases/stage_margins
STAGE_R31_CASE = tests/cases/stage_margins_r31

PROJECT_CHECKS = xcheck scan-shift clock-insertion clock-slew outline pin-sides layer-rc route-correlation stage-margins spare-reach \
                 port-figures power-groups

.PHONY: project-checks layout-def rcx-extract stage-reports spare-drive $(PROJECT_CHECKS) $(addsuffix -test,$(PROJECT_CHECKS))

# Every check and its test, each run to its end, then one line of totals
project-checks:
	@passed=0; failed=0; failures=""; \
	for target in $(foreach check,$(PROJECT_CHECKS),$(check) $(check)-test); do \
	    if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failures="$$failures $$target"; fi; \
	done; \
	test -z "$$failures" || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# DEF of the layout under check, written again whenever the database changes
layout-def:
	@test -f $(CHECK_ODB) || { echo "layout-def: $(CHECK_ODB) is missing"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)
	@origin="$$(realpath $(CHECK_ODB)) $$(stat -c %Y $(CHECK_ODB))"; \
	if [ "$$origin" != "$$(cat $(CHECK_DEF).source 2>/dev/null)" ]; then \
	    rm -f $(CHECK_DEF) $(CHECK_DEF).source; \
	    timeout 1800 env PLACED_ODB=$(CHECK_ODB) PLACED_DEF=$(CHECK_DEF) $(PNR_CMD) flow/write_def.tcl > $(CHECK_DEF).log 2>&1 \
	        || { tail -5 $(CHECK_DEF).log; exit 1; }; \
	    echo "$$origin" > $(CHECK_DEF).source; \
	fi

# OpenRCX, the extractor that sign-off uses, on the routed DEF at the three corners of the kit's rules
rcx-extract: layout-def
	@mkdir -p $(RCX_DIR)
	@origin="$$(cat $(CHECK_DEF).source)"; \
	if [ "$$origin" != "$$(cat $(RCX_DIR)/source 2>/dev/null)" ]; then \
	    rm -f $(RCX_DIR)/source $(RCX_DIR)/*.spef; \
	    for corner in min nom max; do \
	        timeout 3600 env LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" ROUTED_DEF=$(CHECK_DEF) \
	            RC_RULES=$(RC_RULES).$$corner.calibre SPEF=$(RCX_DIR)/$$corner.spef \
	            openroad -exit -no_splash -threads 1 scripts/rcx_extract.tcl > $(RCX_DIR)/$$corner.log 2>&1 & \
	    done; \
	    wait; \
	    for corner in min nom max; do \
	        grep -q "^\*D_NET" $(RCX_DIR)/$$corner.spef 2>/dev/null || { tail -5 $(RCX_DIR)/$$corner.log; exit 1; }; \
	    done; \
	    echo "$$origin" > $(RCX_DIR)/source; \
	fi

# Scan shift through every chain of the layout's netlist
scan-shift:
	$(PYTHON) scripts/scan_shift.py --design $(DESIGN_FILE) --netlist $(CHECK_NETLIST) $(if $(CHECK_CHAINS),--chains $(CHECK_CHAINS)) \
	    --threads $(CHECK_THREADS) --build $(CHECKS_BUILD)/scan_shift

# It must fail with the scan enable of one flip-flop tied low.
scan-shift-test:
	$(PYTHON) scripts/scan_shift.py --design $(DESIGN_FILE) --self-test --netlist $(CHECK_NETLIST) --threads $(CHECK_THREADS) \
	    --build $(CHECKS_BUILD)/scan_shift_test

# Synchronizer stages whose Q reaches anything but their own next stage, scan inputs included
PROJECT_CHECKS += sync-stitch
.PHONY: sync-stitch sync-stitch-test

sync-stitch:
	$(PYTHON) scripts/sync_stitch.py --design $(DESIGN_FILE) --netlist $(CHECK_NETLIST)

# It must fail with another flip-flop's SCD on a first stage's Q, with no stage names, and with an assign.
sync-stitch-test:
	$(PYTHON) scripts/sync_stitch.py --design $(DESIGN_FILE) --self-test --netlist $(CHECK_NETLIST) --build $(CHECKS_BUILD)/sync_stitch_test

# core_clk insertion delay at ss_100C_1v60, and the spread at the residual port's registers
clock-insertion:
	$(PYTHON) scripts/clock_checks.py insertion $(CLOCK_ARGS) --build $(CHECKS_BUILD)/clock

# It must fail when core_clk arrives 1 ns late.
clock-insertion-test:
	$(PYTHON) scripts/clock_checks.py insertion --self-test --sdc tests/cases/late_clock.sdc $(CLOCK_ARGS) \
	    --build $(CHECKS_BUILD)/clock_test

# Clock-path slew at every corner and mode, where the constraints limit it
clock-slew:
	$(PYTHON) scripts/clock_checks.py slew $(CLOCK_ARGS) --build $(CHECKS_BUILD)/clock

# It must fail under a clock-path limit of 50 ps.
clock-slew-test:
	$(PYTHON) scripts/clock_checks.py slew --self-test --sdc tests/cases/clock_slew_limit.sdc $(CLOCK_ARGS) \
	    --build $(CHECKS_BUILD)/clock_test

# Outline and utilization
outline: layout-def
	$(PYTHON) scripts/layout_figures.py outline --def $(CHECK_DEF) --netlist $(SYNTH_DIR)/synth.v $(SRAM_LEF_ARGS) \
	    --core $(FROZEN_CORE)

# It must fail when a tenth of the rows is taken away.
outline-test: layout-def
	$(PYTHON) scripts/layout_figures.py outline --self-test $(CHECKS_BUILD)/outline_test --def $(CHECK_DEF) \
	    --netlist $(SYNTH_DIR)/synth.v $(SRAM_LEF_ARGS) --core $(FROZEN_CORE)

# Pin sides
pin-sides: layout-def
	$(PYTHON) scripts/layout_figures.py pins --def $(CHECK_DEF)

# It must fail with res_ready on the north edge.
pin-sides-test: layout-def
	$(PYTHON) scripts/layout_figures.py pins --self-test $(CHECKS_BUILD)/pin_sides_test --def $(CHECK_DEF)

# Layer RC of the set-up against OpenRCX
LAYER_RC_ARGS = --def $(CHECK_DEF) --tech-lef $(TECH_LEF) $(foreach corner,min nom max,--compare $(corner) \
                $(SETUP)/rc/$(corner).tcl $(RCX_DIR)/$(corner).spef)

layer-rc: rcx-extract
	$(PYTHON) scripts/layer_rc.py $(LAYER_RC_ARGS)

# It must fail with the set-up's met2 capacitance 10% low.
layer-rc-test: rcx-extract
	$(PYTHON) scripts/layer_rc.py --self-test $(LAYER_RC_ARGS)

# Global-route delay against extracted delay on the 200 worst endpoints
route-correlation: rcx-extract
	$(PYTHON) scripts/route_correlation.py $(ROUTE_ARGS) --json $(CHECKS_BUILD)/route_correlation.json \
	    --build $(CHECKS_BUILD)/route_correlation

# It must fail when global route is estimated at three times the capacitance.
route-correlation-test: rcx-extract
	$(PYTHON) scripts/route_correlation.py --self-test $(ROUTE_ARGS) --build $(CHECKS_BUILD)/route_correlation_test

# Spare cells as inserted, free, and of every kind within reach of every logic cell by route
SPARES_INSERTED ?= $(RESULTS)/spares_inserted.csv
SPARES_PLAN     ?= $(RESULTS)/spares_plan.csv
SPARE_ARGS       = --def $(CHECK_DEF) --lef $(CELL_LEF) $(SRAM_LEF_ARGS) --inserted $(SPARES_INSERTED) --plan $(SPARES_PLAN)

spare-reach: layout-def
	$(PYTHON) scripts/spares.py reach $(SPARE_ARGS)

# It must fail without the channel cluster whose loss leaves a logic cell farthest from the rest.
spare-reach-test: layout-def
	$(PYTHON) scripts/spares.py reach --self-test $(SPARE_ARGS)

# Drive of each spare kind at ss into a wire of 100 to 300 um, at the largest capacitance per um of the
# signal layers in the set-up's max corner; the figures behind the reach of the floorplan's spare plan
SPARE_DRIVE   = $(CHECKS_BUILD)/spare_drive
WIRE_FF_PER_UM = $(shell awk '/-layer met[1-4] /{ if ($$5 > c) c = $$5 } END { printf "%.5f", c * 1000 }' $(SETUP)/rc/max.tcl)

spare-drive:
	mkdir -p $(SPARE_DRIVE)
	$(PYTHON) scripts/spares.py drive-netlist --lef $(CELL_LEF) --out $(SPARE_DRIVE)/spare_drive.v
	env TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SLOW_LIB=$(SLOW_LIB) DRIVE_NETLIST=$(SPARE_DRIVE)/spare_drive.v \
	    WIRE_FF_PER_UM=$(WIRE_FF_PER_UM) openroad -exit -no_splash -threads 1 scripts/spare_drive.tcl \
	    > $(SPARE_DRIVE)/spare_drive.log 2>&1 || { tail -5 $(SPARE_DRIVE)/spare_drive.log; exit 1; }
	grep -q "^spare drive done" $(SPARE_DRIVE)/spare_drive.log
	grep -E "^(spare drive|drive) " $(SPARE_DRIVE)/spare_drive.log

# Setup slack of each stage of the last run at the slow corner in functional mode, and the worst setup and
# hold of both modes; the routed layout on the extraction of the checks
STAGE_TIMING = env SLOW_LIB_FILES="$(SLOW_LIB) $(SRAM_LIBS)" FAST_LIB_FILES="$(FAST_LIB) $(SRAM_LIBS)" \
               LAYER_PARASITICS_FILE=$(SETUP)/rc/max.tcl MODE_SDC=$(BUILD)/flow.sdc SHIFT_SDC=$(BUILD)/shift.sdc \
               $(CHECK_PNR) flow/stage_timing.tcl

stage-reports: rcx-extract
	mkdir -p $(STAGE_REPORTS)
	$(PYTHON) tools/synth_stage.py --log $(SYNTH_DIR)/synth.log \
	    --margin $$(sed -n 's/^MARGIN_SYNTHESIS = //p' $(SETUP)/margins.mk) > $(STAGE_REPORTS)/stage_synthesis.log
	env STAGE=floorplan STAGE_ODB=$(RESULTS)/2_floorplan.odb $(STAGE_TIMING) \
	    > $(STAGE_REPORTS)/stage_floorplan.log 2>&1
	env STAGE=placement STAGE_ODB=$(RESULTS)/3_place.odb $(STAGE_TIMING) \
	    > $(STAGE_REPORTS)/stage_placement.log 2>&1
	env STAGE=clock_tree STAGE_ODB=$(RESULTS)/4_cts.odb $(STAGE_TIMING) \
	    > $(STAGE_REPORTS)/stage_clock_tree.log 2>&1
	env STAGE=global_route STAGE_ODB=$(GRT_ODB) STAGE_GUIDES=$(GRT_GUIDES) $(STAGE_TIMING) \
	    > $(STAGE_REPORTS)/stage_global_route.log 2>&1
	env STAGE=routed STAGE_ODB=$(CHECK_ODB) STAGE_SPEF_MAX=$(RCX_DIR)/max.spef STAGE_SPEF_MIN=$(RCX_DIR)/min.spef \
	    $(STAGE_TIMING) > $(STAGE_REPORTS)/stage_routed.log 2>&1

# Worst paths by class (residual windows, register paths by unit, SRAM, observable port, crossings, shift
# mode) of one stage: CLASS_STAGE is placement, clock_tree, global_route or routed
CLASS_STAGE  ?= global_route
CLASS_REPORT ?= $(STAGE_REPORTS)/class_$(CLASS_STAGE).txt
CLASS_ODB_placement    = $(RESULTS)/3_place.odb
CLASS_ODB_clock_tree   = $(RESULTS)/4_cts.odb
CLASS_ODB_global_route = $(GRT_ODB)
CLASS_ODB_routed       = $(CHECK_ODB)
CLASS_TIMING = $(subst flow/stage_timing.tcl,scripts/class_timing.tcl,$(STAGE_TIMING))

class-timing:
	mkdir -p $(dir $(CLASS_REPORT))
	env STAGE=$(CLASS_STAGE) STAGE_ODB=$(CLASS_ODB_$(CLASS_STAGE)) STAGE_GUIDES=$(GRT_GUIDES) \
	    STAGE_SPEF_MAX=$(RCX_DIR)/max.spef STAGE_SPEF_MIN=$(RCX_DIR)/min.spef \
	    $(CLASS_TIMING) > $(CLASS_REPORT).log 2>&1 || { tail -5 $(CLASS_REPORT).log; exit 1; }
	grep -q "^class timing done" $(CLASS_REPORT).log
	grep -E "^(class|window) " $(CLASS_REPORT).log | tee $(CLASS_REPORT)

# Stage margins of the last run, written to the level's record under runs/
STAGE_MARGINS = runs/stage_margins_$(LEVEL).rst

stage-margins: stage-reports
	$(PYTHON) scripts/stage_margins.py $(STAGE_ARGS) --reports $(STAGE_REPORTS) \
	    --routed $(CHECKS_BUILD)/route_correlation.json --out $(STAGE_MARGINS)

# A run that holds must pass, and its broken copies (figures and class margins, and margins without the
# class lines) must each fail on their own fault. Run r31, with release 1.4's margin of each stage given to
# every class, must fail on its losses after the floorplan and after placement. A crash or a missing report
# also exits with 1, so the r31 case is judged by its FAIL lines and not by the status alone. The losses
# that r31 prints for the set-up must hold its own figures.
STAGE_CASE_ARGS = --margins $(STAGE_CASES)/margins.mk --reports $(STAGE_CASES) --routed $(STAGE_CASES)/routed.json
STAGE_R31_ARGS  = --margins $(STAGE_R31_CASE)/margins.mk --reports $(STAGE_R31_CASE) \
                  --routed $(STAGE_R31_CASE)/routed.json

stage-margins-test:
	$(PYTHON) scripts/stage_margins.py $(STAGE_CASE_ARGS) > /dev/null
	$(PYTHON) scripts/stage_margins.py --self-test $(STAGE_CASE_ARGS)
	@output=$$($(PYTHON) scripts/stage_margins.py $(STAGE_R31_ARGS) 2>&1); status=$$?; \
	echo "$$output" | grep '^FAIL .* lost '; \
	if [ $$status -ne 1 ] || ! echo "$$output" | grep -q '^stage_margins: FAIL$$' \
	    || ! echo "$$output" | grep -q '^FAIL floorplan to placement: obs_clk registers lost 1.345 ns' \
	    || ! echo "$$output" | grep -q '^FAIL placement to clock tree: core_clk ports lost 1.349 ns'; then \
	    echo "stage-margins-test: run r31 did not fail on its losses (status $$status)"; exit 1; \
	fi; \
	echo "stage-margins-test: run r31 failed as it must"
	@rows=$$($(PYTHON) scripts/stage_margins.py --losses $(STAGE_R31_CASE) $(STAGE_R31_CASE)/routed.json --run r31) \
	    || { echo "stage-margins-test: no losses printed for run r31"; exit 1; }; \
	for row in '("floorplan", "obs_clk registers", 1.345, "r31", ' '("clock_tree", "shift setup", 0.394, "r31", '; do \
	    echo "$$rows" | grep -qF "$$row" || { echo "stage-margins-test: run r31's losses lack $$row"; exit 1; }; \
	done; \
	echo "stage-margins-test: run r31's losses printed as LOSS_TO_NEXT rows ($$(echo "$$rows" | grep -c '^    ("') rows)"

# Delay cells on the residual inputs and scan_en timing, at ff and then at ss, for the integration
# notes. The ss session reads the ff figures for its estimate of a larger minimum input delay. The
# target fails when a session fails or a figure is missing, and where scan_en, changing at the clock
# edge at the clock pin, is held less than 0.05 ns past the clock edge at a scan-enable pin at ff.
PORT_FIGURES      = $(CHECKS_BUILD)/port_figures
PORT_SPEF_DIR    ?= $(SIGNOFF_OUT)/parasitics
PORT_CELL_LIB_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
PORT_SRAM_LIBS   ?= $(SRAM_LIBS)
PORT_HOLD_MARGIN  = $$(sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' flow/config.mk)
PORT_SESSION      = timeout 1800 env PORT_DESIGN=$(CHECK_ODB) PORT_TOP=$(LEVEL) LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
                    MODE_SDC=constraints/func.sdc HOLD_MARGIN=$(PORT_HOLD_MARGIN)

port-figures:
	@test -f $(CHECK_ODB) || { echo "port-figures: $(CHECK_ODB) is missing"; exit 1; }
	@mkdir -p $(PORT_FIGURES)
	@rm -f $(PORT_FIGURES)/*.log $(CHECKS_BUILD)/port_figures.txt
	@for corner in ff_n40C_1v95 ss_100C_1v60; do \
	    case $$corner in ss_*) role=slow ;; ff_*) role=fast ;; esac; \
	    log=$(PORT_FIGURES)/$$corner.log; \
	    $(PORT_SESSION) CORNER=$$corner SIGNOFF_ROLE=$$role \
	        LIB_FILES="$(PORT_CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(PORT_SRAM_LIBS)" \
	        SPEF=$(PORT_SPEF_DIR)/$$corner.spef FAST_FIGURES=$(PORT_FIGURES)/ff_n40C_1v95.log \
	        $(CHECK_PNR) scripts/port_figures.tcl > $$log 2>&1 \
	        || { tail -5 $$log; exit 1; }; \
	    inputs=$$(awk '$$1 == "table" && $$2 ~ /^res_/ { print $$2 }' $$log | sort -u | wc -l); \
	    scan_rows=$$(grep -c '^table \(core\|obs\)_clk ' $$log); \
	    if ! grep -q '^port figures done' $$log || [ $$inputs -ne 24 ] || [ $$scan_rows -lt 3 ]; then \
	        echo "port-figures: $$corner has $$inputs of 24 residual inputs and $$scan_rows scan_en rows"; exit 1; \
	    fi; \
	done
	@estimates=$$(grep -c '^table [0-9]\.[0-9] ' $(PORT_FIGURES)/ss_100C_1v60.log); \
	test $$estimates -eq 4 || { echo "port-figures: $$estimates of 4 estimate rows"; exit 1; }
	@sed -n 's/^table *//p' $(PORT_FIGURES)/ff_n40C_1v95.log $(PORT_FIGURES)/ss_100C_1v60.log \
	    > $(CHECKS_BUILD)/port_figures.txt
	@echo "port-figures: $(CHECKS_BUILD)/port_figures.txt"
	@grep '^scan_en hold ' $(PORT_FIGURES)/ff_n40C_1v95.log || { echo "port-figures: no scan_en hold figure"; exit 1; }
	@grep -q '^scan_en hold pass' $(PORT_FIGURES)/ff_n40C_1v95.log

# It must fail when scan_en changes 1 ns before the clock edge at the clock pin.
port-figures-test:
	@test -f $(CHECK_ODB) || { echo "port-figures-test: $(CHECK_ODB) is missing"; exit 1; }
	@mkdir -p $(PORT_FIGURES)_test
	@log=$(PORT_FIGURES)_test/ff_n40C_1v95.log; rm -f $$log; \
	$(PORT_SESSION) CORNER=ff_n40C_1v95 SIGNOFF_ROLE=fast SCAN_EN_LEAD=1.0 \
	    LIB_FILES="$(PORT_CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(PORT_SRAM_LIBS)" \
	    SPEF=$(PORT_SPEF_DIR)/ff_n40C_1v95.spef $(CHECK_PNR) scripts/port_figures.tcl > $$log 2>&1 \
	    || { tail -5 $$log; exit 1; }; \
	grep '^scan_en hold ' $$log || { echo "port-figures-test: no scan_en hold figure"; exit 1; }; \
	grep -q '^scan_en hold fail' $$log && echo "port-figures-test: failed as it must"

# Workload power at the limits' corner by group and by unit, and clock-gating coverage. The activity is
# the one that sign-off's gate-level workload run leaves, and the SRAMs count at the limits' fixed figures.
POWER_LIMITS   ?= signoff/$(LEVEL).limits.toml
# The standard cells' bound is sign-off's goal standard_cell_power_mw in this configuration
POWER_CONFIG   ?= $(SIGNOFF_CONFIG)
POWER_CORNER    = $(shell sed -n 's/^corner *= *"\(.*\)"/\1/p' $(POWER_LIMITS))
POWER_LOAD_PF   = $(shell awk '/^load_ff *=/ { print $$3 / 1000; exit }' $(POWER_LIMITS))
POWER_ODB      ?= $(CHECK_ODB)
POWER_SPEF     ?= $(SIGNOFF_OUT)/parasitics/$(POWER_CORNER).spef
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
POWER_LIBS     ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(POWER_CORNER).lib $(SRAM_LIBS)
POWER_RUN      ?= local
POWER_DUMPS    ?= $(CHECKS_BUILD)/power_groups
POWER_TABLE    ?= $(CHECKS_BUILD)/power_groups.txt
POWER_TEST      = $(CHECKS_BUILD)/power_groups_test

.PHONY: power-groups power-groups-test worst-paths scan-out-distance

power-groups:
	@test -n "$(POWER_CORNER)" || { echo "power-groups: no power corner in $(POWER_LIMITS)"; exit 1; }
	@for input in $(POWER_ODB) $(POWER_SPEF) $(POWER_ACTIVITY) $(POWER_LIBS); do \
	    test -f $$input || { echo "power-groups: $$input is missing"; exit 1; }; \
	done
	@rm -rf $(POWER_DUMPS) $(POWER_TABLE)
	@mkdir -p $(POWER_DUMPS)
	@timeout 1800 env POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	    POWER_LIBS="$(POWER_LIBS)" POWER_LOAD_PF=$(POWER_LOAD_PF) POWER_OUT=$(POWER_DUMPS) \
	    $(CHECK_PNR) scripts/power_groups.tcl > $(POWER_DUMPS)/power.log 2>&1 \
	    || { tail -5 $(POWER_DUMPS)/power.log; exit 1; }
	@grep -q '^power groups done' $(POWER_DUMPS)/power.log || { tail -5 $(POWER_DUMPS)/power.log; exit 1; }
	$(PYTHON) scripts/power_groups.py --dumps $(POWER_DUMPS) --limits $(POWER_LIMITS) --run $(POWER_RUN) \
	    --config $(POWER_CONFIG) --out $(POWER_TABLE)

# It must fail without an extraction, and with half of the activity file, and the table must fail with the
# registers taken for logic or with the 200 largest logic cells lost from the sum.
power-groups-test: power-groups
	@rm -rf $(POWER_TEST)
	@mkdir -p $(POWER_TEST)
	! $(MAKE) --no-print-directory power-groups POWER_SPEF=$(POWER_TEST)/none.spef POWER_DUMPS=$(POWER_TEST)/none \
	    POWER_TABLE=$(POWER_TEST)/none.txt > $(POWER_TEST)/none.log 2>&1
	grep -q "none.spef is missing" $(POWER_TEST)/none.log
	head -n $$(( $$(wc -l < $(POWER_ACTIVITY)) / 2 )) $(POWER_ACTIVITY) > $(POWER_TEST)/half_activity.tcl
	! $(MAKE) --no-print-directory power-groups POWER_ACTIVITY=$(POWER_TEST)/half_activity.tcl \
	    POWER_DUMPS=$(POWER_TEST)/half POWER_TABLE=$(POWER_TEST)/half.txt > $(POWER_TEST)/half.log 2>&1
	grep "pins have no workload activity" $(POWER_TEST)/half.log
	$(PYTHON) scripts/power_groups.py --self-test --dumps $(POWER_DUMPS) --limits $(POWER_LIMITS)

# Hold cells by repair step, and those on the 200 worst setup paths at ss in the functional mode
SPEF           ?= $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef
HOLD_CELLS_SDC ?= constraints/func.sdc
HOLD_CELLS      = $(CHECKS_BUILD)/hold_cells

.PHONY: hold-cells

hold-cells:
	@for input in $(CHECK_ODB) $(SPEF) $(HOLD_CELLS_SDC) $(SLOW_LIB) $(SRAM_LIBS); do \
	    test -f $$input || { echo "hold-cells: $$input is missing"; exit 1; }; \
	done
	@mkdir -p $(HOLD_CELLS)
	@rm -f $(HOLD_CELLS)/hold_cells.log $(HOLD_CELLS)/hold_cells.txt
	@timeout 1800 env CHECK_ODB=$(CHECK_ODB) SPEF=$(SPEF) LIB_FILES="$(SLOW_LIB) $(SRAM_LIBS)" \
	    MODE_SDC=$(HOLD_CELLS_SDC) $(CHECK_PNR) scripts/hold_cells.tcl > $(HOLD_CELLS)/hold_cells.log 2>&1 \
	    || { tail -5 $(HOLD_CELLS)/hold_cells.log; exit 1; }
	@grep -q '^hold cells done' $(HOLD_CELLS)/hold_cells.log || { tail -5 $(HOLD_CELLS)/hold_cells.log; exit 1; }
	@sed -n '/^hold cells: [0-9]* setup paths/,/^hold cells done/p' $(HOLD_CELLS)/hold_cells.log \
	    | grep -v '^hold cells done' | tee $(HOLD_CELLS)/hold_cells.txt

# Five worst setup paths at ss and hold paths at ff in each mode, from the sign-off's timing, for the run record
WORST_RUN ?= local

worst-paths:
	$(PYTHON) scripts/worst_paths.py --timing $(SIGNOFF_OUT)/timing --run $(WORST_RUN) > $(CHECKS_BUILD)/worst_paths.txt
	cat $(CHECKS_BUILD)/worst_paths.txt

# Distance from each chain's last flip-flop to its scan_out pin, for the run record
scan-out-distance:
	$(PYTHON) scripts/scan_out_distance.py --def $(FINAL)/$(LEVEL).def --run $(WORST_RUN) \
	    > $(CHECKS_BUILD)/scan_out_distance.txt
	cat $(CHECKS_BUILD)/scan_out_distance.txt

.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)
