Horgen-LSE interface
====================

``lse_top`` takes events on a valid and ready port, sends histograms on an
AXI4-Stream, is configured and read over an 8-bit register ring, and has 20
scan chains. Each ``lse_slice`` is joined to the top by a sample link, a drain
link, the ring and its BIST pins. The behaviour behind these ports is
described in the specification.

Ports of lse_top
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz in ``func``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 250 MHz in ``func``, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ring reset, active low
   * - ``evt_valid``
     - in
     - 1
     - ``clk``
     - an event is offered
   * - ``evt_ready``
     - out
     - 1
     - ``clk``
     - the event port accepts, from a flop, low during core reset
   * - ``evt_data``
     - in
     - 160
     - ``clk``
     - event (specification, section Event format)
   * - ``exp_tvalid``
     - out
     - 1
     - ``clk``
     - AXI4-Stream valid, low during core reset
   * - ``exp_tready``
     - in
     - 1
     - ``clk``
     - AXI4-Stream ready
   * - ``exp_tdata``
     - out
     - 256
     - ``clk``
     - header, data or abort beat (specification, section Export stream)
   * - ``exp_tlast``
     - out
     - 1
     - ``clk``
     - last data beat of an epoch, or the abort beat
   * - ``exp_tuser``
     - out
     - 11
     - ``clk``
     - {header, slice[1:0], row[7:0]}
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring byte valid, low during ring reset
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift``, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 20
     - tester clock
     - scan chain inputs, unused in the RTL and stitched by the flow
   * - ``scan_out``
     - out
     - 20
     - tester clock
     - scan chain outputs, tied to 0 in the RTL and driven by the chains

Ports of lse_slice
------------------

Every output of ``lse_slice`` comes from a flop, and its valid and credit
outputs are also forced low by the slice's reset. Every input is first sampled
by a flop, and the top drives it from a flop. Each boundary path leaves 60% of
the period outside the slice.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Pin
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - synchronized core reset from the top, a timed synchronous input
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - synchronized ring reset from the top, a timed synchronous input
   * - ``slice_id``
     - in
     - 2
     - static
     - tie pins, k for ``u_slicek``, ring node ``slice_id`` + 1
   * - ``scan_en``
     - in
     - 1
     - static
     - scan enable
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode
   * - ``scan_in``
     - in
     - 4
     - tester clock
     - inputs of the slice's four chains
   * - ``scan_out``
     - out
     - 4
     - tester clock
     - outputs of the slice's four chains, tied to 0 in the RTL
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - a sample or marker is on ``smp_data``
   * - ``smp_data``
     - in
     - 39
     - ``clk``
     - sample or marker, section Sample link
   * - ``smp_credit``
     - out
     - 1
     - ``clk``
     - one pulse per sample FIFO entry freed
   * - ``drn_valid``
     - out
     - 1
     - ``clk``
     - a drain word is on ``drn_data``
   * - ``drn_data``
     - out
     - 64
     - ``clk``
     - drain word, section Drain link
   * - ``drn_credit``
     - in
     - 1
     - ``clk``
     - one pulse per merger word freed
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring byte valid from the previous node
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring byte valid to the next node
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte to the next node
   * - ``bist_run``
     - in
     - 1
     - ``clk``
     - level, the slice empties, tests and clears its banks
   * - ``bist_done``
     - out
     - 1
     - ``clk``
     - level, high from the end of the slice's BIST until ``bist_run``
       falls
   * - ``bist_fail``
     - out
     - 8
     - ``clk``
     - bit j set when bank j failed, valid while ``bist_done`` is high

The parameter ``QUEUE_DEPTH`` (12, with 4 to 12 accepted) sets the entries of
each bank queue. The top never overrides it.

Sample link
-----------

The top sends at most one sample or marker per cycle to each slice, and only
against a credit. ``smp_valid`` is high for one cycle per item.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits of ``smp_data``
     - Field
   * - 38
     - marker
   * - 37
     - epoch bit
   * - 36
     - kind (0 handshake, 1 first byte)
   * - 35:32
     - service within the slice (service ID bits 3:0)
   * - 31:0
     - latency in ns

A marker has bit 38 set, carries the new live epoch bit in bit 37, and has
bits 36:0 at 0. It takes one FIFO entry and one credit like a sample, and
the top sends it to all four slices in the same cycle. The slice pulses
``smp_credit`` for one cycle for every entry that leaves its 16-entry FIFO.
After a core reset, and after the restart that follows a BIST, the slice
first clears its banks and then pulses ``smp_credit`` 16 times, once per
cycle. The top's credit count for the slice is 0 until then.

Drain link
----------

A beat is one bank row of eight counters in lane order, sent as four words.
``drn_valid`` is high for one cycle per word.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Word
     - ``drn_data``
   * - 0
     - {lane 1, lane 0}
   * - 1
     - {lane 3, lane 2}
   * - 2
     - {lane 5, lane 4}
   * - 3
     - {lane 7, lane 6}

