# Placement weights of nets that must stay short

# Word clocks
# The nets behind second-level clock gates, such as the FFT's delay-line word gates.
# Each such net clocks one delay-line word, 34 to 48 registers, through two clock buffers beside its gate
# (flow/clock_trunk.tcl). With the weight of an ordinary net, the bits' data nets pulled each word's
# registers across their stage's region, about 240 x 172 um, and one buffer drove them with a clock
# slew of 161 to 289 ps at tt against sign-off's 150 (trial S7-20); nearly all of it was the buffer's
# own output slew, which grew with the spread. Measured on this block (sign-off's clocks and power
# checks, extracted):
#   weight  1, two buffers a word: 175.7 ps, 156 pins over (trial S8-5)
#   weight  4, two buffers a word: 131.0 ps, power_mw 74.32 (trial S8-3)
#   weight  8, two buffers a word: within 150 ps, power_mw 75.40 (trial S8-4)
#   weight 24, one buffer a word:  158.4 ps, power_mw 75.98 (trial S8-2)
# Heavier weights lengthen the bits' data nets, which switch on every FFT cycle, so the lightest weight
# that meets the slew is used. The weight holds for both global placements (without and with the pins).
set block [ord::get_db_block]
set weight $::env(WORD_CLOCK_WEIGHT)
set weighted 0
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} { continue }
    set driver [[[$inst findITerm CLK] getNet] getFirstDriverInst]
    if {$driver eq "NULL" || ![string match *dlclkp* [[$driver getMaster] getName]]} { continue }
    [[$inst findITerm GCLK] getNet] setWeight $weight
    incr weighted
}
if {$weighted == 0} { error "net weights: no clock gate behind a clock gate" }
puts "net weights: $weighted nets behind second-level clock gates at weight $weight"

# Synchronizer stages
# A synchronizer's first stage feeds its next stage alone. Placed 1.8 mm apart in run r28, the two stages
# of the core reset synchronizer got an inverter pair between them from setup repair, which the stitch
# check fails. The weight keeps the stages together, and the scan stitch keeps repair off the net.
set weight $::env(SYNC_STAGE_WEIGHT)
set weighted 0
foreach inst [$block getInsts] {
    if {![string match *.stage1* [$inst getName]] || [$inst findITerm Q] eq "NULL"} { continue }
    [[$inst findITerm Q] getNet] setWeight $weight
    incr weighted
}
if {$weighted == 0} { error "net weights: no synchronizer first stage" }
puts "net weights: $weighted synchronizer first stages at weight $weight"

# Output unit to the FIFO RAM
# The output unit writes the FIFO RAM at the east end of the north row, and the lanes hand it their words.
# Nothing else pulls either unit east: in trial S11-2 the four-lane level's first placement put the lanes
# and the output unit at the west end beside the input unit, spread the FFT across the band (its 10 to 90%
# span 0.29 to 2.15 mm) and took core_clk's latest register to 3.19 ns at the tree step. With the write
# registers' nets weighted, both levels place in the band's order in trials S11-3 and S11-4, on two
# versions of the RTL.
set weight $::env(FIFO_WRITE_WEIGHT)
set weighted 0
foreach inst [$block getInsts] {
    if {![string match {u_output.wr_*} [$inst getName]] || [$inst findITerm Q] eq "NULL"} { continue }
    [[$inst findITerm Q] getNet] setWeight $weight
    incr weighted
}
if {$weighted == 0} { error "net weights: no write register of the output unit" }
puts "net weights: $weighted output-unit write nets at weight $weight"
