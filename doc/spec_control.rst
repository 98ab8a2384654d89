Sulafat-TRK control units
=========================

The control units surround the datapath. The input unit takes beats from the
residual port, frames blocks and packets and paces the bank. The
configuration unit holds the settings and counters and answers packets. The
lanes and the association keep the track table, and the output unit turns
each block into a record in the FIFO. All of them run on core_clk and are
cleared by the synchronized core reset.

Cycle numbers below count clock edges. A beat is taken at the edge where
``res_valid`` and ``res_ready`` are both high, and "+n" means n edges after
the edge that took the block's last beat. The figures are for L = 3, the released
lane count, and follow from the formulas given with each table. They were read
from simulation at full input rate at L = 4 and moved to L = 3 by those
formulas; the workload run at L = 3 confirms the end-to-end latency.

Input unit
----------

Every residual input goes straight into a port register and ``res_ready``
leaves from a flip-flop. Beats are framed from the port registers, one cycle
after they were taken. The ready flip-flop also sees ``res_valid`` and
``res_last`` of the current cycle through two gates, because ``res_ready``
has to fall at exactly the edge that takes a block's or packet's last beat:

* while a block is open, ``res_ready`` stays high, so every beat offered is
  taken, and falls at the edge that takes beat 31 or a beat with
  ``res_last``,
* after the first beat of a packet, ``res_ready`` stays high until the second
  beat is taken,
* with nothing open, ``res_ready`` is high only while a new block or packet
  may start, and falls for one cycle after a beat with ``res_last`` (a
  one-beat packet, a one-beat block or a stray beat).

.. list-table:: Input states
   :header-rows: 1
   :widths: 14 86

   * - state
     - behaviour
   * - IDLE
     - a beat with ``res_first`` low is stray (taken, counted, discarded); a
       first beat opens a block or a packet
   * - BLOCK
     - every beat is a sample; beat 31 ends the block, ``res_last`` before it
       goes to FILL
   * - PACKET
     - the next beat closes the packet
   * - FILL
     - one zero sample per cycle until sample 31, with ``res_ready`` low

A block or packet (and a stray beat) is taken in IDLE only when all of these
hold:

* at least 33 cycles have passed since the previous block's last beat. The
  pause counter starts when sample 31 goes out, so for a short block it runs
  from the last zero sample,
* ``win_idle`` from the window unit is high,
* the output unit reports FIFO room (``room_ok``),
* no configuration response is waiting to enter the FIFO,
* the RAM clearing sweep is over and the FIFO reports ``wr_settled``.

``res_ready`` rises one cycle after these conditions hold. For one block
every 64 cycles, ``win_idle`` must therefore be high in the cycle after +31,
so that the first beat of the next block is taken at +33 and its first
sample reaches the window at +34, after the last read-back request.

The settings in force (and the block number, a 16-bit count of accepted
blocks that wraps and returns to zero with the counters) are copied into the
block's context at its first beat. Samples leave on the sample stream one
edge after the beat was taken (smp registers loaded at edge t + 1 for a beat
taken at t). The context is complete with the last sample and carries the
fault bits {short, long, framing}.

Configuration unit
------------------

A packet arrives whole, one edge after its last beat was taken, and is
decoded in the next cycle. Good writes update the setting at once, so a block
whose first beat follows the packet always sees it. Reads return the setting
or counter zero-extended. A track read of carrier word 0 or 1 takes port 1 of
the carrier RAM in a cycle where the lanes do not read, and words 2 and 3 take
port 1 of the status RAM. The read is made 4 edges after the packet's last
beat, so it sees every lane write-back of earlier blocks and every status
write finished by then. A status read waits one edge when port 0 writes the
same word in that cycle, because the macro gives no defined read of a word
that is written in the same cycle.

Exactly one response is pending at a time. It stays with the configuration
unit until the output unit has written both words, and the input unit holds
``res_ready`` low for that time. Clear counters (opcode 0x04) accepts any
index.

.. list-table:: Counters
   :header-rows: 1
   :widths: 26 74

   * - counter
     - counted when
   * - blocks
     - the first beat of a block is taken
   * - malformed blocks
     - a flagged block's last sample (real or zero) goes out
   * - stray beats
     - a stray beat is taken
   * - bad packets
     - the packet is decoded
   * - dropped records
     - the FIFO reports a dropped record or response (kept in the output
       unit)

