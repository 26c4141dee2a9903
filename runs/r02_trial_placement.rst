r02: both levels placed at depth 12
===================================

Both levels were synthesized and placed again with ``QUEUE_DEPTH`` at 12 and
the two RTL changes of run r01 (the reset masks and the export register's
input mux). The setup is that of r01: SS corner, ideal clocks, scan flops
swapped in at the floorplan, clock gates, 5% derates and 27 ps of setup
uncertainty. The top used the abstract and SS timing view of the placed slice.

Slice
-----

The slice mapped to 23,509 cells and placed at 25,385, with the core 1.2 um
taller for the larger queues (194.8 x 91.8 um). Its worst paths now run from a
bank queue's input row through the coalescing compare to the bucket mapper's
stage enable, as the queue of 12 entries lengthens the compare:

::

    u_bank0.u_queue.in_row[7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   94.2
    _28104_/Y (OR4x1_ASAP7_75t_SL)                               442.6
    _28194_/Y (AO21x2_ASAP7_75t_SL)                              663.5
    u_map.s1_value[15]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)          836.2
    slack (VIOLATED)                                              -2.4

The worst of all, at -4.0 ps, ends on the same queue's epoch register.

Top
---

With the export register's mux and the reset mask moved, the three paths of
r01 are gone. The worst path is now the table's decision stage, from the
write register's row through the write-forwarding compare and the slot choice
into the next write word:

::

    u_pipe.u_resolve.wr_row0[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    69.8
    _45657_/Y (OA31x2_ASAP7_75t_SL)                               341.7
    _45733_/Y (AOI21x1_ASAP7_75t_SL)                              607.1
    u_pipe.u_resolve.wr_word[8]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  845.8
    slack (VIOLATED)                                               -7.6

The latency subtraction into the slice sample registers, -34.5 ps in r01,
is at -3.8 ps. Hold is not repaired yet (-9.8 ps on the event port's
registers with ideal clocks), and the spine is 82 um tall because the slice
came out 94 um tall rather than the plan's 104 um.

Figures
-------

=== ===== ========= ====== ===== ======== ======== ========= ===========
Run Level Synthesis Placed SLVT  WNS (ps) TNS (ps) Hold (ps) Utilization
=== ===== ========= ====== ===== ======== ======== ========= ===========
r01 slice 20,564    22,751 7.3%  -4.7     -15      -9.9      50.4%
r02 slice 23,509    25,385 10.7% -4.0     -8       -9.9      50.2%
r01 top   37,813    43,955 7.9%  -62.3    -2,052   -9.8      73.2%
r02 top   38,885    44,399 11.6% -7.6     -29      -9.8      76.7%
=== ===== ========= ====== ===== ======== ======== ========= ===========

The top's utilization counts the four slice abstracts as macros. The slice's
planned final utilization, with 15% growth and the hold buffers, is 52.8%.
Neither level has a clock tree or routing, so no overflow or DRC figure
exists yet, and no sign-off timing, power or IR analysis was run.

.. image:: r02_slice_place.png
   :width: 60%

.. image:: r02_top_place.png
   :width: 60%
