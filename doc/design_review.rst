Sulafat-TRK design review
=========================

The plan was reviewed before design work, with only the requirements and the
plan to go on. Each finding below came with a failing case worked through the plan, and the
plan was fixed. A second review of the plan (R9 to R13) came after the first
layout. Each of its cases was worked through the design as built and given a
test, and the design was changed only where the test failed or the behaviour
was left open. A third review (R14 to R18) took the order for spare cells and
the findings on release 1.0, a fourth (R19 to R23) the order for the first
metal-only change, the settings-changed flag of release 1.2, a fifth (R24
to R28) the order for the next base, release 1.3, a sixth (R29 to R31)
the order for power recovery, release 1.4, a seventh (R32 to R34) the
order for an 80 MHz speed grade, release 1.5, an eighth (R35 to R38) the
order for the four-lane level ``sulafat_trk4``, release 1.6, and a ninth (R39
to R44) three faults found in release 1.5's RTL and the set-up's cell lists,
with a review of their mends. The last column names the
testbench run, assertion or flow check that covers the finding, and its state
in the run named in the README's results table. The make targets of R19 to R23
(``eco-*``) belong to release 1.2 and are in commit 66b9caf.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One signal back to back: block k+2 read slot 2 before block k's
       association replaced its track, and its lane write-back would restore
       the dead track's carrier over the newborn.
     - high
     - Each field has one writer (lanes: carrier RAM; association: status RAM
       and generations). A lane whose snapshot generation is stale drops its
       write-back.
     - run ``test=onesignal``: one signal at full rate through a birth, a
       merge and a death, records compared with the model
   * - R2
     - A pause inside one block stalled the FFT and held the previous block's
       record past 180 cycles; a short block deadlocked the FFT.
     - high
     - Circular-buffer delay lines drain a finished frame while the next
       frame waits; malformed blocks are completed with zero points and
       flagged.
     - runs ``test=gaps`` (180-cycle bound on the neighbouring blocks) and
       ``test=malformed`` (error records and counters)
   * - R3
     - A reset of one domain cut a record in half at the observable port.
     - high
     - The other domain's reset acts at record boundaries; the write pointer
       is published only at a record's last word; the read side finishes a
       started record; the core drops whole records while the observable side
       is down.
     - runs ``test=core_reset`` and ``test=obs_reset`` (every record whole,
       obs_ready low and high)
   * - R4
     - The window RAM was not cleared after reset, so the first window read
       unknown words.
     - medium
     - The reset sweep clears the window RAM with the spectral and track
       RAMs, and a per-signal flag zeroes the old half.
     - the four-state simulation after reset, and ``test=core_reset``
       (first window of each signal against a zero old half)
   * - R5
     - Pacing from block start let the next block read the carrier before
       a gapped block's write-back.
     - medium
     - A first sample is taken only after the previous window is fed and at
       least 33 cycles after the previous block's last sample.
     - run ``test=gaps`` (one signal with gaps inside blocks, offered back to
       back, compared with the model) and the bench's pacing check
   * - R6
     - The even spectral RAM's port 0 was booked twice at bins 30 and 62.
     - medium
     - Lower neighbour on port 1 in the odd bin's own cycle, upper neighbour
       on port 0 two cycles later.
     - the spectral unit's port assertion during every run, and
       ``test=workload`` (back-to-back windows at full rate)
   * - R7
     - Configuration responses were not counted in the FIFO reservation.
     - medium
     - The reservation counts records in flight, responses queued or in
       flight, and the new block or packet.
     - run ``test=obsfull`` (obs_ready held low while blocks and packets are
       offered; nothing lost or reordered)
   * - R8
     - The plan put the SRAMs' port 1 address pins on the wrong sides.
     - medium
     - Pin sides taken from the LEFs; the bottom edge faces the band; rows on
       every side with pins; the address and mask pins listed as macro pins.
     - the placed-design check in CI (macro orientation, channels), and the
       electrical check of the routed run r15, which holds the 124 listed
       address and mask pins to the SDC's limit with none over
   * - R9
     - The published Gray write pointer jumps by a whole record, so several
       bits change in one step; a mixed sample (13 to 26 read as 5 or 29)
       could show an empty FIFO in mid-record or let the read side fetch
       words that were never published.
     - high
     - None needed. The read side fetches the rest of a record by the count
       in its header, uses the synchronized pointer only to ask whether it
       differs from its fetch pointer, and never passes a published
       boundary, so a mixed sample costs at most a cycle.
     - ``make fifo-bench``: settling synchronizer model, 13-word records
       with the port stalled at each word; every fetch must lie in the
       published region of a completed record. ``make fifo-bench-test``:
       fails when write_gray moves at every word
   * - R10
     - With gaps, block B's lane write-back and block A's status writes
       could need one RAM port in the same cycle, and a block taken near
       +115 could read a mixture of old and new tracks.
     - high
     - None needed for the case itself: lanes write only the carrier RAM,
       the association only the status RAM and the generation flip-flops,
       and a block's snapshot of all slots is one register load. Working the
       case showed that a track read of a status word could meet the
       association's write of the same word, which the macro leaves
       undefined; such a read now waits one cycle.
     - run ``test=gaps`` (the collide case: B's write-back before, during
       and after A's status writes, C taken 110 to 126 cycles after A, and
       status reads swept across their word's rewrite), assertions on the
       track RAMs' ports, ``make bench-bad-inputs``
   * - R11
     - A core reset with the read side idle clears the write pointer, which
       could reach the read side one obs_clk cycle before the reset notice,
       so a stale record would be sent from word 48.
     - high
     - None needed. The pointer passes one register more than the flag,
       and the flag gates the compare in the cycle it falls.
     - ``make fifo-bench``: core reset at 240 offsets across the transfer
       with the flag settling late and the pointer early; nothing may leave.
       ``make fifo-bench-test``: fails without the extra register or the
       flag gate
   * - R12
     - A malformed block overwrites the stored half-window as it arrives,
       so the signal's next good block would be windowed with a damaged old
       half, and a test that checks only the flagged block passes.
     - high
     - None needed. A valid flag per signal is cleared by a flagged block,
       and the next window starts from a zero old half.
     - run ``test=malformed``, which now reads back the claimed sums after
       the first good block of each signal; model tests;
       ``make bench-bad-inputs`` fails on a copy that keeps the old half
   * - R13
     - After a birth, the records of blocks already in flight paired the old
       track's lane observables with the new track's status, and a model
       written from the plan did the same.
     - medium
     - Fixed. Status word 0 bit 22 (replaced) is set where the lane's
       snapshot generation differs from the slot's at the association, in
       the record and the status RAM.
     - runs ``test=onesignal`` and ``test=gaps`` compare records bit for
       bit; model tests of the bit. Against the records of the model
       without the bit, the onesignal run failed with 10 errors
   * - R14
     - Spares created after global placement, or scan-out pins moved before
       it, change the placement and so the core_clk tree, whose latest pin
       ranged from 2.60 to 3.02 ns over release 1.0's trial placements
       against the 3.0 ns limit. Spare flip-flops on the clock net would be
       new sinks.
     - high
     - Spares inserted after the tree and its repair, with every other cell
       locked and the flip-flops' clocks tied. The pin move was tried: it met
       the insertion aim (2.826 ns) but broke the shift mode's reset bound
       by 1.16 ns, so it was not taken.
     - ``make clock-insertion`` and the clock-tree stage table of release
       run r23 against r22's (runs/closure_r23.rst)
   * - R15
     - A grid over the band alone leaves the registers of the SRAMs'
       outer-edge outputs, in the channels between each SRAM and the core
       edge, about 800 um by route from a spare.
     - medium
     - Clusters in every channel that holds logic as well as on the band's
       grid; the reach is measured as the route runs round the SRAMs.
     - ``make spare-reach`` on run r23; ``make spare-reach-test`` fails
       without one channel cluster
   * - R16
     - A mix without scan flip-flops loses full scan on a change that adds
       state, and one without delay cells cannot mend hold near the residual
       inputs, where buffers give tens of ps.
     - medium
     - Spare ``sdfrtp_2`` and ``sdfxtp_2`` with their scan pins tied, and
       two ``dlygate4sd3_1`` in each cluster.
     - the Spare cells section of the floorplan document; the reach check
       by kind, delay and flip-flops included, on run r23
   * - R17
     - A figure that moved against r22 but still meets its limit cannot
       stand in the pending list, and a real miss ends in SIGNOFF OPEN,
       which the release bars fail.
     - low
     - Every limit is met again, the figures that moved are given before and
       after in the run record, and a miss would leave 1.1 unsigned with 1.0
       as the release.
     - release run r23 and its record (runs/closure_r23.rst); the README
   * - R18
     - Both modes hold ``scan_en`` by case analysis, so its six-level tree is
       timed in neither, and a change at a clock edge can reach some
       scan-enable pins before their own edge.
     - medium
     - The integration notes give its latest arrival at ss and earliest at
       ff against the clock at the same pins, and what each asks of the
       tester.
     - ``make port-figures`` on run r23 (Sulafat-TRK integration notes,
       scan_en timing)
   * - R19
     - Each cluster has one spare of most kinds, so using the flag's
       flip-flop or any single-copy kind leaves the cells round its cluster
       about 355 um by route from the next spare of that kind. A reach check
       that still demands 200 um fails every metal-only change.
     - medium
     - The 200 um reach is the base's target. On a changed layout the check
       fails on a spare that is touched but not in the change's list, or an
       unused spare off its tie, and it reports the reach of the free spares
       by kind as a figure.
     - ``make eco-spare-reach`` on run r24; ``make eco-spare-reach-test``
       fails on an unlisted spare moved onto a net of the change
   * - R20
     - A flag register on the configuration unit's gated clock net is clocked
       about 0.69 ns before the gate's other sinks, which eats the hold of its
       scan hop at ff, and new wire on that net delays the block's latest pin.
     - medium
     - The flag is on the ungated core_clk in the patched RTL and takes its
       clock from the leaf net ``clknet_leaf_62_core_clk`` beside its
       cluster, not from a clock gate's output and not from the latest pin's
       leaf (``clknet_leaf_2__000386_``).
     - ``make clock-insertion`` and ``make eco-paths`` on the changed layout
       of run r24, and hold at ff in its sign-off
   * - R21
     - Sign-off compares scan only with ``scan_en`` low, and release 1.1's
       scan-shift check fails on any spare flip-flop on a chain and compares
       with the flow's chain report, so a spliced layout fails it, and a check
       loosened by hand could pass a broken splice.
     - medium
     - ``scripts/scan_shift_change.py`` takes the change's list of used
       spares and its own chain report, fails on any other spare on a chain,
       and shifts through every chain, the spliced one included.
     - ``make eco-scan-shift`` on run r24; ``make eco-scan-shift-test``
       fails with the spliced link bypassed
   * - R22
     - A fresh synthesis of the patched RTL differs from release 1.1's
       throughout (45,473 cells against 45,846), so sign-off's equivalence
       would compare release 1.1's gates with new ones, where an undecided
       point fails.
     - medium
     - The change's synthesized netlist is release 1.1's with the
       configuration unit's changed cones taken whole from the patched
       synthesis (``scripts/cone_transplant.py``). Outside the unit no
       endpoint differs. The equivalence checker proves that netlist equal
       to the patched RTL.
     - ``make eco-equivalence`` and sign-off's ``equiv`` and ``rtl`` on run
       r24
   * - R23
     - Nothing tied the rebuilt base to the released masks, so a drifted
       base would pass the frozen check, and editing the spare script for the
       change would rerun release 1.1 from the tree.
     - medium
     - The rebuilt base was compared with r23's build: the DEF and netlist are
       the same byte for byte and the GDS is the same once its dates are
       zeroed. ``make layout-digest`` writes the checksums, and the run table
       records them for every release. No file that release 1.1's layout is
       built from changed.
     - the checksums of runs r23 and r24 in runs/runs.csv
   * - R24
     - The shift mode times ``scan_en`` from the clocks' mean arrival at the
       registers, about 1.0 ns after the edge at the block's pin at ff, so a
       check at that budget passes with about +0.99 ns while a tester that
       changes ``scan_en`` at the pin's edge has -0.008 ns against the 0.05 ns
       hold uncertainty (run r23).
     - medium
     - Sign-off times ``scan_en`` in the shift mode at the locked budget,
       against both clocks. ``make port-figures`` fails where ``scan_en``,
       changing at the clock edge at the clock pin, is held less than 0.05 ns
       past a scan-enable or clock-gate test pin's own edge at ff. A delay cell
       at the root of the ``scan_en`` tree gives the margin.
     - ``make port-figures`` fails on release 1.2's layout (+0.042 ns, run
       r24) and passes on run r25 (+0.445 ns); sign-off's shift-mode timing
       of ``scan_en`` on run r25
   * - R25
     - The latest core_clk pin depends on the level at which the tree builder
       hangs the large clock gates, which moved it from 2.60 to 3.02 ns between
       placements; moving the gates did not fix it.
     - high
     - A trunk of the flow's own drives every clock gate and two taps from one
       inverter at the middle of the core_clk sinks, so each gate's clock pin
       is at about 0.64 ns at ss on every placement. The builder works below
       the gates and taps, and clock-buffer pads bring the early trees up to
       the latest.
     - ``make clock-insertion`` on five placements: three trials without the
       scan-out pin move (latest 2.568 to 2.748 ns, residual spread 14 to
       42 ps), run r25 (2.783 ns, 49 ps) and a trial at density 0.40
       (2.611 ns, 23 ps). A trial at density 0.44 had 2.645 ns and 51 ps,
       1 ps over the spread aim (runs/closure_r25.rst).
   * - R26
     - The post-route ECO stage resized after every hold repair, with only the
       slow library and the functional constraints, and only printed hold, so
       fixing the order at global route alone leaves the same fault a stage
       later.
     - high
     - Every stage that sizes cells, the ECO stage included, repairs setup and
       then hold in both modes, with both libraries, and stops on a hold miss
       at ff. Each repair step stamps the cells it adds or sizes, and the ECO
       stage names the last step to touch each of the five worst hold paths.
     - the stage table's hold column at ff in both modes
       (runs/stage_margins.rst) and the hold paths in runs/closure_r25.rst;
       the ECO stage failed as it must on constraints that no repair can meet
   * - R27
     - With ``scan_en`` free in the shift mode, a synchronizer's first stage
       also feeds the next flip-flop of its chain through scan, which the
       synchronizer scheme forbids. Sign-off's crossing search takes
       ``scan_en`` as 0 and does not see scan paths.
     - medium
     - Each first stage is stitched right ahead of its own second stage, so
       its Q reaches that flip-flop alone. ``make sync-stitch`` checks every
       stage but the last on the layout's netlist, scan inputs included.
     - sign-off's crossings in both modes on run r25; ``make sync-stitch``
       fails on release 1.1's netlist (19 of 23 stages) and passes on run
       r25 (23 of 23)
   * - R28
     - ``make signoff`` records runs/signoff.csv in the clone, and
       ``--release`` then compares the same layout with the file the run just
       wrote, so the comparison cannot fail.
     - medium
     - The release commit carries the figures as the release run recorded
       them, and the run table's DEF, netlist and GDS checksums. A second
       clean clone of that commit runs ``make signoff``, which must leave the
       tree clean, ``make layout-digest``, which must give the table's
       checksums, and ``signoff run --release``.
     - the second clean-clone run of the release commit (runs/closure_r25.rst)
   * - R29
     - A goal on sign-off's total power can pass with the standard cells over
       target: the SRAM views carry their power on their clock pins, so
       gating one SRAM's clocks lowers the total by about 2 mW with no cell
       changed, and ``make power-groups`` was no project check.
     - high
     - Sign-off's configuration has the goal ``standard_cell_power_mw`` =
       ``power_mw - macro_power_mw``, at most 36.9 mW; on r25's report the
       formula gives 43.479 mW, the 43.48 mW of ``make power-groups``. That
       target reads the same bound from the configuration, fails where clock
       network, registers, logic and leakage exceed it, and is a project
       check. No SRAM clock is gated in release 1.4.
     - ``make power-groups`` failed on r25's layout (43.480 mW over 36.900)
       and passes on release run r31's (36.084 mW); the goal passed in
       r31's sign-off (36.083 mW, runs/closure_r31.rst)
   * - R30
     - A gate in series below a unit gate makes its registers a gate later,
       and the pad script, which follows only buffers and inverters, cannot
       see them; the residual tap's pad then costs ``res_ready`` its margin,
       and clock-to-clock skew inside the FFT costs hold buffers.
     - high
     - The FFT's 63 word gates hang on its unit gate's net, each at the
       middle of its registers with two buffers beside it, and the nets behind
       them carry a placement weight; the builder, not given those nets,
       balances their branches against the rest of the FFT's tree (gate
       copies allowed, none made). The FFT's and the window's gates get a
       trunk branch beside their registers. The pad script follows gates, a
       pad on the residual tap that takes ``res_ready`` under 0.55 ns on
       placement parasitics is taken out again, and the ECO stage takes out
       pads whose trees come out over the latest unpadded tree on extracted
       wires. Hold cells are counted by step.
     - ``make clock-insertion`` on release run r31 (2.249 to 2.574 ns, residual
       spread 16 ps) and at placement densities 0.40 (2.321 to 2.613 ns,
       21 ps) and 0.44 (2.437 to 2.654 ns, 16 ps); the word
       registers' clock slew at tt 135.8 ps in r31's sign-off;
       ``res_ready`` at +0.657 ns in r31, and the hold cells by step
       (runs/closure_r31.rst)
   * - R31
     - With the testbench and its cases locked, a surviving mutant cannot get
       a better test, and the draw follows the RTL's text, so a changed RTL
       draws again.
     - medium
     - Survivors within sign-off's bar are argued in the verification record;
       a survivor in the changed RTL would get an assertion there. The word
       gates' delay lines are packed vectors, since as an unpacked array
       written on 32 clocks they became a memory that the mutants' prover could
       not model, and three proved survivors came back as open.
     - sign-off's mutants check in release run r31 (28 of 30, 19 of 20; no
       survivor in the changed files) and doc/verification.rst
   * - R32
     - ``res_ready``'s window has a second end, in the shift mode. At 12.5 ns
       ``res_ready`` must reach its pin within 3.4 ns of the clock root at ss,
       and release 1.4's layout took 3.576 ns (run r31). Its shift-mode hold
       at ff is timed from the mean clock arrival (+0.275 ns in r31, against
       +1.131 ns in the functional mode). Taking the residual tap's pads out
       gains setup but costs that hold, and hold repair then puts delay back
       on the data side at about three times its ff delay at ss.
     - high
     - The 24 input registers are clocked early on a tap of their own without
       pads, and listed as timing offsets in the sign-off configuration.
       ``ready_q`` has a tap of its own, padded while ``res_ready``'s setup on
       placement parasitics stays over 0.10 ns, and the ECO stage takes its
       pads out only while the extracted setup is negative. ``ready_q`` is an
       ``sdfrtp_1`` beside its pin, its loads inside the block hang from a
       buffer of their own, and repair keeps off its two nets and the port
       buffer. Each trial records the windows of the residual inputs and of
       ``res_ready`` (functional setup at ss, shift hold at ff).
       ``res_ready``'s shift hold may stand under the flow's 0.15 ns margin,
       never under sign-off's bar, and only once the whole tree and the data
       path have been tried, with its figure listed.
     - the window table of each trial, and ``res_ready``'s setup at ss and
       shift hold at ff in release run r36 (+0.138 and +0.124 ns)
   * - R33
     - A trial at 12.5 ns would run set points tuned at 13.333 ns: the
       synthesis aim, which on the pin-timed residual port asked for more than
       synthesis can give and above that eased the whole clock, the residual
       tap's 0.55 ns floor, and the stage and repair margins.
     - medium
     - Every set point is gone over before the trial. Synthesis gives its
       margin back on the residual port, and ``make synth`` checks for the
       synthesis log's eased-clock note and for constraint lines that
       synthesis did not run. The trial record lists each set point changed.
     - the trial record (runs/closure_r36.rst) and ``make synth``'s log check
   * - R34
     - The stage-margin check never compared a stage's loss with its margin.
       Run r31 lost 1.345 and 1.349 ns after the floorplan and after
       placement, against margins of 1.10 and 1.25 ns, and read "met".
     - high
     - Margins per class, derived at 12.5 ns, and every class's loss to the
       next stage held within its own margin. The check is seen failing on
       r31's table (tests/cases/stage_margins_r31).
     - ``make stage-margins`` on the release layout, and
       ``make stage-margins-test``
   * - R35
     - A change to the shared flow or set-up rebuilds the base, which closed
       at 12.5 ns with little in hand (``res_ready`` +0.138 ns setup and
       +0.124 ns shift-mode hold, the standard cells 0.018 mW inside their
       bound), so the derivative's work could cost the base its release.
     - high
     - The shared changes (the ECO stage's extraction and per-corner modes,
       the trunk's shared branch for gates beyond the middle, repeaters on
       long nets of ``scan_en``'s branch, the set-up's stage margins) are
       made and signed off on the base first, beside r36. Those that reach
       the base's layout were checked to leave it byte-identical up to the
       ECO stage. The SRAM chip selects' ``scan_en`` settle figure is
       measured and given in the integration notes, and their net is not
       built on purpose, since the figure leaves 5.8 ns of the 12.5 ns
       period.
     - the base's sign-off in run r38 (SIGNOFF PASS, project checks 26 of
       26), with its class table, hold cells by step, power and the tree on
       three placements (runs/closure_r38.rst)
   * - R36
     - CI would run past its 20-minute aim with a second level placed.
     - medium
     - CI runs both levels' function checks, the flow through placement with
       its checks and equivalence on the base, and ``signoff run --early`` on
       the four-lane level's synthesized netlist.
     - CI's time in the README (21 min 23 s alone at 0a3f9c8, over the
       20-minute aim)
   * - R37
     - With both levels run by ``make signoff``, files that a run writes into
       the tree (the stage-margin table, the sign-off record) would hold the
       last level's figures, and a hand-off could carry the other level's
       tables.
     - medium
     - Each level writes its own stage-margin table
       (runs/stage_margins_LEVEL.rst), which its hand-off copies. The
       sign-off record (runs/signoff.csv) holds a row set for each level,
       and sign-off replaces only its own level's rows, under a file lock.
     - run r38 wrote each level's own table and both levels' rows, and both
       hand-offs passed their checks; in the second clean clone (run r39)
       ``make signoff`` left the tree clean
   * - R38
     - core_clk's period was read from design.json alone, so both levels had
       to share it, and a four-lane fallback to 13.333 ns could not be built,
       nor its power bound given.
     - medium
     - Each level's clocks come from its own design file (design.json,
       designs/sulafat_trk4.json), which the constraints (by the linked top,
       or ``TRK_DESIGN_FILE``), synthesis, the flow, the benches and the
       hand-off read. The fallback's bound would keep the same energy per
       cycle (39.85 mW).
     - sulafat_trk4's sign-off at its design file's 12.5 ns in run r38,
       whose timing checks passed
   * - R39
     - With ``obs_ready`` low, one error record ahead and full-rate blocks
       behind it, the FIFO's free count stays one word off a multiple of
       1 + 3L. In a cycle that writes a word, ``room_ok`` compared a free
       count that still held that word, so a block was taken with one word
       too few free, the RAM overwrote its oldest word, the 9-bit used count
       wrapped and ``res_ready`` never held the bank off again.
     - high
     - The check takes the word written in that cycle off the free count
       (Sulafat-TRK control units, Record assembly).
     - the testbench's room check in every run and the ``fifo_room`` case
       in the obsfull run, both levels; they failed on the RTL before the
       mend
   * - R40
     - Four deaths with births of one slot, each of its write-backs dropped,
       took the 3-bit generation round to the carrier word's, and the reborn
       track continued the old track's carrier.
     - medium
     - A carrier bit for each slot, set by the word-1 write-back and cleared
       by the association's change; a lane continues only with the bit set
       and an equal generation (specification, Generations).
     - the ``rebirths`` case in the onesignal run, both levels, which failed
       before the mend; the model follows the rule with unbounded counts
   * - R41
     - A core reset that falls just before a core_clk edge in a write cycle
       cleared the FIFO RAM's address and data registers at once, while the
       chip select was still on at the macro, so the write landed on another
       word, possibly inside a record that the read side still drains.
     - medium
     - Port 0's address comes from a register cleared only at an edge, and
       the write data register has no reset (Sulafat-TRK observable FIFO,
       Resets).
     - the FIFO testbench's ``reset_write`` run with the chip select 0.5 ns
       late, and the broken copy ``address_reset`` that it catches
   * - R42
     - The set-up's clock-tree list named clkbuf and small clkinv cells while
       the tree was built of ``inv_16``, ``inv_12`` and the large clkinv
       cells, hold repair took any buffer, and the placement stage and the
       trunk repaired before any don't-use list was set (814 ``o21ai_0`` on
       the base).
     - medium
     - The lists hold the cells the flow uses, each with its place; the
       builder, trunk and pads take theirs from the list, hold repair runs
       with every other repeater barred, a check follows every clock at the
       tree step, global route and the ECO, and every repair step sets the
       set-up's don't-use list first (doc/setup.rst).
     - the set-up's check of its lists, and the flow's clock-cell and
       hold-cell checks at the tree step, global route and the ECO, which
       passed at both levels in run r40; a clock-tree list without
       ``inv_16`` stops the trunk, and one without the new cells stops the
       clock-cell check
   * - R43
     - In a simulation that starts with the core reset already low, the
       carrier bits' new clock gate saw no edge during the reset and the bits
       stayed 0, so every lane restarted at the first block (the swept
       carrier words gave the same numbers, so no record changed).
     - low
     - The gate takes the lane unit's wake term, as every unit gate does.
     - no test of the project starts with the reset already low; the
       review's own bench did, with no wrong lane decision in 27 randomized
       runs at L = 3, 4 and 5, and the four-state run (``make xcheck``)
       resets the bits to 1
   * - R44
     - With the mends, ``sulafat_trk4``'s first global placement put the
       lanes and the output unit at the west end and spread the FFT across
       the band, and the tree step's latest register came at 3.194 ns.
     - medium
     - The output unit's write nets into the FIFO RAM are weighted in both
       global placements (flow/net_weights.tcl).
     - run r40: both levels placed in the band's order, and
       ``sulafat_trk4``'s core_clk pins came at 1.859 to 2.666 ns at ss
