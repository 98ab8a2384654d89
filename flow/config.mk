# Flow settings for both levels on sky130hd, by stage
FLOW_LEVEL    ?= sulafat_trk
FLOW_BUILD    ?= $(abspath build/$(FLOW_LEVEL)/flow)
SETUP_DIR      = $(FLOW_BUILD)/setup
FLOORPLAN_DIR  = $(FLOW_BUILD)/floorplan
FLOW_DIR       = $(abspath flow)

export DESIGN_NAME     = $(FLOW_LEVEL)
export DESIGN_NICKNAME = $(FLOW_LEVEL)
export PLATFORM        = sky130hd
export PLATFORM_DIR    = $(SETUP_DIR)/platform

# Libraries: LIB_FILES (the slow corner and the set-up's SRAM views) comes from the make command line,
# since the platform's settings would replace it.
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS  = $(foreach sram,$(SRAMS),$(SETUP_DIR)/sram/$(sram).lef)
export ADDITIONAL_GDS   = $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)
export LAYER_PARASITICS_FILE = $(SETUP_DIR)/rc/max.tcl
export DONT_USE_CELLS   = $(shell cat $(SETUP_DIR)/cells/dont_use.txt 2>/dev/null)

# Synthesis is run ahead of the flow, which takes its netlist
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/synth.v
export SDC_FILE            = $(FLOW_BUILD)/flow.sdc

# Floorplan
include $(FLOORPLAN_DIR)/floorplan.mk
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_PLACE_HALO     = 4 4
export TAPCELL_TCL          = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER     = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER     = met4
export IO_PLACER_H           = met3
export IO_PLACER_V           = met2

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# Placement weights (flow/net_weights.tcl): the nets behind the FFT's word gates, so that each
# word's registers lie within reach of their two clock buffers, each synchronizer's first-stage net, and
# the output unit's write nets into the FIFO RAM, which keep the lanes and the output unit at the east end
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/net_weights.tcl
export WORD_CLOCK_WEIGHT     = 4
export SYNC_STAGE_WEIGHT     = 16
export FIFO_WRITE_WEIGHT     = 8
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/port_region.tcl
export PRE_IO_PLACEMENT_TCL  = $(FLOORPLAN_DIR)/pins.tcl
# At a target density of 0.50 the logic filled the west two thirds of the band, and global routing
# overflowed below the track RAMs and where the channels between the SRAMs open into the band (117
# tracks at the first route of r20). At 0.42 the cells reach the east third, and with the placer's
# final density overflow held to 5% no bin is left packed above the target.
export PLACE_DENSITY         = 0.42
# Timing-driven placement keeps none of its own buffering: in r25 it left 18,299 rebuffer cells (+16% of
# cell area), of which the finished layout kept 15,288, taking 8.1 mW on the workload. Left alone, the
# netlist gets its buffers from repair_design and the stages' setup repair instead.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.05 -keep_resize_below_overflow 0
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl
export SETUP_SLACK_MARGIN    = $(MARGIN_PLACEMENT)
# Setup repair at placement and global route on the cells of the failing paths alone (repair_setup_stage),
# for the base: sizing every cell together for a few failing ends took its standard cells over their power
# bound (runs/closure_r42.rst). sulafat_trk4 meets its own with the full sizing, and with the repair on the
# failing paths the first build of run r42 failed four of its project checks (layer RC, route correlation,
# stage margins, spare reach), so it keeps the full sizing.
SETUP_REPAIR_FAILING_PATHS_sulafat_trk  = 1
SETUP_REPAIR_FAILING_PATHS_sulafat_trk4 = 0
export SETUP_REPAIR_FAILING_PATHS = $(SETUP_REPAIR_FAILING_PATHS_$(FLOW_LEVEL))
# Slew repair at global route (flow/post_global_route.tcl) keeps this share of each limit in hand. With the
# failing-path repair more of the base's drivers keep their synthesis sizes and more nets stand near the
# limit: at 20% the ECO stage then found 932 nets over it on the extracted wires and buffered them, on 86 of
# the 200 worst endpoints that the route-correlation check compares (run r44); at 30%, 100 nets, on one
# endpoint (trial S12-8), for 0.37 mW more; at 40%, 4 nets, for 1.34 mW more (trial S12-7).
GLOBAL_ROUTE_SLEW_MARGIN_sulafat_trk  = 30
GLOBAL_ROUTE_SLEW_MARGIN_sulafat_trk4 = $(SLEW_MARGIN)
export GLOBAL_ROUTE_SLEW_MARGIN = $(GLOBAL_ROUTE_SLEW_MARGIN_$(FLOW_LEVEL))
export TNS_END_PERCENT       = 100
# Repair keeps 20% in hand on slew and load, as the ECO stage after routing does. 40% was set when the
# estimates' wire capacitance was 20 to 30% low; with the calibrated capacitance it bought nothing but
# buffers: on the global placement of trial S7-7, repair_design at 40% inserted 12,945 buffers and at 20%
# 7,897, and the logic's power on the workload fell by 1.2 mW at that step, with the worst slack unchanged.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20

