Horgen-LSE specification
========================

Horgen-LSE measures TCP handshake latency and first-byte latency for one
port group of the telemetry ASIC. It is built in ASAP7 for a core clock of
1.125 GHz (888.889 ps) and accepts one event and delivers one latency sample
in every cycle.

Events from the packet parser enter the top level at its west edge. A hash
unit forms a key from the 5-tuple and looks it up in a two-way cuckoo pending
table that holds the open handshakes and requests. An opening event leaves an
entry with its timestamp. A closing event that finds its entry removes it, and
a pairing unit sends the difference of the two timestamps as a sample to the
slice that owns the service. The four slices are the hardened partition. Each
slice keeps a 64-bucket histogram for each of its 16 services and each kind of
latency, in eight single-port banks. Once per epoch the slices drain their
histograms, and an export merger sends them out on a 256-bit AXI4-Stream at
the east edge. An 8-bit register ring on its own clock configures and reads
every node.

Levels and names
----------------

The names below are fixed because the sign-off limits refer to them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Names
   * - Levels
     - ``lse_top``, and ``lse_slice`` placed four times as ``u_slice0`` to
       ``u_slice3``
   * - Modes
     - ``func``, ``shift``
   * - Clocks (the SDC name equals the port name)
     - ``clk``, ``ring_clk``
   * - Resets, active low
     - ``rst_n``, ``ring_rst_n``
   * - Event port
     - ``evt_valid``, ``evt_ready``, ``evt_data[159:0]``
   * - Export port
     - ``exp_tvalid``, ``exp_tready``, ``exp_tdata[255:0]``, ``exp_tlast``,
       ``exp_tuser[10:0]``
   * - Ring ports
     - ``ring_in_valid``, ``ring_in_data[7:0]``, ``ring_out_valid``,
       ``ring_out_data[7:0]``
   * - Test ports
     - ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
   * - Sizing parameter
     - ``QUEUE_DEPTH`` of ``lse_slice``, 12, with 4 to 12 accepted
   * - Workload figures
     - ``FIGURE event_rate``, ``FIGURE sample_rate``

Slice k owns services 16k to 16k+15 and is ring node k+1. The top is ring
node 0. Every port and partition pin is listed in the interface document.

Event format
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits of ``evt_data``
     - Field
   * - 159:128
     - source IPv4 address
   * - 127:96
     - destination IPv4 address
   * - 95:80
     - source port
   * - 79:64
     - destination port
   * - 63:56
     - IP protocol
   * - 55:8
     - timestamp in ns, 48 bits
   * - 7:6
     - event type: 0 SYN, 1 SYN-ACK, 2 first request byte, 3 first response
       byte
   * - 5:0
     - service ID

Types 0 and 2 open an entry and travel from client to server. Types 1 and 3
close one and travel from server to client, so the client is the source of an
opening event and the destination of a closing one. The kind is type bit 1
(0 handshake, 1 first byte). The table uses only timestamp bits 31:0. Service
bits 5:4 name the slice and bits 3:0 the service within it.

Pending table
-------------

Pipeline
~~~~~~~~

An event passes six registered stages: the port register P, the hash H, the
table read R, the compare C, the decision D and the sample register S. The
port register captures ``evt_data`` in every cycle in which ``evt_valid`` and
``evt_ready`` are both high. It is placed at the west edge, because the 311 ps
that the parser leaves must reach that flop and nothing else. ``evt_ready``
comes straight from a flop. A closing event captured at edge E0 drives
``smp_valid`` from the S register no later than the output of edge E6, when
it meets no contention.

Hash
~~~~

The key is 105 bits wide and is formed after the swap of a closing event.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Key bits
     - Field
   * - 0
     - kind
   * - 8:1
     - IP protocol
   * - 24:9
     - server port
   * - 40:25
     - client port
   * - 72:41
     - server IPv4 address
   * - 104:73
     - client IPv4 address

The hash h[36:0] is the XOR, over every key bit i (0 to 104) that is set, of
a constant column[i]. Column[i] is bits 36:0 of the state of a 64-bit
xorshift generator after i+1 steps from the seed ``64'h9E3779B97F4A7C15``.
One step is ``x ^= x << 13; x ^= x >> 7; x ^= x << 17`` with logical shifts.
The RTL evaluates the columns in a constant function at elaboration. The
fields taken from h are:

