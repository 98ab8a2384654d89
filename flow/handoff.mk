# Hand-off of the final layout: GDS, LEF, netlist, and by corner Liberty, SPEF and stand-alone SDC
# for each mode, with the set-up that built it
HANDOFF_DEFAULT_GOAL := $(.DEFAULT_GOAL)
HANDOFF     ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
FINAL_ODB   ?= $(RESULTS)/6_final.odb
FINAL_GDS   ?= $(BUILD)/final/sulafat_trk.gds
KIT_LIB_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES   = func shift
HANDOFF_THREADS ?= 4
VIEW_PNR     = $(PNR_CMD) -threads $(HANDOFF_THREADS)
VIEW_ENV     = env FINAL_ODB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF)
SIGNOFF_TIMING = $(SIGNOFF_OUT)/timing

.PHONY: handoff handoff-views handoff-views-test

# The SPEF of each corner is sign-off's own extraction. The flow's final SPEF comes from other rules
# and puts res_ready 0.18 ns off sign-off at ss.
# The Liberty views leave out set_driving_cell, whose cell would count into every arc, and
# each is written from its own corner's stand-alone SDC, so its clocks are propagated.
handoff:
	test -f $(FINAL_ODB) && test -f $(FINAL_GDS)
	for corner in $(VIEW_CORNERS); do test -f $(SIGNOFF_OUT)/parasitics/$$corner.spef || exit 1; done
	rm -rf $(HANDOFF_WORK) $(HANDOFF)/sulafat_trk*
	mkdir -p $(HANDOFF_WORK)
	$(VIEW_ENV) VIEW=lef $(VIEW_PNR) flow/handoff.tcl > $(HANDOFF_WORK)/lef.log 2>&1 || { tail -5 $(HANDOFF_WORK)/lef.log; exit 1; }
	for corner in $(VIEW_CORNERS); do \
	    case $$corner in ss_*) role=slow ;; tt_*) role=typical ;; ff_*) role=fast ;; esac; \
	    libs="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)"; \
	    spef=$(HANDOFF)/sulafat_trk_$$corner.spef; \
	    cp $(SIGNOFF_OUT)/parasitics/$$corner.spef $$spef || exit 1; \
	    for mode in $(VIEW_MODES); do \
	        log=$(HANDOFF_WORK)/sdc_$${mode}_$$corner.log; \
	        $(VIEW_ENV) VIEW=sdc CORNER_LIBS="$$libs" CORNER_SPEF=$$spef SIGNOFF_ROLE=$$role MODE_SDC=constraints/$$mode.sdc \
	            VIEW_SDC=$(HANDOFF)/sulafat_trk_$${mode}_$$corner.sdc $(VIEW_PNR) flow/handoff.tcl > $$log 2>&1 \
	            || { tail -5 $$log; exit 1; }; \
	    done; \
	    grep -v set_driving_cell $(HANDOFF)/sulafat_trk_func_$$corner.sdc > $(HANDOFF_WORK)/liberty_$$corner.sdc; \
	    log=$(HANDOFF_WORK)/lib_$$corner.log; \
	    $(VIEW_ENV) VIEW=lib CORNER=$$corner CORNER_LIBS="$$libs" CORNER_SPEF=$$spef \
	        VIEW_SDC=$(HANDOFF_WORK)/liberty_$$corner.sdc $(VIEW_PNR) flow/handoff.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	done
	cp $(FINAL_GDS) $(HANDOFF)/sulafat_trk.gds
	$(PYTHON) scripts/handoff_setup.py --setup $(SETUP) --out $(HANDOFF)/setup
	$(MAKE) --no-print-directory handoff-views
	ls $(HANDOFF)

