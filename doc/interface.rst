Interface specification
=======================

The flow-feature extractor takes packet snippets from four 64-bit AXI4-Stream
channels, builds a 256-bin byte histogram for each tracked flow, and exports
one two-beat record for each closed flow on a 256-bit AXI4-Stream. This
document gives everything that is seen at the ports and registers of both
levels, ``ffx_top`` and the hardened slice ``ffx_slice``, fully enough to
verify the design from it. Sizes and timing are derived in the plan.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Revision
     - Builds
     - Change
   * - 1
     - ``ffx_top`` and ``ffx_slice`` (release 1.0), their kit update's ECO
       ``ffx_top_eco`` and ``ffx_slice_eco`` (release 1.1), and the 1.1 GHz
       grade ``ffx_top_1g1`` and ``ffx_slice_1g1``
     - First revision. Beat 0 bits 215:176 are 0 and ID reads 0x46465801.
   * - 2
     - ``ffx_top_eco2``, the record timestamp ECO on the signed top of the
       kit update's build (release 1.2)
     - Beat 0 bits 215:176 hold T, the time of the record's last counted
       packet (see "Last packet time"), and ID reads 0x46465802.

The slice and its ports are the same in both revisions. Everything in this
document holds for both revisions unless a revision is named. Software tells
the two record layouts apart by the ID register.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Description
   * - ``clk``
     - both
     - Core clock, 1.000 ns.
   * - ``ring_clk``
     - top
     - Register-ring clock, 10.000 ns, asynchronous to ``clk``.
   * - ``rst_n``
     - both
     - Core-domain reset, active low, asynchronous at the port.
   * - ``ring_rst_n``
     - top
     - Ring-domain reset, active low, asynchronous at the port.

Each reset asserts its domain at once and is released two edges of that
domain's clock after the port rises. The handshake outputs ``chN_tready``,
``ex_tvalid`` and ``ring_out_valid``, and the slice's ``sn_tready``,
``cmd_ready`` and ``res_valid``, fall as soon as their reset is asserted,
because each is its flop gated by the synchronized reset. Every register
uses the synchronized reset as a synchronous reset. The fall is not timed to
the clock, so a neighbour that is not reset with the block may see the
transfer at the edge where the reset lands as taken or as not taken. Where
such a neighbour must see a clean fall, drive the reset from a flop of the
block's clock, so that the fall reaches the pin within the cycle like any
other output change. A reset must stay asserted for at
least 40 ns with both clocks running (four ring clock cycles, 40 core
cycles), which is long enough for the other domain to see it through its own
two-stage synchronizer and to abandon any transfer between the clocks. At
power-up both resets must be asserted together.

Core reset alone (``rst_n``) clears the slices, the flow table state, the
slot state, the queues and the core copy of the configuration. While it is
asserted and until the flow table is initialized (256 cycles after release),
every ``chN_tready`` is low and ``ex_tvalid`` is low. The ring keeps running
and keeps its registers. After release the core holds the reset values of the
configuration until the ring domain has sent the whole configuration again.
The core's counters return to 0, and reads of the counters return the last
snapshot until a new one arrives. The configuration is in effect again
within 32 ring cycles after the later of the two resets ends.