* bucket index i0 = h[6:0],
* tag = h[36:7] (30 bits),
* f(tag) = tag[6:0] ^ tag[13:7] ^ tag[20:14] ^ tag[27:21] ^ {5'b0, tag[29:28]},
  replaced by ``7'h01`` when it is zero,
* alternate bucket i1 = i0 ^ f(tag).

Because f(tag) is never zero, i1 always differs from i0, and either bucket
follows from the other and the tag. A displaced entry can therefore move
without its key. Two keys with the same 37-bit hash and kind are treated as
one flow.

The values below check an implementation. Column[0] is ``37'h0e0bf34dad``,
column[1] is ``37'h19026e6076`` and column[104] is ``37'h157b1e1b59``.

.. list-table:: Hash of client 10.0.0.1 port 40000, server 10.0.0.2 port 80, protocol 6
   :header-rows: 1

   * - Kind
     - h
     - i0
     - tag
     - f(tag)
     - i1
   * - 0 (handshake)
     - ``37'h0b9e27252b``
     - 43
     - ``30'h173c4e4a``
     - ``7'h1f``
     - 52
   * - 1 (first byte)
     - ``37'h0595d46886``
     - 6
     - ``30'h0b2ba8d1``
     - ``7'h77``
     - 113

Entries and ways
~~~~~~~~~~~~~~~~

Each way holds 128 buckets of four slots. Slot s of way w is SRAM 4w+s
(``fakeregfile_128x64``, one read port and one write port), and the bucket
index is the row. Way 0 is addressed by i0 and way 1 by i1.

.. list-table:: Entry
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - 63
     - valid
   * - 62
     - kind
   * - 61:32
     - tag
   * - 31:0
     - opening timestamp, bits 31:0

A lookup reads bucket i0 of way 0 and bucket i1 of way 1 from all eight SRAMs
and searches the stash. An entry matches when it is valid, its kind and tag
equal those of the event, and it is not expired. A stash entry must also hold
the event's i0. When more than one entry matches, the first in the order way 0
slots 0 to 3, way 1 slots 0 to 3, stash entries 0 to 7 is taken. Raising
``TIMEOUT`` makes expired entries that have been neither overwritten nor
scrubbed match again.

A slot is free when its entry is invalid or expired. Every expired entry that
is overwritten, by an insertion, a chain step or the stash write at the end of
a chain, counts as a reclaim.

.. list-table:: Table decisions
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Action
   * - Opening event, hit
     - Duplicate. Nothing is written, so the entry keeps its first timestamp,
       and the duplicate count increments.
   * - Opening event, miss, a free slot in either bucket
     - The entry is written into the first free slot, way 0 slots 0 to 3 and
       then way 1 slots 0 to 3.
   * - Opening event, miss, both buckets full, stash not full
     - Displacement chain, described below.
   * - Opening event, miss, both buckets full, stash full
     - Dropped and counted, without a displacement.
   * - Closing event, hit in the table or the stash
     - Sample = closing timestamp minus stored timestamp, modulo 2^32. The
       entry is invalidated, subject to the move-back rule below.
   * - Closing event, miss
     - Unmatched, counted.

Displacement chain and stash
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chain runs only when an opening event misses, both its buckets are full and
the stash has a free entry. The new entry is written into bucket i0 of way 0
at the slot named by a 2-bit rotating pointer, and the entry that it replaces
becomes the carried victim. Each displacement step then moves the carried
entry to its alternate bucket in the other way, which costs one table read,
since the bucket follows from the tag. If that bucket has a free slot, the
carried entry is written into the first one and the chain ends. Otherwise it
is written into the slot named by the pointer, and the entry found there is
carried on. The pointer is cleared by reset and advances by one after every
step. After four steps the entry still carried is written into the first free
stash entry. Every step counts one displacement. Throughout a chain, expiry is
judged at the timestamp of the event that started it.

The stash holds eight entries, each an entry and its i0. It is searched on
every lookup, an opening event that hits it is a duplicate, and a closing
event that hits it frees it. A stash entry that is invalid or expired is free.

When a closing event frees a table slot in bucket b of way w, the stash entry
with the lowest index that belongs to that bucket (its i0 equals b for way 0,
its i1 equals b for way 1, and it is valid and not expired) is written into
the freed slot instead of an invalid word, and it leaves the stash. Without
this move-back rule, long-lived entries would keep the stash full after their
buckets had room again.

A chain completes before any younger event is resolved. While it runs,
``evt_ready`` is low, and the younger events already in the pipeline are
replayed after it, so the table's results depend only on the order of
accepted events. With an event offered in every cycle, ``evt_ready`` falls
seven cycles after the event that starts a chain and stays low for 4 + 5n
cycles for a chain of n steps, 9 cycles for one step and 24 for four. Fewer
younger events in the pipeline shorten it by a few cycles.

Expiry and scrubber
~~~~~~~~~~~~~~~~~~~

The age of an entry seen by a lookup is the event's timestamp minus the
entry's timestamp, modulo 2^32 ns. The entry is expired when its age is
greater than the timeout register (``TIMEOUT``, at most 2^31 ns). Timestamps
need not increase, so an entry stamped later than the event, or than ``now``
for the scrubber, has an age near 2^32 ns and counts as expired. An expired
entry never matches and is free for an insertion.

A scrubber removes entries that no event looks at. Every ``SCRUB_INTERVAL``
cycles it takes one pipeline slot, a bubble inserted at the port register,
reads row r of both ways and all stash entries, and invalidates every entry
whose age is greater than ``TIMEOUT`` + 2^20 ns. The row r advances by one,
modulo 128, after every step. Each invalidated entry counts as a reclaim.

The scrubber measures age against the clock-advanced time ``now`` rather than
the latest event, because the latest event's timestamp stands still while
the port is idle. ``now`` is loaded with timestamp bits 31:0 of every accepted
event and otherwise advances by 8 every 9 cycles, which is 8 ns in nine
periods of 888.889 ps. The 2^20 ns margin (about 1 ms) covers the difference
between ``now`` and the parser's clock.

No stale entry may look young after its age passes 2^32 ns. An entry that
survives a scrub visit has an age of at most ``TIMEOUT`` + 2^20 ns, and it is
visited again one sweep of 128 steps later. With ``TIMEOUT`` at its limit of
2^31 ns, the sweep must therefore stay below 2^31 - 2^20 ns, which allows at
most 18.9 million cycles between steps. ``SCRUB_INTERVAL`` must be programmed
to at most 2^24 cycles (a sweep of 1.91 s), which leaves 0.24 s for clock
error. The default of 2^20 cycles gives a sweep of 119 ms. Values below 16 act
as 16.

Forwarding and order
~~~~~~~~~~~~~~~~~~~~

Every older table or stash write that has not yet reached the SRAMs is
forwarded into the compare, so back-to-back events of one flow see each
other. A scrub step is ordered with the events like an event in its slot.
After reset, and after the restart that follows a memory BIST, all 128 rows of
the eight SRAMs and the stash are invalidated (128 cycles) before
``evt_ready`` rises.

Event rate
~~~~~~~~~~

The table accepts one event in every cycle. Without back-pressure from the
slices, the only cycles lost are a scrub bubble every ``SCRUB_INTERVAL``
cycles, one marker cycle per epoch and the displacement chains. At full
occupancy the stash fills, and an opening event that meets two full buckets is
then dropped in the normal pipeline without a chain, so a full table still
accepts one event per cycle. A chain runs again only after a closing event,
the move-back rule, an expiry or the scrubber has freed a stash entry. The
table run of the testbench measures the full-occupancy rate.

A sustained flood of alternating opening and closing events yields at most
0.5 samples per cycle, because only the closing half pairs. The workload run
therefore opens about 700 flows (68% of the 1,024 entries) and then closes
them at one event per cycle while a drain runs. Every flow that it draws is
sent, so the chains that its opening events start count in its figures. It
prints
``FIGURE event_rate`` over the whole run (accepted events per cycle from the
first accept to the last) and ``FIGURE sample_rate`` over the closing burst
(samples delivered per cycle), and both must reach 0.99.

Flow control and credits
------------------------

No stage between the port register and the bank queues stalls, except for a
displacement chain. Each slice has a sample FIFO of 16 entries and pulses
``smp_credit`` once for every entry that leaves it. The top keeps a credit
count for each slice, which starts at 0 after reset and increments on every
pulse.

An event in the port register reserves a credit of its slice (service bits
5:4). The marker slot of an epoch reserves one credit in every slice and is
taken only when every slice has one free. A reservation whose event yields no
sample is returned. ``evt_ready`` is a flop and is low in any of these
cases:

* a reservation in the next cycle could fail,
* the table is being cleared after reset or after a BIST,
* a displacement chain and its replay are running,
* the next cycle is a scrub bubble or the marker slot,
* a BIST has been requested.

A slice sends its credits only after its own reset and memory clear, so
nothing is sent to a slice that is still in reset. The credit loop runs from
the reservation in P through the sample register, the slice's input register,
FIFO and credit register, to the top's count, about twelve cycles when the
FIFO does not wait. That is fewer than the 16 credits, so every sample of a
sustained stream can go to one slice.

Slice
-----

A slice takes samples from its FIFO, maps each to a bucket, and adds one to
the counter of that bucket in one of eight banks (``fakeram_256x64``, one
port). The sample link format is given in the interface document, section
Sample link.

Bucket mapping
~~~~~~~~~~~~~~

With v the latency shifted right by the slice's shift for the sample's kind
(register ``SHIFT``), the bucket is v when v < 4. Otherwise, with
p = floor(log2 v), it is 4(p-1) + v[p-1:p-2], the two bits below the most
significant one. Every v of 2^17 or more goes to bucket 63. Buckets 0 to 3
are linear, and each octave from 2^2 to 2^16 has four buckets. Bucket b of 4
or more starts at v = 2^p + j 2^(p-2), with p = b/4 + 1 and j = b mod 4.

.. list-table:: Example latencies (service 5, handshake)
   :header-rows: 1

   * - Latency (ns)
     - Shift
     - v
     - Bucket
     - Range of v
     - Bank
     - Row
   * - 3
     - 0
     - 3
     - 3
     - 3
     - 6
     - ``8'h50``
   * - 12
     - 0
     - 12
     - 10
     - 12 to 13
     - 7
     - ``8'h51``
   * - 100
     - 0
     - 100
     - 22
     - 96 to 111
     - 3
     - ``8'h52``
   * - 1,000
     - 0
     - 1,000
     - 35
     - 896 to 1,023
     - 6
     - ``8'h54``
   * - 65,536
     - 0
     - 65,536
     - 60
     - 65,536 to 81,919
     - 1
     - ``8'h57``
   * - 200,000
     - 0
     - 200,000
     - 63
     - 114,688 and above
     - 2
     - ``8'h57``
   * - 50,000
     - 10
     - 48
     - 18
     - 48 to 55
     - 7
     - ``8'h52``
   * - 2,000,000
     - 10
     - 1,953
     - 39
     - 1,792 to 2,047
     - 2
     - ``8'h54``

Banks, rows and words
~~~~~~~~~~~~~~~~~~~~~

The counter of bucket b of service s (bits 3:0 of the service ID) and kind k
lives in bank b[2:0] ^ s[2:0] at row {s[3:0], k, b[5:3]}. The XOR spreads
samples that fall in the same bucket for different services over different
banks. Each 64-bit word holds two 32-bit counters, bits 31:0 for epoch bit 0
and bits 63:32 for epoch bit 1, and the sample's epoch bit selects the live
one. Counters saturate at 2^32-1. Read back from a row, bank j holds bucket
8 row[2:0] + (j ^ row[6:4]).

Queues and coalescing
~~~~~~~~~~~~~~~~~~~~~

Every bank has its own queue of ``QUEUE_DEPTH`` entries, each a row, an epoch
bit and a count. An update whose row and epoch are already queued and not yet
started adds to that entry's count and increments ``COALESCED``. Otherwise it
takes a new entry. An entry waits a few tens of cycles at most before its
operation starts, far fewer than the 255 merges that its 8-bit count holds.
A full queue stalls the FIFO head, which holds back credits and, in turn, the
event port, and every stalled cycle increments ``STALLS``. An update that
coalesces is taken even when its queue is full, so it never stalls.

Read-modify-write
~~~~~~~~~~~~~~~~~

A bank operation reads its row at edge E and writes it back at edge E+1. The
first cycle is the SRAM access into the macro's output register. The second
holds the half select, the saturating 32-bit add and the write mux, which
drives the SRAM inputs directly. No read starts at an edge that carries a
write-back, so one bank completes at most one update every two cycles. The
next read of a bank therefore comes at least one edge after the older
write-back, when the SRAM already holds the new word, and the bank needs no
forwarding path from the write-back to the read data.

Burst absorbed
~~~~~~~~~~~~~~

Queue depth sets how long a burst to one bank is absorbed, not throughput.
During a burst of one sample per cycle to distinct rows of one bank, samples
arrive at one per cycle and leave the queue at one per two cycles, so the
queue gains one entry every two cycles. At every depth from 4 to 12 a burst of
exactly 2 x ``QUEUE_DEPTH`` such samples is absorbed without a stall, and the
next sample stalls the FIFO head. The requirements accept every depth from 4
to 12, and the depth is set within that range after the first synthesis of the
slice to come nearest 26,000 cells. At the planned depth of 8 the slice mapped
to 20,564 cells, and a depth of 12 adds about 3,500, so ``QUEUE_DEPTH`` is 12
(run record r01).

At a depth of 12 the burst absorbed is 24 samples, and the 25th stalls the
FIFO head. After that the bank takes one sample every two cycles, so a burst
of N such samples with N above 24 stalls the head for N - 24 cycles, which
``STALLS`` counts. The banks run of the testbench checks the exact figure
(``FIGURE queue_burst``).

Epochs and export
-----------------

Epochs
~~~~~~

The top's epoch timer counts cycles and requests a flip when its count reaches
or passes ``EPOCH_LEN`` (values below 2,048 act as 2,048), so a length written
below the running count ends the epoch within a few cycles. A flip that the
timer has already requested is not withdrawn by a later write of
``EPOCH_LEN``. The flip takes the marker slot at the port register. Every
event accepted after it carries the new epoch bit, which is bit 0 of the live
epoch number (``EPOCH_NUMBER``, 0 after reset). The marker reaches all four
slices in the same cycle, behind each slice's last old-epoch sample, and the
timer restarts from 0. If the previous epoch's export has not yet sent its
last data beat, or an abort beat, the flip waits and ``OVERRUNS`` increments
once for that epoch. At the marker the epoch's counts are copied into the
header snapshot and cleared. Without an overrun, markers come
``EPOCH_LEN`` + 5 cycles apart; a displacement chain or a lack of credits
that holds the port when the flip is due delays the marker to the first free
slot, from which the next epoch is counted.

A slice starts its drain when the marker reaches the head of its FIFO and all
older updates have written back. The draining epoch bit is the inverse of the
marker's. For each row from 0 to 255 in order, every bank reads the row and
writes it back with the draining half cleared and the live half kept. The
drain buffer puts the eight draining counters in bucket order (lane k from
bank k ^ row[6:4]) and sends the beat to the merger as four 64-bit words.
Updates of the new epoch continue during the drain and land in the live
halves.

Export stream
~~~~~~~~~~~~~

In each epoch the merger sends one header beat and then 1,024 data beats, 256
from every slice. The export register follows the AXI4-Stream rules, so a beat
stays on ``exp_tdata`` with ``exp_tvalid`` high until ``exp_tready`` accepts
it. ``exp_tuser`` is {header, slice[1:0], row[7:0]}. A skid entry in front of
the export register takes the merger's next beat while the sink stalls, so
the merger never waits for ``exp_tready`` in the same cycle. A beat in the
skid entry counts as not yet sent, for the flip and for the drain busy bit.

.. list-table:: Header beat (``exp_tuser`` = ``11'h400``, ``exp_tlast`` = 0)
   :header-rows: 1
   :widths: 25 75

   * - Bits of ``exp_tdata``
     - Field
   * - 31:0
     - number of the ending epoch
   * - 63:32
     - events
   * - 95:64
     - samples
   * - 127:96
     - duplicates
   * - 159:128
     - drops
   * - 191:160
     - unmatched closing events
   * - 223:192
     - reclaims
   * - 239:224
     - displacement steps, saturating
   * - 247:240
     - overruns, saturating
   * - 251:248
     - stash occupancy at the marker, the valid entries with expired ones
       included
   * - 254:252
     - 0
   * - 255
     - abort flag, 0

The 32-bit counts wrap. In a data beat ``exp_tuser`` is {0, slice, row}, and
lane k (``exp_tdata[32k+31:32k]``) is the draining counter of bucket
8 row[2:0] + k of service 16 slice + row[7:4] and kind row[3]. Beats of one
slice come in row order, and slices interleave as their beats complete, in
round robin starting after the last slice granted. The header of an epoch
precedes its data beats, and ``exp_tlast`` marks the 1,024th data beat.

An epoch's export is incomplete from its marker until its last data beat has
been presented. A BIST started while an export is incomplete, including one
whose header has not yet been sent, ends it with an abort beat:
``exp_tuser`` = ``11'h400``, ``exp_tlast`` = 1, bit 255 set, bits 31:0 the
number of the interrupted epoch and all other bits 0. An export whose last
data beat is on the port when the BIST starts is complete and gets none.

Drain time and minimum epoch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice drains 256 rows of four words, and its link carries one word per
cycle, so the drain takes 1,024 cycles. The four slices drain in parallel and
together offer one beat per cycle, which the export stream takes with
``exp_tready`` high. The drain link uses word credits (``drn_credit``), and
the merger holds two beats for each slice. Since each slice offers one beat in
four cycles and the stream takes one per cycle, a complete beat waits at most
three cycles for its turn, and the second beat of storage lets the slice send
on meanwhile.

Before the drain starts, the marker needs six cycles to reach the slices, up
to about 32 cycles behind the 16 FIFO entries ahead of it, and about
2 x ``QUEUE_DEPTH`` = 24 cycles for the older updates to write back. With the
header, the export register and the drain pipeline, a drain ends about 1,100
cycles after the flip. The minimum epoch length of 2,048 cycles leaves nearly
half of the epoch in reserve. The export run of the testbench runs at that
length with ``exp_tready`` held high and expects no overrun.

Control ring
------------

The ring passes through the nodes in this order: ``ring_in_*``, the top
(node 0), then the nodes of slice 2 (node 3), slice 0 (node 1), slice 1
(node 2) and slice 3 (node 4), and back to ``ring_out_*``. The order follows
the placement of the slices. Every node registers the valid and data byte once,
so a byte takes five ``ring_clk`` cycles from ``ring_in_data`` to
``ring_out_data``. A slice's node number is ``slice_id`` + 1, from tie pins.

Frame
~~~~~

A frame is six consecutive bytes with valid high. After six bytes the next
valid byte starts a new frame, and a cycle with valid low restarts the byte
count.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Content
   * - 0
     - [7:5] node, [4:2] status, [1:0] operation
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first

The operation is 00 none, 01 read or 10 write, and 11 is treated as none.

.. list-table:: Status codes
   :header-rows: 1
   :widths: 15 85

   * - Status
     - Meaning
   * - 000
     - not yet answered, as sent by the host
   * - 001
     - done, a read carries the register value and a write was accepted
   * - 010
     - not valid, the node has no current copy of its registers, no data, a
       write is dropped
   * - 011
     - busy, the node's previous write is still crossing, no data, a write is
       dropped

The node whose number matches acts on a frame with status 000, and every
other frame passes unchanged. It answers 010 when its ring-side valid bit is
clear, 011 when it is busy, and 001 otherwise. With 001 a read replaces bytes
2 to 5 with the ring-side copy of the register, and addresses beyond the map
read 0. A write is captured after byte 5 and crosses to the ``clk`` domain.
The core side ignores writes to read-only or unmapped addresses. With 010 or
011 bytes 2 to 5 pass unchanged. A frame that comes back with status 000 named
no node.

Crossing
~~~~~~~~

Control registers live in the ``clk`` domain. Each node runs one four-phase
request and acknowledge loop without pause while both sides are out of reset.
One round has these steps:

#. The ring side raises the request. A pending write goes with it, its flag,
   address and data held in registers that are not reset.
#. After the request is synchronized, the core side applies the write, if
   any, in one cycle. Four cycles later it samples every readable register
   into a snapshot register and then raises the acknowledge. The wait lets a
   write take its full effect first, because a BIST start reaches the status
   bits three edges after the write.
#. After the acknowledge is synchronized, the ring side copies the snapshot
   into its ring-side copy, sets its valid bit, clears busy if the round
   carried its write, and drops the request.
#. The core side drops the acknowledge when it sees the request low, and the
   ring side starts the next round when it sees the acknowledge low.

A read therefore returns, in its own frame, a copy that is at most about two
rounds old. Busy is set when a write is accepted and is cleared only when the
round that carried it completes. That takes at least four ``ring_clk`` cycles
after the last byte of the write, so an access to the same node that follows
within three idle cycles is answered 011. Every read that is answered 001
after a write to the same node returns values sampled after that write took
effect.

The ring-side valid bit is cleared by the ring reset and by the core reset,
which reaches the ring side through a synchronizer. While the core is in
reset, the ring side holds the request low and drops a pending write, so no
write is ever applied after the reset that should have discarded it. The
first round that completes after both resets sets the valid bit again.

.. list-table:: Ring access after a reset
   :header-rows: 1
   :widths: 35 65

   * - Reset
     - Access is valid (status 001) for a frame whose byte 0 enters ``ring_in_data``
   * - ``ring_rst_n`` alone
     - 16 ``ring_clk`` cycles or more after it rises at the top's pin
   * - ``rst_n`` alone
     - 16 ``ring_clk`` cycles or more after it rises at the top's pin
   * - both
     - 16 ``ring_clk`` cycles or more after the later one rises

The bound adds up as follows for a ring reset: up to four cycles in the reset
synchronizer and one in the slice's reset flop, one cycle to raise the
request, about three cycles for the core side (nine ``clk`` cycles), three cycles
to synchronize the acknowledge and one to set valid. That comes to at most 13
cycles at the node. After a core reset, its synchronizers take about 5 ns and
the ring side sees the release within three more cycles, which gives the same
total. The last node sees a frame four cycles after node 0. During a ring reset
``ring_out_valid`` is low, and the host must not send frames until the bound
has passed. During a core reset alone the ring keeps running and the nodes
answer 010.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
   * - ``clk``
     - 888.889 ps
     - 10 ns
   * - ``ring_clk``
     - 4 ns, asynchronous to ``clk``. It may stop between frames while
       ``rst_n`` is high and must run during either reset. The first reads
       after it starts again may return a copy taken before the stop.
     - 10 ns, the same tester clock as ``clk``

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Each raw reset is synchronized once, in the top, by three plain flops without
an asynchronous clear, so both edges are synchronized and no flop downstream
sees the reset change inside its setup window. With ``test_mode`` high the
synchronizer is bypassed and the tester drives the reset directly. A falling
``rst_n`` then forces ``evt_ready`` and ``exp_tvalid`` low at once, and a
falling ``ring_rst_n`` does the same to ``ring_out_valid``. The top
drives each slice's ``rst_n`` and ``ring_rst_n`` from one more flop per slice,
placed near the slice pins, and the slices take them as timed synchronous
inputs. Every level therefore leaves reset in a known cycle.

All other flops reset synchronously. The clock-gate wrapper opens its gate
while its reset is asserted, so that the reset reaches flops behind a closed
gate. Data registers that the other domain samples (the ring write holding
registers and the snapshot registers) are not reset, and datapath stages
qualified by a valid bit that is reset need not be.

No port accepts a transfer while the logic behind it is in reset. The valid,
ready and credit outputs (``evt_ready``, ``exp_tvalid``, ``ring_out_valid``,
and inside the top ``smp_valid``, ``smp_credit``, ``drn_valid`` and
``drn_credit``) are forced low by the synchronized reset after their flops.

Reset lengths and effects
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Minimum length
     - Effect when applied alone
   * - ``rst_n``
     - 27 ``clk`` cycles (24 ns), with both clocks running
     - Clears the table, the slices, all counters, the epoch timer, the
       merger and export register, the BIST state, the control registers
       (to their reset values) and the core half of every ring handshake. The
       ring side clears its valid bit and drops a pending write, without a
       spurious transfer.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (16 ns), with ``ring_clk`` running
     - Clears the ring side of every node. Traffic, configuration and
       counters run on. A write that had not crossed is either applied
       before the reset ends or not at all.

Both resets may be applied alone or together, in any order.

The core reset must outlast the ring side's reaction to it. The raw reset
reaches a slice through four flops, so the slice's reset lasts as long as the
raw one, give or take one ``clk`` cycle of sampling. The ring side sees the
synchronized core reset within three ``ring_clk`` cycles (12 ns) and drops its
request at the next edge (4 ns), and the core side sees the request low three
``clk`` cycles later (2.7 ns). The core must still be in reset at that point,
or a stale request could carry a write past the reset. That comes to about 20
ns, and the minimum of 27 cycles (24 ns) covers it with margin. One cycle of
synchronous reset clears the six pipeline stages and every other flop, because
the clock gates are open.

The ring reset must be sampled by the synchronizer's first flop, which takes up
to one cycle, then reach the slices one cycle later, and stay low long enough
for the two-flop synchronizers of the acknowledge and of the core reset to
refill with current values. Four cycles (16 ns) cover one cycle of sampling,
one of pipeline and two of refill.

After the core reset rises, the top clears the table (128 cycles) and each
slice clears its 256 rows in all eight banks (256 cycles) and then pulses
``smp_credit`` 16 times, once per cycle. ``evt_ready`` rises once the table is
clear and every slice has a credit, about 265 ``clk`` cycles after ``rst_n``
rises at the pin. An event offered earlier waits at the port.

Crossings
~~~~~~~~~

Only single-bit level signals cross between the clocks, each through the
two-flop synchronizer wrapper. Multi-bit values cross in registers that hold
still for the whole handshake.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Signal
     - Direction
     - Crossing
   * - raw ``rst_n``, raw ``ring_rst_n``
     - pin to own clock
     - three-flop reset synchronizer
   * - request of each node
     - ``ring_clk`` to ``clk``
     - two-flop synchronizer
   * - acknowledge of each node
     - ``clk`` to ``ring_clk``
     - two-flop synchronizer
   * - core reset of each node
     - ``clk`` to ``ring_clk``
     - two-flop synchronizer, level
   * - write flag, address and data
     - ``ring_clk`` to ``clk``
     - held registers, sampled after the synchronized request
   * - snapshot of the readable registers
     - ``clk`` to ``ring_clk``
     - held registers, sampled after the synchronized acknowledge

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
one ``clk`` period with its hold check removed, so that a held value settles
before the synchronized control signal that qualifies it. No clock groups are
used.

Test
----

Scan
~~~~

The design has full scan. Every flop outside the reset synchronizers becomes
an ``SDFH`` scan flop, which the synchronous resets allow. The ``SDFH`` flop
drives only its QN output, so scan data is inverted at every flop, and a
chain's output is its input inverted once for each flop in it.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 0
     - 0
   * - ``shift``
     - 1
     - 1

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Owner
     - Pins
   * - 0 to 3
     - the top's own logic
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - 4k+4 to 4k+7
     - slice k
     - ``scan_in[4k+7:4k+4]`` to the slice's ``scan_in[3:0]``, and the
       slice's ``scan_out[3:0]`` to ``scan_out[4k+7:4k+4]``

A chain passes from ``clk`` flops to ``ring_clk`` flops only through a lockup
latch, because the two clocks reach their flops through separate trees even
when both carry the tester clock. The flow stitches the chains, so in the RTL
``scan_in`` is unused and ``scan_out`` is tied to 0. The scan shift
simulation shifts through every chain on the final netlists.

Clock gating
~~~~~~~~~~~~

Clock gates are ``ICG`` cells behind the clock-gate wrapper, with SE tied to
``scan_en``, so every gate is open during shift. The wrapper also opens its
gate while its reset is asserted, so that a synchronous reset reaches the
flops behind a closed gate. Every SRAM clock is gated when its memory is
idle, and the table SRAMs have a separate gate on each of their two clock
pins.

Registers that share a load enable and hold their value in most cycles at
peak power are gated as a group. A gate's clock pin is reached ahead of its
registers' clock pins, so its enable has less time than a data input. Every
enable is therefore taken from registers through a few levels of logic, and
never from the table compare, a data-path adder or an event-port input. The
only port in an enable is the slice's ``smp_valid``, which gates the port data
register of the sample FIFO with no logic in between. Where the enable equals
the load condition, the registers have no hold multiplexer. Where a register
must keep its value through a reset that opens the gate (the ring node's held
write and copies), the load condition stays behind the gate. Registers of the
ring side are gated on ``ring_clk`` with the ring reset.

The slice has 62 gates, with 3,522 of its 3,736 flops behind them. The top's
own logic has 91 gates, with 5,914 of its 8,257 flops behind them. Flop counts
below are from the synthesized netlists. The open share is the fraction of the
workload's closing-burst cycles (708 ``clk`` cycles, or 157 ``ring_clk``
cycles for gates on that clock) in which a gate is open, measured on the RTL
and rounded up to the next hundredth. The clock gate bench reads the same
figures from ``tests/cases/clock_gates.txt`` and fails a run in which a gate is
open in more than its figure plus 0.02, or a gate is not listed.

.. list-table:: Slice gates (instance below ``lse_slice``)
   :header-rows: 1
   :widths: 30 27 25 8 10

   * - Gate
     - Enable
     - Registers
     - Flops
     - Open
   * - ``u_fifo.u_gate_in``
     - ``smp_valid``
     - port data
     - 39
     - 0.25
   * - ``u_fifo.g_entry[i].u_gate``, 16
     - port valid, write pointer at i
     - FIFO entry i
     - 39 each
     - 0.02
   * - ``u_map.u_gate_s1``
     - FIFO head valid
     - first mapping stage
     - 25
     - 0.25
   * - ``u_map.u_gate_s2``
     - first stage valid
     - bank, row and epoch of the update
     - 18
     - 0.25
   * - ``u_bankN.u_queue.u_gate``, 8
     - update valid or pop
     - queue entries and valid bits
     - 216 each
     - 0.10
   * - ``u_bankN.u_gate_operation``, 8
     - operation issued
     - write-back row, count and half selects
     - 20 each
     - 0.30
   * - ``u_bankN.u_gate_drain``, 8
     - drain write-back
     - drained counter word
     - 32 each
     - 0.25
   * - ``u_bankN.u_sram.u_gate``, 8
     - bank access
     - bank SRAM clock
     - none
     - 0.60
   * - ``u_drain.u_gate_buffer``
     - beat transfer
     - drain buffer
     - 259
     - 0.25
   * - ``u_regs.u_gate_samples``
     - sample counted
     - ``SAMPLES``
     - 32
     - 0.25
   * - ``u_regs.u_gate_stalls``
     - FIFO head stalled
     - ``STALLS``
     - 32
     - 0.00
   * - ``u_regs.u_gate_coalesces``
     - update coalesced
     - ``COALESCED``
     - 32
     - 0.00
   * - ``u_regs.u_gate_shift``
     - ring write to ``SHIFT``
     - latency shifts
     - 10
     - 0.00
   * - ``u_control.u_gate_clear``
     - memory clear running
     - clear row
     - 8
     - 0.00
   * - ``u_ring.u_gate_snapshot``
     - core side taking a snapshot
     - snapshot
     - 108
     - 0.04
   * - ``u_ring.u_gate_write``
     - core side idle, request synchronized
     - write address and data
     - 18
     - 0.04
   * - ``u_ring.u_gate_frame`` (``ring_clk``)
     - ring input valid
     - frame address, data and read word
     - 47
     - 0.00
   * - ``u_ring.u_gate_hold`` (``ring_clk``)
     - write taken from a frame
     - held write address and data
     - 18
     - 0.00
   * - ``u_ring.u_gate_copy`` (``ring_clk``)
     - handshake round done
     - ring-side copy of the status
     - 108
     - 0.15

.. list-table:: Gates of the top's own logic (instance below ``lse_top``)
   :header-rows: 1
   :widths: 30 27 25 8 10

   * - Gate
     - Enable
     - Registers
     - Flops
     - Open
   * - ``u_pipe.u_replay.g_entry[k].u_gate``, 8
     - new operation, write pointer at k
     - replay entry k
     - 87 each
     - 0.13
   * - ``u_pipe.u_stash.g_entry[j].u_gate``, 8
     - last chain step, entry j chosen
     - stash entry j with both indexes
     - 77 each
     - 0.00
   * - ``u_pipe.u_gate_victim``
     - opening event or chain step in the read stage
     - displacement victim
     - 63
     - 0.01
   * - ``u_pipe.u_resolve.u_gate_chain``
     - chain step or opening event
     - chain carry, row, stamp, way and step
     - 105
     - 0.01
   * - ``u_pipe.u_pair.g_slice[k].u_gate``, 4
     - sample for slice k
     - sample register of slice k
     - 39 each
     - 0.25
   * - ``u_pipe.u_wayW_slotS.u_read_gate``, 8
     - table lookup
     - table SRAM read clock
     - none
     - 1.00
   * - ``u_pipe.u_wayW_slotS.u_write_gate``, 8
     - table write
     - table SRAM write clock
     - none
     - 0.03 to 0.19
   * - ``u_export.g_slice[s].g_word[w].u_gate``, 32
     - drain word w of slice s arriving
     - merger buffer word
     - 64 each
     - 0.13
   * - ``u_export.u_skid_gate``
     - beat sent into a full export register
     - skid register
     - 268
     - 1.00
   * - ``u_export.u_out_gate``
     - skid valid or a beat to send
     - export register
     - 268
     - 1.00
   * - ``u_export.u_gate_drain_epoch``
     - header loaded, no abort
     - epoch of the drain
     - 32
     - 0.00
   * - ``u_stats.u_gate_snapshot``
     - epoch marker
     - counter snapshot and ending epoch
     - 284
     - 0.00
   * - ``u_stats.u_gate_duplicates``, ``_drops``, ``_unmatched``, ``_reclaims``
     - epoch marker or the counted event
     - one counter each
     - 32 each
     - 0.00
   * - ``u_stats.u_gate_displacements``
     - epoch marker or a displacement
     - ``DISPLACEMENTS``
     - 16
     - 0.01
   * - ``u_stats.u_gate_overruns``
     - epoch marker or an overrun
     - ``OVERRUNS``
     - 8
     - 0.00
   * - ``u_epoch.u_gate_number``
     - epoch flip acknowledged
     - epoch number
     - 32
     - 0.00
   * - ``u_regs.u_gate_epoch_len``, ``_timeout``, ``_scrub``
     - ring write to the register, and the cycle after it
     - the control register and its limited copy
     - 64 each
     - 0.00
   * - ``u_bist.u_gate_result``
     - BIST running
     - table and bank results
     - 40
     - 0.00
   * - ``u_gate_slice_fail``
     - ``bist_run``
     - slices' BIST fail bits
     - 32
     - 0.00
   * - ``u_ring_node.u_gate_snapshot``
     - core side taking a snapshot
     - snapshot
     - 397
     - 0.04
   * - ``u_ring_node.u_gate_write``
     - core side idle, request synchronized
     - write address and data
     - 40
     - 0.04
   * - ``u_ring_node.u_gate_frame`` (``ring_clk``)
     - ring input valid
     - frame address, data and read word
     - 56
     - 0.00
   * - ``u_ring_node.u_gate_hold`` (``ring_clk``)
     - write taken from a frame
     - held write address and data
     - 40
     - 0.00
   * - ``u_ring_node.u_gate_copy`` (``ring_clk``)
     - handshake round done
     - ring-side copy of the status
     - 397
     - 0.15

The table SRAMs' read gates are open in every cycle of the burst, because
every event looks up both buckets. The export's skid and output registers
load with every beat of a drain, which runs through the whole burst.

Memory BIST
~~~~~~~~~~~

Memory BIST covers all 40 SRAMs, with one controller in the top for the eight
table SRAMs and one in each slice for its eight banks. Every memory of a
controller is driven with the same address and data at once. The test is March
C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0), run once with
the data backgrounds ``64'h0`` and all ones and once with
``64'h5555_5555_5555_5555`` and ``64'hAAAA_AAAA_AAAA_AAAA``, followed by a
clear (up w0). One operation takes one cycle, so a memory of N rows needs
21N cycles: 2,688 cycles for the table and 5,376 for the banks, which run at
the same time.