# Port timing from the hand-off files alone against sign-off of the same layout at ss, in both modes,
# and the Liberty view of ss against the flat netlist under the view's own constraints
# OpenROAD times the views, as sign-off does. The place-and-route tool times an output delay with a
# reference pin from the early clock path with a pessimism credit, which put the observable outputs
# 34 ps below sign-off on run r20.
VIEW_TIMER = openroad -exit -no_splash -threads $(HANDOFF_THREADS)
VIEW_CHECK = env HANDOFF_DIR=$(HANDOFF) CELL_LIB=$(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
             VIEW_SPEF=$(HANDOFF)/sulafat_trk_ss_100C_1v60.spef

handoff-views:
	for mode in $(VIEW_MODES); do \
	    $(VIEW_CHECK) VIEW_SDC=$(HANDOFF)/sulafat_trk_$${mode}_ss_100C_1v60.sdc VIEW_SLACKS=$(HANDOFF_WORK)/slacks_$$mode.tsv \
	        $(VIEW_TIMER) flow/handoff_views.tcl > $(HANDOFF_WORK)/views_$$mode.log 2>&1 || { tail -5 $(HANDOFF_WORK)/views_$$mode.log; exit 1; }; \
	done
	$(VIEW_CHECK) VIEW_SDC=$(HANDOFF_WORK)/liberty_ss_100C_1v60.sdc VIEW_SLACKS=$(HANDOFF_WORK)/slacks_liberty.tsv \
	    $(VIEW_TIMER) flow/handoff_views.tcl > $(HANDOFF_WORK)/views_liberty.log 2>&1 || { tail -5 $(HANDOFF_WORK)/views_liberty.log; exit 1; }
	$(PYTHON) scripts/handoff_views.py --slacks $(HANDOFF_WORK)/slacks_func.tsv \
	    --signoff $(SIGNOFF_TIMING)/func/ss_100C_1v60/sta.tsv --model-slacks $(HANDOFF_WORK)/slacks_liberty.tsv \
	    --model-sdc $(HANDOFF_WORK)/liberty_ss_100C_1v60.sdc --liberty $(HANDOFF)/sulafat_trk_ss_100C_1v60.lib
	$(PYTHON) scripts/handoff_views.py --slacks $(HANDOFF_WORK)/slacks_shift.tsv \
	    --signoff $(SIGNOFF_TIMING)/shift/ss_100C_1v60/sta.tsv

# The check must fail, on a figure and not on a file it cannot read, with the fast cell Liberty in
# place of the slow one, with the flow's SPEF in place of sign-off's, and with the fast Liberty view of
# the block in place of the slow one.
VIEW_TEST = $(HANDOFF_WORK)/test

handoff-views-test:
	rm -rf $(VIEW_TEST)
	mkdir -p $(VIEW_TEST)
	env HANDOFF_DIR=$(HANDOFF) CELL_LIB=$(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	    VIEW_SPEF=$(HANDOFF)/sulafat_trk_ss_100C_1v60.spef VIEW_SDC=$(HANDOFF)/sulafat_trk_func_ss_100C_1v60.sdc \
	    VIEW_SLACKS=$(VIEW_TEST)/fast_cells.tsv $(VIEW_TIMER) flow/handoff_views.tcl > $(VIEW_TEST)/fast_cells.log 2>&1
	env HANDOFF_DIR=$(HANDOFF) CELL_LIB=$(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	    VIEW_SPEF=$(RESULTS)/6_final.spef VIEW_SDC=$(HANDOFF)/sulafat_trk_func_ss_100C_1v60.sdc \
	    VIEW_SLACKS=$(VIEW_TEST)/flow_spef.tsv $(VIEW_TIMER) flow/handoff_views.tcl > $(VIEW_TEST)/flow_spef.log 2>&1
	for case in fast_cells flow_spef; do \
	    ! $(PYTHON) scripts/handoff_views.py --slacks $(VIEW_TEST)/$$case.tsv \
	        --signoff $(SIGNOFF_TIMING)/func/ss_100C_1v60/sta.tsv > $(VIEW_TEST)/$$case.txt 2>&1 || exit 1; \
	    grep -q "over the tolerance against sign-off" $(VIEW_TEST)/$$case.txt && ! grep -q "cannot compare" $(VIEW_TEST)/$$case.txt || exit 1; \
	done
	! $(PYTHON) scripts/handoff_views.py --slacks $(HANDOFF_WORK)/slacks_func.tsv \
	    --signoff $(SIGNOFF_TIMING)/func/ss_100C_1v60/sta.tsv --model-slacks $(HANDOFF_WORK)/slacks_liberty.tsv \
	    --model-sdc $(HANDOFF_WORK)/liberty_ss_100C_1v60.sdc --liberty $(HANDOFF)/sulafat_trk_ff_n40C_1v95.lib \
	    > $(VIEW_TEST)/fast_view.txt 2>&1
	grep -q "over the tolerance against flat" $(VIEW_TEST)/fast_view.txt && ! grep -q "cannot compare" $(VIEW_TEST)/fast_view.txt
	cat $(VIEW_TEST)/*.txt

# Included ahead of the Makefile's first target, so leave its default goal alone
.DEFAULT_GOAL := $(HANDOFF_DEFAULT_GOAL)
