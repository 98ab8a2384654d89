Sulafat-TRK observable FIFO
===========================

The observable FIFO carries finished records from the core (``core_clk``,
80 MHz) to the observable port (``obs_clk``, 50 MHz). The two clocks are
asynchronous. The words are kept in the FIFO RAM, a
``sky130_sram_1kbyte_1rw1r_32x256_8`` behind the ``trk_sram256`` wrapper
(instance ``u_ram``), whose port 0 writes on ``core_clk`` and whose port 1
reads on ``obs_clk``. Each side keeps its own 9-bit pointer into the 256 words,
and the pointers cross to the other side in Gray code through two-stage
synchronizers.

The write side publishes its pointer only when a record's last word is
written, so the read side never sees a record before it is complete. The read
side takes each record's length from the word count in its header (bits
[23:19], see Sulafat-TRK interface, Records). Each side is cleared by its own
reset, and a small handshake restarts both pointers at zero afterwards.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - module
     - clock
     - contents
   * - ``trk_fifo``
     -
     - the two sides, the synchronizers and the RAM
   * - ``trk_fifo_write``
     - core_clk
     - write pointer, published pointer, record drop, free-word count,
       handshake flags ``write_up`` and ``run``
   * - ``trk_fifo_read``
     - obs_clk
     - fetch and return pointers, record framing, four-word output queue,
       handshake flags ``read_up`` and ``run``, ``read_held``
   * - ``trk_gray_sync``
     - destination
     - nine ``trk_sync`` instances and one register stage
   * - ``trk_sram256``
     - both
     - the FIFO RAM (``u_ram``)

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``, ``obs_clk``
     - in
     - 1
     -
     - the two clocks
   * - ``core_rst_sync_n``, ``obs_rst_sync_n``
     - in
     - 1
     - own clock
     - each domain's reset from its reset synchronizer: asserted
       asynchronously, released on a clock edge
   * - ``core_rst_n``, ``obs_rst_n``, ``test_mode``
     - in
     - 1
     -
     - raw port resets and test mode; not used inside the FIFO
   * - ``scan_en``
     - in
     - 1
     -
     - deselects the RAM during scan shift
   * - ``wr_valid``, ``wr_data``
     - in
     - 1, 32
     - core_clk
     - one record word per cycle, no gaps inside a record
   * - ``wr_first``, ``wr_last``
     - in
     - 1, 1
     - core_clk
     - first and last word of a record (both high for a one-word record)
   * - ``wr_free``
     - out
     - 9
     - core_clk
     - free words as the write side sees them, 0 to 256
   * - ``wr_dropped``
     - out
     - 1
     - core_clk
     - one-cycle pulse for each record that will not be delivered because
       the observable side is down
   * - ``wr_settled``
     - out
     - 1
     - core_clk
     - high once the write side has restarted with the read side, or has
       found the read side in reset, after a core reset
   * - ``obs_valid``, ``obs_data``, ``obs_last``
     - out
     - 1, 32, 1
     - obs_clk
     - the port word, straight from flip-flops
   * - ``obs_ready``
     - in
     - 1
     - obs_clk
     - the port word is taken on this edge

Normal operation
----------------

Writing
~~~~~~~

A record that starts while the write side is running is written to the RAM at
the write pointer, one word per cycle. On the edge that writes the last word,
the write pointer moves past the record and its Gray code is loaded into
``write_gray``. That register changes at nothing but a record's last word, so
every value the read side sees is a record boundary. The RAM itself writes the
word at the following falling edge, long before the read side can ask for it.

The write side does not check for room. The core must start a record only when
``wr_free`` covers it, and ``wr_free`` is

    ``wr_free = 256 - (write pointer - read pointer)``

with the read pointer as synchronized from the read side. The write pointer
counts every word written, published or not. While the write side is not
running, ``wr_free`` is 256, because records are then dropped or the FIFO
restarts empty.

Reading
~~~~~~~