Ring reset alone (``ring_rst_n``) returns the ring registers to their reset
values. While it is asserted ``ring_out_valid`` is low and ring transfers are
dropped. The core keeps its configuration until the reset values arrive,
within 35 ns after the release. A configuration write already on its way to
the core when the ring reset starts may still take effect first. Traffic on the channels and the export continues.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``chN_tvalid`` (N = 0 to 3)
     - in
     - 1
     - Channel beat valid.
   * - ``chN_tready``
     - out
     - 1
     - Channel beat accepted. Driven by a flop, gated by the core reset.
   * - ``chN_tdata``
     - in
     - 64
     - Snippet bytes, byte k of the beat in bits 8k+7:8k.
   * - ``chN_tkeep``
     - in
     - 8
     - Byte k is present when bit k is set.
   * - ``chN_tlast``
     - in
     - 1
     - Last beat of the snippet.
   * - ``chN_tuser``
     - in
     - 96
     - Snippet attributes, valid on the first beat (table below).
   * - ``ex_tvalid``
     - out
     - 1
     - Export beat valid. Driven by a flop, gated by the core reset.
   * - ``ex_tready``
     - in
     - 1
     - Export beat accepted. Taken by a flop.
   * - ``ex_tdata``
     - out
     - 256
     - Record beat (layout below).
   * - ``ex_tlast``
     - out
     - 1
     - Set on the second beat of a record and on an abort beat.
   * - ``ring_in_valid``, ``ring_in_write``
     - in
     - 1, 1
     - Ring transfer valid, and write (1) or read (0).
   * - ``ring_in_addr``, ``ring_in_data``
     - in
     - 16, 32
     - Ring address and data.
   * - ``ring_out_valid``, ``ring_out_write``
     - out
     - 1, 1
     - The same, one ring cycle later. ``ring_out_valid`` is gated by the
       ring reset.
   * - ``ring_out_addr``, ``ring_out_data``
     - out
     - 16, 32
     - The same, with read data in place of ``ring_in_data`` on a read of
       this node.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21, 21
     - Scan chains. Bits 4k+3:4k are slice k's core chains, bits 19:16 the
       top's own core chains and bit 20 the ring-clock chain.

TUSER
~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Flow hash. Bits 7:0 select the flow-table set, bits 31:8 are the tag.
   * - 71:32
     - Arrival timestamp in ns.
   * - 87:72
     - Wire length in bytes.
   * - 95:88
     - Payload offset in bytes from the start of the snippet. An offset at or
       beyond the snippet's length means the snippet has no payload.

A snippet is 1 to 16 beats. Only the last beat may have bytes missing from
``tkeep``; a missing byte is not counted wherever it stands. Beats after the
16th of a longer snippet are accepted and dropped, and the 16th is then
treated as the last. A flow must stay on one channel.

Channel behaviour
~~~~~~~~~~~~~~~~~

A payload byte is a present byte whose index in the snippet (8 x beat +
lane) is at or beyond the payload offset. Every snippet of a sampled,
tracked flow counts its payload bytes into the flow's histogram. Each channel
takes one beat per cycle sustained for snippets of 16 beats (128-byte
snippets), and a snippet of n beats takes max(n, 16) cycles. A one-beat
snippet is also accepted by its slice no sooner than 16 cycles after the
previous snippet's last beat, so behind a snippet of n beats it costs n - 1
cycles more. For example, after a one-beat snippet at cycle 0 and a 16-beat
snippet from cycle 16 to 31, a one-beat snippet is accepted at cycle 47. The
channel is never held back by the export.

After a core reset each channel discards beats up to and including the next
``tlast``, since the channel may have been mid-snippet. If the channel was
between snippets, the first snippet after the reset is lost. This holds at
power-up too.

Export record
~~~~~~~~~~~~~

A record is two beats, ``tlast`` on the second. All bits not listed are 0.

.. list-table:: Beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Flow hash.
   * - 33:32
     - Channel.
   * - 37:34
     - Slot within the slice.
   * - 41:38
     - Packet count, 1 to 8.
   * - 42
     - Close reason: 0 window reached, 1 idle timeout.
   * - 43
     - Abort marker, 0 in a record.
   * - 87:64
     - N, the number of payload bytes counted (sum of all bins).
   * - 131:96
     - S, the sum of c·log2(c) over the bins, 8 fraction bits.
   * - 175:160
     - H, the entropy in bits, 8 fraction bits.
   * - 215:176
     - T, the time of the last counted packet (revision 2; 0 in
       revision 1).

