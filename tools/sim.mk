# Testbench runs in Verilator and Poppy
TB_TOP     := sulafat_trk_tb
TB_FILES   := tb/files.f
TB_BUILD   ?= build/tb
TB_THREADS ?= 2
TB_PERIOD  := +period_ns=13.333

# The clock gate cell comes from the kit's functional models.
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
TB_CELLS    := -DFUNCTIONAL -DUNIT_DELAY= $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v

# One entry per run; the same plusargs stand in the sign-off design file.
TB_RUNS := workload backpressure backpressure2 packets malformed onesignal gaps obsfull core_reset obs_reset \
           both_resets xfer_resets
TB_ARGS_workload     := +test=workload +seed=1
TB_ARGS_backpressure := +test=backpressure +seed=2
TB_ARGS_backpressure2 := +test=backpressure +seed=12
TB_ARGS_packets      := +test=packets +seed=3
TB_ARGS_malformed    := +test=malformed +seed=4
TB_ARGS_onesignal    := +test=onesignal +seed=5
TB_ARGS_gaps         := +test=gaps +seed=6
TB_ARGS_obsfull      := +test=obsfull +seed=7
TB_ARGS_core_reset   := +test=core_reset +seed=8
TB_ARGS_obs_reset    := +test=obs_reset +seed=9
TB_ARGS_both_resets  := +test=both_resets +seed=10
TB_ARGS_xfer_resets  := +test=xfer_resets +seed=11 +verilator+rand+reset+2

# Poppy takes the random start state as an option instead of a plusarg.
TB_POPPY_xfer_resets := --two-state=random:11 --two-state-module sulafat_trk

# The kit's SRAM models print every access; those lines are left out of the logs.
TB_QUIET    := grep -v -E '^ *[0-9]+ (Reading|Writing) '

# A run passes when its last line, before the simulator's own summary, is BENCH PASS.
TB_VERDICT  = sh -c 'grep -v -e "^- " -e "^poppy: " "$$0" | tail -n 1 | grep -x "BENCH PASS" || echo FAIL'

TB_SOURCES  := $(TB_FILES) $(shell sed -n '/^\(rtl\|tb\)\//p' $(TB_FILES))
VERILATOR_DIR := $(TB_BUILD)/verilator
VERILATOR_BIN := $(VERILATOR_DIR)/V$(TB_TOP)

.PHONY: bench-verilator bench-poppy

$(VERILATOR_BIN): $(TB_SOURCES)
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --x-assign unique --x-initial unique -j $(TB_THREADS) --Mdir $(VERILATOR_DIR) --top-module $(TB_TOP) \
	    -f $(TB_FILES) $(TB_CELLS) > $(TB_BUILD)/verilator.log 2>&1 || { tail -30 $(TB_BUILD)/verilator.log; exit 1; }

bench-verilator: $(VERILATOR_BIN)
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; \
	$(foreach run,$(TB_RUNS),start=$$(date +%s.%N); \
	    $(VERILATOR_BIN) $(TB_ARGS_$(run)) $(TB_PERIOD) 2>&1 | $(TB_QUIET) > $(TB_BUILD)/logs/$(run).verilator.log; \
	    verdict=$$($(TB_VERDICT) $(TB_BUILD)/logs/$(run).verilator.log); \
	    printf "%-14s %-10s %6.1f s\n" $(run) "$$verdict" $$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    test "$$verdict" = "BENCH PASS" || failed=1;) \
	exit $$failed

bench-poppy:
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; \
	$(foreach run,$(TB_RUNS),start=$$(date +%s.%N); \
	    poppy sim -f $(TB_FILES) $(TB_CELLS) --top $(TB_TOP) --seed 1 --threads $(TB_THREADS) \
	        --build-threads $(TB_THREADS) $(TB_POPPY_$(run)) $(TB_ARGS_$(run)) $(TB_PERIOD) \
	        2>&1 | $(TB_QUIET) > $(TB_BUILD)/logs/$(run).poppy.log; \
	    verdict=$$($(TB_VERDICT) $(TB_BUILD)/logs/$(run).poppy.log); \
	    printf "%-14s %-10s %6.1f s\n" $(run) "$$verdict" $$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    test "$$verdict" = "BENCH PASS" || failed=1;) \
	exit $$failed

# Four-state run from an all-X start (no --two-state option), for scripts/xcheck
XCHECK_TOP  := sulafat_trk_xcheck_tb
XCHECK_LIST ?= $(TB_BUILD)/xcheck.f
XCHECK_CASE ?= core_reset_post
XCHECK_LOG   = $(TB_BUILD)/xcheck.log

.PHONY: xcheck

# It fails on a failed assertion too, for which the simulator exits with 1.
xcheck:
	@mkdir -p $(TB_BUILD)
	@poppy sim -f $(XCHECK_LIST) $(TB_CELLS) --top $(XCHECK_TOP) --seed 1 --threads $(TB_THREADS) \
	    --build-threads $(TB_THREADS) +case=$(XCHECK_CASE) $(TB_PERIOD) > $(XCHECK_LOG).all 2>&1; \
	status=$$?; \
	$(TB_QUIET) $(XCHECK_LOG).all > $(XCHECK_LOG); \
	test $$status -eq 0 && grep -v -e "^- " -e "^poppy: " $(XCHECK_LOG) | tail -n 1 | grep -qx "XCHECK PASS"
