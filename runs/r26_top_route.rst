r26: the mended top routed and signed off, failing setup at the event port
==========================================================================

Run r26 is ``make signoff`` on the build folder of run r25, after the forwarded
table word of the compare stage was given a compare of its own (4f890fb). The
slice's netlist came out the same, so only its sign-off ran again. The top was
built from synthesis to GDS at 4f890fb and signed off on the tree of 9c17416,
whose only change is the core reset run of the bench. Thread counts are pinned
as in run r19.

Compare stage
-------------

In run r25 the worst path at placement ran from the write row register
through the row comparison, the 64-bit select of the forwarded word and the
32-bit time comparison to ``c_slot_expired`` (-53.0 ps). The word in the
write register now has its own ``lse_match``, and the row hits select match
and expiry bits, so the two comparisons run side by side. The top's bench
passed with the same figures, and coverage and mutants passed (below).

Top
---

=================================== ========== ==========
Stage                               WNS (ps)   Hold (ps)
=================================== ========== ==========
placement                           -52.3      -9.8
clock tree                          -51.5      +9.3
global route, before repair         -154.3     -47.3
global route, after setup repair    -23.8
global route                        -59.4      -12.6
routed, before the ECO              -54.3      -36.0
ECO, with the port shift            -80.9      -22.5
ECO, after its repair (estimate)    -39.9      +5.0
final (flow's own extraction)       -100.4     +3.1
=================================== ========== ==========

The forwarding path left the top of the list. The worst path at placement was
now the candidate compare (``r_limit`` to ``c_cand_match``, -52.3 ps), and
after the tree the slices' scan outputs (``u_slice0`` to ``scan_out[5]``,
-51.5 ps). Global route passed its limit of -60 ps by 0.6 ps, and detailed
routing ended with no violations in 57 minutes. The hold repair at global
route left -5.4 ps on ``port_key[143]`` and swapped 894 hold buffers on input
paths to SLVT, against 151 in run r25.

.. code-block:: text

   clock leaves: 6 nets over 45 ps at SS split by 13 buffers, worst register clock slew now 42.8 ps
   port hold: 894 hold buffers on input paths swapped to BUFx2_ASAP7_75t_SL, setup -23.8 ps, hold -5.4 ps
   5_global_route: wns -59.4 ps, hold -12.6 ps
   eco: setup -80.9 ps, hold -22.5 ps, shift hold -18.4 ps, 2 slew violations
   eco: 0 slow register nets buffered and 35 cells swapped to SLVT on setup paths, setup now -39.9 ps, hold 5.0 ps
   6_final: wns -100.4 ps, hold 3.1 ps

Sign-off:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 329 s
           fail setup/func/SS: -0.10057 ns (at least 0), evt_data[115] to u_pipe.u_ingress.port_key[115]$_DFF_P_/D; 66 of 17471 endpoints miss, by 1.7 ns in all
           fail output_setup/func/SS: -0.006443 ns (at least 0), u_slice1/scan_out[1] to scan_out[9]; 1 of 299 endpoints miss, by 0.006443 ns in all
   PASS  clocks       16 of 16 items passed, 666 s
   PASS  power        4 of 4 items passed, 1098 s
   PASS  drc          3 of 3 items passed, 2123 s
   SIGNOFF FAIL lse_top (not signed off): 26 passed; failed: slack, record; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults

Hold passes at every corner in both modes (+3.1 ps), and the clock slew at TT
is within its limit, where run r24 had five pins over. Peak power is
116.75 mW against the goal of 134.0 mW. The record fails on release 1.0's
figures (power, setup, synthesized cells and the workload's figures), and
``levels`` is open because the slice's report is open on its own record.

The misses are the event port's input paths. ``evt_data[115]`` reaches
``port_key[115]`` through nine BUFx2 hold buffers and its input buffer, 286 ps
from the port to the register, and the 66 endpoints miss by 1.7 ns in all.
Before the ECO the worst was -54.3 ps on ``port_key[109]``. The ECO's repairs
ended at -39.9 ps on their estimate, its shift hold repair then added 165
buffers, and the extraction after every signal wire was routed again read
-100.4 ps. The flat timing check read the same path at -115.0 ps:

.. code-block:: text

   flat_timing: FAIL func SS all setup -115.0 ps from evt_data[115] to u_pipe.u_ingress.port_key[115]$_DFF_P_
   flat_timing: func FF passed in 84 s

A scratch session on ``6_final.odb``, with the flow's functional constraints,
its extraction read into both corners and then its shift constraints, read
these slacks at the worst three port registers. The chains hold 70 to 96 ps
more hold delay than either mode needs on the final wires, so taking hold
buffers out of them while hold keeps its margin would give setup back. The
session picks its own reference register, which puts its setup 12 ps above
sign-off's at ``port_key[115]``.

======================== ============ ================ ===============
Register                 Setup (ps)   Hold, func (ps)  Hold, shift (ps)
======================== ============ ================ ===============
``port_key[115]``        -88.2        +80.2            +95.7
``port_key[125]``        -79.1        +70.4            +86.0
``port_key[109]``        -69.6        +70.1            not read
======================== ============ ================ ===============

``make power-units`` on this sign-off (``scripts/power_units.py``):

===================  =======  ======
Group                Cells    mW
===================  =======  ======
clock tree           1,832    5.10
clock gates          91       0.20
flops and latches    8,266    5.68
combinational logic  40,043   6.01
SRAM macros          8        27.24
hardened blocks      4        71.39
leakage, all cells   184,653  1.13
total                         116.75
===================  =======  ======

Own checks
----------

``make signoff`` then ran every own check and its bad input. Only flat timing
failed, on the port path above. Scan shift (4 chains in the slice, 20 at the
top), reset X, the SLVT share (slice 17.07%, top 9.59%), utilization (52.97%,
channels 8.982 um), IR drop per placement (worst 1.850% at ``u_slice0`` VSS
against 3.0%), the bumps, the gate-level BIST fault runs, the gate bench
(339 gates over 708 cycles) and power by unit passed, and each check failed
on its bad input.

Slice
-----

The slice's sign-off at 4f890fb, on the layout of run r25:

.. code-block:: text

   SIGNOFF OPEN lse_slice (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Functional checks
-----------------

``signoff run signoff/lse_top.toml --only mutants,coverage`` at 4f890fb drew
a new mutant, 108, which survived. The core reset run of 9c17416 catches a
queue gate without its reset term, but not mutant 108, whose cell sits in a
drain word's gate that no port can show (``tb/README.rst``, Core reset run).
In the sign-off of this run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2056 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

Trial
-----

A second build of the top, from a copy of the same checkout in a scratch
folder, ran beside this one with the placer's largest timing weight at 4.0
in place of its default of 1.9. It read -28.8 ps at placement, -41.0 ps
after the tree and -41.5 ps at global route (hold -2.4 ps). It was stopped in
the ECO's detailed route, so no routed figure exists, and the setting is not
in the flow.

``runs/r26_top_final.png`` is the routed top (``scripts/layout_png.py`` on
``6_final.def``).

Not done
--------

The top fails sign-off on setup at the event port, so neither level is signed
off as one build and the record and release runs of release 1.1 wait. The
next step is an ECO on this routed top that takes surplus hold buffers off
the failing input paths, judged on the extracted wires in both modes.
