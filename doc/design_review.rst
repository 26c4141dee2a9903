Horgen-LSE design review
========================

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the requirements and the plan. They worked concrete
cases through it, recomputed its budgets and reported only faults that they
could show, each with its failing case. The plan was then fixed as the table
says, and no requirement was eased. A second set of cases, C1 to C5, was found
later by reading the plan and the requirements, and was fixed in the same
way. A testbench run is named by the plusarg that selects it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With a full table (pairing distance above about 2,000 events, such as
       16 us latencies at full rate) every opening event ran four
       displacements with ready low and was then replayed, about one event in
       seven cycles.
     - high
     - A chain runs only while the stash has a free entry, and with the stash
       full an opening event that meets two full buckets is dropped in the
       normal pipeline. Each step is one table read, with the victim named by
       a rotating pointer. The specification states the full-occupancy rate.
     - testbench run ``table``, which measures the event rate of a full table
       and checks drops against the model
   * - R2
     - A drain link with registered ready on both sides gave each slice four
       words in about seven cycles (0.57 beat per cycle), so a drain took
       about 1,800 cycles against a minimum epoch of 1,025.
     - high
     - Word credits (``drn_credit``) that cover the round trip, two beats of
       merger storage per slice, and a minimum epoch of 2,048 cycles.
     - testbench run ``export``, at the minimum epoch with ``exp_tready``
       high, expecting no overrun, and its drain-rate check
   * - R3
     - With bank = bucket[2:0], equal latencies for all 16 services put every
       sample in one bank, and the port fell to 0.5 samples per cycle (0.25
       during a drain).
     - medium
     - Bank = bucket[2:0] ^ service[2:0]. The drain buffer restores bucket
       order, so the export format is unchanged.
     - testbench run ``banks``, with one latency for all services, measuring
       the sample rate
   * - R4
     - A sustained flood of alternating opening and closing events gives at
       most 0.5 samples per cycle, so the workload could never show one
       sample per cycle.
     - medium
     - The workload opens about 700 flows and then closes them at one event
       per cycle while the drain runs. The sample rate and the power window
       cover the closing burst.
     - testbench run ``workload`` and its ``FIGURE sample_rate``
   * - R5
     - Choosing ``QUEUE_DEPTH`` to meet a cell count could pick 4 (an
       8-cycle burst) or add logic to reach a size.
     - low
     - None. The requirements accept every depth from 4 to 12, so the depth
       is set in that range nearest the planned size, and the specification
       states the burst that it absorbs.
     - testbench run ``banks``, checking the stated burst at the chosen depth
   * - R6
     - An entry that was never reclaimed looked live again 2^32 ns after its
       32-bit timestamp, so a new SYN was taken as a duplicate and produced a
       30 ms sample, or one close hit two entries.
     - high
     - Timeout at most 2^31 ns, and a scrubber that invalidates expired
       entries row by row in the table and the stash, at an interval set from
       the ring.
     - testbench run ``expiry``, across a timestamp wrap with a lost close
       and a short scrub interval
   * - R7
     - Synchronous resets never reached flops behind a closed clock gate (an
       epoch length of 37 from a random state survived reset), and
       ``evt_ready`` at 1 from power-up completed a transfer at the reset
       edge.
     - high
     - The clock-gate wrapper opens while reset is asserted, and every valid,
       ready and credit output is forced low by the synchronized reset.
     - testbench runs ``resets`` and ``crossing``, from a random state, checking that no
       transfer completes during reset
   * - R8
     - A BIST started during a drain either ran its March test into queued
       updates or never started while ``exp_tready`` stayed low.
     - medium
     - The start closes the port, empties the pipeline, FIFOs and queues,
       stops the epoch timer, abandons the drain and ends the export with an
       abort beat, then tests, clears and restarts as after a core reset.
     - testbench run ``bist``, started in mid-traffic with the export stalled
   * - R9
     - Ring reads after a core reset returned the old counter or zero
       depending on clock phase, and a write made during a core reset was
       applied after it.
     - medium
     - A ring-side valid bit that either reset clears. While it is clear, or
       while a write is still crossing, the node answers with an error code
       and drops writes. The specification gives the cycles until access is
       valid.
     - testbench runs ``ring`` and ``resets``, with an access in the first
       frame after each reset
   * - R10
     - The SRAM Liberty views charge 1.345 pJ per clock edge and 0.129 mW of
       leakage, 3.2 mW per bank and 6.2 mW per table SRAM, 150 mW for the 40
       macros against the 80 mW assumed, and a further 2.0 mW per macro in the
       limits would have counted it twice.
     - high
     - No added macro power in the limits. SRAM clocks are gated when idle,
       the grid is sized on the Liberty figures, and the table SRAMs are
       spread over at least two bump pitches.
     - power and IR runs of both levels, with the SRAM power reported as an
       estimate
   * - R11
     - A split of 1.0% for the slice and 1.4% for the top gave the top less
       than the kit's top-level grids reach with alternating bumps, while a
       block's own drop is near 0.2%.
     - high
     - Slice 0.6% and top 1.8% at peak, 0.75% and 2.25% at 1.25 times peak.
     - IR runs of both levels and their sum for each of the four slice
       placements
   * - R12
     - About five hold buffers per SRAM input (about 3,000 cells per slice)
       and 8 to 24% growth to routing were left out, so a slice sized at 53%
       from its scan netlist would end near 56 to 59%.
     - medium
     - 53% is measured on the final layout, and the outline leaves room for
       the growth (195 x 104 um for the slice, about 400 x 270 um for the
       top). ``wmask_in`` of the table SRAMs is tied high. Placed cells are
       reported beside the synthesized count.
     - utilization script on the routed slice
   * - R13
     - Half-period budgets on both sides of the top-to-slice interface left
       27 ps for skew between the two trees, against about 85 ps between a
       hardened block and its top on this kit.
     - medium
     - The slice is timed with 60% of the period outside, the top keeps at
       least 90 ps for skew, its tree is balanced to the slices' routed
       insertion delay, and flat timing checks both directions.
     - flat timing across both levels in every mode and corner

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The reset synchronizer asserted its output asynchronously, while every
       flop behind it resets synchronously and the slices take the reset as a
       timed input. An assertion inside a setup window reset part of a
       transfer's logic one cycle before the rest, and no minimum reset
       length was stated.
     - high
     - Three plain flops synchronize both edges, with a bypass in test mode.
       One more flop per slice drives the slice's reset pins. The minimum
       lengths are 27 ``clk`` cycles for ``rst_n`` and 4 ``ring_clk`` cycles
       for ``ring_rst_n``.
     - testbench runs ``resets`` and ``crossing``, at the minimum lengths, alone and together,
       in every cycle of a ring crossing
   * - C2
     - The scrubber measured age against the latest event's timestamp, which
       stands still while the port is idle. After a long idle period no entry
       had been scrubbed, and stale entries could look young again.
     - high
     - A clock-advanced time, loaded from every accepted event and otherwise
       advanced by 8 ns every 9 cycles, with a margin of 2^20 ns on the
       timeout.
     - testbench run ``expiry``, with an idle gap across a timestamp wrap
   * - C3
     - The BIST restart cleared the export register, so a beat presented with
       ``exp_tready`` low was withdrawn, which AXI4-Stream forbids, and the
       sink might see no end to the interrupted epoch.
     - high
     - The export register survives the restart. It holds the presented beat
       until accepted, then the abort beat until accepted, and presents no
       new header before that. Only a core reset clears it.
     - testbench run ``bist``, with the export stalled at the start
   * - C4
     - Entries left the stash only by their closing event or by expiry, so
       long-lived entries kept it full after their buckets had room again,
       and later opening events that met two full buckets were dropped.
     - medium
     - When a closing event frees a slot, the lowest-index stash entry of
       that bucket moves into it.
     - testbench run ``table``
   * - C5
     - A read soon after a write to the same node could return the value
       from before the write, because the copy came from a round whose
       snapshot was taken before the write took effect.
     - medium
     - The core side samples the snapshot four cycles after it applies a
       write, once a BIST start has reached the status bits, and the node
       stays busy until the round that carried the write completes.
     - testbench run ``ring``, reading back after every write
