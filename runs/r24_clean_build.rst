r24: the gated block from an empty build folder, with split clock leaves
=========================================================================

Run r24 builds both levels in a fresh checkout with an empty ``build/``. The
slice went by ``make gds-slice abstract-slice`` at 89cdc84, and the top's
synthesis beside it. The top's tree was then built at 89cdc84 and read. The
route stage was stopped two minutes in, and the tree was built again at
84e1b66, which splits the slow clock leaves and feeds the slices' clock pins
with SLVT repeaters. ``make signoff`` then went on from the routed top at
5b04860, which changes only how the ECO stage writes its pin buffers (the
slice's ECO gave the same database byte for byte). Thread counts are pinned
as in run r19.

Slice
-----

The slice came out as in runs r22 and r23: 6_final at setup +4.2 ps and hold
+4.3 ps in the flow. Sign-off passed it, and its figures equal
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS lse_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

=================================== ========== ==========
Stage                               WNS (ps)   Hold (ps)
=================================== ========== ==========
placement                           -36.1      -9.8
clock tree at 89cdc84               -74.3      +8.4
clock tree at 84e1b66               -50.5      +8.4
global route, before repair         -179.4     -36.9
global route                        -31.5      -29.4
routed, before the ECO              -33.0      -24.5
ECO, after its repair (estimate)    -0.5       +5.0
final (flow's own extraction)       -31.7      -7.2
=================================== ========== ==========

Detailed routing ended with no violations in the route stage and in the ECO
stage, where run r23 had left 23 at the spine's M5 strap ends. The halo of
89cdc84 cured them.

The tree at 84e1b66 split four clock nets that had registers far from their
driver (``4_cts.leaves.txt``):

.. code-block:: text

   round 0, clknet_1_0_0_ring_clk_regs: 2 leaf buffers
   round 0, clknet_1_1_0_ring_clk_regs: 3 leaf buffers
   round 0, clknet_3_0__leaf_u_pipe.u_resolve.chain_clk: 2 leaf buffers
   round 0, clknet_3_1__leaf_u_pipe.u_resolve.chain_clk: 2 leaf buffers
   clock leaves: 4 nets over 55 ps at SS split by 9 buffers, worst register clock slew now 52.4 ps

The slices' clock pins (``4_cts.balance.txt``) came to 183.3 to 210.9 ps, and
the target was 186.8 ps. With LVT BUFx12 repeaters (89cdc84) the upper slices
had reached 217.6 to 223.8 ps against 175.4 ps. The target moved by 11.4 ps
because the larger inputs of the BUFx16f repeaters load the clock port's net,
and every branch of the tree starts on that net.

The ECO stage's repair brought the estimate to -0.5 ps, with 222 and 17 hold
buffers and 728 cells resized. It then routed all 50,930 signal nets again,
and after extraction setup read -31.7 ps. The worst path was
``evt_data[106]`` to ``u_pipe.u_ingress.port_key[106]``, and hold read
-7.2 ps. In run r23 the same stage went from -11.5 to -30.9 ps. The final Vt
swaps took 17 cells to SLVT.

Sign-off at 5b04860
-------------------

.. code-block:: text

   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.031522 ns (at least 0), evt_data[106] to u_pipe.u_ingress.port_key[106]$_DFF_P_/D; 7 of 17455 endpoints miss, by 0.06474 ns in all
           fail hold/func/FF: -0.007211 ns (at least 0), u_pipe.r_word[6][63]$_DFF_P_/QN to u_pipe.c_slot_expired[6]$_DFF_P_/D; 4 of 17442 endpoints miss, by 0.01955 ns in all
           fail hold/shift/FF: -0.007211 ns (at least 0), u_pipe.r_word[6][63]$_DFF_P_/QN to u_pipe.c_slot_expired[6]$_DFF_P_/D; 4 of 17468 endpoints miss, by 0.01955 ns in all
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 61.641 ps (at most 60), u_pipe.r_word[6][43]$_DFF_P_/CLK; 5 of 8258 pins over
           fail slew/shift/TT: 61.641 ps (at most 60), u_pipe.r_word[6][43]$_DFF_P_/CLK; 5 of 8258 pins over
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed

Against run r23: port skew now passes, where r23 read 65.4 ps at SS. Clock
slew fell from 197.6 ps on 53 pins to 61.6 ps on 5. LVS passes, and the
output path from u_slice0 to ``scan_out[5]`` meets timing. Still open are
setup on 7 event port endpoints (-31.5 ps; r23 -29.4 ps on 22), hold on 4
endpoints (-7.2 ps; r23 -11.4 ps on 2), and clock slew on 5 pins.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        4 of 4 items passed
   FAIL  record       25 of 29 items passed
           fail power_mw: 117.1, recorded as 157.15 (within 3.14)
           fail setup_slack_ns: -0.031522, recorded as 0.003799 (within 0.0178)
           fail synth_cells: 37369, recorded as 40717 (within 814)
           fail wire_length_um: 4.5681e+05, recorded as 4.4567e+05 (within 8.91e+03)
   SIGNOFF FAIL lse_top (not signed off): 27 passed; failed: slack, clocks, record; not applicable: frozen, antenna, rebuilt, faults

The record holds release 1.0's figures. Nothing was recorded and nothing was
released. The top's figures: 117.1 mW at peak with the four slices, cell area
7,367.4 um2, 37,369 synthesized cells, and wire length 4.5681e5 um.
``mutants`` passed at 90.0% (all) and 95.0% (control) by the design's own
bench. Its survivors were ``u_stats.drops[30]`` stuck at 0
(``rtl/lse_stats.v`` line 106) and ``!head_valid`` stuck at 1 in
``u_slice1.u_fifo.empty`` (``rtl/lse_sample_fifo.v`` line 95).
``runs/r24_top_final.png`` is the layout picture of the final top
(``make build/lse_top/6_final.png``).

Own checks
----------

``make signoff`` then ran every own check and its bad input. Every own check
passed except flat timing, and each bad input failed as it should:

.. code-block:: text

   flat_timing: FAIL func SS all setup -41.4 ps from evt_data[106] to u_pipe.u_ingress.port_key[106]$_DFF_P_
   flat_timing: FAIL func FF all hold -7.2 ps from u_pipe.r_word[6][63]$_DFF_P_ to u_pipe.c_slot_expired[6]$_DFF_P_
   flat_timing: shift SS passed in 100 s
   flat_timing: FAIL shift FF all hold -7.2 ps from u_pipe.r_word[6][63]$_DFF_P_ to u_pipe.c_slot_expired[6]$_DFF_P_
   PASS scan shift: 20 chains over 4190 cycles
   PASS reset x: 7127 checks over 600 clk cycles after both resets
   pass lse_top    50878 cells  L  11517  R  35521  SL   3840  SLVT  7.55% (limit 28%), 134635 fill, decap and tap cells left out
   pass lse_slice utilization 52.97% (cells 3436.3 um2, macros 5617.9 um2, core 17091.8 um2), target 53%
   pass lse_top channel u_slice0 u_slice1 8.982 um (limit 10.0 um)
   IR PLACEMENTS PASS
   PASS BIST fault runs on the gate-level netlists

Every path between the levels meets timing in flat timing. The worst is
``top_to_u_slice2`` at +63.8 ps of setup at SS and ``top_to_u_slice0`` at
+8.9 ps of hold at FF. The flat mean arrival of ``clk`` lies 12.1 ps after
the top's at SS, which the port misses take on.

Power of the top by group at peak, from ``make power-units`` on this run's
sign-off:

===================  =======  ======  =============================
group                cells    mW      largest cell type, mW
===================  =======  ======  =============================
clock tree           1,841    5.11    395 BUFx6f at 2.71
clock gates          91       0.20    16 ICGx5 at 0.15
flops and latches    8,258    5.63    8,251 SDFHx1 at 5.62
combinational logic  40,688   6.07    2,919 XNOR2x2 at 1.50
SRAM macros          8        27.46   8 fakeregfile_128x64 at 27.46
hardened blocks      4        71.52   4 lse_slice at 71.52
leakage, all cells   185,525  1.12
total                         117.10
===================  =======  ======  =============================

The whole block draws 117.10 mW, against 157.15 mW at release 1.0 (run r19)
and a goal of 134.0 mW. Of the top's 8,257 flops, 5,914 (72%) are behind gates.

What the misses come from
-------------------------

These readings come from scratch sessions on this run's databases. They are
not part of the flow, and none of them is committed.

The event port paths. On the global-route database,
``evt_data[127]`` to ``u_pipe.u_ingress.port_key[127]`` starts from the
reference register at 462.1 ps (late, SS). It is captured at 438.4 ps
(early, SS), and the input delay of 578 ps counts from the reference. The
5% derates open a window of about 45 ps at SS between the two clock paths,
with no pessimism removed, on top of the real skew. At FF the capture
register is clocked 74.5 ps after the reference's early arrival. So the path
needs about 88 ps at FF for hold, and the global-route repair met that with a
chain of seven BUFx2 in RVT. Each of those costs about 31 ps at SS for 12.7
ps at FF. Swapping one hold buffer of that chain for other masters moved the
path's slacks by (setup at SS, hold at FF):

===================== ============ ===========
Master                Setup (ps)   Hold (ps)
===================== ============ ===========
BUFx2_ASAP7_75t_R     0            0
BUFx2_ASAP7_75t_L     +11.7        -3.6
BUFx2_ASAP7_75t_SL    +16.4        -4.8
HB1xp67_ASAP7_75t_SL  +7.1         -0.6
HB4xp67_ASAP7_75t_R   -95.4        +36.7
HB4xp67_ASAP7_75t_SL  -43.2        +22.6
===================== ============ ===========

From these figures, a BUFx2 in SLVT gives about 0.54 ps of hold at FF for
each ps of setup at SS, and one in RVT about 0.41. A chain of 88 ps at FF
would then cost about 163 ps at SS in SLVT and 215 ps in RVT. The flow's
hold repair takes RVT, since buffers in SLVT are on its don't-use list.

The ECO's reroute. The ECO stage repaired its estimate to -0.5 ps. It then
routed every signal net again, the clock nets too, and extraction read
-31.7 ps. Run r23 lost 19.4 ps the same way. The worst final path,
``evt_data[106]`` to ``port_key[106]``, ends on a wire of 43 ps at SS after
its last buffer.

Skew between the branches. On the routed database with the ECO stage's
extraction, the free branch of the core tree (2,317 registers) is clocked
27.9 ps after the mean at SS. The export's gated registers come 38.4 ps
before it, and the replay buffer's and resolve chain's 45 ps or more after
it. The registers on port paths stay within 44.4 ps, apart from
``pipe_evt_ready`` at +48.9 ps (flow extraction; sign-off's own check
passed).

Clock slew. The leaf split works on the placement estimate at SS, with a
limit of 55 ps. After routing, 5 pins behind ``u_pipe.r_word`` still read up
to 61.6 ps at TT.

Next steps, none of them tried in this run:

- hold buffers in SLVT, or LVT, on the event port paths at the route stage's
  hold repair
- a lower limit for the leaf split
- delay at the clock inputs of the early gates (the export's, ``u_regs``'),
  so that the branches meet the mean