.. list-table:: Beat 1
   :header-rows: 1

   * - Bits
     - Field
   * - 16k+15:16k (k = 0 to 7)
     - Wire length of packet k.
   * - 128+16k+15:128+16k
     - Inter-arrival time of packet k in units of 16 ns,
       floor(((t(k) - t(k-1)) mod 2^40) / 16) saturated at 65535, where t is
       the TUSER timestamp. Packet 0 has 0.

Fields of packets at or beyond the packet count are 0.

Last packet time
~~~~~~~~~~~~~~~~

In revision 2, T in beat 0 bits 215:176 is the 40-bit TUSER timestamp
(bits 71:32) of packet count - 1, the last packet that the record counts,
exactly as it arrived on the channel: no offset, no unit change and no
rounding. T is the same timestamp that the record's last inter-arrival time
is taken against, so software can place the earlier packets back from T by
the inter-arrival times of beat 1, modulo 2^40 ns. That is approximate: each
step can lose up to 15 ns to the floor, so the error grows with every step,
and a saturated inter-arrival time (a gap of 2^20 ns or more) gives no
earlier time at all. A record with packet count 1 has T equal to its only
packet's time. Timestamps may take any 40-bit value, and a flow may cross
the wrap from 2^40 - 1 to 0; T is then simply the timestamp as sent.

- Window close: the packet that reaches the window closes the flow, and T is
  that packet's time.
- Idle close: T is the time of the last packet that was counted before the
  timeout. The scanner's close does not change it.

No packet after the close decision moves T. A packet of the flow that is
looked up after the close finds the entry done or its slot closing, and is
skipped as in the table of "Lookup"; the skipped packet is not counted and
its time reaches no record. A lookup that hits the slot in the same cycle as
an idle close wins, as "Requests that meet on one resource" states; that
packet is then counted, the close does not happen, and the record that
follows later carries that packet or a later one as its last. Skipped
snippets, untracked flows and flows on a second channel never set T.

Records are exported in the order that the export takes the slices' results;
each record's T belongs to its own flow, whatever order the records leave
in. In revision 1 bits 215:176 are 0.

An abort beat is a single beat with ``tlast`` set, bit 43 set and all other
bits 0. It is sent once, as the first beat after a core reset, when a reset
came after the receiver had taken beat 0 of a record and before it took
beat 1. A beat offered with ``ex_tready`` high at the edge where the reset
lands may or may not have been taken, so it counts as taken when it is a
record's beat 0 and as not taken when it ends a record. The receiver
discards the packet that an abort beat ends, and an abort beat that finds
no open record is a packet of its own. The flag that remembers the open
record is cleared when both resets are asserted together for 2 ns or more,
so two resets that overlap for the 40 ns minimum always clear it. It is kept
when the core reset ends 2 ns or more before the ring reset starts, or
starts 25 ns or more after the ring reset ends. Between those the outcome is
not defined.

Fixed-point arithmetic
~~~~~~~~~~~~~~~~~~~~~~

The base-2 logarithm of an integer x of at least 1 is taken as

  L(x) = 256·p + T[m]

where p is the position of the leading one of x, m is the four bits below it
(m = floor(16·x / 2^p) - 16, so bits below position 0 are zero), and T[m] =
round(256·log2(1 + m/16)):

.. list-table::
   :header-rows: 1

   * - m
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - T[m]
     - 0
     - 22
     - 44
     - 63
     - 82
     - 100
     - 118
     - 134
     - 150
     - 165
     - 179
     - 193
     - 207
     - 220
     - 232
     - 244

For a bin count c (0 to 65535) the slice forms the term c·L(c), which is 0
for c of 0 or 1, and S is the exact sum of the 256 terms (36 bits). N is the
exact sum of the bins (24 bits). For example c = 3 gives p = 1, m = 8, L =
406 and a term of 1218, that is 4.758 against 3·log2(3) = 4.755.

