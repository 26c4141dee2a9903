r21 and r22: the gated slice signed off, and the top routed in a trial
======================================================================

Run r21 rebuilt the slice by ``make gds-slice abstract-slice`` at commit
5fa9f2e, in the clone and build folder of run r20, and signed it off. Commit
9c4ce7f had changed ``flow/common.tcl``, so every stage from the floorplan on
ran again, with the flow's shift analysis now timing the registers behind
gates. Beside it, the top at 5fa9f2e went in a scratch build from synthesis
through detailed routing, on the slice of run r20 as its ECO stage at 9c4ce7f
had repaired it (see run r20), and sign-off's timing, power and drop checks
were run on that routed database. The top has no ECO, GDS or full sign-off in
this run.

Slice
-----

========================= ============ ============
Stage                     WNS (ps)     Hold (ps)
========================= ============ ============
placement                 +17.9        -9.8
clock tree                -20.6        +6.3
global route              -30.6        +10.0
routed, before the ECO    -4.5         +1.8
final                     +4.2         +5.2
========================= ============ ============

.. code-block:: text

   SIGNOFF FAIL lse_slice (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Only the record failed, because ``runs/signoff.csv`` still held release
1.0's figures. ``signoff run --record`` on the same build then wrote the
slice's rows (commit 0c79e18):

.. code-block:: text

   SIGNOFF PASS lse_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=========================== ============== ==============
Figure                      r19            r21
=========================== ============== ==============
setup, all corners          +15.6 ps       +3.4 ps
hold, all modes, corners    +6.8 ps        +5.2 ps
power at peak               26.08 mW       17.94 mW
static IR drop, worst rail  0.32%          0.30%
die                         18,025.7 um2   17,547.2 um2
cell area                   3,519 um2      3,360.1 um2
cells, synthesized          23,509         21,167
mutants, own bench          93.3%, 90.0%   86.7%, 85.0%
mutants, all benches        100%, 100%     96.7%, 100%
=========================== ============== ==============

The power by group and by unit is the same as run r20's to 0.01 mW (see its
record). The mutant survivor of the default draw is the reset value of
``u_control.bist_fail`` bit 2, which the interface leaves undefined until
``bist_done`` (``tb/README.rst``).

The slice's utilization on this layout, by ``scripts/utilization.tcl``, missed
its target:

.. code-block:: text

   FAIL lse_slice utilization 53.56% (cells 3451.6 um2, macros 5617.9 um2, core 16934.0 um2), target 53%

The floorplan had sized the core for 52.9%, allowing 3,268.7 um2 of routed
cells (2,853.2 um2 at the floorplan with release 1.0's 7% of growth, and the
hold buffers), and the gated slice came to 3,451.6 um2, since its shift hold
repair now reaches every gated register. Commit ff1aa88 sizes it with 10%, which gives a
core 3 rows taller (196.938 x 89.910 um).

The slice at ff1aa88 (run r22)
------------------------------

``make gds-slice abstract-slice`` rebuilt the slice at ff1aa88 in the same
clone and build folder, from its floorplan on, and sign-off passed it with the
figures that run r21 recorded (within their 2%):

.. code-block:: text

   lse_slice utilization 52.97% (cells 3436.3 um2, macros 5617.9 um2, core 17091.8 um2), target 53%
   SIGNOFF PASS lse_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

=========================== ==============
Figure                      r22
=========================== ==============
setup, all corners          +3.9 ps
hold, all modes, corners    +4.3 ps
power at peak               17.88 mW
static IR drop, worst rail  0.33%
die                         17,706.7 um2
cell area                   3,344.3 um2
=========================== ==============

The utilization line is ``scripts/utilization.tcl`` on that layout, whose
channel lines read the top of run r21, not a top built on this slice.
``runs/r22_slice_final.png`` is the layout picture of this slice
(``scripts/layout_png.py`` on its final DEF).

Top on the repaired slice
-------------------------

The top's own logic synthesized to 37,369 cells, with the control registers'
gate split in three.

=================================== ========== ========== ==========
Stage                               WNS (ps)   TNS (ps)   Hold (ps)
=================================== ========== ========== ==========
placement                           -44.2                 -9.8
clock tree                          -39.2                 +9.5
global route, before repair         -135.7                -20.5
global route                        -23.0                 -9.0
=================================== ========== ========== ==========

Detailed routing ended with no violations. ``runs/r21_top_route.png`` is the
routed top of this scratch build (``scripts/layout_png.py`` on its DEF, with
the slice's LEF).

Global route came out at -23.0 ps, against -85.1 ps in run r20 and -23.6 ps in
run r19, so the split gates cured the miss. Sign-off's ``slack``, ``power``
and ``ir`` checks on the routed database, before any ECO repair (the nets
that share a buffer's name were renamed first, as the ECO stage does), read:

.. code-block:: text

   fail setup/func/SS: -0.036175 ns (at least 0), u_pipe.d_opened[17]$_DFF_P_/QN to smp_data[63]$_DFF_P_/D; 22 of 17455 endpoints miss, by 0.2561 ns in all
   fail hold/func/FF: -0.0252 ns (at least 0), evt_data[4] to u_pipe.slot_op[84]$_DFF_P_/D; 287 of 17442 endpoints miss, by 1.404 ns in all
   PASS  power        4 of 4 items passed, 160 s
           note: each lse_slice counts with the 17.94 mW of its own run

The top's own cells draw 45.31 mW (from sign-off's ``power/instances.tsv``),
against about 53 mW in release 1.0, so the whole block comes to 117.08 mW
with the four slices, against 157.15 mW and a goal of 134.0 mW. Release 1.0's
routed top read setup and hold misses of the same kind before its ECO, which
closed them. This figure rests on a layout without the ECO's repairs, on
slices that ``make`` does not build from any commit, and on the SRAMs'
typical-only views, so it is an estimate.

The tree stage of the top ends at -39.2 ps (u_slice0 to ``scan_out[4]``).
The balance step feeds each slice's clock pins so that its registers meet the
top's mean arrival, and because the gated slice's own insertion delay grew,
the target fell to 172.0 ps while the repeaters alone bring the pins of
u_slice0 and u_slice1 to 211 to 224 ps. A trial that delays both register
trees at their roots until every pin can be chained to its target put all
eight pins within 10 ps of it, but the tree stage then read -65.5 ps on the
event port registers, which sit on free branches ahead of the later mean, and
global route after repair read -39.3 ps against -21.9 ps without it. It was
not taken into the flow.

Not run
-------

The top's ECO, GDS and full sign-off, flat timing, the scan shift, reset and
BIST gate-level checks, the IR placements and every other own check that
needs the top's final layout, and the release runs.