The read side fetches words from the RAM at its fetch pointer. A word is
fetched when the queue has room and either the word lies inside a record whose
header has come back from the RAM, or the synchronized ``write_gray`` differs
from the Gray code of the fetch pointer. Read data is in the wrapper register
two cycles after the address, and each word then goes into a four-word queue
whose entry 0 drives ``obs_valid``, ``obs_data`` and ``obs_last``. A fetch is
made only while the words queued and in flight number fewer than four, so the
queue never overflows and, with ``obs_ready`` high, the port takes a word on
every ``obs_clk`` edge, across record boundaries too.

The framing is done as the words come back. When a header returns, its word
count (bits [23:19]) is loaded, and ``obs_last`` is set on the word that ends
the count. The count must be 1 to 16. The FIFO does not check it, and a count
of zero is read as 32 words.

The read pointer (``read_gray``) counts words that have come back from the RAM.
It steps by one, at most once per ``obs_clk`` cycle, so it is an ordinary Gray
count at the write side.

Publication at a record boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_gray`` moves by a whole record (up to 16 words) in one step, so more
than one of its bits can change at once, and a synchronizer that samples it
during the change may hold some bits of the old value and some of the new. The
read side copes with this because it asks only whether the sample differs from
its fetch pointer, and it takes a new sample for each fetch. The fetch pointer
never passes the last published record boundary. A sample that differs from
the fetch pointer therefore comes from a ``write_gray`` that is already past
the fetch pointer, or is moving past it in that very change, and in both cases
the word is in the RAM. A mixed sample can cost one cycle of waiting, and never
lets the read side fetch a word that has not been published.

For example, with the fetch pointer at 0 and a 13-word record published,
``write_gray`` goes from 000000000 to 000001011. A sample that holds only bit 0
of the new value reads 1 and differs from 0, so the header is fetched. That is
correct, because the whole record is in the RAM.

Latency and rate
~~~~~~~~~~~~~~~~

Counted from the ``core_clk`` edge that writes a record's last word (the
publication), with the read side idle and ``obs_ready`` high:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - obs_clk edge
     - event
   * - O1
     - the first synchronizer stage takes the new ``write_gray`` (the first
       ``obs_clk`` edge after the publication, or the next one if the stage
       settles to the old value)
   * - O2
     - the second stage
   * - O3
     - the pointer register; the fetch of the header is decided in the cycle
       after it
   * - O4
     - the RAM takes the header address
   * - O5
     - the wrapper register holds the header
   * - O6
     - the header is in queue entry 0 and ``obs_valid`` rises
   * - O7
     - the header transfers, and word n at O7 + n

The header is therefore at the port 5 to 6 ``obs_clk`` cycles after the
publication (100 to 120 ns), or 7 cycles (140 ns) when a synchronizer stage
settles late. The last word of a 13-word record (``LANES`` = 4) transfers at
most 19 cycles (380 ns, or 400 ns with a late stage) after the publication,
which is 32 ``core_clk`` cycles of 12.5 ns. With the record published at +142
cycles after the block's last beat, it leaves by +174, within the 180 cycles of
Sulafat-TRK interface, Order and timing. A 16-word record (``LANES`` = 5)
leaves by +179.

Crossings
---------

Every signal that crosses is a flip-flop output and goes through one
``trk_sync`` per bit. The pointers get one register more than the flags, for
the reason given under Where the two sides meet.

.. list-table::
   :header-rows: 1
   :widths: 30 16 28 26

   * - source register
     - into
     - synchronizer
     - used for
   * - ``u_write.write_gray[8:0]``
     - obs_clk
     - ``u_write_gray_sync``, then a register
     - fetch decision
   * - ``u_write.write_up``
     - obs_clk
     - ``u_write_up_sync``
     - handshake, fetch gate
   * - ``u_read.read_gray[8:0]``
     - core_clk
     - ``u_read_gray_sync``, then a register
     - ``wr_free``
   * - ``u_read.read_up``
     - core_clk
     - ``u_read_up_sync``
     - handshake, ``wr_free`` gate
   * - ``u_read.read_held``
     - core_clk
     - ``u_read_held_sync``
     - ``wr_settled``
   * - RAM words
     - obs_clk
     - none (read through port 1)
     - read only after their publication has crossed

Resets
------

