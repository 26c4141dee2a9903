r25: the mended RTL from an empty build folder, stopped at the top's global route
==================================================================================

Run r25 builds both levels in a new checkout with an empty ``build/``, on the
RTL that treats expired stash entries as free, matches stash entries on i0,
ends the epoch at a lowered length, keeps the port closed through the BIST
restart and aborts an epoch whose header loads during a BIST (22b535a). Its
flow takes the hold chains on the top's input paths to SLVT BUFx2 and splits
clock leaves above 45 ps (8978d61). The top's route stage stopped at global
route, 6.7 ps below the limit of -60 ps that its settings give, so the top has
no routed layout and no sign-off in this run. Thread counts are pinned as in
run r19.

Slice
-----

The slice was built by ``make gds-slice abstract-slice`` at 577d113. Its RTL
is the same at 22b535a, and its synthesized netlist came out the same, so only
the route and ECO stages ran again for the flow scripts of 8978d61, which
leave the slice alone. ``5_route.odb``, ``6_final.odb``, the GDS, the LEF and
the SS view came out byte for byte as before. Sign-off of the tree at b031f04,
with the held ring crossings now qualified:

.. code-block:: text

   PASS  crossings    6 of 6 items passed
   FAIL  record       26 of 29 items passed
           fail bench_burst_end_ns: 4605, recorded as 4511.7 (within 90.2)
           fail bench_burst_start_ns: 3975.6, recorded as 3890.3 (within 77.8)
           fail bench_event_rate: 0.9296, recorded as 0.9993 (within 0.02)
   SIGNOFF FAIL lse_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, with setup +3.9 ps, hold +4.3 ps and 17.85 mW at
peak. The record fails only on the workload's figures, which changed with the
workload (below), and holds release 1.0's.

Top
---

``make signoff`` ran the top at 1c3afc3.

=================================== ========== ==========
Stage                               WNS (ps)   Hold (ps)
=================================== ========== ==========
placement                           -53.0      -9.8
clock tree                          -49.5      +7.2
global route, before repair         -118.6     -34.3
global route, after setup repair    -62.1
global route                        -66.7      +7.0
=================================== ========== ==========

.. code-block:: text

   clock leaves: 5 nets over 45 ps at SS split by 11 buffers, worst register clock slew now 44.0 ps
   port hold: 151 hold buffers on input paths swapped to BUFx2_ASAP7_75t_SL, setup -62.1 ps, hold 10.0 ps
   5_global_route: wns -66.7 ps, hold 7.0 ps
   Error: route.tcl, 55 setup at global route is -66.67344480955555 ps, below -60.0 ps: not routed

The TNS at global route was -1,230.8 ps. The worst paths were internal:

=============================================================== ==========
Path                                                            Slack (ps)
=============================================================== ==========
``u_pipe.u_ingress.port_key[138]`` to ``u_pipe.h_index1[0]``    -66.7
``u_pipe.u_resolve.wr_row0[0]`` to ``u_pipe.c_slot_expired[1]`` -65.8
``u_core_reset.stage[2]`` to ``evt_ready``                      -43.2
``u_pipe.u_resolve.wr_row0[6]`` to ``u_pipe.d_opened[14]``      -40.9
=============================================================== ==========

The first is the hash into the second bucket index. Its last two cells drive
long wires (an OA211x2 into 15.9 fF, 80.7 ps, and a NOR2x2 into 18.5 fF with
a slew of 120.5 ps at the register), and its two registers sit on the two
halves of the register tree below ``clkbuf_0_clk_regs``. A scratch session
on the tree's database read their clock arrivals (late, SS) as 440.3 and
429.2 ps on the placement estimate and 483.9 and 462.5 ps on global-route
parasitics, so the global route added 10 ps of skew, and the derates on about
250 ps of unshared tree cost the rest. The second path, the write-row
forwarding into the slot expiry compare, was already the worst at placement
(-53.0 ps, against -36.1 ps in run r24) and ended the setup repair at
-62.1 ps.

The event port paths no longer lead. A trial of the same flow on a synthesis
of an earlier state of the RTL, run in a scratch folder and stopped after
global route, swapped 786 hold buffers there and read -9.4 ps at worst on the
port (placement estimate on the global-route database), against -31.5 ps at
global route in run r24. Its worst path was ``pipe_evt_ready`` to
``evt_ready`` at -40.0 ps, from a register placed 188 um from its pin across
the table SRAMs. Neither figure comes from a routed layout.

``runs/r25_top_place.png`` is the top after placement
(``make build/lse_top/3_place.png``).

Workload
--------

The workload now sends every flow that it draws (b031f04). At its seed of 11
its 700 opening events start ten displacement chains of 13 steps in all, and
the design's bench reads:

.. code-block:: text

   figures: bench_sample_rate=0.9873 bench_burst_start_ns=3975.6 bench_burst_end_ns=4605 bench_event_rate=0.9296

A chain of n steps holds ``evt_ready`` low for 4 + 5n cycles, so the chains
take 105 of the 1,506 cycles of the 1,400 events. The last chain starts three
cycles before the first closing event, and its 9-cycle stall falls in the
closing burst. Both goals of 0.99 are missed and listed in ``signoff/pending``.

Functional checks
-----------------

``signoff run signoff/lse_top.toml --only lock,design,bench,coverage,mutants``
at c0ba46c, with the new stash, epoch and BIST benches:

.. code-block:: text

   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 11 (all): rtl/lse_stats.v:106: u_stats.drops[30] stuck at 0 (Yosys's $dff, pin Q, bit 30 of 32)
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 104 (control): rtl/lse_sample_fifo.v:95: '!head_valid' stuck at 1, in the logic of u_slice1.u_fifo.empty

The survivors are those of run r24.

Not done
--------

The top was not routed, so nothing of the top was signed off, no own check
ran on a final layout, and power, clock slew and flat timing of the mended top
are unmeasured. The next layout needs the setup at global route back above
-60 ps, on the hash and forwarding paths above, before detailed routing.