A ring write of 1 to bit 0 of ``BIST_CTRL`` starts the BIST. A start is
ignored while ``BIST_CTRL`` bit 0 (running) is set, and one written during the
restart's memory clear runs a new BIST. The sequence is:

#. The event port closes and the epoch timer stops. Events offered from then
   on wait at the port.
#. The pipeline, the sample FIFOs and the bank queues empty, and the samples
   already accepted are counted and written.
#. Any drain is abandoned. If an epoch's export is incomplete (section
   Export stream), the merger ends it with the abort beat. The BIST does not
   wait for the sink to take it.
#. The table test starts and the top raises ``bist_run`` to the slices.
#. When the table test and all four ``bist_done`` are high, the top latches
   the results into ``BIST_TABLE_FAIL``, ``BIST_BANK_FAIL`` and ``BIST_CTRL``
   and drops ``bist_run``.
#. The engine restarts as after a core reset and clears its memories before
   ``evt_ready`` rises again.

The restart keeps the configuration registers, the BIST results, the slices'
``SHIFT`` and counters, and the export register. The export register holds a
beat that was presented and not yet accepted, then presents the abort beat
until it is accepted, and no new header is presented before that. A beat
still in the skid entry was never presented and is dropped. Only a core
reset clears it, because clearing it would withdraw a presented beat, which
AXI4-Stream forbids. The epoch number and the epoch counts restart from 0. A
slice may repeat its 256-row clear in the restart, so the time until
``evt_ready`` rises after a BIST is not fixed. The BIST runs in simulation on
the final netlists.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

