Sulafat-TRK interface
=====================

Sulafat-TRK takes blocks of complex residuals from the open-loop correlator
bank on the residual port and returns one observable record for each block on
the observable port. Configuration packets arrive in-band on the residual port
and are answered on the observable port. This page defines everything that can
be seen at the ports. The processing behind it is in the specification
(Sulafat-TRK specification).

``LANES`` is the number of tracks per signal (3 to 5, 3 in this release). It
sets the record length, so it appears below as L.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 12 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 80 MHz (12.5 ns, set in ``design.json``), west edge
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, west edge
   * - ``res_valid``
     - in
     - 1
     - core_clk
     - a beat is offered
   * - ``res_ready``
     - out
     - 1
     - core_clk
     - the beat is taken in this cycle (a beat transfers when both are high)
   * - ``res_i``, ``res_q``
     - in
     - 8, 8
     - core_clk
     - sample, two's complement; in a packet, payload bytes
   * - ``res_signal``
     - in
     - 4
     - core_clk
     - signal number, 0 to 15
   * - ``res_first``
     - in
     - 1
     - core_clk
     - first beat of a block or packet
   * - ``res_last``
     - in
     - 1
     - core_clk
     - last beat of a block or packet
   * - ``res_packet``
     - in
     - 1
     - core_clk
     - the beat belongs to a configuration packet
   * - ``obs_clk``
     - in
     - 1
     -
     - observable clock, 50 MHz, asynchronous to core_clk, east edge
   * - ``obs_rst_n``
     - in
     - 1
     - async
     - observable-side reset, active low, east edge
   * - ``obs_valid``
     - out
     - 1
     - obs_clk
     - a word is offered
   * - ``obs_data``
     - out
     - 32
     - obs_clk
     - record word
   * - ``obs_last``
     - out
     - 1
     - obs_clk
     - last word of a record
   * - ``obs_ready``
     - in
     - 1
     - obs_clk
     - the word is taken in this cycle
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - both
     - test mode; 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - both
     - scan chain inputs (chains 0 to 6 on core_clk, chain 7 on obs_clk)
   * - ``scan_out``
     - out
     - 8
     - both
     - scan chain outputs

Both streams follow the usual valid/ready rules. A beat or word transfers on a
rising clock edge where valid and ready are both high. ``obs_valid``,
``obs_data`` and ``obs_last`` hold their values until the word transfers.
``res_ready`` comes straight from a flip-flop and never depends on
``res_valid`` in the same cycle. The bank may raise and drop ``res_valid``
freely.

Blocks
------

A block is 32 beats of one signal with ``res_packet`` low. Its first beat has
``res_first`` high and its last beat has ``res_last`` high, and no other beat
has either. ``res_signal`` is the same on every beat. Beat n carries sample n
of the block, with I on ``res_i`` and Q on ``res_q``.

Blocks of different signals may follow each other in any order, and one signal
may send blocks back to back. The bank may leave idle cycles inside a block.

Pacing
~~~~~~

``res_ready`` falls after the last beat of a block and rises again no earlier
than 33 cycles after that beat was taken, and only once the block's window has
been fed to the FFT. At full input rate with no idle cycles, a block is
therefore taken every 64 core_clk cycles (32 beats and 32 cycles of pause).

``res_ready`` is also low:

* while the core is in reset, and for the 512-cycle RAM clearing sweep after
  ``core_rst_n`` is released,
* while the FIFO does not have room for the record of every block in flight,
  every response queued or in flight, and one more record of the largest size
  (1 + 3L words),
* while a configuration response is waiting to enter the FIFO.

Beats after the first beat of a block are taken whenever the bank offers them,
so the pacing never splits a block, except at the FIFO check described above,
which is made only before a first beat.

Malformed blocks
~~~~~~~~~~~~~~~~

Once a block has started, the input unit counts its beats. Every beat is taken
as a sample, whatever its flags, until one of these ends the block:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - ``res_last`` on beat 31, no other fault
     - normal block
   * - ``res_last`` on beat n < 31
     - short block: samples n+1 to 31 are zero; flagged
   * - beat 31 without ``res_last``
     - long block: the block ends at beat 31, flagged; further beats are stray
   * - ``res_first`` on a beat after the first
     - flagged; the beat is taken as a sample of the open block
   * - ``res_signal`` differs from the first beat
     - flagged; the beat is taken as a sample of the open block
   * - ``res_packet`` high on a beat after the first
     - flagged; the beat is taken as a sample of the open block

A flagged block produces an error record (one word) instead of an observable
record. It changes no spectral sum and no track. The stored half window of the
first beat's signal is marked empty, so the signal's next window starts from a
zero old half, as after a reset. The malformed-block counter counts it.

