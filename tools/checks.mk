# Simulator command lines of the project's own layout checks
SCAN_TOP     := sulafat_trk_scan_tb
SCAN_DUT     ?= sulafat_trk
SCAN_BENCH   := tb/sulafat_trk_scan_tb.sv
SCAN_BUILD   ?= build/checks/scan_shift
SCAN_THREADS ?= 4
SCAN_LOG      = $(SCAN_BUILD)/scan_shift.log

KIT_VERILOG  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
SRAM_MODELS  := $(SRAM_VERILOG)/sky130_sram_1kbyte_1rw1r_32x256_8.v $(SRAM_VERILOG)/sky130_sram_2kbyte_1rw1r_32x512_8.v

SCAN_CELLS   := -DFUNCTIONAL -DUNIT_DELAY= $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v

.PHONY: scan-shift-sim

# The kit's SRAM models print every access; those lines are left out of the log.
scan-shift-sim:
	@mkdir -p $(SCAN_BUILD)
	@poppy sim $(SCAN_CELLS) -v $(word 1,$(SRAM_MODELS)) -v $(word 2,$(SRAM_MODELS)) $(SCAN_NETLIST) $(SCAN_BENCH) \
	    +define+TRK_TOP=$(SCAN_DUT) --top $(SCAN_TOP) --timescale 1ns/1ps -nospecify --seed 1 --threads $(SCAN_THREADS) \
	    --build-threads $(SCAN_THREADS) $(SCAN_LENGTHS) > $(SCAN_LOG).all 2>&1; \
	status=$$?; \
	grep -v -E '^ *[0-9]+ (Reading|Writing) ' $(SCAN_LOG).all > $(SCAN_LOG); \
	test $$status -eq 0 && grep -qx "SCAN PASS" $(SCAN_LOG)
