# Stage margins of a run that holds, for the stage-margin check's own test
MARGIN_SYNTHESIS = 1.68
MARGIN_FLOORPLAN = 1.5
MARGIN_PLACEMENT = 1.2
MARGIN_CLOCK_TREE = 0.8
MARGIN_GLOBAL_ROUTE = 0.3