Slice utilization is 53% on the final routed layout, counting standard cells
(taps included, fill and decap not) and macros over the core. The outline is
fixed at the floorplan from the scan-inserted netlist and leaves room for the
growth from there to routing. The first estimate is:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Cells
     - Area (um2)
   * - Scan-inserted netlist, about 0.15 um2 a cell
     - 26,000
     - 3,900
   * - Repair and clock tree, 15%
     - 3,900
     - 585
   * - Hold buffers, about five on each of the 592 bank inputs
     - 3,000
     - 450
   * - Taps and end caps, about ten in each of the 385 rows
     - 3,900
     - 110
   * - Eight banks of 16.72 x 42.0 um
     -
     - 5,618
   * - Total
     -
     - 10,663

At 53%, 10,663 um2 needs a core of 20,100 um2. The outline is 195 x 104 um
(20,280 um2), the nearest that fits the bank row. The banks stand in one row
along the edge away from the spine, 133.8 um of the 195 um width, as four
mirrored pairs whose pin edges (M4, on the 42 um side) face a common channel
that holds the pair's hold buffers. The remaining 61 um of width hold those
four channels and the gaps between pairs, which carry the crossbar and drain
routes, since straps over the banks take M5 and M6 tracks. Each bank
controller sits below its bank, in the 62 um band between the bank row and the
spine-facing edge. The sample FIFO, bucket mapping and drain buffer sit at the
centre of the spine-facing edge, which holds all 151 slice pins. The
utilization script checks the routed slice.

