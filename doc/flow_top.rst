Top-level physical flow
=======================

The top ``ullapool_sst`` holds four copies of the hardened lane ``sst_lane``
and its own logic. The lanes stand side by side across the die, lane 0 in the
west, and every lane pin lies on the lane's south edge. The top's own logic
fills a band along the whole south edge of the die, under those pins. The
filterbank stream enters the band on the west edge. The beamformer stream,
both AXI4-Stream ports and ``net_clk`` are on the east edge, and ``core_clk``
enters at the middle of the south edge.

This guide tells you how the outline was sized, where the band's logic and
pins are, how the cycle is shared between the top and the lanes, and how to
run the flow from synthesis to detailed placement. The tools that run each
step are listed in ``tools/README.rst``.

Floorplan
---------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Lane
     - 809.76 x 2252.88 um
     - the lane's own outline, read from its abstract
   * - Lane pitch
     - 850.08 um
     - lane width and a 40 um channel, rounded up to the 0.48 um site grid,
       which leaves channels of 40.32 um
   * - Die
     - 3390.72 x 2755.62 um
     - four lanes, three channels and 15.36 um on the west and east; band,
       halo, lane and at least 15 um on the north, rounded up to a row
   * - Band
     - 120 rows (453.60 um), from y 3.78 to 457.38 um
     - see `Band height`_
   * - Lane halo
     - 8 rows (30.24 um)
     - room for the 237 wires that leave each lane's pins
   * - Lanes
     - lower edge at y 487.62 um, x at 15.36, 865.44, 1715.52 and 2565.60 um
     - placed by the floorplan script

Only the band has rows. The lanes and their channels hold no cell of the top,
so the floorplan removes every row above the band. The lanes are found by
their master, ordered by instance name and placed in orientation N. The die is
1.23 times as wide as it is tall.

Band height
~~~~~~~~~~~

The band's logic stands in three islands, which are sized from the
synthesized netlist at 58% of their rows. Each flop is counted at the area of
its scan twin, because the scan swap replaces it before placement. The present
netlist needs 429,698 um2 of cells and so 740,859 um2 of rows. At the planned
200 um the islands would need about 3,840 um of a band only 3,381 um long.

The root island must keep the middle of the south edge for the clock cluster,
and the east island alone holds 303,431 um2 (both FIFOs, the net side and the
parser). Below 90 rows the east island and its mux regions reach past the
middle. The trial global routes of runs/top-r01.rst then set the height:

.. list-table::
   :header-rows: 1

   * - Band
     - Lane halo
     - Trial route overflow (tracks)
     - Setup at trial route, core_clk / net_clk
   * - 90 rows
     - 1 row
     - 124,299
     - -2.28 / -1.06 ns
   * - 110 rows
     - 1 row
     - 26,491
     - +0.58 / -0.76 ns
   * - 110 rows
     - 8 rows
     - 20,063
     - +1.34 / -0.24 ns
   * - 120 rows
     - 8 rows
     - 5,840
     - +1.68 / +0.25 ns

The band was set at 120 rows and the halo at 8 rows. Note that the band must be
sized again whenever the top's RTL changes by more than a few percent. The
floorplan script stops with a message when the islands no longer fit.

Islands
~~~~~~~

The floorplan script puts every cell of the top into one island, by its module
and by what it connects to, and fences each island with an inclusive region.

.. list-table::
   :header-rows: 1

   * - Island
     - Contents
     - x (um)
     - Cells at synthesis
     - Cell area (um2)
     - Rows used after placement
   * - West
     - S1 stage
     - 4.80 to 54.24
     - 205
     - 12,909
     - 65.6%
   * - Mux 1
     - readout mux of lanes 0 and 1
     - 1373.76 to 1404.00
     - 159
     - 1,731
     - 12.8%
   * - Root
     - clock muxes, regional gates and their enable registers, sync logic,
       resets, lane reset registers, offload sequencer, lane merge,
       packetizer
     - 1486.08 to 1904.16
     - 5,381
     - 109,882
     - 59.1%
   * - Mux 2
     - readout mux of lanes 2 and 3
     - 2172.00 to 2202.24
     - 159
     - 1,727
     - 11.8%
   * - Mux 3
     - readout gating of lane 3
     - 2202.24 to 2232.48
     - 2
     - 18
     - 0.2%
   * - East
     - S2 stage, TX and RX FIFOs, TX and RX stream, configuration parser,
       net_clk root mux
     - 2232.48 to 3385.92
     - 13,957
     - 303,431
     - 59.7%

Every island spans the full height of the band. The sorting follows these
rules:

- A flop of ``u_passthru`` that drives a ``bf_*`` pin is S2 and goes east. The
  rest of ``u_passthru`` is S1 and goes west.