Lane k is the draining counter of bucket 8 row[2:0] + k. Within an epoch the
beats come in row order 0 to 255 and carry no row number, so the merger counts
them. The slice sends a word only while it holds a credit. It holds eight
credits after a core reset and after a BIST restart, and each ``drn_credit``
pulse returns one. The merger pulses ``drn_credit`` once for every word that
it frees, when the word's beat has been sent on the export stream.

BIST pins
---------

The top raises ``bist_run`` after the event port has closed and the top's
pipeline has emptied. The slice then empties its FIFO, mapper, queues and
bank pipelines, abandons any drain, tests and clears its banks, and raises
``bist_done`` with ``bist_fail``. When ``bist_run`` falls the slice restarts
as after a core reset, keeping ``SHIFT`` and its counters, and lowers
``bist_done``.

Register map of the top node
----------------------------

Node 0. Every register is 32 bits wide. Writes to read-only or unmapped
addresses are ignored, and unmapped addresses read 0. A read-write register
other than ``BIST_CTRL`` reads back the value written, and the limit given in
its row applies where the value is used.

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 16 46

   * - Addr
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0
     - ``ID``
     - RO
     - ``0x4C53_0001``
     - identification
   * - 0x1
     - ``EPOCH_LEN``
     - RW
     - ``0x0010_0000``
     - epoch length in ``clk`` cycles, values below 2,048 act as 2,048
   * - 0x2
     - ``TIMEOUT``
     - RW
     - ``0x4000_0000``
     - expiry in ns, values above 2^31 act as 2^31
   * - 0x3
     - ``SCRUB_INTERVAL``
     - RW
     - ``0x0010_0000``
     - ``clk`` cycles between scrub steps, values below 16 act as 16, at
       most 2^24 for the expiry guarantee
   * - 0x4
     - ``BIST_CTRL``
     - RW
     - 0
     - a write with bit 0 set starts the BIST and clears done and pass, and a
       write with bit 0 clear has no effect. Reads return only [0] running,
       [1] done and [2] pass (no memory failed), and bits 0 and 1 can both
       read 1 for a few cycles at the end of a BIST.
   * - 0x5
     - ``BIST_TABLE_FAIL``
     - RO
     - 0
     - bit 4w+s set when table SRAM 4w+s failed
   * - 0x6
     - ``BIST_BANK_FAIL``
     - RO
     - 0
     - bit 8k+j set when bank j of slice k failed
   * - 0x7
     - ``EPOCH_NUMBER``
     - RO
     - 0
     - live epoch number
   * - 0x8
     - ``EVENTS``
     - RO
     - 0
     - events of the last completed epoch
   * - 0x9
     - ``SAMPLES``
     - RO
     - 0
     - samples of the last completed epoch
   * - 0xA
     - ``DUPLICATES``
     - RO
     - 0
     - duplicates of the last completed epoch
   * - 0xB
     - ``DROPS``
     - RO
     - 0
     - drops of the last completed epoch
   * - 0xC
     - ``UNMATCHED``
     - RO
     - 0
     - unmatched closing events of the last completed epoch
   * - 0xD
     - ``RECLAIMS``
     - RO
     - 0
     - reclaims of the last completed epoch
   * - 0xE
     - ``TABLE_STATS``
     - RO
     - 0
     - [15:0] displacement steps, [23:16] overruns, [27:24] stash occupancy,
       all of the last completed epoch
   * - 0xF
     - ``STATUS``
     - RO
     - live
     - [0] ``evt_ready`` in the cycle in which the copy was taken, so it is
       also low in scrub bubbles, marker slots, chains and credit stalls,
       [1] drain busy, [2] BIST active, [6:3] live stash occupancy, counted
       as in the header beat

Registers 0x8 to 0xE read the header snapshot, so they equal the header beat
of the last completed epoch. The BIST results survive the restart that
follows a BIST, and a new start leaves ``BIST_TABLE_FAIL`` and
``BIST_BANK_FAIL`` at their values until its own results are latched. The
configuration also survives the restart, while ``EPOCH_NUMBER`` and registers
0x8 to 0xE return to 0.

Register map of a slice node
----------------------------

Node ``slice_id`` + 1.

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 16 46

   * - Addr
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0
     - ``ID``
     - RO
     - ``0x4C53_0100`` + ``slice_id``
     - identification
   * - 0x1
     - ``SHIFT``
     - RW
     - 0
     - [4:0] shift for handshake latencies, [12:8] shift for first-byte
       latencies, the other bits read 0
   * - 0x2
     - ``SAMPLES``
     - RO
     - 0
     - samples taken since reset, wrapping
   * - 0x3
     - ``COALESCED``
     - RO
     - 0
     - updates merged into a queued entry, wrapping
   * - 0x4
     - ``STALLS``
     - RO
     - 0
     - cycles in which the FIFO head waited for a full queue, wrapping
   * - 0x5 to 0x7
     - reserved
     - RO
     - 0
     -