Lanes and the carrier RAM
-------------------------

At the block's first sample the lanes take a snapshot g of each slot's
generation and birth bin from the association's flip-flops, and read both
carrier words of every slot on port 1. The samples wait in a delay line of
2L + 3 stages, so each lane has its starting phase and frequency when sample
0 reaches it. A lane whose carrier word 1 shows a generation other than g
restarts from phase 0 and frequency 1024 x birth bin.

Each lane has four stages per sample: NCO and table, partial products (the
table value split into nibbles, so each 8 x 8 product spans two stages), the
rotated sample, and the integrator. One more stage after the last sample
makes the loop update. The results of all lanes are registered together at
T+9+2L (+15 at L = 3) and stay until the next block.

The write-back uses port 0, one word per edge, word 0 then word 1 of each
slot. A word is written only if the block is not flagged and the slot's
generation still equals g in the cycle of the write.

.. list-table:: Carrier RAM port use (first beat taken at edge F, last beat at T)
   :header-rows: 1
   :widths: 18 30 52

   * - port
     - edges
     - use
   * - 1
     - F+3 to F+2+2L
     - carrier reads, slot r word w at F+3+2r+w
   * - 1
     - any other edge
     - track reads
   * - 0
     - T+11+2L to T+10+4L (T+17 to T+22 at L = 3)
     - lane write-back, slot r word w at T+11+2L+2r+w
   * - 0
     - 512 edges after core reset
     - sweep, zero at every address

The next block of the same signal reads its carriers at T+36 at the earliest,
fourteen edges after the last write-back. The write-back therefore never meets
a read of the same slot, whatever the idle cycles inside the blocks.

Association and the status RAM
------------------------------

The association handles one block at a time, in acceptance order. When the
lane results of a block are in and the previous association has written its
words back, it reads status word 0 of every slot on port 0 (L edges) and fixes
each slot's bin: the lane's bin if the lane's snapshot still equals the slot's
generation, the birth bin otherwise. In the second case the slot's replaced
bit is set for this block's status word 0. At full rate this happens around
+66, long before the peaks.

When ``pk_valid`` arrives (edge P, which is T+115), the distances from each
peak to each slot, the gate test and the pairwise order of the slots are
computed and registered. The recurrence then takes one peak per cycle with a
mask and a priority select. The remaining steps each take one cycle.

.. list-table:: Association schedule
   :header-rows: 1
   :widths: 22 14 64

   * - edge
     - at L = 3
     - step
   * - P
     - T+115
     - distances, candidates, pairwise order, peak sum comparisons
   * - P+1 to P+L
     - T+116 to T+118
     - match, peak i at P+1+i
   * - P+L+1
     - T+119
     - misses, deaths, merges, ages
   * - P+L+2
     - T+120
     - births, ranks; generation and birth bin flip-flops written
   * - P+L+3 to P+3L+2
     - T+121 to T+126
     - status words 0 of slots 0 to L-1, then words 1

A flagged block skips all of this and changes nothing.

A block sees the new generations if its first beat is taken at T+119 or
later, because its snapshot is taken two edges after its first beat. In the
reference model's terms the association's write is at ASSOC_WRITE = 118
cycles after the last beat (P - T + L in general). Births, merges and deaths
therefore apply from the first block of the signal whose first beat comes
after +118, and earlier blocks of the signal drop their write-back to a
changed slot.

Death is tested for unclaimed slots only. A slot that dies or is merged
keeps its miss, lock and age counts. Status word 1 is written for every slot
that was active or is born, with the claimed or born peak's sum or zero, and
an inactive slot keeps its old word 1.

.. list-table:: Status RAM port use
   :header-rows: 1
   :widths: 14 86

   * - port
     - use
   * - 0
     - sweep; L reads before the peaks; 2L writes from P+L+3, never in the
       same cycle
   * - 1
     - track reads only, never of the word that port 0 writes in that cycle

Record assembly
---------------

The lane words of a block wait in the output unit (two blocks at most). The
association starts the record at edge P, and the output unit writes it into
the FIFO in one burst, one word per edge, from P+2 (T+117).

