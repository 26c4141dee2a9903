Horgen-LSE integration notes
============================

Horgen-LSE is delivered as the hard block ``lse_top``, 403 x 270 um in
ASAP7, which contains four placements of the hard partition ``lse_slice``. It
runs on a 1.125 GHz core clock and a 250 MHz ring clock, takes events from
the packet parser on its west edge, sends histograms on a 256-bit
AXI4-Stream from its east edge, and has its clocks, resets, ring and test
ports on its south edge. The ports and registers are listed in the interface
document.

Hand-off views
--------------

``make handoff`` builds the views of both levels from the final layouts in
``build/lse_slice/`` and ``build/lse_top/`` and writes them to
``build/handoff/lse_slice/`` and ``build/handoff/lse_top/`` (``HANDOFF=folder``
writes them elsewhere). The layouts must be built first, by ``make gds-top``,
because the target only reads them and never restarts a layout stage. The top's
views are timed on the slice's views of the same hand-off. The target ends with
``make check-handoff``, which is described below. On the layouts of run r18
the target built every view of both levels in 11 minutes, and the check
passed; on run r19's, which are the same byte for byte, in 10 minutes, and
the check passed again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``LEVEL.gds``
     - layout of the level (a copy of ``6_final.gds``), the top with the
       slices' layout in it
   * - ``LEVEL.lef``
     - abstract with the signal pins, an obstruction over the whole block on
       every routing layer that the level uses, and the ``VDD`` and ``VSS``
       pins on the grid's top layer
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing model of the functional mode at each corner
   * - ``LEVEL_SS.latency``, ``LEVEL_TT.latency``, ``LEVEL_FF.latency``
     - mean clock arrival at the registers inside, for each clock, which the
       timing model leaves out
   * - ``LEVEL.v``
     - final netlist, scan stitched, without the physical-only cells (fill,
       tap and decap)
   * - ``LEVEL.phys.v``
     - final netlist with every cell and the supply connections, for LVS
   * - ``LEVEL.spef``
     - extracted parasitics of the final layout
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode as they time the final netlist

The chip needs the ``lse_top`` views. The ``lse_slice`` views are needed
wherever the top is read hierarchically, for example to stream out the full
layout or to time flat across both levels.

The top's LEF obstructs M1 to M8 over the whole block and has its supply pins
on the M9 straps, which carry nothing else, so M9 has no obstruction. The
slice's LEF obstructs M1 to M6 and has its supply pins on its M6 straps, like
the abstract that the top was built on.

Each Liberty corner is written in an OpenROAD session of its own, because with
several corners loaded the fast view gets the slow clock-to-output, which
would hide hold misses. The models are written without driving cells on the
inputs. The SRAM timing in them rests on the typical SRAM views (see
Estimates).

The kit's extraction rules define one process corner, so each level has one
SPEF, which serves every timing corner as in the flow. The SDC of each mode is
the mode's constraint file read onto the final layout with its parasitics and
written back by OpenSTA. Its port delays therefore name the register that they
count from, and it reads no other file. The shift file has the input delays
as sign-off reads them, without the hold margin of the flow's own repair.
Times are in ps and capacitances in fF, as ``set_units`` at the head of each
file states.

``make check-handoff`` reads the views back and fails when any of these
does not hold:

* every view is present, and the GDS has the level as its one top cell,
* the LEF has the size and signal pins of the final layout, ``VDD`` and
  ``VSS`` on the grid's top layer alone, and an obstruction over the core on
  M1 up to the level's top signal layer,
* at the top, every bump of the bump map lies on a supply pin of its net,
* each Liberty corner has the LEF's pins, nominal voltages rise from SS to
  FF, and every clock-to-output arc is slowest at SS and fastest at FF,
* the netlist without physical cells has no fill, tap or decap cell, and the
  other netlist has exactly these cells more,
* there is one SPEF for each extraction corner of the kit's rules,
* the netlist, the SS Liberty views, the SPEF and each mode's SDC read
  together in OpenSTA with every SDC object found and every net with loads
  annotated.

