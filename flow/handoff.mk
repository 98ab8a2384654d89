# Hand-off views of the final layout: GDS, LEF, Liberty at each corner, netlist, SPEF and SDC
HANDOFF_DEFAULT_GOAL := $(.DEFAULT_GOAL)
HANDOFF     ?= $(BUILD)/handoff
FINAL_ODB   ?= $(RESULTS)/6_final.odb
FINAL_GDS   ?= $(BUILD)/final/sulafat_trk.gds
FINAL_SPEF  ?= $(RESULTS)/6_final.spef
KIT_LIB_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: handoff

# The views' SDC leaves out set_driving_cell, whose slow-corner cell would count into every arc.
handoff:
	test -f $(FINAL_ODB) && test -f $(FINAL_GDS) && test -f $(FINAL_SPEF)
	mkdir -p $(HANDOFF)/sdc
	for file in common func shift; do grep -v set_driving_cell constraints/$$file.sdc > $(HANDOFF)/sdc/$$file.sdc; done
	env FINAL_ODB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF) VIEW=lef $(PNR_CMD) flow/handoff.tcl > $(HANDOFF)/lef.log 2>&1
	$(foreach corner,$(VIEW_CORNERS),env FINAL_ODB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF) VIEW=lib CORNER=$(corner) \
	    CORNER_LIBS="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib $(SRAM_LIBS)" VIEW_SDC=$(HANDOFF)/sdc/func.sdc \
	    FINAL_SPEF=$(FINAL_SPEF) $(PNR_CMD) flow/handoff.tcl > $(HANDOFF)/lib_$(corner).log 2>&1 &&) true
	cp $(FINAL_GDS) $(HANDOFF)/sulafat_trk.gds
	cp $(FINAL_SPEF) $(HANDOFF)/sulafat_trk.spef
	for file in common func shift; do cp constraints/$$file.sdc $(HANDOFF)/sulafat_trk_$$file.sdc; done
	ls $(HANDOFF)

# Included ahead of the Makefile's first target, so leave its default goal alone
.DEFAULT_GOAL := $(HANDOFF_DEFAULT_GOAL)