The top finishes the entropy as

  H = max(0, L(N) - floor(S / N))

with N of 0 or 1 giving H = 0 without the logarithm or the division. H has
8 fraction bits and lies between 0 and 2048 (8.0 bits).

Register ring
~~~~~~~~~~~~~

The ring is a registered daisy chain on ``ring_clk``. Every ring cycle the
node copies ``ring_in_valid``, ``ring_in_write``, ``ring_in_addr`` and
``ring_in_data`` to the matching outputs. When ``ring_in_valid`` is set,
``ring_in_write`` is 0 and ``ring_in_addr[15:8]`` is 0x0F, the node puts the
register at ``ring_in_addr[7:0]`` on ``ring_out_data`` instead. A write with
that address updates the register and is passed on unchanged. Other
addresses pass through. Reads of unused addresses of the node return 0, and
writes to them or to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x0F00
     - CONTROL
     - 0
     - 1
     - Enable. With 0 no new flow is tracked, and live flows go on to
       their close.
   * - 0x0F04
     - SAMPLE
     - 15:0
     - 0xFFFF
     - A new flow is tracked only when hash bits 31:16 are at most this
       threshold.
   * - 0x0F08
     - WINDOW
     - 3:0
     - 8
     - Packets per record, 1 to 8. A write whose 32-bit value is 0 or above
       8 stores 8.
   * - 0x0F0C
     - TIMEOUT
     - 11:0
     - 0x100
     - Idle timeout in scanner rounds of 64 core cycles. 0 disables idle
       closes and the expiry of done and untracked entries. Ages keep
       counting while TIMEOUT is 0.
   * - 0x0F10 + 4c
     - UNTRACKED c (c = 0 to 3)
     - 31:0
     - 0
     - Read only. New flows on channel c that could not be tracked because
       their set was full or the slice had no free slot. Wraps.
   * - 0x0F20
     - WRONG_CHANNEL
     - 31:0
     - 0
     - Read only. Snippets skipped because their flow is live on another
       channel. Wraps.
   * - 0x0F24
     - ID
     - 31:0
     - by revision
     - Read only. Revision 1 reads 0x46465801, revision 2 reads 0x46465802
       (see "Revisions").

A write reaches the core within 7 ring cycles after it leaves the node. The counters are copied to the ring domain continuously, so a read
returns a value that is at most 12 ring cycles old. A configuration change
acts on snippets whose lookup follows its arrival in the core.

Flow tracking
-------------

Each channel c is served by slice c with 16 slots. A slot number travels with
the flow's data from allocation until its record has been written into the
export queue, and the slot is freed one cycle later. The record keeps a copy
of the slot number in bits 37:34 while it waits in the queue.

A snippet's lookup is made within 14 cycles of its first beat's transfer.
With ``ex_tready`` high and no other record in progress, a record's beat 0
is at ``ex_tdata`` 32 cycles after an idle close and within 58 cycles after
the closing snippet's last beat.

Lookup
~~~~~~

The flow table has 256 sets of two ways. An entry is invalid, live, done or
untracked. A snippet's first beat looks up the set given by the hash's low
byte and compares the tag in both ways.

.. list-table::
   :header-rows: 1

   * - Lookup result
     - Action
   * - Live entry of this channel, slot still holds it
     - Hit. The packet count advances and the packet is recorded. The packet
       whose count reaches or passes the window closes the flow and turns
       the entry done.
   * - Live entry of another channel
     - Skipped, WRONG_CHANNEL advances.
   * - Live entry whose slot is closing, of any channel
     - Skipped, as done. A lookup of another channel sees an idle close
       only when the close came before the lookup's check, two cycles after
       its table read, and otherwise counts WRONG_CHANNEL.
   * - Done or untracked entry, not expired
     - Skipped, not counted. The entry's time stamp is renewed.
   * - Hash in the untracked buffer
     - Skipped, not counted. Its age restarts.
   * - Miss, flow not sampled or node disabled
     - Skipped, nothing written.
   * - Miss, a way free, a slot free
     - New flow: a slot is taken from the slice's free list, the entry is
       written live (done when the window is 1), and the packet is record 0.
   * - Miss, a way free, no slot free
     - The entry is written untracked, UNTRACKED c advances.
   * - Miss, both ways live
     - Nothing is written, the hash enters the 8-entry untracked buffer and
       UNTRACKED c advances.