``make check-handoff-fails`` gives the check the slice's views with the SS
Liberty in place of the FF one, and fails unless the check does.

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
     - 4 ns, asynchronous to ``clk``, and may stop between frames
       (specification, section Clocks, resets and crossings)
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

Clock trees
~~~~~~~~~~~

Each clock port drives a BUFx12 next to it, and a line of BUFx12 repeaters, one
every 80 um, carries the clock to the root of its tree and to each slice's
clock pin. The ring clock's tree has a chain of buffers at its root that brings
its mean register arrival to the core tree's, because in shift both ports carry
the same tester clock. Both clock pins of a slice are fed to one target, the
core tree's mean arrival less the slice's own insertion delay, because the
slice's own sign-off times its two pins alike. After routing, the ECO stage
trims the feeds of a slice whose two pins stand more than 12 ps apart by one
delay buffer. The figures are from the layout of run r18, by
``make clock-trees``, from the clock port to the register's clock pin, at SS
with FF in parentheses.

================================ =================== =================== ===================
Tree                             First register      Mean                Last register
================================ =================== =================== ===================
``clk``, 7,738 registers         393.5 (242.2) ps    425.3 (262.2) ps    456.9 (282.8) ps
``ring_clk``, 520 registers      362.3 (220.9) ps    408.3 (259.4) ps    461.3 (300.9) ps
``clk`` inside a slice           219.5 (129.0) ps    229.4 (135.1) ps    238.9 (144.1) ps
``ring_clk`` inside a slice      82.1 (47.3) ps      83.3 (48.3) ps      88.0 (50.6) ps
================================ =================== =================== ===================

In shift the timer leaves out the 2,584 registers behind clock gates, and the
``clk`` mean of the other 5,154 is 417.2 (257.2) ps. The slice's figures count
from its own clock pin with a ``BUFx4_ASAP7_75t_R`` driving it. The slice's
timing views give 199.6 ps for ``clk`` and 70.7 ps for ``ring_clk`` at SS,
without a driving cell, and the top's feeds are aimed with those figures.
Inside the top each slice's registers arrive 202.5 to 205.7 ps after its
``clk`` pin at SS, close to the views' figure. Routing left the pins 7 to 47 ps
late of their target, and the feeds of u_slice0 and u_slice1 have repeaters
only, so the slices' core registers arrive 14 to 52 ps after the top's mean.
At the top the slices' clock pins are reached at the times below.

========== ================== ==================
Slice      ``clk`` pin        ``ring_clk`` pin
========== ================== ==================
u_slice0   243.0 (158.5) ps   246.7 (158.4) ps
u_slice1   272.3 (174.0) ps   269.4 (172.2) ps
u_slice2   238.4 (147.0) ps   241.5 (154.6) ps
u_slice3   234.3 (143.6) ps   223.5 (140.7) ps
========== ================== ==================

The target of every pin was 226.1 ps at SS on the routed parasitics. The two
pins of a slice stand within 10.8 ps of each other at SS and 7.6 ps at FF. The
block was timed in shift with the tester clock at both ports at the same time,
so any skew between the two ports in shift must be allowed for at the chip.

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
     - ``evt_ready``, ``evt_valid``, ``evt_data[0]`` to ``evt_data[159]``
     - M4 and M6 in turn, 0.192 um apart
   * - East, within the spine band
     - ``exp_tready``, ``exp_tvalid``, ``exp_tlast``, ``exp_tuser``,
       ``exp_tdata``, each bus from bit 0
     - M4 and M6 in turn, 0.192 um apart
   * - South, at the channel between the lower slices
     - ``scan_in``, ``scan_en``, ``test_mode``, ``rst_n``, ``clk``,
       ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
       ``scan_out``
     - M5 and M7 in turn, 0.128 um apart

The pin order of each level is kept in ``flow/pins_lse_top.txt`` and
``flow/pins_lse_slice.txt``, which the floorplan reads. A ``side`` line gives
the edge, the layers that its pins take in turn and their pitch, and the pins
follow from the lower or left end, each bus from its first named bit to its
last. The pins of a side are centred on its edge, and each is moved onto the
nearest track of its layer. The slice's 151 pins lie on M5, 0.192 um apart, in
the order of the spine's units: test, ring, clocks, samples and drain.