The floorplan script derives the outline from the synthesized netlist in
every build, with the bank row fixing the width. At RTL freeze the slice was
196.938 x 91.530 um. With the register clock gates, whose netlist has 2,342
fewer cells, it is 196.938 x 89.910 um (core 194.778 x 87.750 um, run r22).

Top outline
~~~~~~~~~~~

The top is about 400 x 270 um, close to 1.5:1. Two slices sit above a
horizontal spine about 55 um tall and two below it, so the width is
2 x 195 um plus a 10 um channel and the height is 2 x 104 um plus the spine,
263 um, with the rest in the core margins. Channels between slices are at most
10 um. The lower slices are mirrored about the x axis (``MX``) so that every
slice's pins face the spine.

The die stays 403 x 270 um as the slices shrink, and the spine takes the
height that the two rows leave, 90.2 um with the slices of run r22. The bumps
and the grid's straps therefore keep their places.

.. list-table:: Slice placement
   :header-rows: 1

   * - Instance
     - Position
     - Orientation
     - Ring node
   * - ``u_slice0``
     - upper left
     - ``R0``
     - 1
   * - ``u_slice1``
     - upper right
     - ``R0``
     - 2
   * - ``u_slice2``
     - lower left
     - ``MX``
     - 3
   * - ``u_slice3``
     - lower right
     - ``MX``
     - 4

