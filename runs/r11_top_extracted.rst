r11: the top rebuilt with extracted timing in the ECO stage
===========================================================

Run r11 rebuilds the top from its floorplan with the slice of run r08, by
``make gds-top`` (floorplan and placement at commit a278c47, the tree and
routing at 014c668, the ECO stage at 6f7f305), and signs it off at be8f845.
It answers the misses of run r10, each at its cause.

The flow's blind spot
---------------------

Run r10's flow read +31.3 ps of setup on the routed top where sign-off read
-17.6 ps. Timing the same path in one session with SS alone gave -17.6 ps on
both the flow's SPEF and sign-off's, so the parasitics agreed. The flow's
own report showed 7.0 fF on the ``clk`` port where sign-off saw 42 fF:
``extract_parasitics`` had annotated no corner, because the flow defines two,
and the ECO stage had timed the routed top on pin loads alone. Its hold
repair and its final figures came from the same blind timer.

The ECO stage now writes the extracted parasitics and reads them back into
both corners. On the routed database of run r10 it then read setup -16.6 ps,
hold -1.7 ps, shift hold -69.0 ps and five slew violations, the figures that
sign-off had reported.

Fixes
-----

===================================== ===========================================================
Miss in run r10                       Cause and fix
===================================== ===========================================================
setup -17.6 ps at SS                  blind ECO timer (above). The ECO stage repairs on extracted
                                      parasitics, to 5 ps above zero, and global route repairs
                                      to a 15 ps margin.
shift hold -68.6 ps at                every shift-mode hold repair kept the functional SDC's
``u_ring_reset.stage[0]``             exceptions on the reset ports. The functional bound of one
                                      core period then read the shift input delay of 4 ns as a
                                      setup miss, and the repair inserted nothing. The tree,
                                      route and ECO stages now drop both exceptions in shift.
slew 0.448 ns from ``test_mode``      ``repair_design`` leaves a held net alone. On run r10's
                                      global-route database it fixed the net only with
                                      ``test_mode`` free (0.66 ns at two gates before). Every
                                      repair now runs with it free, and the ECO repairs slew.
slew 0.350 ns at ``clkbuf_0_clk/A``   the tree builder puts each root buffer among its sinks, and
                                      the port drove a 290 um wire to it. The balance step now
                                      feeds every tree root from the port through a BUFx12 every
                                      80 um, as it feeds the slices' clock pins.
no bound on clk to ring_clk scan      a false path from the scan inputs. Those that reach
paths                                 ring_clk flops are now bounded by one ring period.
===================================== ===========================================================

A trial of the new ECO repair on run r10's routed database, stopped before
routing, reached setup +2.2 ps, hold +5.1 ps and a repaired shift hold, with
one slew violation left at ``clkbuf_0_clk/A``.

Stages
------

The flow's own figures, at SS for setup:

========================== ============ ============ ===============================
Stage                      Setup (ps)   Hold (ps)    Note
========================== ============ ============ ===============================
place                      -20.4        -9.8         as in run r10
tree                       -3.4         9.0          4,432 hold buffers
global route               -0.1         9.0          0 overflow, 617 hold buffers
route, extracted           -11.8        -5.5         shift hold +1.3 ps
final, after the ECO       +0.3         +4.7         12 slew and 12 hold buffers
========================== ============ ============ ===============================

With the repeaters the mean arrival at the top's registers fell from 275.3 ps
to 206.1 ps, and the slices' ring_clk pins came within 11 ps of their target,
where run r10 had left two of them 57 ps late. Detailed routing took 63
minutes on twelve threads and ended with no violation.

The ECO stage read setup -11.8 ps, hold -5.5 ps and one slew violation on
extracted parasitics, so run r10's fixes held at the stage before it: shift
hold was +1.3 ps and ``test_mode`` met its slew. It resized five cells for
setup, put in 12 buffers for slew and 12 for hold, and routed every signal
wire again, 49,107 nets in 67 minutes, with no violation left.

The stage then stopped on its last line, after it had written the final
database, DEF, netlist and parasitics, because its script was edited while
it ran. make deleted ``6_final.odb``, and the database was read back from
the stage's own ``6_final.def`` with the same LEFs. The ECO stage has not
been run again with the committed script, whose repair path differs only by
an earlier write of the same views. The DEF carries no layer resistance, and
the IR check of the slice placements needs it (below).

Sign-off
--------