A live entry belongs to its slot only while the slot's generation and table
position equal the entry's, so an entry left behind by a freed slot is
treated as invalid. A way is replaced in the order invalid (or left behind,
or expired), done, untracked. A done or untracked entry expires when it has
not been seen for the idle timeout, and then counts as invalid, so a later
flow with the same hash is tracked again. Expiry is judged with the TIMEOUT
in force at the lookup, so raising TIMEOUT keeps an expired entry that the
scrubber has not yet cleared. Expiry uses a 20-bit round stamp,
and a scrubber clears expired entries in table cycles that no channel uses.

Requests that meet on one resource
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Resource
     - Outcome
   * - Flow-table set, two channels in one frame
     - Lookups are served in a fixed eight-cycle frame in channel order 0 to
       3. A later lookup sees every earlier write, so two new flows of one
       set take different ways, and the same hash on two channels is live on
       the first.
   * - Free-slot list
     - Each slice has its own. A slot freed and taken in the same cycle is
       not possible, since a slot is freed by the export only.
   * - Per-slot state
     - One update a cycle. A lookup hit and an idle close of the same slot in
       one cycle: the hit wins, and the close is dropped.
   * - Untracked buffer
     - Searched by every lookup. A new hash takes a free or aged-out entry
       first, else the entry inserted or seen longest ago.
   * - Export queue
     - Slices are served round robin. A slice whose result waits is not
       stalled; the slot returns later.
   * - Same flow, snippets back to back
     - The second snippet's counts are merged after the first's, and both
       are in the record.
   * - Idle close and a hit in the same scanner visit
     - As per-slot state: the hit wins.
   * - Idle close and a window close of one slot
     - Only one can happen, since a closing slot is skipped by the scanner
       and by lookups.

Idle closes
~~~~~~~~~~~