The ring leaves the channel mouth on the south side, visits the lower left,
upper left, upper right and lower right slices, and returns to the mouth,
which is the node order of the ring.

The spine runs from the port register and hash at the west edge, through the
eight table SRAMs (8.36 x 33.6 um, pins on M4 at one edge, ``wmask_in`` tied
high) and the pairing unit, to the export merger and export register at the
east edge. Its height is set by the 33.6 um SRAMs with a band of logic on each
side. The table SRAMs are spread over at least two bump pitches (100 um),
because they are the densest load on the grid. The top's own logic is about
2,760 um2 with growth, 480 um2 of hold buffers (about five on each of the 640
table SRAM inputs) and 2,247 um2 of SRAM, about a quarter of the spine's
22,000 um2. The ring node, reset synchronizers, epoch timer and BIST
controller sit at the mouth of the channel between the lower slices.

.. list-table:: Pins
   :header-rows: 1
   :widths: 20 40 20 20

   * - Edge
     - Ports
     - Count
     - Layers
   * - West, within the spine band
     - ``evt_*``
     - 162
     - M4, M6
   * - East, within the spine band
     - ``exp_*``
     - 270
     - M4, M6
   * - South, at the channel between the lower slices
     - clocks, resets, ``ring_*``, ``scan_*``, ``test_mode``
     - 64
     - M5
   * - Slice, spine-facing edge (south in the slice's own frame)
     - every slice pin
     - 151
     - M5

At the M4 pitch of 48 nm the 270 export pins on M4 alone would use about one
track in four of the 55 um spine band, and the 64 south pins fit in the 10 um
channel mouth at the M5 pitch of 48 nm.

Routing layers
~~~~~~~~~~~~~~

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power only.

Power grid
----------

Supply enters only from bumps at 50 um pitch on M9, VDD and VSS alternating,
about 40 sites on the 400 x 270 um outline (eight columns by five rows). M8
and M9 carry power only. M7 straps of the top join M8 to the spine's grid and
to the slices' power pins on M6. The slice's grid is the same in every
placement. The grid is sized at the floorplan and is not thinned later.

Static drops of the two levels add, so the 3% limit at 1.25 times peak power
is divided between the levels.

.. list-table::
   :header-rows: 1

   * - Level
     - At peak power
     - At 1.25 times peak
   * - Slice
     - 0.6%
     - 0.75%
   * - Top, at the slice's power pins
     - 1.8%
     - 2.25%
   * - Sum, in each of the four slice placements
     - 2.4%
     - 3.0%

Peak power is the closing burst of the workload run, one event per cycle with
every closing event pairing while the drain runs. The IR runs of both levels
use that window's activity, and the sum is checked for every slice
placement.

Sign-off takes SRAM power from the Liberty views, which charge 1.345 pJ on
every clock edge and 0.129 mW of leakage. Both edges of a 1.125 GHz clock give
3.03 mW, so a memory clocked in every cycle costs 3.2 mW, and a table SRAM,
with two clock pins, 6.2 mW. All 40 SRAMs clocked in every cycle would take
152 mW, against the 80 mW of the requirements' estimate (2.0 mW accessed and
0.1 mW idle). The grid is sized on the Liberty figures, and every SRAM clock
is gated when its memory is idle. In the peak window each table SRAM reads in
every cycle, and each bank is clocked in about half the cycles of the drain,
which puts the SRAMs at about 90 mW. These SRAM figures are estimates, because
the kit's SRAM views are typical only.

