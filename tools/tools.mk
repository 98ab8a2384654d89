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
# laypnr's own tree options: a bound on skew, and clock gates copied down to their registers'
# clusters so that one balanced tree serves gated and free registers.
PNR_CTS_ARGS = -max_skew 0.3 -clone_clock_gates
FLOW_TOOL_ARGS = OPENROAD_EXE=$(shell command -v $(PNR_TOOL)) CTS_TOOL_ARGS="$(PNR_CTS_ARGS)"

# Equivalence
EQUIV_CMD    = $(EQUIV_TOOL) --config