The spine band is the horizontal band, 86.9 um tall, between the
upper and the lower pair of slices at the middle of the block's height. The
parser's last stage must sit close to the west edge and the export sink close
to the east edge, because the port budgets below leave little time outside.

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

Pin positions
-------------

The tables are generated from the final layouts by ``make integration-tables
TOP_RUN=run SLICE_RUN=run`` (``scripts/pin_tables.py``). A bus whose bits lie
on two layers in turn makes one row, with the pitch on each layer, or the mean
pitch where the two layers' tracks do not share it. Other buses are listed in
runs of bits that share a side and a layer, three or more bits at one pitch
making one row.

lse_top
~~~~~~~

.. include:: pins_lse_top.rst

lse_slice
~~~~~~~~~

.. include:: pins_lse_slice.rst

Power
-----

Supply enters the block only from its 40 bumps on M9, in eight columns of
five, 50 um apart in both directions. The columns alternate between VDD and
VSS, with VDD in the west column at x = 26.5 um, and the rows start at
y = 35 um. ``flow/bumps.tcl`` is the one definition of the bumps: the grid
places four M9 straps under each column from it, the power grid stage writes
the bump map (``bumps.txt``) from it, and sign-off's supply sources are
written from it. ``make check-bumps`` compares the three. The chip must place
its bumps exactly there, because the block's own grid already uses the whole
IR-drop limit: 2.25% in the top and 0.75% in each slice at 1.25 times peak
power, 3.0% together. The block's M9 straps take the bumps directly, and no
chip grid is needed over the block.

.. include:: bumps_lse_top.rst

In the layout of run r18 every one of sign-off's 160 source points lies on an
M9 strap of its net (``make check-bumps``).

Static drop at 1.25 times peak power, for each slice placement and rail, as
``make ir-placements`` reads it on run r18. Peak power is the closing burst of
the workload run, with an event in every cycle, each one pairing, while the
drain runs: 157.15 mW for the block in sign-off, of which each slice draws
26.08 mW and the top's own logic and table SRAMs 52.83 mW. The check scales
both by 1.25, solves the top's grid with each slice's current drawn along its
supply pins, and adds the slice's own drop at 1.25 times its power to the
top's drop at that slice's pins. The SRAM power comes from their typical-only
Liberty views, so these figures are estimates.

========== ===== ============ ============= ======== =======
Placement  Rail  Top at pins  Slice's own   Sum      Limit
========== ===== ============ ============= ======== =======
u_slice0   VDD   0.807%       0.401%        1.208%   3.0%
u_slice1   VDD   1.280%       0.401%        1.680%   3.0%
u_slice2   VDD   0.937%       0.401%        1.337%   3.0%
u_slice3   VDD   1.411%       0.401%        1.811%   3.0%
u_slice0   VSS   1.685%       0.394%        2.079%   3.0%
u_slice1   VSS   1.044%       0.394%        1.438%   3.0%
u_slice2   VSS   1.533%       0.394%        1.926%   3.0%
u_slice3   VSS   0.943%       0.394%        1.337%   3.0%
========== ===== ============ ============= ======== =======

At 1.0 times peak, sign-off reads 1.38% on VDD and 1.58% on VSS for the whole
block (limit 1.8%), and 0.32% on VDD and 0.31% on VSS inside the slice alone
(limit 0.6%), in run r18. ``runs/r18_top_VDD.png`` and ``runs/r18_top_VSS.png``
are the drop maps of that sign-off run (``make drop-maps``), each on a scale
from no drop to its worst terminal.

Port budgets
------------

The block is timed with the budgets below outside it, counted from the mean
clock arrival at its port registers. The mean over every register of the
block, the slices' included, lies 16.7 ps later for ``clk`` and 53.0 ps
earlier for ``ring_clk`` at SS (12.1 and 35.1 ps at FF), in run r18. The port
paths are closed against both references, so the budgets hold whichever of
the two the chip's tree is balanced to. Clock skew between the chip's tree at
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

#. Write 1 to ``BIST_CTRL`` (address 0x4). The event port closes, an
   incomplete export ends with an abort beat, and events offered meanwhile
   wait at the port.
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