``signoff run signoff/lse_top.toml -j 11 --record`` ends ``SIGNOFF FAIL
lse_top (not signed off): 27 passed; failed: ir, slack``. The figures that
it wrote to ``runs/signoff.csv`` were not committed, since the run fails.

============= ================================== ==================================
Check         Run r10                            Run r11
============= ================================== ==================================
setup         -17.6 ps at SS                     +1.1 ps at SS
hold, func    passes                             +4.7 ps at FF
hold, shift   -68.6 ps at ``ring_rst_n``         -2.6 ps at FF, one endpoint
slew          0.448 ns at ``test_mode`` loads    passes
constrained   no bound on clk to ring_clk scans  passes
IR drop       1.66% VDD, 1.63% VSS               2.41% VDD, 2.23% VSS (limit 1.8%)
power         52.6 mW                            157.4 mW
============= ================================== ==================================

The one hold miss is the path from the ``scan_in[1]`` port into
``u_pipe.stash_entries[9]/SI``, -2.6 ps at FF, -2.2 ps at SS and -1.0 ps at
TT. The ECO stage's own timing had read at least +5.0 ps there. The SDC
times the port from the register nearest the mean clock arrival, and which
register that is moves between sessions. Timed again at FF alone with
sign-off's parasitics, the reference was ``u_pipe.c_op[48]`` with the
kit's Liberty (-10.1 ps), and a gated register of the export block with
sign-off's copies of the sequential Liberty, in which clock gates pass the
clock (-8.3 ps). Sign-off's reference was
``u_pipe.u_ingress.port_key[148]`` (-2.6 ps). The ECO's hold margin of 5 ps
did not cover that spread. Which difference between the sessions moves the
reference has not been isolated.

The drop did not grow with the layout. Run r10's sign-off counted the slices
with no power, because the slice's own run was being redone when the top's
read it, and its power was 52.6 mW. Each slice now counts with its own
26.15 mW. Sign-off's solver script, run again on run r10's database with this
run's power, gives the same 2.41% on VDD. The worst nodes are the upper slices' supply
pins, 16.9 mV on VDD at ``u_slice1`` and 15.6 mV on VSS at ``u_slice0``,
while the top's cells and SRAMs read at most 12.3 mV (1.76%).

A trial of three grids on the top's floorplan, solved by sign-off's script
with only the slices and SRAMs drawing power, judged the fix:

===================================== =========== ===========
M7 straps                             VDD         VSS
===================================== =========== ===========
0.544 um at a 10.8 um pitch (now)     2.39%       2.21%
0.544 um at a 5.4 um pitch            1.76%       2.00%
0.544 um at a 2.7 um pitch            1.28%       1.70%
===================================== =========== ===========

M7 admits no wider strap (its width table ends at 0.544 um), and the top's
signals use under 1% of it, so the next layout takes the densest grid.

Own checks
----------

=============== ==============================================================
Check           Result
=============== ==============================================================
flat-timing     fails in shift mode only, hold -3.7 ps at SS and -2.3 ps at FF
                on the same ``scan_in[1]`` path. Functional mode passes, setup
                +1.4 ps and hold +2.2 ps, and every path between the top and a
                slice passes both ways.
scan-shift      passes, 20 top chains and 4 slice chains
reset-x         passes, 7,127 top checks and 2,535 slice checks
vt-share        passes, slice 11.62%, top 8.03%
utilization     passes, 52.88%, channels 8.982 um
ir-placements   not run: the solver stopped with PSM-0021 on the database read
                back from its DEF, which has no layer resistance
=============== ==============================================================

Each check's ``-fails`` target failed on its bad input.

The slice rebuilt
-----------------

The changed tree, route and ECO stages also apply to the slice. In a scratch
checkout, ``make gds-slice abstract-slice`` rebuilt it from the floorplan
with the scripts of commit 0808ff4. Its ECO stage found nothing to repair
(setup +21.1 ps, hold +6.6 ps, shift hold +3.7 ps, no slew violation). A
first try failed sign-off's routing, drc and lvs checks with 8,428 M2
minimum-area violations, since extraction had dropped the wires' patches
before the stage wrote its database, and commit 0808ff4 writes the views
first. The sign-off run of the rebuilt slice then passed every check but
``lock``, because that checkout's copies of the limits predated the
die-area goals, with setup +21.1 ps, hold +3.7 ps at FF, IR drop 0.25% and
28 of 30 and 18 of 20 mutants. The top still uses run r08's slice, so
``make signoff`` from a clean checkout would rebuild both levels.
