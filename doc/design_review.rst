Sulafat-TRK design review
=========================

The plan was reviewed before design work by reviewers who took no part in it
and had only the requirements and the plan. Each finding below came with a
failing case worked through the plan, and the plan was fixed. The last column
names the testbench run, assertion or flow check that covers the finding, and
its state in the run named in the README's results table.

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