- A cell that reads the ``ro_data`` pins of lanes on one side of the root goes
  to the mux region of the lane nearest the root. Synthesis folds nearly all
  of the gating of lanes 0 and 3 into the mux cells of lanes 1 and 2, so the
  region of lane 3 holds two cells and lane 0 gets none.
- The mux whose functional input is ``net_clk`` goes east, and so do the
  stream, FIFO and parser modules.
- Everything else goes to the root.

A mux region is centred under its lane's readout pins, as far as the islands
between it and the root allow, and is at least 30 um wide. The band between
the islands is a bus channel, covered by a soft placement blockage. The placer
keeps logic out of it, and repair may still put repeaters there. With 120
rows the channels run from 54.24 to 1373.76 um, from 1404.00 to 1486.08 um
and from 1904.16 to 2172.00 um. The S1 bus
therefore crosses the root and the east island over their logic on its way to
S2.

Clock cluster
~~~~~~~~~~~~~

The five regional gates stand in one row, four rows above the south edge of
the band, centred on ``core_clk``. They are ordered by the x of the branch that
each drives, and each has its enable register directly west of it. The
``core_clk`` root mux stands one row below them. These cells are placed FIRM
by the floorplan. The ``net_clk`` root mux is placed freely in the east island.

Pins
~~~~

The order of both edges is kept in ``flow/top/pin_order.tcl``, which the
floorplan script reads and checks against the netlist's ports. West and east
pins sit 0.42 um apart, alternately on Metal3 and Metal5, from south to north.
A bus is placed with its most significant bit first.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, south to north
     - y (um)
   * - West
     - ``fb_valid``, ``fb_sync``, ``fb_subband[8:0]``, ``fb_data[191:0]``
     - 170.94 to 255.78
   * - East
     - ``bf_valid``, ``bf_sync``, ``bf_subband[8:0]``, ``bf_data[191:0]``
     - 170.94 to 255.78
   * - East
     - ``net_rst_n``, ``rx_axis_tready``, ``rx_axis_tvalid``,
       ``rx_axis_tlast``, ``rx_axis_tkeep[3:0]``, ``rx_axis_tdata[31:0]``
     - 256.20 to 272.58
   * - East
     - ``net_clk``
     - 273.00
   * - East
     - ``tx_axis_tready``, ``tx_axis_tvalid``, ``tx_axis_tlast``,
       ``tx_axis_tkeep[3:0]``, ``tx_axis_tdata[31:0]``
     - 273.42 to 289.38

Each ``bf_*`` bit leaves at the height at which its ``fb_*`` bit enters.

South pins sit 1.44 um apart, alternately on Metal2 and Metal4. Lane a's chains
lie right under the lane's own scan pins, so their wires run straight up.

.. list-table::
   :header-rows: 1

   * - Group, west to east
     - Pins
     - x (um)
   * - Lane 0
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 324.96 to 329.28, 656.16 to 660.48
   * - Lane 1
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - 1175.04 to 1179.36, 1506.24 to 1510.56
   * - Root
     - ``scan_in[16]``, ``scan_out[16]``, ``scan_in[17]``, ``scan_out[17]``,
       ``scan_in[18]``, ``scan_out[18]``, ``core_rst_n``, ``scan_en``,
       ``test_mode``, ``core_clk``, ``scan_clk``, ``chip_id[4:0]``
     - 1682.40 to 1704.00, ``core_clk`` at 1695.36 (the middle of the edge)
   * - Lane 2
     - ``scan_in[11:8]``, ``scan_out[11:8]``
     - 2025.12 to 2029.44, 2356.32 to 2360.64
   * - Lane 3
     - ``scan_in[15:12]``, ``scan_out[15:12]``
     - 2875.20 to 2879.52, 3206.40 to 3210.72
   * - Net chain
     - ``scan_in[19]``, ``scan_out[19]``
     - 3364.32, 3365.76

Nothing lies on the north edge.

Power grid
~~~~~~~~~~

The top has one supply, VDD, with return VSS.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch of each net
   * - Metal1
     - rails along the band's rows
     - 0.44 um
     - every row
   * - TopMetal1
     - upright straps over the whole die, VDD and VSS 25.2 um apart
     - 4.0 um
     - 50.4 um

The TopMetal1 straps are the block's supply pins, where the chip grid lands
from TopMetal2. They join the band's rails through via stacks and cross the
lanes' Metal5 straps, which are the lanes' supply pins, with a via at every
crossing. TopMetal2 stays empty, so no TopMetal2 spacing applies. The grid
passes the floorplanning check of both nets. Its static drop has not been
measured yet.

Constraints
-----------