A beat with ``res_first`` low that arrives while no block or packet is open is
a stray beat. It is taken, discarded and counted.

Configuration packets
---------------------

A packet is two beats with ``res_packet`` high. The first beat has
``res_first`` high and ``res_last`` low, the second has ``res_first`` low and
``res_last`` high.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - beat
     - field
     - meaning
   * - 0
     - ``res_i``
     - opcode
   * - 0
     - ``res_q``
     - index
   * - 0
     - ``res_signal``
     - signal, used by the track read
   * - 1
     - ``{res_i, res_q}``
     - 16-bit value, ``res_i`` the high byte

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - opcode
     - name
     - action and response data
   * - 0x01
     - write setting
     - setting ``index`` takes the value; the response carries the value as
       stored (bits above the field read zero)
   * - 0x02
     - read
     - the response carries setting or counter ``index``
   * - 0x03
     - read track
     - ``index`` = {slot[2:0], word[1:0]}, with slot 0 to L-1 and bits [7:5]
       zero (any other index is a bad packet); the response carries one word
       of that slot of the packet's signal: 0 carrier word 0, 1 carrier
       word 1, 2 status word 0, 3 status word 1
   * - 0x04
     - clear counters
     - counters 0x08 to 0x0C return to zero, and from release 1.2 the
       settings-changed flag (0x07) too; the response data is zero

A packet whose first beat has ``res_last`` high, whose second beat lacks
``res_last`` or ``res_packet`` or has ``res_first``, or whose opcode or index
is not in the tables, is a bad packet. Its beats are taken, it changes nothing,
it is counted, and it is answered with an error response. A bad packet is
closed at its second beat (or at its first when that beat has ``res_last``),
so beats after it are stray until a new first beat.

Settings and counters
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 26 10 10 44

   * - index
     - name
     - bits
     - reset
     - use
   * - 0x00
     - leak shift
     - 3
     - 2
     - leaky spectral sum, L in the specification
   * - 0x01
     - peak threshold
     - 16
     - 0x0040
     - a peak needs a sum of at least this value times 1024
   * - 0x02
     - birth threshold
     - 16
     - 0x0100
     - a new track needs a peak sum of at least this value times 1024
   * - 0x03
     - gate
     - 3
     - 2
     - largest distance in bins at which a peak can claim a track
   * - 0x04
     - death limit
     - 4
     - 4
     - misses in a row that end a track
   * - 0x05
     - phase gain shift
     - 4
     - 0
     - proportional gain of the carrier loop, K1
   * - 0x06
     - frequency gain shift
     - 4
     - 6
     - integral gain of the carrier loop, K2
   * - 0x07
     - settings changed
     - 1
     - 0
     - from release 1.2: set by every write setting that is not a bad packet,
       a write of the value already stored included; cleared by clear
       counters (read only)
   * - 0x08
     - blocks
     - 16
     - 0
     - accepted blocks, good or flagged (read only)
   * - 0x09
     - malformed blocks
     - 16
     - 0
     - flagged blocks (read only)
   * - 0x0A
     - stray beats
     - 16
     - 0
     - stray beats (read only)
   * - 0x0B
     - bad packets
     - 16
     - 0
     - bad packets (read only)
   * - 0x0C
     - dropped records
     - 16
     - 0
     - records and responses dropped while the observable side was in reset
       (read only)

Counters stop at 0xFFFF. A write to a counter, to the settings-changed flag or
to an unlisted index is a bad packet. Settings, the flag and the counters
return to their reset values on ``core_rst_n``.

The settings-changed flag tells the control software whether any setting was
written since it last cleared the counters. A read of 0x07 returns the flag in
bit 0 of the response data, with the bits above it zero. A bad packet leaves
the flag as it is. Release 1.1 has no index 0x07, so there a read of 0x07 is a
bad packet: it is counted in 0x0B and answered with an error response.

Records
-------

Every record starts with a header word. The observable port marks the last
word of every record with ``obs_last``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - header bits
     - field
   * - [31:28]
     - type: 0x1 observable record, 0x2 error record, 0x3 response,
       0x4 error response
   * - [27:24]
     - signal of the block's or packet's first beat
   * - [23:19]
     - number of words in the record, header included
   * - [18:16]
     - error record: {short, long, framing}; otherwise zero
   * - [15:0]
     - observable and error records: block number, a count of accepted
       blocks before this one that wraps at 65536 and returns to zero with
       the counters; responses: {opcode, index} as received

Observable record
~~~~~~~~~~~~~~~~~

