Runs
====

Every run that decided something has a record beside this table. Timing is at
the SS corner with ideal clocks until a tree is built. Overflow and DRC count
need global and detailed routing. Area is the
standard-cell area without fill, and the top's figure leaves out the slices.
Run r01 used the RTL of its commit with the flow scripts as committed in 382416c.
Run r03's hold is the sign-off figure of the shift mode, and its layout was
built by the scripts before the fixes that b036fd0 commits (see its record).
Run r04's figures are the flow's own after extraction, in functional mode,
because that layout had no sign-off run. Run r05's are sign-off's, over both
modes and all corners, as are run r08's. Run r06 stopped at global routing, whose TNS is the
sum over failing endpoints after repair, and run r09's row is its last
attempt at that stage. Run r10's row is the top's first full sign-off run,
over both modes and all corners, on the layout that the flow of commit
79ec454 builds. Run r11's row is sign-off's too, with the commit of the sign-off
run; its record gives the commits of the flow's stages. Run r12 is the slice
rebuilt in a scratch checkout by the scripts of commit 0808ff4, with the
figures of its sign-off at ea28198, and run r13 the top on that slice, with
the figures of its passing sign-off at 77604d6, after the ECO stage's Vt swaps.
Run r16 is ``make signoff`` from a clean checkout; its rows give the commit of
its last restart and the figures of each level's sign-off in that run. Its
top has no row, because its sign-off did not finish. Run r17 is
``make signoff`` from a clean checkout on another machine, with the rows of
the same kind. Run r18 continues in run r17's clone and build folder, whose
tree and routing of the top stand; its rows give the commit and figures of its
last ``make signoff``, on which the record and release runs were made. Run r19
is ``make signoff`` from a clean checkout with an empty ``build/``, started
twice at one commit; its rows give that commit and the figures of each
level's sign-off in it. Run r20 is the first layout with register clock gates,
by ``make signoff`` in a clone of 73ae047; its slice row is sign-off's and its
top row the global-route stage's after repair, where the run stopped. Run
r21's slice row is sign-off's on the slice that ``make`` rebuilt at 5fa9f2e; its top row is sign-off's timing on the routed
database of a scratch build, before any ECO repair. Run r22 is the slice
rebuilt by ``make`` at ff1aa88 with sign-off's figures, in run r21's record.
Runs r23 and r24 are ``make signoff`` from an empty build folder. Run r23
started at f47e1e6 and went on from the top's ECO stage at 4b5a723. Run r24
built the slice at 89cdc84, the top's tree at 84e1b66, and went on from the
routed top at 5b04860. Their rows are sign-off's figures, with the commit of
the last restart. Run r23's top has no layout picture, since its build folder
was lost with its machine. Run r25 is ``make signoff`` from an empty build folder on the
mended RTL. Its slice row is sign-off's on the tree of b031f04, and its top row
the global-route stage's after repair, where the run stopped. Run r26 goes on
in run r25's build folder. Its slice row is sign-off's at 4f890fb, and its top
row sign-off's on the tree of 9c17416, for a layout built at 4f890fb; the TNS is
sign-off's sum over the 66 failing endpoints. Run r27 goes on in the same
build folder: the top's trim stage builds a new final database from run r26's
ECO output, and ``make signoff`` then ran at 0c8847e. Its rows are sign-off's
figures on that build, the slice's layout being run r25's, and the record
runs on it wrote ``runs/signoff.csv``.

The RTL was frozen at commit 288d3d8, with the slice's die at 196.938 x
91.530 um (core 194.778 x 89.370 um) and the top's at 403.000 x 270.000 um
(core 400.840 x 267.840 um).

======= ======= ========= ======= ========== ========== ========== ========== ======= ============
Run     Level   Commit    Stage   WNS (ps)   TNS (ps)   Hold (ps)  Overflow   DRC     Area (um2)
======= ======= ========= ======= ========== ========== ========== ========== ======= ============
r01     slice   7a095c0   place   -4.7       -15        -9.9       n/a        n/a     2,909
r01     top     7a095c0   place   -62.3      -2,052     -9.8       n/a        n/a     6,123
r02     slice   382416c   place   -4.0       -8         -9.9       n/a        n/a     3,366
r02     top     382416c   place   -7.6       -29        -9.8       n/a        n/a     6,117
r03     slice   b036fd0   final   11.5       0          -86.6      0          0       3,492
r04     slice   88f8484   final   17.3       0          6.6        0          0       n/a
r05     slice   0babf12   final   15.6       0          7.2        0          0       3,494
r06     top     8bd9ee7   groute  -101.0     -2,678     n/a        0          n/a     n/a
r07     top     b7bc376   groute  -26.3      -109       n/a        0          n/a     n/a
r08     slice   73114d1   final   12.7       0          6.4        0          0       3,494
r09     top     288d3d8   groute  -7.3       -16        6.6        0          n/a     n/a
r10     top     79ec454   final   -17.6      -47        -68.6      0          0       7,208
r11     top     be8f845   final   1.1        0          -2.6       0          0       7,193
r12     slice   0808ff4   final   21.1       0          3.7        0          0       3,497
r13     top     77604d6   final   4.3        0          2.9        0          0       7,216
r16     slice   0c41cb2   final   15.6       0          6.8        0          0       3,519
r17     slice   e7cfb00   final   15.6       0          6.8        0          0       3,519
r17     top     e7cfb00   final   3.7        0          3.8        0          0       7,278
r18     slice   1506c23   final   15.6       0          6.8        0          0       3,519
r18     top     1506c23   final   3.8        0          3.8        0          0       7,278
r19     slice   4e80a80   final   15.6       0          6.8        0          0       3,519
r19     top     4e80a80   final   3.8        0          3.8        0          0       7,278
r20     slice   73ae047   final   3.3        0          -86.1      0          0       3,350
r20     top     73ae047   groute  -85.1      -1,774     2.3        0          n/a     n/a
r21     slice   5fa9f2e   final   3.4        0          5.2        0          0       3,360
r21     top     5fa9f2e   route   -36.2      -256       -25.2      0          0       n/a
r22     slice   ff1aa88   final   3.9        0          4.3        0          0       3,344
r23     slice   f47e1e6   final   3.9        0          4.3        0          0       3,344
r23     top     4b5a723   final   -29.4      -211       -11.4      0          23      7,427
r24     slice   89cdc84   final   3.9        0          4.3        0          0       3,344
r24     top     5b04860   final   -31.5      -65        -7.2       0          0       7,367
r25     slice   b031f04   final   3.9        0          4.3        0          0       3,344
r25     top     1c3afc3   groute  -66.7      -1,231     7.0        0          n/a     n/a
r26     slice   4f890fb   final   3.9        0          4.3        0          0       3,344
r26     top     9c17416   final   -100.6     -1,700     3.1        0          0       7,303
r27     slice   0c8847e   final   3.9        0          4.3        0          0       3,344
r27     top     0c8847e   final   2.0        0          2.3        0          0       7,291
======= ======= ========= ======= ========== ========== ========== ========== ======= ============

.. toctree::

   r01_first_synthesis
   r02_trial_placement
   r03_slice_route
   r04_slice_fixes
   r05_slice_signoff
   r06_top_trial
   r07_top_tree
   r08_slice_grid
   r09_top_route
   r10_top_signoff
   r11_top_extracted
   r13_top_grid
   r16_clean_build
   r17_clean_build
   r18_port_references
   r19_clean_build
   r20_clock_gating
   r21_slice_and_top_trial
   r23_clean_build
   r24_clean_build
   r25_clean_build
   r26_top_route
   r27_top_trim