The top has two constraint files, ``sdc/ullapool_sst.func.sdc`` and
``sdc/ullapool_sst.shift.sdc``, arranged by clock and interface.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Port
     - Period
     - Uncertainty (setup / hold)
     - Case analysis
   * - func
     - core_clk
     - ``core_clk``
     - 10.0 ns
     - 0.3 / 0.05 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - func
     - net_clk
     - ``net_clk``
     - 6.4 ns
     - 0.2 / 0.05 ns
     -
   * - shift
     - scan_clk
     - ``scan_clk``
     - 40.0 ns
     - 0.3 / 0.05 ns
     - ``test_mode`` 1, ``scan_en`` 1

Both modes derate cells and nets by 5%, early and late. Every input, clocks
included, is driven by ``sg13g2_buf_4``, and every output sees 10 fF, because
the neighbours are standard-cell blocks of the same chip.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the port registers
(``at_mean_arrival``), so the tree's insertion delay takes nothing from them.
All minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Delay
   * - ``fb_*``, ``chip_id``
     - func
     - core_clk
     - input 4.5 ns
   * - ``bf_*``
     - func
     - core_clk
     - output 4.0 ns
   * - ``tx_axis_*``, ``rx_axis_*``
     - func
     - net_clk
     - input and output 3.5 ns
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - func
     - core_clk
     - input 4.5 ns, output 4.0 ns
   * - ``scan_in[19]``, ``scan_out[19]``
     - func
     - net_clk
     - input and output 3.5 ns
   * - ``scan_clk``
     - func
     - core_clk
     - input 4.5 ns
   * - every other port
     - shift
     - scan_clk
     - input and output 10.0 ns