An observable record has 1 + 3L words: the header, then two lane words for
each slot r = 0 to L-1, then one status word for each slot.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - word
     - contents
   * - 0
     - header, type 0x1
   * - 1 + 2r
     - {integrated I [31:16], integrated Q [15:0]} of slot r, after the
       counter-rotation by the slot's NCO
   * - 2 + 2r
     - {NCO phase [31:16], NCO frequency [15:0]} of slot r after this block's
       loop update
   * - 1 + 2L + r
     - status word 0 of slot r after this block's association. Its replaced
       bit [22] is set when an earlier block's association gave the slot a
       birth, merge or death after this block's lanes took their snapshot. A
       change made by this block's own association is not marked, and shows
       in the status word itself (active 0, or age 0 with the new birth bin)

Status word 0 and the carrier words are given in the specification (Track
table). Every slot appears, active or not.

Error record
~~~~~~~~~~~~

One word: the header with type 0x2 and the fault bits.

Responses
~~~~~~~~~

Two words: the header (type 0x3, or 0x4 for a bad packet) and the data word.
The data word of an error response is zero. For a bad packet the header
carries the opcode and index of its first beat, and its signal.

Order and timing
----------------

Observable and error records leave in the order in which their blocks were
accepted. Responses leave in the order in which their packets were accepted.
A response enters the FIFO as soon as the FIFO is not taking a record, so it
can overtake the records of blocks accepted before its packet. A record is
never interleaved with another record or a response.

At full input rate with ``obs_ready`` high, the last word of a block's record
transfers at the observable port at most 180 core_clk cycles after the block's
last beat was taken.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - a setting is written while blocks are in flight
     - every block uses the settings in force when its first beat was taken;
       the write applies from the first block whose first beat is taken after
       the packet's last beat
   * - a track read while a block of that signal updates it
     - the response carries the table as it stands in the cycle after the
       packet's last beat. It includes the lane update of every block of the
       signal taken before the packet. The association update of a block is
       included if the block's last beat was taken at least 130 cycles
       before the packet's last beat; for a later block the order is free
   * - a track read while the association changes the slot
     - as above; a slot is never seen half written, because each word is
       written in one cycle, and a read of a word that is being written
       waits one cycle and returns the new word
   * - records and responses meet at the FIFO
     - the FIFO's write port takes one record or response at a time, whole;
       if both are ready in the same cycle the record goes first
   * - a new block or packet while the FIFO is short of room
     - ``res_ready`` stays low before the first beat until the room exists
   * - a block of signal s after an association that changed a slot of s
     - the change applies from the first block of s whose first beat is taken
       after the association's write, which is at most 126 cycles after the
       last beat of the block that caused it; blocks of s taken earlier keep
       the old slot, their lane write to that slot is dropped, and their
       records mark the slot's lane words with the replaced bit of status
       word 0

Resets
------

Each reset asserts asynchronously and is released through a two-stage
synchronizer in its own domain.

``core_rst_n`` alone clears the core: the input, configuration, window, FFT,
spectral, association, lane and output units, the FIFO's write side, the
settings and the counters. ``res_ready`` is low during the reset. After
release the core clears the window, spectral and track RAMs in a sweep of 512
core_clk cycles, and ``res_ready`` stays low until the sweep has ended and the
FIFO's two sides have restarted their pointers. The observable side finishes
every record whose header it has already fetched from the FIFO RAM (the record
at the port and up to three words queued behind it), with ``obs_valid`` and
``obs_last`` as normal except that ``obs_valid`` may drop between its words,
and then discards every record that it has not started. If ``obs_ready`` stays
low, the core waits for that record to leave before its pointers restart.

``obs_rst_n`` alone clears the observable side. ``obs_valid`` is low during the
reset and until the two sides have restarted their pointers. A record that was
partly transferred is not resumed. The core keeps taking blocks and packets,
and drops each record and response that it completes while the observable
side is down, counting each in the dropped-records counter. A record or
response completed in the two or three core_clk cycles before the core sees
the observable reset is lost without being counted. The FIFO's write side
restarts at most 3L core_clk cycles after ``obs_rst_n`` rises (9 at L = 3).
The first record or response that the core starts writing after the restart
is the first to be delivered, and one started before it is dropped and
counted.

No port takes a transfer while the logic behind it is in reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 4 obs_clk cycles and at least
4 core_clk cycles (80 ns with the specified clocks, set by obs_clk, since
4 core_clk cycles are 50 ns), with both clocks running, so that the other
domain's synchronizer sees it. A shorter pulse is not
supported. Both resets may be asserted and released together or in any order.

Scan and test
-------------

With ``test_mode`` high the reset synchronizers pass the port resets
directly. With ``scan_en`` high every clock gate is open and every SRAM is
deselected, so shifting never writes a RAM. In functional mode both are low.
