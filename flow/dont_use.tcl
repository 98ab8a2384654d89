# The floorplan step resizes cells before the flow sets its own cell list, so the list goes first.
set_dont_use $::env(DONT_USE_CELLS)
