r27: the top's surplus hold trimmed after its ECO
=================================================

Run r27 goes on in the build folder of runs r25 and r26. The top's ECO stage
now writes ``6_eco.*``, and a new stage, ``flow/trim.tcl`` (0c8847e), builds
``6_final.*`` from it. The ECO output of run r26 stands as the stage's input:
its inputs' hash did not change, so the ECO did not run again. ``make
route-top`` ran the trim stage twice, at the two versions of the script
described below, and ``make signoff`` then ran on the tree of 0c8847e, which
commits the stage. The slice's layout is run r25's, signed off again here.
Thread counts are pinned as in run r19 (14 for the trim stage's routing).

Cause
-----

In run r26 the event port's paths carried up to ten hold buffers and missed
setup at SS by up to 100.6 ps in sign-off, with 93 ps of hold at FF at
``port_key[115]``. The route and ECO stages repair hold on estimated wires,
and the ECO stage's repairs run with no wire on the nets that they change
(``EST-0027``, "no estimated parasitics. Using wire load models", in its log),
so each hold buffer gave more delay once routed than the repair counted. The
scrub timer missed by 18.5 ps on a path from ``cfg_scrub_interval[0]``, whose
register sits behind a clock gate clocked about 90 ps after the timer's
registers at SS.

Trim stage
----------

The stage reads the ECO's database and extraction and reads the constraints
again once the parasitics are in. Read before them, the constraints had
picked another register for the port budgets, and a scratch session read
-88.2 ps at ``port_key[115]``; read after, the stage reads -100.4 ps and hold
+3.1 ps, as sign-off did. Then:

- The launch clock branch of each register path short of setup takes the SLVT
  flavour of its buffers, from the register up, where the path gains and no
  other endpoint's setup or hold, in either mode, gets worse. Four buffers were
  swapped, among them ``delaybuf_7_clk`` above the scrub gate, and the scrub
  timer went from -18.5 to +3.3 ps at ``timer[6]`` and +0.4 ps at
  ``timer[17]``.
- On each path still short, the hold buffers that feed only its register, and
  not the port's own net, come off, best ratio of SS delay to FF delay first,
  while the path's hold in both modes stays at least 10 ps on the removed
  cells' delays, until setup reaches 20 ps. ``remove_buffers`` stopped on 25
  of the 139 buffers chosen in a scratch trial (``GRT-0703``, no routing
  segment at a pin, once incremental global routing had begun), so the stage
  moves each buffer's loads to its input net by hand. 166 buffers came off 75
  endpoints, and the 148 touched nets were routed again incrementally:
  detailed routing read 629 violations in its first pass and none in its
  fifth, in 32 minutes.
- On the extracted wires, the ECO stage's setup swaps took two buffers of
  ``scan_out[9]`` to SLVT. The trimmed paths came out with more setup and less
  hold than counted, since a removed buffer takes its output wire's delay with
  it: ``port_key[114]`` read +84.4 ps of setup and -5.6 ps of hold. A timing
  run of sign-off (``--only parasitics,slack``) on that layout read the same,
  setup +2.0 ps at the scrub timer and hold -5.6 ps on four port registers in
  both modes. The stage's second version then takes SLVT buffers on paths
  short of hold back to RVT, slowest first, while the pin's setup stays above
  20 ps: twelve buffers, and ``port_key[114]`` read +7.0 ps of hold. The
  second run made the same edits and routing (the same violation counts in
  every pass) and added these swaps.

.. code-block:: text

   6_trim_before: wns -100.4 ps, hold 3.1 ps
   trim: delaybuf_7_clk to BUFx12_ASAP7_75t_SL for u_pipe.u_ingress.u_scrub.timer[17]$_SDFFE_PP0N_/D, setup -9.4 to 0.4 ps
   trim: 4 clock buffers swapped to SLVT, setup -100.1 ps
   trim: 166 hold buffers removed, 148 nets routed again
   trim: hold at u_pipe.u_ingress.port_key[114]$_DFF_P_/D now 7.0 ps
   trim: 12 hold buffers swapped to RVT, hold 2.3 ps, setup 2.0 ps
   trim: shift hold 2.3 ps
   6_final: wns 2.0 ps, hold 2.3 ps

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 335 s
   PASS  clocks       16 of 16 items passed, 664 s
   PASS  power        4 of 4 items passed, 497 s
   PASS  lvs          7 of 7 items passed, 625 s
   PASS  drc          3 of 3 items passed, 1672 s
   OPEN  goals        2 of 4 items passed, 0 s
   OPEN  record       24 of 29 items passed, 0 s
   SIGNOFF OPEN lse_top (not signed off): 27 passed; open: levels, goals, record; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN lse_slice (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Setup passes at every corner, +2.0 ps at SS on the scrub timer, and the
scan output of run r26 now has +5.5 ps. Hold passes in both modes at every
corner, +2.3 ps at FF (``top_regs[41]``, a scan input that the stage did not
touch). Clock slew at TT is 54.2 ps against 60 ps, and the port registers of
``clk`` lie within 40.6 ps of their mean arrival at SS against 44.4 ps. The
static drop is 1.17% on VDD and 1.55% on VSS, and peak power 116.65 mW
against the goal of 134.0 mW. Open in this run were the event and sample rates of the workload
against 0.99, listed in ``signoff/pending``, the record, which then held
earlier figures, and ``levels``, since the slice's own report was open on its
record; the record runs below close the last two. The top's mutants caught 29 of 30 (survivor 11) and the
control set 18 of 20 (survivors 104 and 108), 90.0% each by the design's own
bench, as listed in ``tb/README.rst``.

========================= =========== ========== ==========
Stage                     WNS (ps)    Hold (ps)  Endpoints
========================= =========== ========== ==========
ECO output (run r26)      -100.6      +3.1       66 setup
trim, first version       +2.0        -5.6       4 hold
trim, as committed        +2.0        +2.3       none
========================= =========== ========== ==========

The first two rows are sign-off's, on the ECO's database and on the first
version's (a run of ``--only parasitics,slack``), and the last the full
sign-off above. The stage's own reading agreed with each to 0.2 ps.

Own checks
----------

``make signoff`` then ran every own check and its bad input, and all of them
passed, each failing on its bad input. Flat timing across both levels passed
in both modes at SS and FF, where run r26 failed it on the port path by
115.0 ps. Scan shift (4 chains in the slice, 20 at the top), reset X, the
SLVT share (slice 17.07%, top 9.27%), utilization (52.97%, channels
8.982 um), the drop in each slice placement (worst 1.847% at ``u_slice0``
VSS against 3.0%), the bumps, the gate-level BIST fault runs, the gate bench
(339 gates over 708 cycles) and power by unit passed.

Record runs
-----------

On the same build, with no stage run again, ``signoff run --record`` (14
jobs) ran on the slice and then on the top, and wrote both levels' figures to
``runs/signoff.csv``. The slice's row and the top's row for the record were
taken off ``signoff/pending`` first. The slice's run passed every check, and
the top's ``levels`` check then passed on it:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 381 s
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lse_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 4 items passed, 0 s
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lse_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The figures equal those of the sign-off runs above: slice setup +3.9 ps, hold
+4.3 ps, 17.85 mW, cell area 3,344.3 um2; top setup +2.0 ps, hold +2.3 ps,
116.65 mW, cell area 7,290.8 um2, 37,269 synthesized cells. The slice's
mutants caught 29 of 30 and 20 of 20, 26 of 30 and 17 of 20 by the design's
own bench (survivor 10 of the first set named). The top's equivalence check
proved 7,888 of its 8,284 registers' next states, and 396 compare points,
among them ``u_pipe.h_index0``, rest on 64 random runs of 20,000 cycles with
no difference, which sign-off notes as no full proof.

``make power-units`` on this sign-off (``scripts/power_units.py``):

===================  =======  ======
Group                Cells    mW
===================  =======  ======
clock tree           1,832    5.10
clock gates          91       0.20
flops and latches    8,266    5.68
combinational logic  39,877   5.91
SRAM macros          8        27.24
hardened blocks      4        71.39
leakage, all cells   184,682  1.13
total                         116.65
===================  =======  ======

Not done
--------

The ECO stage's repairs still see no wire on the nets they change, so its
hold buffers overshoot and the trim stage takes them off again; reading
placement estimates ahead of the extraction in the ECO, as the trim stage
tried, stopped its first buffer removal (GRT-0703), and the ECO itself is
unchanged, so that the committed flow rebuilds this layout. The closing
sequence of routing, antennas, fill and checks in ``flow/trim.tcl`` repeats
the ECO stage's; a shared procedure in ``flow/common.tcl`` would change the
inputs of every stage and rebuild both levels, and waits for the next full
build. The throughput goals stay open as listed.

``runs/r27_top_final.png`` is the routed top (``scripts/layout_png.py`` on
``6_final.def``).
