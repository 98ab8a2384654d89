# Tools of the flow and how each step calls them
SYNTH_TOOL  := gatesyn
PNR_TOOL    := laypnr
EQUIV_TOOL  := eqcheck

# Synthesis: gatesyn runs tools/synth.tcl, settings in the environment
SYNTH_CMD    = $(SYNTH_TOOL) tools/synth.tcl
# Reference of the RTL for equivalence, without the scan outputs that stitching rewires
SYNTH_REF    = $(SYNTH_TOOL) ref

# Place and route: the stock flow driven by laypnr, and laypnr sessions of our own
PNR_CMD      = $(PNR_TOOL) -exit -no_splash
# laypnr's own tree options: a bound on skew and none on purpose; gate copies allowed, under which the
# builder also balances a gate's branch, buffers behind it included, against the rest of its tree; and
# no tree made later to spare hold cells.
# -may_skew 0: with -max_skew 0.3 alone the builder planned up to 105 ps of skew on purpose in trial
# S7-7, some of it between the residual port's registers, which the port needs within 50 ps of each
# other (84 ps there). -max_skew 0, which also asks for none, built the FFT's tree 0.28 ns later (S7-8).
# -clone_clock_gates: the FFT's word gates sit on its unit gate's net, which the builder is given. With
# the option the builder brought their clock pins 0.85 to 1.27 ns ahead of that tree's registers, so the
# words' registers are no later than the rest (trials S7-5 and S7-7); without it they were taken for
# ordinary sinks and their registers came a gate later, 3.35 to 3.42 ns (S7-2, S7-4). It copied no gate
# in those trials: the unit gates stand on the trunk, outside the nets the builder is given.
# -no_tree_balance: in r25 the builder built obs_clk's tree up to 390 ps later than it could (CTS-0957),
# five levels where r23 had three, which took obs_clk's mean arrival from 0.93 to 1.35 ns; hold repair
# mends the few paths that this was to spare.
PNR_CTS_ARGS = -max_skew 0.3 -may_skew 0 -no_tree_balance -clone_clock_gates
FLOW_TOOL_ARGS = OPENROAD_EXE=$(shell command -v $(PNR_TOOL)) CTS_TOOL_ARGS="$(PNR_CTS_ARGS)"

# Equivalence
EQUIV_CMD    = $(EQUIV_TOOL) --config
