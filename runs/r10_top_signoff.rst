r10: the top routed, streamed and through sign-off
==================================================

Run r10 takes the frozen RTL with the slice of run r08 through detailed
routing, the ECO stage, the GDS and a full sign-off run of the top, all by
``make gds-top`` and ``signoff run``. It is the first run in which the top
has a routed database.

Table SRAMs on the track grid
-----------------------------

The table SRAMs now stand on a 0.432 um grid in x and a 2.16 um grid in y
(commit fbabb18), which puts their M4 pins on the M4 tracks. Placement, the
tree and global routing gave the same figures as the scratch trial of run
r09 had, to the tenth of a picosecond. The figures are the flow's own, at the
SS corner for setup:

========================== ============ ============ ===============
Stage                      Setup (ps)   Hold (ps)    Note
========================== ============ ============ ===============
place                      -20.4        -9.8
tree                       -1.2         8.9
global route               -7.1         6.7          TNS -52.8 ps, 0 overflow
route, extracted           +31.3        -26.7        237 hold endpoints
final, after the ECO       +31.3        +5.0         82 hold buffers
========================== ============ ============ ===============

Detailed routing then ran to the end without a pin access error. The first
pass left 16,236 violations, mostly ``eolKeepOut`` and short on M2, and the
sixth pass left none. It took 87 minutes on eight threads (10.0 CPU hours)
and laid 444,079 um of wire, 55% of it on M2 and M3.

The ECO stage
-------------

After extraction the routed top met setup by 31.3 ps and missed hold by
-26.7 ps at 237 endpoints (TNS -1,553 ps), all at the slices' ``smp_data``
pins, worst ``u_slice2/smp_data[20]``. The ECO stage put in 82 hold buffers
and routed every signal wire again. Three faults stopped or spoiled it:

- With four threads the full reroute would have taken some 2.5 hours. The
  ECO stage now takes the route stage's ``route_threads`` (commit 0fb2da4).
  The slice sets none and keeps four. Its ECO stage was run again in a
  scratch folder with the script of that commit, and its final database,
  netlist and DEF came out byte-identical to run r08's. The two later
  changes to the stage act only on congestion and on nets named like an
  instance, and the slice's database has neither.
- The incremental global route after the repair stopped the stage::

      [ERROR GRT-0116] Global routing finished with congestion.

  The route stage, with the same guides, had read no overflow. The stage
  now lets it stand and leaves the judgement to detailed routing (commit
  f904cf6). The congestion report that the stage asks for was not written
  in incremental mode, so where the router read congestion is not known.
  Detailed routing began with 16,954 violations, close to the route stage's
  16,236, and had none after its fourth pass, in 83 minutes on eight
  threads (9.2 CPU hours). The antenna check found no violation.
- A sign-off run on the routed database before the ECO, in a scratch
  checkout, found that the GDS put the two mirrored slices one block height
  too low, since KLayout had no LEF size for ``lse_slice``, and that the
  gate-level build refused the netlist, because each clock balance buffer
  drives a net of its own name. The GDS stage now reads the blocks' LEFs and
  the ECO stage renames such a net (commit 7ff42ff).

The same scratch run showed which sign-off entries still named the RTL and
not the layout. The ring node's crossings now name its flops as the final
netlist has them, the lockup latch and the timestamp bits 40 to 55 of
``evt_data`` are listed, the scan ports have a functional budget of 40% of the
period, the slices' scan pins are held at 0 for the comparisons, and the ID
word's constant ones, which synthesis ties off in flops without a reset, are
listed as moved registers (commit 79ec454). The bump sites were also moved
onto the M9 straps. Each group of four straps is centred 0.8 um left of the
bump site in ``bumps.txt``, and the first column is VSS where that file has
VDD. The cause in the power grid script has not been found yet. On that database ``ir`` read 1.66% on VDD and 1.63% on VSS at
the table SRAMs, against 1.8%.

Sign-off
--------

The full run (``signoff run signoff/lse_top.toml -j 11`` at commit 79ec454)
does not pass. Its open items:

============= =================================================================
Check         Figure
============= =================================================================
slack         setup -17.6 ps at SS from ``u_pipe.d_stamp[6]`` into
              ``smp_data[58]`` (11 endpoints, TNS -46.9 ps), output setup
              -17.0 ps from ``u_slice3/scan_out[0]`` to the ``scan_out[16]``
              port, and in shift hold -68.6 ps at SS from ``ring_rst_n`` into
              ``u_ring_reset.stage[0]`` (2 endpoints)
electrical    slew 0.448 ns at SS on ``_71130_/A`` and ``_71131_/A2`` (limit
              0.32 ns), fed straight from the ``test_mode`` port
constrained   no bound in the functional SDC on the clk to ring_clk paths
              into the scan inputs that the top's chains reach
levels        the slice's own run had judged its GDS before the GDS stage
              wrote the file again with the blocks' LEFs; see below
record        no figures of the top in ``runs/signoff.csv`` until a run passes
============= =================================================================

The run ends ``SIGNOFF FAIL lse_top (not signed off): 24 passed; failed:
drc; open: slack, electrical, constrained, levels, record``. The drc check
passed every rule on 222 of the die's 1,107 windows, and failed only because
``signoff/pending`` still held a row for it when the run started. The other
checks pass, among them equiv and rtl, gatesim with the BIST on
the final netlist, crossings, lvs, routing, clocks and corners. Hold in
functional mode, -26.7 ps before the ECO, now passes at every corner, and
``ir`` reads 1.66% on VDD and 1.63% on VSS, at the table SRAMs, against 1.8%.

The flow's own timing read +31.3 ps of setup on this layout where sign-off
reads -17.6 ps. On the failing path the clk port itself takes 114 ps with a
slew of 177 ps under sign-off's port driver, and two wires of 23 and 27 fF
add some 200 ps. The flow's shift-mode hold repair found no violation, most
likely because it reads the shift constraints on top of the functional ones,
and the functional SDC's ``set_false_path -hold`` from both reset ports stays
in force.
Both differences, and the slew at ``test_mode``, which the flow never
repairs after routing, are the next work. The ECO's hold buffers also
stand in long chains on the ring node's crossing paths, which its
max-delay bound makes them time as single-cycle paths.

Own checks
----------

Each own check ran with ``make`` on the final layouts, and each of their
``-fails`` targets failed on its bad input as it must:

======================== ===================================================
Check                    Result
======================== ===================================================
``vt-share``             slice 11.62%, top 7.78% of 49,080 cells (limit 28%)
``utilization``          slice 52.88% (target 53%), both channels 8.982 um
                         (limit 10 um)
``scan-shift``           slice 4 chains, top 20 chains over 4,190 cycles,
                         one lockup latch each in chains 2, 5, 9, 13 and 17
``reset-x``              slice 2,535 and top 7,127 checks over 600 cycles,
                         no unknown control output
``flat-timing``          fails inside the top: func setup -21.0 ps at SS
                         from the ``evt_data[67]`` port, shift hold -29.4 ps
                         at SS and -32.5 ps at FF from the ``ring_rst_n``
                         port. Both directions between the top and every
                         slice pass, the closest being setup 125.4 ps into
                         ``u_slice2`` at SS and hold 5.1 ps into ``u_slice1``
                         at FF
``ir-placements``        fails on ``u_slice1`` VSS: 2.641% of the top at
                         1.25 times peak plus 0.380% of the slice is 3.021%
                         (limit 3.0%); the other seven rails pass, the next
                         worst ``u_slice3`` VSS at 2.974%
======================== ===================================================

.. image:: r10_top_final.png
   :width: 70%

The slice's GDS was streamed again in this run, with the same content and a
new date in its header, so its own sign-off run was repeated after the top's
had started (``SIGNOFF PASS lse_slice``). The top's levels check had already
read the slice's earlier report, and stayed open. Run alone afterwards
(``signoff run signoff/lse_top.toml --only levels``) it passes.