Each side is cleared asynchronously by its own synchronized reset, and the
raw resets are not used. The registers that drive port 0's address and data
are the exception: the address register is cleared at the first core_clk
edge of the reset and the data register has no reset, so that a reset
falling during a write can only turn the chip select off (see Where the two
sides meet). A side learns that the other has been reset from the
other side's ``up`` flag. Each side is in one of three states, held in two
flip-flops:

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 66

   * - state
     - up
     - run
     - meaning
   * - down
     - 0
     - 0
     - after its own reset, or after it saw the other side go down; the side
       finishes what it must and then clears its pointers
   * - ready
     - 1
     - 0
     - pointers at zero, waiting for the other side's flag
   * - running
     - 1
     - 1
     - normal operation

The rules are the same on both sides:

* running to down when the other side's flag is seen low,
* down to ready when the side has nothing left to finish, one cycle after its
  pointers were cleared,
* ready to running when the other side's flag is seen high.

A ready side does not go down when the other side's flag falls, because its
pointers are already at zero. The write side drops every record that starts
while it is not running. The read side fetches by pointer compare only while it
is running and the write side's flag is high in that cycle. While it is down it
fetches only the rest of records whose headers it has fetched.

Core reset alone
~~~~~~~~~~~~~~~~

Times are from the fall of ``core_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - when
     - write side (core_clk)
     - read side (obs_clk)
   * - at once
     - cleared: down, pointers and ``write_gray`` zero, ``wr_settled`` low,
       ``wr_free`` 256. A record being written is abandoned unpublished
     - running
   * - 2 to 3 obs cycles
     -
     - the synchronized ``write_up`` is low, so no record is started from
       this cycle on
   * - next obs edge
     -
     - down, ``read_up`` low
   * - then
     - in reset
     - fetches the rest of every record whose header it has fetched, at the
       pace of the queue and ``obs_ready``
   * - drained
     -
     - pointers and ``read_gray`` cleared on one edge, ``read_up`` high (ready)
       on the next
   * - ``core_rst_n`` rises, 2 core edges
     - out of reset; ``read_up`` is low and the pointers are zero, so
       ``write_up`` rises (ready)
     -
   * - 2 to 3 cycles after the later flag
     - sees ``read_up``: running; ``wr_settled`` rises one edge later
     - sees ``write_up``: running

Records that were published but not started are discarded by the restart. The
read side finishes every record whose header it had fetched before the reset
reached it, which includes the record at the port and any that are already in
the queue, with ``obs_valid`` and ``obs_last`` as usual except that
``obs_valid`` may drop between its words. If ``obs_ready`` stays
low the read side cannot drain, ``wr_settled`` stays low and the core waits. In
a simulation with core_clk at 75 MHz and a 1.8 us reset, ``read_up`` fell
43 ns after ``core_rst_n``, and ``wr_settled`` rose 69 ns after its release.

Observable reset alone
~~~~~~~~~~~~~~~~~~~~~~

Times are from the fall of ``obs_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - when
     - write side (core_clk)
     - read side (obs_clk)
   * - at once
     - running
     - cleared: down, queue empty, ``obs_valid`` low, pointers and
       ``read_gray`` zero, ``read_held`` high
   * - 2 to 3 core cycles
     - the synchronized ``read_up`` is low: ``wr_free`` reads 256
     -
   * - next core edge
     - down, ``write_up`` low
     -
   * - then
     - a record being written is finished in the RAM and counts as dropped;
       every record that starts is dropped whole (no RAM write), with a
       ``wr_dropped`` pulse in the cycle after its last word
     - in reset
   * - no record open
     - pointers and ``write_gray`` cleared on one edge, ``write_up`` high
       (ready) on the next; records are still dropped
     -
   * - ``obs_rst_n`` rises, 2 obs edges
     -
     - out of reset: ``read_held`` low and ``read_up`` high (ready) on the
       first edge
   * - 2 to 3 cycles after the later flag
     - sees ``read_up``: running; the next record that starts is written
     - sees ``write_up``: running

The record that was partly sent is not resumed, and records published before
the reset are lost with the read side. A record whose last word is written in
the 2 to 3 ``core_clk`` cycles before the write side sees the reset is lost
without a ``wr_dropped`` pulse. There are at most three such records, and only
if they are one-word records.

Both resets
~~~~~~~~~~~

