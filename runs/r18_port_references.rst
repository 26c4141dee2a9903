r18: port paths repaired against both references, and every check passes
==========================================================================

Run r17 left flat timing failing on two port paths that the top's own sign-off
passed: func setup -9.6 ps at SS from ``evt_data[119]`` and shift hold -26.6 ps
at FF from ``ring_rst_n``. Run r18 closes them in the top's ECO stage and
passes sign-off at both levels, every own check and the release runs.

Run r18 continues in the clone and build folder of run r17, which started
from an empty ``build/``. Commit 1c60c24 changes only the ECO stage, so
``make signoff`` reran the slice's ECO and the top from its ECO on, and the
top's tree, global route and detailed route stand from run r17 at bcecb3f.
The slice's ECO wrote the database and netlist with the same SHA-1 as before
(d9f8d21 and c2f058e); its SPEF differs in its date line only.

Commit 981b9a0 adds the slice's own bench and drops the flat timing row from
``signoff/pending``. ``make signoff`` there rebuilt no layout and passed both
levels' sign-off, but its scan shift simulation of the top never ended:
Verilator's hierarchical build, in a folder that was up to date from the run
before, called itself again and again until the memory was full, and the
slice's record run beside it was killed. The run was stopped. Commit 1506c23
builds that simulation in an empty folder every time, and ``make signoff`` at
1506c23 again rebuilt no layout and ran both levels' sign-off and every own
check. The record and release runs were made on that commit.

The ECO figures below come from the ECO stage at 1c60c24, whose layout the
later commits left as it was. The sign-off, own check and flat timing verdicts
come from ``make signoff`` at 1506c23, and the per-path flat figures from
sessions of ``scripts/flat_timing.tcl`` run by hand on the same layout.

Cause
-----

A port's budget counts from the mean clock arrival of the registers that the
session holds. The top's sign-off holds the top's own registers, and flat
timing holds the slices' too. On the final layout, by a session of
``flow/flat_means.tcl`` on sign-off's netlists and parasitics, at SS with FF
in parentheses:

=============== ================ ======================== ========================
Registers       Count            ``clk`` mean             ``ring_clk`` mean
=============== ================ ======================== ========================
top             7,746 / 520      425.3 (262.3) ps         408.2 (259.4) ps
u_slice0        3,549 / 200      445.5 (284.0) ps         322.2 (203.5) ps
u_slice1        3,549 / 200      477.0 (299.0) ps         344.8 (217.2) ps
u_slice2        3,549 / 200      443.0 (272.0) ps         317.0 (199.6) ps
u_slice3        3,549 / 200      439.1 (268.6) ps         299.0 (185.7) ps
all             21,942 / 1,320   442.0 (274.3) ps         355.4 (224.3) ps
=============== ================ ======================== ========================

Flat timing therefore counts the ``clk`` ports from 16.7 ps later than the
top's sign-off, and the ``ring_clk`` ports from 53.0 ps earlier (12.1 and
35.1 ps at FF). The event inputs lose that much setup and the ring inputs that
much hold. The slices' core registers are late because their pins are: on the
routed parasitics the ``clk`` pins arrive 7 to 47 ps after their target of
226.1 ps, the feeds of u_slice0 and u_slice1 have repeaters only, and in the
flat netlist each slice's tree takes 202.5 to 205.7 ps from its pin, close to
the 199.6 ps of its views. Run r17's record and the integration notes
estimated 229.4 ps there, the figure of the slice's own session, whose port
has the SDC's driving cell. The ring registers are
early because both pins of a slice take one target and the slice's ring tree
is far shorter than its core tree (83.3 against 229.4 ps from its own port),
while the top's ring tree is delayed to its core tree's mean.

Neither offset can be taken out by the trees alone. For the ring clock the
top's ring tree would have to run some 90 ps ahead of its core tree in shift,
which brings back the hold chains on the ring to core paths of run r13. For
the core clock u_slice1's feed would have to be 50 ps shorter than its
repeaters allow, or the top's registers 15 to 50 ps later.

Fix
---

The ECO stage measures both means on its routed netlist, with the slice's
netlist and parasitics, in one sta session a corner (``flow/flat_means.tcl``).
While it reads the SDC for its repairs, each port's delay moves by the offset
that tightens it (``flow/port_shift.tcl``): an input's ``-max`` later by the
late offset at SS and its ``-min`` earlier by the early offset at FF, and an
output's the other way. Sign-off, the views and the stage's final report read
the SDC as written. The stage's report ``6_eco.port_shift.txt``:

.. code-block:: text

   clk SS: flat mean 442.2 ps, top mean 425.8 ps, +16.4 ps
   ring_clk SS: flat mean 358.8 ps, top mean 408.8 ps, -50.0 ps
   clk FF: flat mean 274.4 ps, top mean 262.6 ps, +11.9 ps
   ring_clk FF: flat mean 226.6 ps, top mean 259.8 ps, -33.2 ps

The means are taken before the stage trims the slices' feeds, which moved the
ring mean by 3 ps here. The repair's margins of 5 ps cover that.

The top
-------

.. image:: r18_top_final.png
   :width: 420

============================ ============= ============= ==========================
Stage                        Setup         Hold          Note
============================ ============= ============= ==========================
route, extracted (run r17)   -22.1 ps      -8.8 ps       DRC 0
ECO, with the moved ports    -20.5 ps      -8.8 ps       shift hold -27.8 ps, at
                                                         ``ring_rst_n``
