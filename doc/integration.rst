Horgen-LSE integration notes
============================

Horgen-LSE is delivered as the hard block ``lse_top``, about 400 x 270 um in
ASAP7, which contains four placements of the hard partition ``lse_slice``. It
runs on a 1.125 GHz core clock and a 250 MHz ring clock, takes events from
the packet parser on its west edge, sends histograms on a 256-bit
AXI4-Stream from its east edge, and has its clocks, resets, ring and test
ports on its south edge. The ports and registers are listed in the interface
document.

Hand-off views
--------------

``make handoff`` builds the views of both levels from the final routed
databases and writes them to ``build/handoff/lse_top/`` and
``build/handoff/lse_slice/``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - layout of the level, the slices referenced by the top
   * - LEF
     - abstract with pins, obstructions and power pins
   * - Liberty
     - timing model at the slow and fast corners
   * - Verilog netlist
     - final netlist, scan stitched
   * - SPEF
     - extracted parasitics at the slow and fast corners
   * - SDC
     - one file for each mode, ``func`` and ``shift``

The chip needs the ``lse_top`` views. The ``lse_slice`` views are needed
wherever the top is read hierarchically, for example to stream out the full
layout or to time flat across both levels.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - 888.889 ps
     - 10 ns tester clock
   * - ``ring_clk``
     - 4 ns, asynchronous to ``clk``
     - the same 10 ns tester clock as ``clk``
   * - ``rst_n``
     - low for at least 27 ``clk`` cycles (24 ns) with both clocks running
     - driven directly by the tester
   * - ``ring_rst_n``
     - low for at least 4 ``ring_clk`` cycles (16 ns) with ``ring_clk``
       running
     - driven directly by the tester
   * - ``scan_en``, ``test_mode``
     - 0
     - 1

Both resets may be asserted asynchronously, alone or together. They are
synchronized inside the block, and ``test_mode`` bypasses the synchronizers.
The event port accepts its first event about 265 ``clk`` cycles after
``rst_n`` rises, once the memories are clear. Ring access is valid 16
``ring_clk`` cycles after the later reset rises, and the ring host must not
send frames before that.

Floorplan, pins and layers
--------------------------

The block routes on M1 to M7, and the slices inside it on M1 to M6. M8 and
M9 over the block carry only its power grid, so no chip signal can cross the
block.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Edge
     - Ports
     - Layers
   * - West, within the spine band
     - ``evt_valid``, ``evt_ready``, ``evt_data[159:0]``
     - M4, M6
   * - East, within the spine band
     - ``exp_*``
     - M4, M6
   * - South, at the channel between the lower slices
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``ring_*``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M5

The spine band is the horizontal band, about 55 um tall, at the middle of the
block's height. The parser's last stage must sit close to the west edge and
the export sink close to the east edge, because the port budgets below leave
little time outside.

The slices are placed inside the top as follows, with the lower pair
mirrored about the x axis so that every slice's pins face the spine. The slice
LEF has its pins on its south edge.

.. list-table::
   :header-rows: 1

   * - Instance
     - Position
     - Orientation
   * - ``u_slice0``
     - upper left
     - ``R0``
   * - ``u_slice1``
     - upper right
     - ``R0``
   * - ``u_slice2``
     - lower left
     - ``MX``
   * - ``u_slice3``
     - lower right
     - ``MX``

Power
-----

Supply enters the block only from bumps on M9 at 50 um pitch, VDD and VSS
alternating, about 40 sites over the block. The chip must place its bumps on
that grid directly over the block, because the block's own grid already uses
the whole IR-drop limit: 2.25% in the top and 0.75% in each slice at 1.25
times peak power, 3.0% together. The block's M9 straps take the bumps
directly, and no chip grid is needed over the block.

Port budgets
------------

The block is timed with the budgets below outside it, counted from the mean
clock arrival at its port registers. Clock skew between the chip's tree at
the parser or the sink and the block's port registers must come out of the
outside share. Port drivers are taken as ``BUFx4_ASAP7_75t_R`` and loads as
5 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Ports
     - Outside the block
     - Assumption about the neighbour
   * - ``evt_valid``, ``evt_data``
     - 578 ps input delay
     - The parser drives them unregistered from its last match stage.
   * - ``evt_ready``
     - 578 ps output delay
     - The parser's last stage uses it within 578 ps.
   * - ``exp_tvalid``, ``exp_tdata``, ``exp_tlast``, ``exp_tuser``
     - 400 ps output delay
     - The sink registers them within 400 ps.
   * - ``exp_tready``
     - 400 ps input delay
     - The sink drives it within 400 ps of the clock.
   * - ``ring_in_*``, ``ring_out_*``
     - 1.6 ns of 4 ns
     - The ring host and the next block on the ring use ``ring_clk``.
   * - every port in ``shift``
     - 4.0 ns of 10 ns
     - The tester clock is common to both clocks.

The export sink may hold ``exp_tready`` low for any time. The block then
delays its next epoch and counts an overrun, and a BIST does not wait for the
sink.

Scan
----

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``,
shifted at 100 MHz with ``scan_en`` and ``test_mode`` high. Chains 0 to 3
belong to the top's own logic, and chains 4k+4 to 4k+7 to slice k. Scan data
is inverted at every scan flop, so each chain's output polarity depends on the
parity of its length. The chain lengths and their order come from the scan
insertion of the final netlists, and the scan shift simulation checks every
chain.

BIST through the ring
---------------------

Memory BIST of all 40 SRAMs is run from the ring, on node 0:

#. Write 1 to ``BIST_CTRL`` (address 0x4). The event port closes, the running
   export ends with an abort beat, and events offered meanwhile wait at the
   port.
#. Read ``BIST_CTRL`` until bit 1 (done) is set. Reads answered with status
   011 (busy) are repeated. The test takes about 5,400 ``clk`` cycles after
   the engine has emptied.
#. Read bit 2 of ``BIST_CTRL`` (pass), and ``BIST_TABLE_FAIL`` (address 0x5)
   and ``BIST_BANK_FAIL`` (address 0x6) for the failing memories.

The engine restarts by itself and accepts events again once its memories are
clear. Configuration and the BIST results are kept, and the epoch number and
the epoch counts restart from 0. The byte sequences are given in the
interface document, section Ring frame.

Estimates
---------

The following figures are estimates and are reported as such until a run
replaces them:

* the cell counts and areas in the specification, section Size estimate, and
  the slice outline derived from them,
* SRAM power, because the kit's SRAM Liberty views are typical only, and with
  it the power and IR results of both levels,
* SRAM timing at the slow and fast corners, taken from the typical views with
  10% OCV,
* the throughput, burst and drain figures in the specification, until the
  testbench runs that measure them have passed.