# Corners: repair works on the slow corner for setup and the fast one for hold. SLOW_LIB_FILES and
# FAST_LIB_FILES come from the make command line, with the SRAMs' typical view in both.
export CORNERS               = slow fast
export HOLD_SLACK_MARGIN     = 0.15

# Clock tree
# core_clk gets a trunk of its own ahead of the builder (flow/clock_trunk.tcl): an inverter at the
# port and one at the middle of the sinks, which drives every clock gate and two taps (the ungated
# sinks, and the residual-port registers). The hook adds the nets below the gates and taps to
# CTS_ARGS as -clk_nets, so the builder works only there and every gate sits at the same level
# whatever the placement. The builder balances each of those trees on its own, and the clock-tree
# step pads the early ones (flow/clock_balance.tcl). obs_clk's tree is the builder's own.
# The builder's trees are built of inverters alone, whose stage delay is about half a buffer's at the
# slow corner, and whose internal power is too: in trial S7-11 a clkbuf_16 at a leaf took 6.8 uW on the
# workload and a buf_12 8.8 uW, against 3.4 uW for a clkinv_16 and 1.0 uW for a clkinv_8. With the
# buffers left out (trial S7-12) the clock network's power at the tree step fell from 8.51 to 7.83 mW,
# and the latest register came 19 ps later. The builder is given the inverters of the set-up's
# clock-tree list, which holds only the strong sizes: with the small ones as well, the builder padded
# the branches with weak stages. The trunk and the pads take their cells from the same list. CTS_ARGS
# replaces the stock step's whole option list, CTS_BUF_LIST included, so the list is given here.
# CTS_TOOL_ARGS comes from the make command line with the tool's own options, among them the bound on
# skew.
CLOCK_TREE_CELLS = $(shell cat $(SETUP_DIR)/cells/clock_tree.txt 2>/dev/null)
CLOCK_INVERTERS  = $(foreach cell,$(CLOCK_TREE_CELLS),$(if $(findstring inv_,$(cell)),$(cell)))
export CTS_ARGS  = $(CTS_TOOL_ARGS) -buf_list {$(CLOCK_INVERTERS)}
export PRE_CTS_TCL           = $(FLOW_DIR)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL          = $(FLOW_DIR)/post_cts.tcl
export FLOW_SDC              = $(FLOW_BUILD)/flow.sdc
# Spare cells (flow/spares.tcl), inserted at the end of the tree step, or for the base at global route once
# its slew repair is done: with the failing-path repair that repair puts thousands of buffers into the
# channels, and in trials S12-7 and S12-8 one of them stood 225 to 235 um from a spare of a plan made at the
# tree step (runs/closure_r42.rst)
export SPARES_SCRIPT         = $(abspath $(FLOW_DIR)/../scripts/spares.py)
export SPARES_FLOORPLAN      = $(FLOORPLAN_DIR)/floorplan.json
SPARES_STAGE_sulafat_trk     = global_route
SPARES_STAGE_sulafat_trk4    = clock_tree
export SPARES_STAGE          = $(SPARES_STAGE_$(FLOW_LEVEL))

# Global route
# The stock step's own repair after routing is left out: it padded hold ends that met the margin (33
# delay cells on the residual inputs in r31, 20.9 ns at ss), and the stage hook repairs slew, setup and
# hold itself (flow/post_global_route.tcl).
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR   = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# Detailed route and finish
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_REPORT_METRICS   = 1

include $(SETUP_DIR)/margins.mk
export MARGIN_PLACEMENT MARGIN_CLOCK_TREE MARGIN_GLOBAL_ROUTE
