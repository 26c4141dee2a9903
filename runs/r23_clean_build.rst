r23: the gated block through make signoff, with the top's first full sign-off
=============================================================================

Run r23 is ``make signoff`` in a clone of f47e1e6 with an empty build folder.
The slice came out byte for byte as in run r22 (the same final database, LEF
and timing views) and passed sign-off. The top's detailed route was stopped two
minutes in to change the ECO stage, routed again by ``make`` at f47e1e6, and the
run then went on from the top's ECO stage by ``make signoff`` at 4b5a723. The
top failed sign-off. Its power goal passed: 117.04 mW for the block at peak.
The run's build folder was lost with its machine before this record was
written. So this record has no layout picture, and its figures are the ones
that were copied from the logs while the run went on.

Slice
-----

.. code-block:: text

   SIGNOFF PASS lse_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures equal run r22's: 17.879 mW at peak, setup +3.9 ps and hold +4.3 ps
over both modes and all corners.

Top
---

=================================== ========== ==========
Stage                               WNS (ps)   Hold (ps)
=================================== ========== ==========
placement                           -36.1
clock tree                          -74.3
global route, before repair         -158.4     -43.6
global route                        -42.5      -24.4
routed, before the ECO              -42.7      -28.7
ECO, after its repair (estimate)    -11.5      +5.0
final (flow's own extraction)       -30.9      -11.4
=================================== ========== ==========

The tree stage's worst path runs from u_slice0 to ``scan_out[5]``. The balance
step put the clock pins of u_slice0 and u_slice1 at 211 to 224 ps, and their
target was 175.4 ps. At global route the worst hold path ran from
``evt_data`` into ``u_ingress.port_key[100]``, with 8 hold buffers. The ECO
stage rerouted 51,360 nets and swapped 18 cells to SLVT. It left 23 DRC
markers.

Sign-off at 4b5a723:

.. code-block:: text

   SIGNOFF FAIL lse_top: 23 passed; failed: routing, drc, lvs, slack, clocks, record

- ``slack``: setup/func/SS -29.4 ps from ``evt_data[127]`` to
  ``u_ingress.port_key[127]`` (22 endpoints, 0.2106 ns in all); output_setup
  -16.0 ps from u_slice0's ``scan_out[1]`` to ``scan_out[5]``; hold in shift
  at FF -11.4 ps from ``h_op[3]`` to the scan input of
  ``u_replay.g_entry[2].op[0]`` (2 endpoints).
- ``clocks``: port skew at SS 65.4 ps at ``u_pipe.stash_entries[195]``
  (limit 44.4 ps; 52.7 ps at TT, 45.4 ps at FF). Clock slew at TT 197.57 ps at
  ``u_ring_node.frame_write`` (53 of 8,258 clock pins over 60 ps).
- ``routing``, ``drc``: the 23 markers (M5 spacing, end of line and shorts)
  lie at y = 179.94 um, where the spine's M5 straps ran 0.153 um past the lower
  edge of the upper slices (y = 180.090 um, an odd row) onto the wires into
  their pins.
- ``lvs``: the GDS lacks two M2 wires (at 60.992, 125.775 and 84.931,
  146.457 um), and VSS is shorted to ``_35167_``, ``net12192`` and
  ``slice_ring_in_valid[0]``. The shorts are at the same strap ends as the DRC
  markers.
- ``power`` passed, 4 of 4 goals: 117.04 mW for the block (goal 134.0 mW;
  157.15 mW at release 1.0, run r19). ``ir`` passed.
- ``record`` failed on the new cell area (7,427 um2), power, synthesized
  cells (37,369), wire length (4.59e5 um) and setup.

Nothing was recorded (``signoff run --record``) and nothing released. The
power-by-unit table and the own checks of this run were not kept.

Changes after the run
---------------------

Commit 89cdc84 gives the slices' macro grid in ``flow/pdn_lse_top.tcl`` a halo
of 1 um. On the PDN stage's DEF, every M5 strap then ends at y = 179.033 um
or lower. No detailed route on that grid was finished in this run.

ECO trials on routed tops, by ``flow/eco.tcl`` in scratch sessions:

- On run r21's routed top, ``repair_timing -hold`` left hold at -12.4 ps on 119
  endpoints. It sizes a buffer as if the buffer drove the whole long net, and
  at SS that costs more setup than the endpoint has, so it inserted none.
  ``mend_hold_at_pins`` (commit 4b5a723) buffers the register's input pin
  and then swaps the single-load cells of the pin's worst setup path to SLVT.
  It brought hold to +3.1 ps with 141 buffers and 216 swaps, and setup stayed
  at -5.4 ps.
- On this run's routed top, ``buffer_slow_pin`` (commit 89cdc84) puts a buffer
  beside the driver of a failing register's last net. It took the ECO's setup
  estimate from -11.5 to -6.6 ps before detailed routing.

Cause of the port misses
------------------------

The event port's capture registers (``port_key``, ``slot_op``) hang on the
free branches of the register tree. Their clock delay is mostly wire, and it
grows by a factor of about 1.36 from FF to SS. The gated branches, which hold
most registers and so set the mean arrival, are mostly gate delay and grow by
about 1.87. ``u_pipe.slot_op[85]``, for example, was clocked at 301 ps at FF
against a mean of 242 ps, and at 409 ps at SS against 452 ps. The port's
setup and hold windows close from both sides. A hold buffer there cost about
2.2 ps of setup at SS for each ps of hold at FF. The ``d_opened`` setup paths
launch from ``wr_row0`` at about 500 ps and are captured at about 358 ps,
because the free branches spread over about 140 ps.