Timing budgets
--------------

Port delays count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Interface
     - Outside the block
     - Left inside
   * - ``evt_*`` in and out
     - 578 ps (65%)
     - 311 ps, 284 ps after the setup uncertainty, for the wire to or from
       the west-edge port register
   * - ``exp_*`` in and out
     - 400 ps
     - 489 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 1.6 ns of 4 ns
     - 2.4 ns
   * - every port in ``shift``
     - 4.0 ns of 10 ns
     - 6.0 ns
   * - top to slice and slice to top
     - 533 ps (60%), in the slice's own configuration
     - 356 ps (40%) in the slice

Interface paths between the top and a slice are registered at both ends. The
slice keeps 356 ps, or 329 ps after the setup uncertainty, about 300 ps for its
logic and wire between the pin and its register. Of the 862 ps that the whole
path may take, the top's route between its register and the slice pin may use
about 440 ps, which leaves at least 90 ps for skew between the two trees. The
top's tree is balanced to the slices' insertion delay
as their routed views give it, and flat timing across both levels checks both
directions of every interface path.

In shift the tester drives ``clk`` and ``ring_clk`` with one clock. The ring
clock's tree is much smaller than the core clock's, so at both levels a chain of
buffers at its root brings its mean register arrival to the core tree's. Paths
between the two domains then need no hold buffers for the difference, and each
slice's two clock pins are fed at the same time.

