# Testbench runs in Verilator and Poppy, for the level whose design file is DESIGN_FILE
DESIGN_FILE ?= design.json
TB_TOP     := sulafat_trk_tb
TB_FILES   := tb/files.f
TB_THREADS ?= 2

# The level's top, core_clk period, bench defines, RTL and case folder, from its design file
DESIGN_JSON := import json; design = json.load(open("$(DESIGN_FILE)"))
LEVEL      := $(shell python3 -c '$(DESIGN_JSON); print(design["top"])')
TB_PERIOD  := +period_ns=$(shell python3 -c '$(DESIGN_JSON); print(next(c["period_ns"] for c in design["clocks"] if c["port"] == "core_clk"))')
TB_DEFINES := $(shell python3 -c '$(DESIGN_JSON); print(" ".join(f"+define+{name}={value}" for name, value in design["bench"]["defines"].items()))')
TB_RTL     := $(shell python3 -c '$(DESIGN_JSON); print(" ".join(design["files"]))')
TB_CASES   := +cases=$(shell python3 -c '$(DESIGN_JSON); print(design["bench"]["data"][0])')/
TB_BUILD   ?= build/tb/$(LEVEL)
TB_LIST     = $(TB_BUILD)/files.f

# The clock gate cell comes from the kit's functional models.
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
TB_CELLS    := -DFUNCTIONAL -DUNIT_DELAY= $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v

# One entry per run; the same plusargs stand in the sign-off design file.
# The gaps run also takes the collide case, since sign-off allows twelve runs.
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
TB_POPPY_xfer_resets := --two-state=random:11 --two-state-module $(LEVEL)

# The kit's SRAM models print every access; those lines are left out of the logs.
TB_QUIET    := grep -v -E '^ *[0-9]+ (Reading|Writing) '

# A run passes when its last line, before the simulator's own summary, is BENCH PASS.
TB_VERDICT  = sh -c 'grep -v -e "^- " -e "^poppy: " "$$0" | tail -n 1 | grep -x "BENCH PASS" || echo FAIL'

TB_SOURCES  := $(DESIGN_FILE) $(TB_FILES) $(TB_RTL) $(shell sed -n '/^tb\//p' $(TB_FILES))
VERILATOR_DIR := $(TB_BUILD)/verilator
VERILATOR_BIN := $(VERILATOR_DIR)/V$(TB_TOP)

.PHONY: bench-verilator bench-poppy

# The level's RTL, then the SRAM models and the bench
$(TB_LIST): $(DESIGN_FILE) $(TB_FILES)
	@test -n "$(LEVEL)" -a -n "$(TB_RTL)" -a -n "$(TB_DEFINES)" \
	    || { echo "sim: $(DESIGN_FILE) gives no top, RTL or bench defines"; exit 1; }
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' $(TB_RTL) > $@
	@cat $(TB_FILES) >> $@

$(VERILATOR_BIN): $(TB_SOURCES) $(TB_LIST)
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --x-assign unique --x-initial unique -j $(TB_THREADS) --Mdir $(VERILATOR_DIR) --top-module $(TB_TOP) \
	    $(TB_DEFINES) -f $(TB_LIST) $(TB_CELLS) > $(TB_BUILD)/verilator.log 2>&1 || { tail -30 $(TB_BUILD)/verilator.log; exit 1; }

bench-verilator: $(VERILATOR_BIN)
	@mkdir -p $(TB_BUILD)/logs
	@echo "$(LEVEL): $(DESIGN_FILE), $(TB_DEFINES), $(TB_CASES)"
	@failed=0; \
	$(foreach run,$(TB_RUNS),start=$$(date +%s.%N); \
	    $(VERILATOR_BIN) $(TB_ARGS_$(run)) $(TB_CASES) $(TB_PERIOD) 2>&1 | $(TB_QUIET) > $(TB_BUILD)/logs/$(run).verilator.log; \
	    verdict=$$($(TB_VERDICT) $(TB_BUILD)/logs/$(run).verilator.log); \
	    printf "%-14s %-10s %6.1f s\n" $(run) "$$verdict" $$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    test "$$verdict" = "BENCH PASS" || failed=1;) \
	exit $$failed