.. list-table:: Observable record in the FIFO
   :header-rows: 1
   :widths: 22 22 56

   * - word
     - written at
     - contents
   * - 0
     - P+2
     - header
   * - 1 to 2L
     - P+3 to P+2L+2
     - lane words of slots 0 to L-1
   * - 2L+1 to 3L
     - P+2L+3 to P+3L+2
     - status words 0, ready since P+L+3

The last word (``wr_last``) reaches the FIFO at P+3L+2 (T+126). A flagged
block writes only its error header, at P+2. A response is written only when
no record is being written, and a record that becomes ready in the same
cycle goes first. A response that has started delays the record by two
cycles at most.

The output unit also keeps the FIFO reservation. Every block accepted adds
1 + 3L words and every packet adds 2. Each word that reaches the FIFO takes
one off, and an error record gives back its 3L unused words. ``room_ok`` is
high while the FIFO's free count, less the word written in that cycle, covers
the reservation plus one more record of 1 + 3L words. The free count comes
from the write pointer, which moves only at the edge that writes the word, so
the word is taken off both sides in the same cycle. Because the reservation
is counted down as the FIFO counts up, the two always agree.

Latency budget
--------------

.. list-table:: From the last beat, full rate, obs_ready high, L = 3
   :header-rows: 1
   :widths: 54 16 16 14

   * - step
     - budget
     - design
     - note
   * - lane write-back done
     - +33
     - +22
     -
   * - peaks ranked (``pk_valid``)
     - +112
     - +115
     - datapath
   * - generation and birth bin write
     - +126
     - +120
     -
   * - status RAM writes done
     - +126
     - +126
     - follows the peaks
   * - record complete and published in the FIFO
     - +142
     - +126
     -
   * - last word at the observable port
     - +180
     - +151
     - workload run, largest over 160 blocks

The status writes follow ``pk_valid`` by 3L + 2 edges, so they end exactly at the
planned +126 even though the peaks come three edges late. A track read still
sees every status write of a block whose last beat came at least 130 cycles
before the packet's last beat.

Core reset
----------

``core_rst_n`` clears every register of the control units asynchronously
through the synchronized core reset: the input state and port registers,
settings (to their reset values), counters, block number, pending response,
lane pipelines, generation and birth bin flip-flops, the carrier bits (to 1),
the association pipeline, the lane result store and the reservation. The
output unit's FIFO write data register alone has no reset (see the FIFO
section, Resets). ``res_ready`` is low
from the reset until the 512-cycle sweep has ended and the FIFO reports
``wr_settled``. The sweep writes zero into every word of the carrier and
status RAMs, so every slot is inactive with generation 0, and its carrier
words name generation 0 as well. Each unit's clock gate is held open while
the unit is in reset, so that its gated flip-flops also see clock edges
during the reset. The control units need nothing longer than the reset
length stated in the interface.

Clock gating
------------

Each unit has one clock gate, and each lane its own. The gate is open while
the unit has work: the input unit while samples go out, the configuration
unit from a packet to its response, the lanes from the first sample until the
write-back ends, the association from the lane results to its last write, and
the output unit's lane store when results arrive or leave. The lane unit's
carrier bits have a second gate, open only in the cycles that set or clear
one. Port registers,
the ready logic, counters and the write sequencers run on the free clock.
``scan_en`` opens every gate.

Error cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - handling
   * - ``res_last`` on beat n < 31
     - zero samples n+1 to 31, fault short
   * - beat 31 without ``res_last``
     - block ends, fault long; ``res_ready`` is already low
   * - ``res_first``, ``res_packet`` or another signal inside a block
     - beat taken as a sample, fault framing
   * - stray beat
     - taken when a new block could be, counted, discarded
   * - packet closed at its first beat
     - bad packet
   * - packet with bad flags, opcode or index, or a write to a counter
     - error response, bad packet counted, nothing changed
   * - counter at 0xFFFF
     - stays there; the block number wraps
   * - FIFO without room for one more record
     - ``res_ready`` stays low before a first beat
   * - observable side in reset
     - records still written; the FIFO drops them and the dropped
       counter counts each
   * - peaks before the status of their block is read, or a record while
       the previous one is being written
     - cannot happen with the pacing above; assertions in the association
       and output units report it in simulation