The two resets may come together, overlap or follow each other in any order.
Each side comes out of its reset with zero pointers, goes to ready at the
first edge and waits for the other side's flag, so the restart is the last two
rows of the tables above. When the write side comes out while the read side is
still in reset, it sees ``read_held``, raises ``wr_settled`` and drops records
until the read side is up. An observable reset during the read side's drain
after a core reset ends the drain, and the record at the port is cut as for an
observable reset alone.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The handshake needs two things from a reset. The other side must see the
flag low, and a side that comes out of reset must not see the other side's
flag as it was before the reset, since that would let it run against pointers
that are not at zero.

The second need sets the length. When ``core_rst_n`` falls, the read side
lowers ``read_up`` at most 3 ``obs_clk`` cycles later (60 ns): the first edge
that takes the low flag cleanly, the second synchronizer stage and the state
flip-flop. The write side's synchronizers are held clear during the reset and
take their first sample no earlier than 2 ``core_clk`` cycles after
``core_rst_n`` rises (the two stages of the core reset synchronizer). With a
reset of length L this needs

    L + 2 x 12.5 ns > 3 x 20 ns, so L > 35 ns.

In the other direction the write side lowers ``write_up`` at most 3
``core_clk`` cycles (37.5 ns) after ``obs_rst_n`` falls, and the read side takes
its first sample no earlier than 2 ``obs_clk`` cycles (40 ns) after the
release, so any length that clears the flip-flops will do. Either flag then
stays low for the reset plus at least two cycles of its own clock, which is
longer than a cycle of the other clock, so the first need is met as well.

The length of 4 cycles of each clock from Sulafat-TRK interface, Minimum
reset length, is 80 ns, set by obs_clk. It therefore holds with 45 ns to spare
on ``core_rst_n``, which covers the settling of a metastable stage many times
over.

Where the two sides meet
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a record is published while a synchronizer samples ``write_gray``
     - the sample is the old value, the new value or a mix of the two, and
       the read side fetches nothing that is unpublished (see Publication at a
       record boundary)
   * - the read pointer changes while the write side samples it
     - the sample is the old or the new count, one apart, so ``wr_free`` is
       exact or one word low
   * - the RAM is written and read in the same cycle
     - port 0 writes only free words and port 1 reads only published words
       that have not come back yet, so the two never meet on one word
   * - a record is published in the cycle the core reset falls
     - the cleared ``write_gray`` reaches the read side no earlier than the
       low ``write_up``, because the pointer has one register more, and the
       flag stops the fetch in the same cycle
   * - the core reset falls while the read side is fetching a record
     - the read side fetches the rest by count. The RAM still holds it,
       because the write side writes nothing until both sides run again
   * - the core reset falls during a write, just before a core_clk edge
     - the macro registers port 0 at that edge with its address and data as
       they were, since the address register is cleared only at that edge and
       the data register not at all. The chip select
       is either still on, and the word in progress is written at the free
       word under the write pointer, or already off, and nothing is written
   * - the core reset falls while the read side is idle
     - nothing more is fetched, as above
   * - the observable reset falls while the write side writes a record
     - the record is finished in the RAM, counted as dropped and discarded by
       the restart
   * - the observable reset falls while ``read_gray`` changes
     - ``wr_free`` is forced to 256 by the low ``read_up`` in the same cycle
       that the cleared pointer can first be used
   * - a side raises its flag after clearing its pointers
     - the pointers are cleared one cycle before the flag rises, so the other
       side sees them at zero no later than the flag
   * - a record starts while the write side is ready or down
     - dropped whole, even if the write side starts running before its last
       word; the first record that starts while running is written
   * - a record is open when the write side goes down
     - finished in the RAM and counted as dropped; the pointers are cleared
       after its last word
   * - ``obs_ready`` is low while the read side drains after a core reset
     - the drain waits for the port, and ``wr_settled`` stays low
   * - a reset falls while the other side is ready
     - the ready side stays ready with its pointers at zero, and both run once
       the reset side is up
   * - both resets at once, or one inside the other
     - each side restarts from its own reset and the later one completes the
       handshake; nothing is drained

Verification
------------