bench-poppy: $(TB_LIST)
	@mkdir -p $(TB_BUILD)/logs
	@echo "$(LEVEL): $(DESIGN_FILE), $(TB_DEFINES), $(TB_CASES)"
	@failed=0; \
	$(foreach run,$(TB_RUNS),start=$$(date +%s.%N); \
	    poppy sim -f $(TB_LIST) $(TB_DEFINES) $(TB_CELLS) --top $(TB_TOP) --seed 1 --threads $(TB_THREADS) \
	        --build-threads $(TB_THREADS) $(TB_POPPY_$(run)) $(TB_ARGS_$(run)) $(TB_CASES) $(TB_PERIOD) \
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
	@poppy sim -f $(XCHECK_LIST) $(TB_DEFINES) $(TB_CELLS) --top $(XCHECK_TOP) --seed 1 --threads $(TB_THREADS) \
	    --build-threads $(TB_THREADS) +case=$(XCHECK_CASE) $(TB_CASES) $(TB_PERIOD) > $(XCHECK_LOG).all 2>&1; \
	status=$$?; \
	$(TB_QUIET) $(XCHECK_LOG).all > $(XCHECK_LOG); \
	test $$status -eq 0 && grep -v -e "^- " -e "^poppy: " $(XCHECK_LOG) | tail -n 1 | grep -qx "XCHECK PASS"

# FIFO crossing testbench, with the settling synchronizer model in place of trk_sync, at the design
# file's core_clk period
FIFO_TOP    := trk_fifo_tb
FIFO_FILES  := tb/fifo_files.f
FIFO_BUILD  ?= build/fifo_xing
FIFO_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-assign unique --x-initial unique -j $(TB_THREADS) --top-module $(FIFO_TOP)

FIFO_RUNS := random late_flag short_window reset_write
FIFO_ARGS_random       := +seed=1 +settle=random +verilator+rand+reset+2 +verilator+seed+1
FIFO_ARGS_late_flag    := +seed=2 +settle=late_flag +obs_phase_ns=7.45 +verilator+rand+reset+2 +verilator+seed+2
FIFO_ARGS_short_window := +seed=3 +settle=random +settle_ns=5 +obs_phase_ns=11.7 +verilator+rand+reset+2 +verilator+seed+3
# A core reset during a RAM write, with the macro's chip select and write enable late
FIFO_ARGS_reset_write  := +seed=5 +settle=random +part=reset_write +verilator+rand+reset+2 +verilator+seed+5

FIFO_SOURCES := $(FIFO_FILES) $(shell sed -n '/^\(rtl\|tb\)\//p' $(FIFO_FILES))
FIFO_BIN     := $(FIFO_BUILD)/verilator/V$(FIFO_TOP)

.PHONY: fifo-bench fifo-bench-test fifo-bench-poppy fifo-bench-all

# Both simulators, one after the other
fifo-bench-all: fifo-bench fifo-bench-poppy

$(FIFO_BIN): $(FIFO_SOURCES)
	@mkdir -p $(FIFO_BUILD)
	$(FIFO_VERILATOR) --Mdir $(FIFO_BUILD)/verilator -f $(FIFO_FILES) > $(FIFO_BUILD)/verilator.log 2>&1 \
	    || { tail -30 $(FIFO_BUILD)/verilator.log; exit 1; }

fifo-bench: $(FIFO_BIN)
	@mkdir -p $(FIFO_BUILD)/logs
	@failed=0; \
	$(foreach run,$(FIFO_RUNS),start=$$(date +%s.%N); \
	    $(FIFO_BIN) $(FIFO_ARGS_$(run)) $(TB_PERIOD) 2>&1 | $(TB_QUIET) > $(FIFO_BUILD)/logs/$(run).log; \
	    verdict=$$($(TB_VERDICT) $(FIFO_BUILD)/logs/$(run).log); \
	    printf "%-14s %-10s %6.1f s\n" $(run) "$$verdict" $$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    test "$$verdict" = "BENCH PASS" || failed=1;) \
	exit $$failed

# Each broken copy of the RTL must fail the bench, and on every check named here. A copy runs as the
# random run does unless FIFO_TEST_ARGS gives its own plusargs.
FIFO_BROKEN := pointer_early no_flag_gate publish_each_word short_queue pop_without_ready no_drop_pulse \
               address_reset

FIFO_EDIT_pointer_early      := trk_gray_sync.sv
FIFO_SED_pointer_early       := '/^  always_ff/,/^  end$$/c\  assign gray_out = synced;'
FIFO_CHECK_pointer_early     := ram_read_unpublished

FIFO_EDIT_no_flag_gate       := trk_fifo_read.sv
FIFO_SED_no_flag_gate        := 's/run & write_up & (fetch_gray/run \& (fetch_gray/'
FIFO_CHECK_no_flag_gate      := ram_read_unpublished

FIFO_EDIT_publish_each_word  := trk_fifo_write.sv
FIFO_SED_publish_each_word   := "s/if (wr_last) begin/if (1'b1) begin/"
FIFO_CHECK_publish_each_word := publication ram_read_incomplete
# The publication check stops the run within the first 20 words written. At 12.5 ns seed 1 writes short
# records first, so the port meets no record in progress before then; seed 4 writes a long one.
FIFO_TEST_ARGS_publish_each_word := +seed=4 +settle=random +verilator+rand+reset+2 +verilator+seed+4

FIFO_EDIT_short_queue        := trk_fifo_read.sv
FIFO_SED_short_queue         := "s/in_flight\[3:0\]) < 4'd4;/in_flight[3:0]) < 4'd3;/"
FIFO_CHECK_short_queue       := throughput

FIFO_EDIT_pop_without_ready  := trk_fifo_read.sv
FIFO_SED_pop_without_ready   := 's/assign pop = entry_valid\[0\] & obs_ready;/assign pop = entry_valid[0];/'
FIFO_CHECK_pop_without_ready := valid_ready

FIFO_EDIT_no_drop_pulse      := trk_fifo_write.sv
FIFO_SED_no_drop_pulse       := 's/assign word_lost = .*;/assign word_lost = 1'"'"'b0;/'
FIFO_CHECK_no_drop_pulse     := wr_dropped

# The RAM address cleared at once by the reset, as the write pointer is
FIFO_EDIT_address_reset      := trk_fifo_write.sv
FIFO_SED_address_reset       := 's/^  always_ff @(posedge clk) begin$$/  always_ff @(posedge clk or negedge rst_n) begin/'
FIFO_CHECK_address_reset     := reset_write_address port_record
FIFO_TEST_ARGS_address_reset := $(FIFO_ARGS_reset_write)

fifo-bench-test:
	@failed=0; \
	$(foreach copy,$(FIFO_BROKEN),dir=$(FIFO_BUILD)/$(copy); start=$$(date +%s.%N); \
	    rm -rf $$dir; mkdir -p $$dir/rtl; cp rtl/*.sv $$dir/rtl/; \
	    sed -e $(FIFO_SED_$(copy)) rtl/$(FIFO_EDIT_$(copy)) > $$dir/rtl/$(FIFO_EDIT_$(copy)); \
	    sed 's#^rtl/#'$$dir'/rtl/#' $(FIFO_FILES) > $$dir/files.f; \
	    if cmp -s rtl/$(FIFO_EDIT_$(copy)) $$dir/rtl/$(FIFO_EDIT_$(copy)); then \
	        verdict="edit matched nothing"; failed=1; \
	    elif ! $(FIFO_VERILATOR) --Mdir $$dir/verilator -f $$dir/files.f > $$dir/verilator.log 2>&1; then \
	        verdict="build failed"; failed=1; \
	    else \
	        $$dir/verilator/V$(FIFO_TOP) $(or $(FIFO_TEST_ARGS_$(copy)),$(FIFO_ARGS_random)) $(TB_PERIOD) 2>&1 \
	            | $(TB_QUIET) > $$dir/bench.log; \
	        missing=""; \
	        for check in $(FIFO_CHECK_$(copy)); do \
	            grep -q "ERROR \[$$check\]" $$dir/bench.log || missing="$$missing $$check"; \
	        done; \
	        if test "$$($(TB_VERDICT) $$dir/bench.log)" = "BENCH PASS"; then \
	            verdict="NOT CAUGHT"; failed=1; \
	        elif test -z "$$missing"; then \
	            verdict="caught by $(FIFO_CHECK_$(copy)), first $$(grep -m 1 -o 'ERROR \[[a-z_]*\]' $$dir/bench.log)"; \
	        else \
	            verdict="failed without$$missing"; failed=1; \
	        fi; \
	    fi; \
	    printf "%-18s %6.1f s  %s\n" $(copy) $$(awk "BEGIN { print $$(date +%s.%N) - $$start }") "$$verdict";) \
	exit $$failed

# The same runs in poppy, from a random start state of the FIFO in place of Verilator's
FIFO_POPPY_ARGS = $(filter-out +verilator%,$(FIFO_ARGS_$(1))) --two-state-module trk_fifo \
                  --two-state=random:$(patsubst +seed=%,%,$(filter +seed=%,$(FIFO_ARGS_$(1))))

fifo-bench-poppy:
	@mkdir -p $(FIFO_BUILD)/logs
	@failed=0; \
	$(foreach run,$(FIFO_RUNS),start=$$(date +%s.%N); \
	    poppy sim -f $(FIFO_FILES) --top $(FIFO_TOP) --seed 1 --threads $(TB_THREADS) --build-threads $(TB_THREADS) \
	        $(call FIFO_POPPY_ARGS,$(run)) $(TB_PERIOD) 2>&1 | $(TB_QUIET) > $(FIFO_BUILD)/logs/$(run).poppy.log; \
	    verdict=$$($(TB_VERDICT) $(FIFO_BUILD)/logs/$(run).poppy.log); \
	    printf "%-14s %-10s %6.1f s\n" $(run) "$$verdict" $$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    test "$$verdict" = "BENCH PASS" || failed=1;) \
	exit $$failed

# Release 1.5's testbench, with its own file list and runs, on the current RTL and the locked cases of the
# base. Its files come from the release commit into a folder of their own, where rtl, tests and design.json
# are links to the checkout's. RELEASE_RTL can name another RTL folder, such as a broken copy.
RELEASE_COMMIT ?= 1382ee1
RELEASE_BENCH  ?= build/release_bench
RELEASE_RTL    ?= $(CURDIR)/rtl
RELEASE_FILES  := tb/sulafat_trk_tb.sv tb/files.f tools/sim.mk

.PHONY: bench-release

bench-release:
	@rm -rf $(RELEASE_BENCH)
	@mkdir -p $(RELEASE_BENCH)/tb $(RELEASE_BENCH)/tools
	@for file in $(RELEASE_FILES); do \
	    git show $(RELEASE_COMMIT):$$file > $(RELEASE_BENCH)/$$file || { echo "bench-release: no $$file at $(RELEASE_COMMIT)"; exit 1; }; \
	done
	@ln -s $(abspath $(RELEASE_RTL)) $(RELEASE_BENCH)/rtl
	@for link in tests design.json; do ln -s $(CURDIR)/$$link $(RELEASE_BENCH)/$$link; done
	@echo "bench-release: the testbench of $(RELEASE_COMMIT) on the RTL of the checkout"
	$(MAKE) --no-print-directory -C $(RELEASE_BENCH) -f tools/sim.mk bench-verilator TB_BUILD=out TB_THREADS=$(TB_THREADS)