Each tree has a trunk of ``BUFx12`` and leaf buffers of ``BUFx6f``, and it is
built through the register gates. Before the tree is built, every gate is
placed at the centre of the clock pins that it drives, so that its enable wire
rather than its gated clock covers the distance, and a register gate takes a
larger ``ICG`` only where the slew at its flops would pass 60 ps at SS. The SRAM
gates are taken off the tree while it is built and hung afterwards on a tree
net that arrives 70 ps ahead of the registers' mean, so that each memory is
clocked with its registers. A gate more than 30 um from that net gets a
``BUFx6f`` of its own beside it.

Uncertainty is 27 ps for setup and 8 ps for hold in every mode, with 5% OCV
on cells and nets and 10% on the SRAMs, whose views are typical only. Port
drivers are ``BUFx4_ASAP7_75t_R`` and loads 5 fF. SLVT cells are at most 28%
of each level's cells.

Size estimate
-------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Estimated cells
   * - Port register, skid and hash
     - 1,500
   * - Pending table, stash and forwarding
     - 6,500
   * - Pairing and credits
     - 1,000
   * - Epoch timer and export merger
     - 4,000
   * - Ring node, counters, resets and BIST
     - 3,000
   * - **Top's own logic**
     - **16,000**
   * - Eight bank controllers with queues
     - 18,000
   * - FIFO, bucket mapping and drain buffer
     - 4,000
   * - Ring node and BIST
     - 4,000
   * - **One slice**
     - **26,000**

The top's own logic and four slices come to about 120,000 cells at synthesis,
42,000 of them unique. Placement adds repair, tree and hold buffers, about
3,000 of them on the SRAM inputs of each slice, so placed cells are reported
beside the synthesized count. The sign-off limits allow twice each estimate
(32,000 cells for the top's own logic and 52,000 for a slice).