``chip_id`` is a static strap and gets the west-edge budget. The idle clock
pins of each mode (``scan_clk`` in func, ``core_clk`` and ``net_clk`` in shift)
reach only the root muxes, which case analysis holds on the other input. Their
delays time nothing and keep every input under a clock.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` and ``net_rst_n`` are asynchronous and reach only the first
stage of their reset synchronizers. Each gets the clock of its synchronizer
with a delay of 0, a ``set_max_delay`` of 5.0 ns that ignores clock latency,
and no hold check.

core_clk and net_clk cross only through Gray-coded FIFO pointers, two-flop
synchronizers and the FIFO read data that the pointers release. Each direction
is bounded by a ``set_max_delay`` of 5.0 ns that ignores clock latency, below
one net_clk period, and has no hold check. The two clocks are never put in
clock groups, so no crossing is left unbounded.

Cycle split with the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane input is registered at the lane boundary and every lane output
comes straight from a register, so each path between the levels takes one
cycle. The lane's constraints give the top 7.0 ns of each core_clk cycle (28.0 ns
of each scan_clk cycle) and keep the rest. The top times these paths against
the lane's Liberty view, which carries the lane's own clock tree and boundary
logic.

.. list-table::
   :header-rows: 1

   * - Path
     - Top's share
     - Lane's share
   * - top register to lane register
     - clock-to-output and the band wire to the lane pin, 7.0 ns
     - pin to boundary register, 3.0 ns
   * - lane register to top register
     - lane pin through the band to the top register, 7.0 ns
     - boundary register to pin, 3.0 ns

The S1 bus reaches lane 3 from the west island across about 2,900 um, which
is the longest of these paths.

Gate enables
~~~~~~~~~~~~

Each enable register sits beside its gate at the root and is clocked from the
ungated trunk. Once the tree is built the register's clock carries the full
insertion delay, while the gate's clock pin, near the root, does not. The enable
path therefore loses most of the insertion delay. With about 3 ns of insertion
it keeps 10 - 3 - 0.3 = 6.7 ns. The flow reports these paths on their own
(``reports/place_gate_enables.rpt``). With ideal clocks after placement the
worst has 9.16 ns of slack.

Scan
----

Synthesis uses no scan flop. After the floorplan every flop is swapped for its
scan twin and joined to ``scan_en``, keeping its island and, for an enable
register, its fixed place. After global placement the flops are sorted by the
clock port behind their tree, through buffers, gates and the functional input
of the root mux. The core_clk flops form chains 16 to 18, cut by x into strips
of equal count, and the net_clk flops form chain 19. No chain holds more than
650 flops or mixes the trees. A flop that loads straight from a register of
the other tree, or from ``core_rst_n`` or ``net_rst_n``, is a synchronizer's
first stage and is moved off the end of its chain. The stitch keeps the port
buffers and removes the tie cells that held ``scan_out[19:16]`` low in the RTL.
Lane a's chains run from ``scan_in[4a+k]`` through the lane to
``scan_out[4a+k]``, as the RTL already connects them.

The present RTL holds 3,185 core_clk flops and 1,472 net_clk flops, which need
5 and 3 chains of 650. The stitch therefore stops (runs/top-r02.rst), and the
flow does not reach detailed placement until the flop count or the chain plan
changes.

Placement
---------

Global placement is driven by timing and routability at a target density of
0.65, inside the island fences. It leaves the netlist alone, because a buffer
that it added would join no island. Port buffers are added before it, and
each joins the island nearest the pins it connects to. ``test_mode``, which
stays under case analysis, gets its buffer by hand.

The top routes on Metal2 to TopMetal1. The band's buses run east and west on
Metal3 and Metal5 alone, so the routing adjustments are 0.3 on Metal2, 0.15 on
Metal3 and 0.1 on Metal4, Metal5 and TopMetal1.

Repair follows global placement and the stitch: slew, load, fanout and wires
over 600 um first, which also gives ``scan_en`` its buffer tree, then setup with
no margin and hold with 0.05 ns in hand at both corners, and legal placement.
The scan enable is timed as a free input at the functional period, so hold
repair covers the shift paths too.

Results
~~~~~~~

These figures come from the latest trial, with the chain limit lifted in a
copy of the flow as in runs/top-r01.rst. Clocks are ideal at the top, and the
lanes are timed by views of their routed database, with the lane's clock
tree and extracted wires. The top's own wires are estimated, so every figure
is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells of the top after synthesis (lanes aside)
     - 19,863, of them 4,657 registers, 361,904 um2
   * - Cells of the top after placement
     - 23,631, 456,487 um2
   * - Setup at placement, slow corner
     - core_clk +2.64 ns, net_clk +0.22 ns, crossings +1.78 ns, TNS 0
   * - Hold at placement, fast corner
     - core_clk +0.06 ns, net_clk +0.16 ns
   * - Setup at trial route, slow corner
     - core_clk +2.79 ns, net_clk +0.20 ns
   * - Trial route overflow
     - 2,158 tracks, nearly all on Metal3 and Metal5

The worst core_clk paths run from ``fb_sync`` at the west pins to the interval
and offload state of ``u_interval`` at the root, about 1,500 um away. The
worst net_clk paths run from ``tx_axis_tready`` through the ready logic of
``u_tx_stream`` to the read count of the TX FIFO, after 3.5 ns of input delay.
The worst crossings are the TX FIFO's read data into ``u_tx_stream``. The
worst hold path at the fast corner, +0.06 ns, is the start of chain 16.

Lane abstract
-------------

``flow/lane_abstract.tcl`` writes the lane's LEF and one Liberty view for each
corner (slow, typ, fast) from the lane's latest database. Each corner runs in a
session of its own, because with several corners loaded every view would get
the slow corner's clock-to-output and hide hold misses at the top. The
script reads the lane's functional constraints without their
``set_driving_cell`` lines, which would add a slow-library cell to every arc,
and frees ``scan_en`` so that the views also hold the scan paths. A lane with a
built tree is timed with propagated clocks, and a routed lane is extracted.
The latest database is the last of the lane's stages that exists, in the
order floorplan, scan_swap, pdn, place_global, scan_stitch, place_detail, cts,
route_global, fill, route_detail, eco and final. The present views come from
the routed lane.

Run sequence
------------

Each stage opens the database of the stage before and writes its own, with a
DEF beside it, into ``build/ullapool_sst/``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - lane_abstract
     - ``flow/lane_abstract.tcl``
     - the lane's LEF and Liberty views
   * - synth
     - in ``tools/flow_top.mk``
     - synthesis at the slow corner with the lane as one instance of its
       views, registers kept by name, modules kept so that every cell name
       starts with its module
   * - floorplan
     - ``flow/top/floorplan.tcl``
     - outline, lanes, islands, channels, clock cluster, pins
   * - scan_swap
     - ``flow/top/scan_swap.tcl``
     - scan twins
   * - pdn
     - ``flow/top/pdn.tcl``
     - power grid
   * - place_global
     - ``flow/top/place_global.tcl``
     - port buffers, global placement
   * - scan_stitch
     - ``flow/top/scan_stitch.tcl``
     - chains 16 to 19, lane chains
   * - place_detail
     - ``flow/top/place_detail.tcl``
     - repair, legal placement, reports, a trial global route

The settings live in ``flow/top/floorplan_settings.tcl`` and
``flow/top/place_settings.tcl``. To build the lane's views and run the top,
you type::

    make -f tools/flow_top.mk lane_abstract top_layout

You can name a single stage as ``top_floorplan``, ``top_place_global`` and so
on. ``LANE_ODB`` names the lane database that the views are taken from (by
default the last stage that exists under ``build/sst_lane``), ``LANE_ABSTRACT``
the folder of the views, and ``TOP_THREADS`` the threads of each tool, 4 by
default. ``place_detail`` writes its reports to ``build/ullapool_sst/reports``
and prints the cells, the use of each island, and setup and hold for each
clock, for the crossings and for the gate enables.

Not yet done
------------

Clock tree, routing, extraction, the static drop of the grid and sign-off
have not been run on the top. The trial global route still overflows by
2,158 tracks, and detailed routing will show whether that closes.
