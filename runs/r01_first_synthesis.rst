r01: first synthesis and placement
==================================

Both levels were synthesized and placed at 888.889 ps with the planned
``QUEUE_DEPTH`` of 8, scan flops swapped in at the floorplan, clock gates,
5% derates and 27 ps of setup uncertainty. Clocks are ideal. The run served
two decisions: the queue depth, and the RTL changes for the top's worst paths.

Queue depth
-----------

The slice mapped to 20,564 cells at depth 8, against the plan's 26,000. A
generic synthesis of the slice alone gave 13,602, 16,536 and 20,082 cells at
depths 4, 8 and 12, so depth 12 adds about 3,500 mapped cells and comes
nearest 26,000. ``QUEUE_DEPTH`` was set to 12, which run r02 confirms at
23,509 cells.

Worst paths
-----------

The slice met its target at -4.7 ps, on the bank's read data through the
saturating add into the same bank's write data. The top missed it at
-62.3 ps:

::

    u_core_reset.stage[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)       60.0
    _45358_/Y (OA21x2_ASAP7_75t_SL)                             92.7
    rebuffer8292/Y (BUFx2_ASAP7_75t_R)                         163.4
    place6878/Y (BUFx3_ASAP7_75t_L)                            314.1
    _65877_/Y (NOR2x1_ASAP7_75t_R)                             391.2
    exp_tvalid (out)                                           524.2
    output external delay                      -400.0          461.9
    slack (VIOLATED)                                           -62.3

    exp_tready (in)                                            457.8
    _38114_/Y (AND2x2_ASAP7_75t_R)                             615.1
    place5992/Y (BUFx5_ASAP7_75t_L)                            766.4
    exp_tdata[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)                875.0
    slack (VIOLATED)                                           -61.0

The synchronized core reset fed the reset flops, the control units and the
port masks from one flop, so the mask of ``exp_tvalid`` at the east edge sat
deep in a buffer tree that starts at the south. The control units now take
the core reset one flop later, and the synchronizer output drives only the
reset flops and the port masks. The second path ran from ``exp_tready``
through the export register's input mux to every data bit. The register
already loads through a clock gate, so its mux now selects without
``exp_tready``. The third path, at -34.5 ps, runs from the decision stage's
timestamp through the latency subtraction to the four sample registers at the
slices' pins, and was left for the tree and repair stages.

Figures
-------

======== ========== =========== ========= ========= ============ ===========
Level    Synthesis  Placed      SLVT      WNS (ps)  TNS (ps)     Utilization
======== ========== =========== ========= ========= ============ ===========
slice    20,564     22,751      7.3%      -4.7      -15          50.4%
top      37,813     43,955      7.9%      -62.3     -2,052       73.2%
======== ========== =========== ========= ========= ============ ===========

The top's utilization counts the four slice abstracts as macros. Hold was not
repaired, no tree was built, and neither level was routed.

.. image:: r01_slice_place.png
   :width: 60%

.. image:: r01_top_place.png
   :width: 60%