ECO                                                      3 feed trims, 59 cells
                                                         resized (55 to another
                                                         Vt), 9 slew buffers,
                                                         45 hold buffers in func
                                                         and 5 in shift (4 on
                                                         ``ring_rst_n``), full
                                                         reroute in 41.7 minutes,
                                                         DRC 0
final, flow                  +3.8 ps       +3.8 ps       after 3 Vt swaps
sign-off                     +3.8 ps       +3.8 ps       both modes, every corner
============================ ============= ============= ==========================

The ECO stage took 51.7 minutes, the flat means 3.7 of them.

Flat timing
-----------

============================= ============== ============== ======================
Path, worst                   Run r17        Run r18        Check
============================= ============== ============== ======================
event inputs, func SS setup   -9.6 ps        +2.9 ps        ``port_key[150]``
``ring_rst_n``, shift FF hold -26.6 ps       +18.4 ps       ``u_ring_reset.stage[0]``
``ring_in_*``, shift FF hold  passed         +14.4 ps       ``hold_data[28]``
all, func SS setup            -9.6 ps        +2.9 ps
all, FF hold                  -26.6 ps       +3.8 ps        inside the top
top to u_slice1, FF hold      +11.1 ps       +10.8 ps
============================= ============== ============== ======================

Every group passes in both modes at both corners. From ``make signoff`` at
1506c23:

.. code-block:: text

   func SS all: setup 2.9 ps hold 15.3 ps
   func FF all: hold 3.8 ps
   shift SS all: setup 1304.6 ps hold 15.3 ps
   shift FF all: hold 3.8 ps
   flat_timing: func SS passed in 125 s
   flat_timing: func FF passed in 123 s
   flat_timing: shift SS passed in 118 s
   flat_timing: shift FF passed in 124 s

Sign-off
--------

In the ``make signoff`` run at 1506c23:

.. code-block:: text

   SIGNOFF PASS lse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

============================ ==================== ====================
Figure                       lse_slice            lse_top
============================ ==================== ====================
setup, SS                    +15.6 ps             +3.8 ps
hold, FF                     +6.8 ps              +3.8 ps
static IR drop, VDD and VSS  0.32%, 0.31%         1.38%, 1.58%
power at peak                26.08 mW             157.15 mW
cell area                    3,519 um2            7,278 um2
wire length                  134,288 um           445,667 um
mutants, all and control     100%, 100%           100%, 95.0%
the same, by the design's    93.3%, 90.0%         100%, 95.0%
own bench alone
coverage, lines and          100%, 100%           100%, 99.6%
branches
============================ ==================== ====================

The slice's mutants now count its own bench (``lse_slice_tb``), whose two runs
catch run r17's two survivors in the slice. The top's survivor
(``rtl/lse_sample_fifo.v:64``, '!head_valid' stuck at 1 in
``u_slice1.u_fifo.empty``) differs only in a cycle that the top can never
reach, as ``tb/README.rst`` argues. No formal proof of that was run.

Own checks
----------

============================ ================================================
Check                        Result
============================ ================================================
flat-timing                  pass: every group in both modes at both corners
scan-shift                   pass: 4 slice chains over 1,934 cycles, 20 top
                             chains over 4,190 cycles
reset-x                      pass: 2,535 slice and 7,127 top checks
vt-share                     pass: SLVT 11.45% of the slice's cells, 8.05%
                             of the top's (limit 28%)
utilization                  pass: slice 53.02% (target 53%), channels
                             8.982 um (limit 10 um)
ir-placements                pass: 2.079% at most, u_slice0 VSS (limit 3%)
check-bumps                  pass: 160 source points on straps of their nets
bist-fault-gates             pass: a stuck bit in table5 and in slice1.bank5
                             on the gate-level netlists
each check's -fails target   failed on its bad input, as it must
============================ ================================================

Record and release
------------------

On the same build at 1506c23, ``signoff run --record`` passed on both levels
and wrote ``runs/signoff.csv``, and ``signoff run --release`` gave:

.. code-block:: text

   SIGNOFF PASS lse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` built the views of both levels in 11 minutes, beside the top's
record and release runs, and ``check-handoff`` passed. ``runs/r18_top_VDD.png``
and ``runs/r18_top_VSS.png`` are the top's drop maps from its sign-off run
(``make drop-maps DROP_RUN=r18``), with the worst terminals at the slices'
supply pins, 1.381% on VDD and 1.576% on VSS.

Left open
---------

- Run r18 is not a build from an empty ``build/``. Its top stands on run
  r17's tree and routing, which a fresh build at 1506c23 makes again from the
  same inputs. The stages keep hashes of their inputs' content, and the slice's
  ECO, rerun here, gave the same database.
- The top's setup after the clock tree stays at -11.8 ps against its stage
  target of 0 ps (``signoff/pending``), which the ECO stage closes.
- The port paths pass flat by 2.9 ps of setup (``port_key[150]``). The
  repair aims 5 ps above the flat reference measured before the trim, and the
  reference register that sign-off picks moves by 1 to 2 ps between sessions.
- The ECO's moves come from the flow's own extraction before the trim, and
  flat timing reads sign-off's on the final layout. The ``clk`` offsets agree
  within 0.3 ps, and the ``ring_clk`` offsets differ by 3.0 ps, the trim's
  share.