A testbench of the FIFO must check, at the port, that every record is whole
(header, then exactly the header's count of words, ``obs_last`` on the last),
that records leave in the order in which they were completed, and that none is
repeated. A record that does not leave must be accounted for as dropped (a
``wr_dropped`` pulse one cycle after its last word, while the observable side
is down or restarting), as completed before a reset that discarded it, or as
lost in the notice window after an observable reset. ``obs_valid`` must be low
during the observable reset and ``wr_settled`` low during the core reset. The
resets must be exercised alone, together and in both orders, at 80 ns and
longer, in mid-record with ``obs_ready`` low and high, with the read side idle,
and at offsets of a fraction of a cycle across the whole pointer transfer
(O1 to O3 above). A synchronizer model whose first stage settles at random to
the old or the new value, when its input changed less than one ``core_clk``
cycle before the edge, brings out the mixed samples that a plain simulation
never shows. With ``obs_ready`` held high and a backlog in the FIFO, the port
must take a word on every ``obs_clk`` edge.

Crossing testbench
~~~~~~~~~~~~~~~~~~

The crossing testbench drives ``trk_fifo`` alone, with records of 1 to 16
words written as the core writes them, and is built with a model of
``trk_sync`` in place of the RTL synchronizer. When the model's input changed
less than a settle window before the clock edge (one ``core_clk`` period unless
set otherwise), its first stage takes the old or the new value, each bit on its
own, so a sample of ``write_gray`` can hold bits of two codes. The model decides
at random from a seed, or it lets the ``up`` and ``held`` flags settle late
while the pointer bits settle early, which is the worst order for a core reset.
Besides the port checks above, every fetch from RAM port 1 must lie inside the
region published by ``write_gray`` and must read a word of a record whose last
word has been written, and ``write_gray`` may change only after a record's last
word. In one directed part, 13-word records run back to back while the port is
stalled at each word of the first record in turn, over random ``obs_clk``
phases and with random settling. In the other, a core reset falls with both
pointers at 48 and the read side idle, at 240 offsets across O1 to O3, once
with late flags and once with random settling, and ``obs_valid`` must then stay
low until a record written after the restart leaves. A run fails if a directed part saw no mixed sample or no late flag.

The crossing testbench (``tb/trk_fifo_tb.sv``) takes its core clock from the
level's design file. The runs below are release 1.5's, made with the core
clock then fixed at 75 MHz (13.333 ns). The same runs at 12.5 ns are given in
Sulafat-TRK verification record, The FIFO testbench at 12.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 26 12 20 20

   * - run, core_clk at 75 MHz
     - settling in the other parts
     - window
     - mixed samples, stalled records
     - resets with the flag late and the pointer early at O1
   * - ``random``, seed 1
     - random
     - 13.333 ns
     - 451
     - 159 of 240
   * - ``late_flag``, seed 2
     - late flags
     - 13.333 ns
     - 445
     - 159 of 240
   * - ``short_window``, seed 3
     - random
     - 5 ns
     - 167
     - 57 of 240

A fourth run, ``reset_write`` (seed 5), drives one directed part alone. The
macro's ``csb0`` and ``web0`` reach the SRAM model 0.5 ns after its address
and data, a ten-word record that wraps the RAM's end is held at the port by a
low ``obs_ready`` with its header and three words queued, and ``core_rst_n``
falls 0.2 ns before the edge that writes word 3 of the next record. The write
in progress may land only on the free word under the write pointer, and the
held record must then leave whole.

All four runs pass on the RTL, and each broken copy below must fail the
testbench on the check named.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - change to the RTL
     - check that fails
   * - ``trk_gray_sync`` without its register stage
     - fetch outside the published region, at word 48 after the idle core reset
   * - fetch compare without the ``write_up`` gate
     - fetch outside the published region, at word 48 after the idle core reset
   * - ``write_gray`` loaded at every word
     - publication at a record's last word, and fetch of a word of an
       unfinished record
   * - fetch limit of three words instead of four
     - one word on every ``obs_clk`` edge with a backlog
   * - queue popped without ``obs_ready``
     - word held until ``obs_ready``
   * - no ``wr_dropped`` pulse
     - drop pulse after each record that starts or ends while the write side
       is not running
   * - port 0's address register cleared with the write pointer
     - the write in progress at a core reset lands on the free word
       (``reset_write`` run), and the held record leaves whole