A scanner visits one slot each cycle, so every slot is visited once a round
of 64 cycles. The age of a live slot is the number of rounds since its last
hit. When TIMEOUT is not 0 and the age reaches TIMEOUT, the slot is closed
with reason idle at that visit, 64 x TIMEOUT - 58 to 64 x TIMEOUT + 5 cycles
after the lookup of the flow's last counted packet. A close that meets a busy
command path (two or more commands for the slot's slice waiting in the top)
waits for the slot's next visit, and again at each later visit that finds
the path busy. An entry of the untracked buffer is dropped in the same way
when its hash has not been seen for TIMEOUT rounds.

A packet of a flow that arrives after its idle close either is skipped or
starts a new flow. Which of the two happens depends on whether the entry's
done rewrite was made before the slot was freed, and both outcomes are
correct. The outcome is settled when the slot is freed, so it is the same
for every packet of the flow whose first beat is transferred after the
record's beat 0 has appeared at ``ex_tdata``.

Slice ports
-----------

All outputs are driven by flops, and ``sn_tready``, ``cmd_ready`` and
``res_valid`` pass one more gate, which holds them low while the slice's
reset is asserted. All inputs but ``res_ready`` are registered at the
slice's pins. ``res_ready`` enables the result register through one gate,
so that ``res_valid`` can fall in the cycle after a transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Core clock and reset (synchronized inside).
   * - ``sn_tvalid``, ``sn_tready``
     - in, out
     - 1, 1
     - Snippet beat handshake.
   * - ``sn_tdata``, ``sn_tkeep``, ``sn_tlast``
     - in
     - 64, 8, 1
     - As the channel.
   * - ``sn_poff``
     - in
     - 8
     - Payload offset, valid on the first beat.
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - Command handshake.
   * - ``cmd_kind``
     - in
     - 1
     - 0 snippet command, 1 idle close.
   * - ``cmd_slot``
     - in
     - 4
     - Slot.
   * - ``cmd_first``
     - in
     - 1
     - Snippet: first snippet of the slot, stored bins are ignored.
   * - ``cmd_close``
     - in
     - 1
     - Snippet: the window is reached, return the result after the merge.
   * - ``cmd_ignore``
     - in
     - 1
     - Snippet: do not count this snippet.
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - Result handshake.
   * - ``res_slot``, ``res_sum``, ``res_bytes``
     - out
     - 4, 36, 24
     - Slot, S and N of the closed slot.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan.

Every snippet gets exactly one snippet command, in snippet order, and idle
closes are ordered among them. A snippet's command must be in the slice's
command register no later than 10 cycles after the snippet's first beat is in
the slice's input register. A command may arrive before its snippet.
``cmd_close`` and ``cmd_ignore`` are never both set. An idle close is sent
only for a slot whose first snippet command has been sent, and at most one
close is outstanding for each slot. The slice queues idle closes apart from
snippet commands, so ``cmd_ready`` depends on snippet commands alone and no
run of idle closes delays a snippet's command.

A beat is accepted when the counting stage takes it from the slice's input
register. The pins may take up to two beats ahead of that, because
``sn_tready`` is a flop. A first beat is accepted at least S = 256 /
``MERGE_W`` cycles (16 at the chosen width of 16) after the previous first
beat, and only once the count
bank that it will use has been handed to the merge. A last beat is accepted
at least S cycles after the previous snippet's last beat, so the merges of
short snippets never queue up behind each other. At ``MERGE_W`` = 16, snippets
of 16 beats run at one beat per cycle and 8-beat snippets (64-byte frames) at
half rate, since a snippet of n beats takes max(n, S) cycles and a one-beat
snippet is accepted no sooner than S cycles after the previous last beat.
Every counted snippet of 8 beats or more is in the slot's histogram within
S + 7 cycles (23) of its last beat, and a snippet of n < 8 beats within
29 - n cycles (28 for one beat), since its command may come as late as its
deadline. ``cmd_first`` with ``cmd_ignore`` ignores the snippet and leaves the
slot's stored bins as they are. Bins saturate at 65535. An idle close returns the result of
the slot's last merge. Results leave in command order.

1.1 GHz grade
-------------

The 1.1 GHz grade (configurations ``ffx_slice_1g1`` and ``ffx_top_1g1``)
runs ``clk`` at 0.909 ns and keeps every port, name, rule and external
delay above. Its design files set the define ``FFX_GRADE_1G1``, which
changes the following.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz build
     - 1.1 GHz grade
   * - Reduction stages from a merge write to the stored S and N
     - 5
     - 6
   * - Result of a closing snippet or an idle close at ``res_valid``
     - as the merge order gives
     - one cycle later, in the same order
   * - Export record of a closed flow
     - as the slice result gives
     - one cycle later
   * - Flops between a slice's chain (0 to 15) and its ``scan_in`` and
       ``scan_out`` ports
     - 0
     - 2 (a plain flop of the top on the way in, ``slice_scan_in``, which
       does not invert, and a pipeline scan flop on the way out, which
       inverts like every chain flop)
   * - Flops between a top chain (16 to 19) and its ports
     - 0
     - 2 (a pipeline scan flop at each end, each inverting)

The merge, its deadlines after a snippet's last beat, the
acceptance rules, the result order and the throughput (one beat per cycle on
16-beat snippets, n/16 of a beat per cycle on snippets of n < 16 beats) are
the same in both. Because an idle close rides the reduction like a merge,
it still returns the slot's last merge, one cycle later.
