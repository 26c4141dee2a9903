r20: register clock gating, the slice signed off but for its record, the top stopped at global route
====================================================================================================

Run r20 is the first layout of both levels with their registers behind clock
gates (commit 3ea00eb) and the clock tree built through the gates
(3ca8b86). ``make signoff`` ran in a clone of commit 73ae047 with ``build/``
linked to a cache folder. The slice's stages there had been built at
f30eaf0, whose stage inputs have the same content, so ``make`` took them as
they were. The slice reached sign-off and drew 17.94 mW at peak, against
26.08 mW in release 1.0 and a goal of 21.0 mW. Sign-off failed it on shift
hold, which the flow did not see. The top stopped at its global route
limit. Neither level is signed off by this run.

Thread counts were those of run r19: 4 for every stage, 12 for the slice's
detailed routing, 3 for the slice's sign-off beside the top's layout.

Slice
-----

Sign-off of the slice at 73ae047:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 379 s
           fail hold/shift/SS: -0.086055 ns (at least 0), u_ring.hold_address[1]$_DFFE_PP_/QN to u_regs.wr_addr[1]$_DFFE_PP_/D; 18 of 8127 endpoints miss, by 1.461 ns in all
   SIGNOFF FAIL lse_slice (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ECO stage had read -1.4 ps of shift hold on the same layout. In the
flow's shift analysis ``scan_en`` was held at 1, as the shift constraints
hold it, which holds every clock gate's SE high. OpenSTA passes no clock edge
through such a gate, so every register behind a gate was untimed in the
flow's shift hold repair, while sign-off times them. Commit 9c4ce7f leaves
``scan_en`` free in the flow's shift analysis, as the functional repair
already did. On the routed slice of this run, the ECO stage at 9c4ce7f then
read -106.1 ps of shift hold (with the 20 ps of extra crossing uncertainty
that it applies), repaired it and rerouted:

.. code-block:: text

   eco: setup -4.2 ps, hold 1.9 ps, shift hold -106.1 ps, 0 slew violations
   6_final: wns 3.4 ps, hold 5.0 ps

Sign-off of that layout, in a scratch folder with the configuration of
9c4ce7f:

.. code-block:: text

   SIGNOFF FAIL lse_slice (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check fails because the figures in ``runs/signoff.csv`` are
release 1.0's. The layout was not recorded, because its tree and routing
stages ran before the fix, so ``make`` does not build it from any commit.

================================ ============== ============== ==============
Figure                           r19            r20            r20, ECO at
                                                               9c4ce7f
================================ ============== ============== ==============
cells, synthesized               23,509         21,167         21,167
die                              196.9 x 91.5   196.9 x 89.1   196.9 x 89.1
                                 um             um             um
cell area                        3,519 um2      3,349.7 um2    3,360.2 um2
setup, all corners               +15.6 ps       +3.3 ps        +3.4 ps
hold, all modes and corners      +6.8 ps        -86.1 ps       +5.0 ps
power at peak                    26.08 mW       17.94 mW       17.94 mW
static IR drop, worst rail       0.32%          0.30%          0.30%
mutants, own bench (all)         93.3%          86.7%          86.7%
mutants, all benches             100%           93.3%          96.7%
================================ ============== ============== ==============

The floorplan script sized the core from the new netlist at the same 53%, so
the die is 2.4 um lower. The setup margin fell from +15.6 to +3.3 ps. The
worst paths at sign-off are the static inputs ``slice_id[*]`` into the ring
node's ``node_id``, which are bounded by one ``clk`` period from the core
tree's mean arrival, and the gated trees put that mean later (305.4 ps at
global route against 286.6 ps in run r19). Global route read -30.8 ps on
them, below the stage's limit of -20 ps, and commit f30eaf0 lets the slice
route from -40 ps, because in run r19 the same paths gained 44 ps from global
route to the routed layout. Here they gained 27 ps to -4.2 ps, and the ECO
stage took them to +3.4 ps.

Power of the slice
------------------

``make power-units`` (``scripts/power_units.py``) on sign-off's power window,
the workload's closing burst, at TT. Groups hold internal and switching power,
and leakage is a row of its own.

=================== ================ ================
Group               r19, mW          r20, mW
=================== ================ ================
clock tree          4.54             1.20
clock gates         0.08             0.12
flops and latches   5.12             0.85
combinational       1.64             1.05
SRAMs               13.63            13.63
leakage             1.07             1.09
total               26.08            17.94
=================== ================ ================

=================== ======== ======== ======== ========
Unit                flops    gated    r19, mW  r20, mW
=================== ======== ======== ======== ========
lse_slice (own)     482      362      1.18     0.70
u_bank0 to u_bank7  1,921    1,897    19.42    15.97
u_drain             268      259      0.62     0.20
u_fifo              682      663      1.58     0.21
u_map               36       34       0.20     0.13
u_ring              305      281      0.29     0.08
others              42       26       0.07     0.06
clock tree, shared  0        0        2.72     0.59
total               3,736    3,522    26.08    17.94
=================== ======== ======== ======== ========

Of the 8.1 mW saved, 3.3 mW is the clock tree, 4.3 mW the flops' clock pins
and 0.6 mW the logic behind the enable multiplexers that the gates replace.
The banks' SRAMs are unchanged. Their gates were open in 54.5% to 57.1% of
the burst in run r19, mostly for the drain, which reads and writes back every
row. The largest gated groups at peak are the bank queues (5.3% open) and the
FIFO entries (1.6%). The gate table of the specification gives every gate's
open share.

Top
---

The top's own logic synthesized to 37,041 cells (40,717 in release 1.0).

=================================== ========== ========== ==========
Stage                               WNS (ps)   TNS (ps)   Hold (ps)
=================================== ========== ========== ==========
placement                           -31.9                 -9.8
clock tree                          -41.4                 +9.8
global route, before repair         -137.5     -44,378    -20.3
global route                        -85.1      -1,774     +2.3
=================================== ========== ========== ==========

.. code-block:: text

   Error: route.tcl, 51 setup at global route is -85.0866047688416 ps, below -60.0 ps: not routed

Every path in the report runs from ``cfg_scrub_interval`` to the scrub timer
``u_pipe.u_ingress.u_scrub.timer``, through the timer's compare. The control
registers of the top sat behind one gate, ``u_regs.u_gate_config``, with 192
flops spread over the spine, so the gate's tree took three levels of BUFx12
and clocked them at 477 ps, 86 ps after the timer at 391 ps:

.. code-block:: text

     1.4   27.2   50.3  364.4 ^ u_regs.u_gate_config.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     4   12.7   24.1   33.3  397.7 ^ clkbuf_0_u_regs.config_clk/Y (BUFx12_ASAP7_75t_L)
     4   10.4   22.1   42.3  440.0 ^ clkbuf_2_3_0_u_regs.config_clk/Y (BUFx12_ASAP7_75t_L)
    12    8.2   18.1   35.7  475.8 ^ clkbuf_4_15__f_u_regs.config_clk/Y (BUFx12_ASAP7_75t_L)
                18.4    1.3  477.1 ^ cfg_scrub_interval[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   ...
                            -85.1   slack (VIOLATED)

Commit 5fa9f2e gives each control register and its limit a gate of its own
(64 flops each), so that each group sits beside its consumer. The top's
bench, coverage and mutants pass on it.

Release 1.0's tree-stage setup of the top was -11.8 ps. The balance chains
that feed the slices' clock pins were placed with a target of 171.8 ps, 52.6
ps earlier than in run r19, because the slices' own insertion delay grew.
The clock pins of u_slice0 and u_slice1 came to 211 to 224 ps, and the balance
step found no buffer to take out of their chains. The top's sign-off, flat timing and every own check
that needs the top's layout were not run.

Trials beside the run
---------------------

On the placed slice of this run, the tree stage alone was built in six ways
(4 threads each, placement parasitics): the stock build of 3ca8b86, small
groups driven by their gate alone (up to 20 or 50 flops, with ICGx5), the
builder's ``-no_insertion_delay``, with and without gates moved one level up
afterwards, and ``-dont_use_dummy_load``. None was clearly better. Groups on
their gate alone arrived as late, with clock slew up to 141 ps at SS and up to
2,162 hold buffers. Without insertion delay the free registers arrived at 455
to 469 ps. Without dummy loads the latest register came 7 ps earlier, and the
stage's hold repair left -4.6 ps at FF. The flow keeps the stock build.

Moving every register gate, after the tree, to a tree net that arrives
earlier or later by its group's offset from the mean was tried on the top's
tree-stage database of this run. It moved 26 of 73 gates but did not move the
control registers' gate, which placement parasitics put within 15 ps of the
mean. It left setup at -43.8 ps and hold at -40.0 ps, and was not taken into
the flow.

Not run
-------

The top's detailed route, ECO, sign-off and GDS, flat timing, the scan shift,
reset, BIST gate-level and IR placement checks, and the record and release
runs.