Ring frame
----------

The frame, its status codes and the crossing behind every node are given
in the specification, section Control ring. A byte 0 is
{node[2:0], status[2:0], op[1:0]}. The examples below give the bytes in the
order sent, byte 0 first.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Access
     - Sent
     - Returned
   * - Start the BIST (write 1 to ``BIST_CTRL`` of node 0)
     - ``02 04 01 00 00 00``
     - ``06 04 01 00 00 00``
   * - Read ``BIST_CTRL`` while the write still crosses
     - ``01 04 00 00 00 00``
     - ``0D 04 00 00 00 00``
   * - Read ``BIST_CTRL`` after a passing BIST
     - ``01 04 00 00 00 00``
     - ``05 04 06 00 00 00``
   * - Read ``ID`` of slice 2 (node 3)
     - ``61 00 00 00 00 00``
     - ``65 00 02 01 53 4C``
   * - Read ``ID`` of node 0 during a core reset
     - ``01 00 00 00 00 00``
     - ``09 00 00 00 00 00``

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Two updates to one bank row in one epoch
     - If the first is still queued and not started, the second is coalesced
       into its entry and ``COALESCED`` increments. Otherwise the second takes
       its own entry and is serialized behind the first, and its read sees
       the first's write in the SRAM. Either way the
       counter grows by exactly two, saturating at 2^32-1, and ``SAMPLES``
       counts both.
   * - Updates to different rows of one bank
     - The order in which a queue serves its entries is free. The counters
       reach the same values.
   * - An update and a drain on one row
     - Both take effect. Every update of the draining epoch has written back
       before the drain starts, so the drain exports the full draining half
       and clears it. An update of the live epoch lands in the live half,
       whether it writes back before or after the drain operation.
   * - Back-to-back events of one flow, or of flows that share a bucket or a
       stash entry
     - Each event sees the effect of every older one, by forwarding. A
       closing event in the cycle after its opening event produces a sample.
       A second opening event is a duplicate.
   * - A displacement chain and a younger lookup
     - The chain completes before any younger event is resolved. A younger
       closing event finds an entry that the chain moved, in the table or
       the stash.
   * - A move-back from the stash and a younger event on that bucket
     - The move-back is written with the closing event that freed the slot,
       so the younger event sees the entry in the table and no longer in the
       stash.
   * - A scrub step and a lookup of the same row
     - The scrub step takes its own pipeline slot and is ordered with the
       events. An older lookup sees the row before the scrub and a younger
       one after it. An entry that the scrub invalidated no longer matches.
   * - The epoch flip and the events around it
     - The marker takes its own slot at the port register. Every event
       accepted before it counts and is drained in the ending epoch, and
       every event after it in the new one.
   * - A configuration write and traffic
     - The write takes effect in one ``clk`` cycle. Events and samples in
       flight in that cycle may use either the old or the new value.
   * - A ring write and a core reset
     - The write is either applied before the reset, and then cleared by it,
       or dropped. It is never applied after the reset. The host sees status
       010 until access is valid again, 16 ``ring_clk`` cycles after
       ``rst_n`` rises.
   * - A ring write and a ring reset
     - The write is either applied before the reset ends or dropped. The
       host sees no output during the reset and may send again 16
       ``ring_clk`` cycles after ``ring_rst_n`` rises.
   * - A ring read soon after a write to the same node
     - Until the round that carried the write completes, every access to
       that node is answered 011, without data, and a write is dropped. Every
       read answered 001 after that returns values sampled after the write
       took effect.
   * - Accesses to different nodes
     - Each node crosses on its own, so a read of one node after a write to
       another may see the effects of that write or not.
   * - BIST and traffic
     - The event port closes, and events offered during the BIST wait at the
       port with ``evt_valid`` high. Events already accepted complete, and
       their samples are counted and written. An export that is incomplete
       at the start (specification, section Export stream) ends with the
       abort beat, and no epoch flip happens until the restart.
       ``evt_ready`` stays low until the restart's memory clear has ended.
   * - The export register and a BIST restart
     - A beat presented before the restart stays on the stream until
       accepted. The abort beat follows and stays until accepted, and only
       then can a header follow.
   * - Beats of different slices on the export stream
     - The interleaving of slices is free. The header comes first, the beats
       of one slice keep their row order, and ``exp_tlast`` marks the
       1,024th data beat.
   * - Export back-pressure and the next epoch flip
     - The flip waits until the previous export has sent its last data
       beat, and ``OVERRUNS`` increments once. Events keep being accepted and
       counted in the live epoch, which lasts longer.
