# The ready flip-flop of the residual port is held next to its pin on the west edge. Left to the
# placer it sits with the input unit in the middle of the band, and the 1.1 mm back to the pin costs
# about 1.1 ns of the 4.2 ns that the port leaves after the clock tree.
set block [ord::get_db_block]
set core [$block getCoreArea]
set pin_box [[$block findBTerm res_ready] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set units [$block getDbUnitsPerMicron]
set width [expr {40 * $units}]
set half_height [expr {30 * $units}]

set region [odb::dbRegion_create $block residual_ready]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [expr {$pin_y - $half_height}] \
    [expr {[$core xMin] + $width}] [expr {$pin_y + $half_height}]
set group [odb::dbGroup_create $region residual_ready]
$group addInst [$block findInst {u_input.ready_q$_DFF_PP0_}]
