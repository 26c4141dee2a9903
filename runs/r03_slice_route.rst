r03: the slice routed and signed off in full
============================================

The slice of run r02 was stitched, given a clock tree, routed on M2 to M6,
filled and streamed to GDS, and ``signoff run signoff/lse_slice.toml`` ran
every check on it. The verdict is SIGNOFF FAIL. Every check passes but four:
hold in shift mode, the slew of the bank clock gates, and, before the
configuration was mended, structure and crossings.

Stages
------

Four scan chains of 935 flops each are stitched by location. Chain 1 carries
the 199 ring_clk flops behind a lockup latch (``scan_lockup_1``). The tree
takes the banks' clock pins off the stock macro tree and hangs them on their
clock gates, then setup and hold are repaired at the slow and fast corners
together. Exact placement of the banks left their pins half an M4 track off
the routing grid, and detailed routing stopped twice with
``[ERROR DRT-0255] Maze Route cannot find path of net u_bank6.u_sram.address\[1\]``.
The banks are now placed on the grid, 0.024 um higher.

======================== ============ ============ ========== =========
Stage                    WNS (ps)     Hold (ps)    Overflow   DRC
======================== ============ ============ ========== =========
place                    11.6         -9.8         n/a        n/a
tree and repair          -0.5         9.4          n/a        n/a
global route, repaired   -9.2         8.6          0          n/a
final, extracted         11.5         -0.2         0          0
======================== ============ ============ ========== =========

The worst path at global route is the max-delay bound from the tie pin
``slice_id[0]`` to the ring node's ``node_id[1]``. Detailed routing ended with
``Number of violations = 0.`` and ``ANT-0002 Found 0 net violations``.

Sign-off
--------

======================== =================================== ==================
Figure                   Limit                               Measured
======================== =================================== ==================
setup, func, SS/TT/FF    0 ps                                +11.5/+120.5/+168.5
hold, func, SS/TT/FF     0 ps                                +17.4/+12.1/+4.2
hold, shift, SS/TT/FF    0 ps                                -86.6/-68.1/-62.5
clock skew               none                                24 ps
IR drop                  0.6%                                0.458%
power (workload)         none                                17.4 mW
DRC, router              0                                   0, 0
utilization              53%                                 51.5%
coverage, lines/branches 90%                                 100%/100%
mutants                  26/30, 14/20                        28/30, 18/20
======================== =================================== ==================

The shift-mode hold misses, 20 endpoints worst on
``u_ring.u_req_sync.d[0]`` to ``stage1[0]``, come from a flow that repaired
hold under the functional constraints only, which remove hold between the two
clocks. In shift both clocks are the one tester clock. The bank clock gates
(``ICGx1``) drive their SRAM clock pins at 0.4275 ns against the 0.32 ns
limit at SS. The structure check wanted the lockup latch and the slice's
unread ``test_mode`` pin listed, and the crossings check wanted the
synchronizers under the netlist's names and entries for the tie pins and the
scan path at ``scan_out[1]``. Both pass on this netlist since
``signoff/lse_slice.toml`` lists them.

The committed stitch, tree and route scripts carry three fixes that this run
does not contain: the ring_clk flops start chain 1 so that its lockup latch
is clocked by ring_clk, a second hold repair runs under the shift constraints
(159 buffers at the tree), and the bank clock gates are ICGx5. They were tried
through global routing only (tree: -0.7 ps and 10.0 ps of hold; global route:
-9.5 ps and 10.1 ps), so the figures above come from the scripts before those
fixes, and ``make route-slice`` rebuilds from the tree onward. The crossing
entry for the scan path at ``scan_out[1]`` will then match nothing and must
go.

.. image:: r03_slice_route.png
   :width: 60%
