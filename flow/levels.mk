# Core outline of each level, fixed when its netlist was first built (45% utilization at 3:2)
FROZEN_CORE_sulafat_trk  = 2479.98 1653.76
FROZEN_CORE_sulafat_trk4 = 2511.14 1675.52

FROZEN_CORE = $(FROZEN_CORE_$(LEVEL))

# Threads of every flow and sign-off step, fixed so that a level's layout repeats exactly. Both levels
# are built side by side by make signoff.
NUM_CORES ?= 7

# Wire capacitance per layer of each level's set-up, fitted by OpenRCX on one of its routed layouts
# (make layer-rc; doc/setup.rst, Layer RC)
CAPACITANCE_CALIBRATION = flow/layer_capacitance_$(LEVEL).json
