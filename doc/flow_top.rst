Top-level physical flow
=======================

The top ``ullapool_sst`` holds four copies of the hardened lane ``sst_lane``
and its own logic. The lanes stand side by side across the die, lane 0 in the
west, and every lane pin lies on the lane's south edge. The top's own logic
fills a band along the whole south edge of the die, under those pins. The
filterbank stream enters the band on the west edge. The beamformer stream,
both AXI4-Stream ports and ``net_clk`` are on the east edge, and ``core_clk``
enters at the middle of the south edge. The tools that run each step are
listed in ``tools/README.rst``.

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
     - 779.52 x 2177.28 um
     - the lane's own outline, read from its abstract
   * - Lane pitch
     - 819.84 um
     - lane width and a 40 um channel, rounded up to the 0.48 um site grid,
       which leaves channels of 40.32 um
   * - Die
     - 3269.76 x 2422.98 um (7,922,563 um2, 1.35 to 1)
     - four lanes, three channels and 15.36 um on the west and east; band,
       halo, lane and at least 15 um on the north, rounded up to a row
   * - Band
     - 56 rows (211.68 um), from y 3.78 to 215.46 um
     - see `Band height`_
   * - Lane halo
     - 4 rows (15.12 um)
     - room for the wires that leave each lane's pins
   * - Lanes
     - lower edge at y 230.58 um, x at 15.36, 835.20, 1655.04 and 2474.88 um
     - placed by the floorplan script

The specification's goal for the die is at most 8,250,000 um2: four lanes at
their goal, the top's cells at 58% in a band across the die, the 40 um
channels, the halo and the edges. Only the band has rows. The lanes and their
channels hold no cell of the top, so the floorplan removes every row above
the band. The lanes are found by their master, ordered by instance name and
placed in orientation N. The die height follows the lane's outline, so it
moves when the lane is sized again.

Band height
~~~~~~~~~~~

The band's buses run east and west on Metal3 and Metal5 only, because Metal1
holds the cells' pins and rails, TopMetal1 runs north and south and TopMetal2
is the chip's. The band's cell area per micron of its length is fixed by the
die's width, so a lower band only routes if fewer nets cross each vertical
cut. ``scripts/cut_budget.py`` predicts those nets from the synthesized
netlist and an arrangement of ``flow/top/band_plan.json``, and counts them on
a placed DEF:

.. code-block:: none

   python3 scripts/cut_budget.py --plan flow/top/band_plan.json \
     --lef STDCELL.lef --lef LANE.lef predict --netlist synth.v \
     --liberty STDCELL.lib --liberty LANE.lib --arrangement middle_chain --rows 60

   python3 scripts/cut_budget.py --plan flow/top/band_plan.json \
     --lef STDCELL.lef --lef LANE.lef measure --def place_detail.def --rows 60 \
     --cuts 20,40,...,3240 --arrangement middle_chain --busiest 3

The supply at a cut is the Metal3 and Metal5 tracks of the band less the
global router's adjustments and the via stacks of the TopMetal1 straps: 884
tracks at 56 rows, 884 at 58, 915 at 60 and 1,066 at 70. runs/band-r01.rst
gives the model, its check against release 1.2's band and the trials, and
runs/top-r12.rst the choice of release 1.4's band.

.. list-table::
   :header-rows: 1

   * - Band
     - Readout
     - Trial route overflow (tracks)
     - Run
   * - 58 rows
     - 160 bits
     - 361
     - band-r01, trial 3
   * - 60 rows
     - 160 bits
     - 27
     - band-r01, trial 4
   * - 62 rows
     - 160 bits
     - 0
     - band-r01, trial 6
   * - 58 rows
     - 80 bits
     - 1
     - band-r01, trial 8
   * - 60 rows
     - 80 bits
     - 3
     - band-r01, trial 9

Release 1.3 had 60 rows, where its cells used 58.1%. The local gates of
release 1.4 took their banks' hold multiplexers out, and its cells used 54.8%
of 59 rows, so the window of 58% asks for 55 or 56 rows. At 56 rows the budget
first predicted 877 nets at the busiest cut, in the header region, against
852 tracks, because the offload copy's 275 bits ran on to the packetizer. The
header unit now builds and selects the header words itself, so 72 nets join
the two units, and the budget predicts 829 nets at the busiest cut, against
852. The band has 56 rows, where the placed cells use 57.9% and the busiest
placed cut carries 832 nets. The global route stage leaves up to 10 tracks of
overflow to detailed routing, which clears them. Note that the band must be
sized again whenever the top's RTL changes by more than a few percent.

Regions
~~~~~~~

The floorplan script puts every cell of the top into one region of the band
plan's chosen arrangement (``chosen`` in ``flow/top/band_plan.json``), by its
module and by what it connects to, and fences each region over the full
height of the band. The regions are laid out west to east in the plan's
order and share the band's length in proportion to their synthesized area,
so all start at the same use, with a reserve for the west region's hold
cells. The figures below are those of the present netlist, with the use
after placement from the floorplan check.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - x (um)
     - Cells at synthesis
     - Cell area (um2)
     - Rows used after placement
   * - west
     - S1 stage
     - 4.80 to 201.60
     - 206
     - 12,917
     - 36.6%
   * - root
     - clock muxes' control, regional gate enables, sync logic, core-side
       resets, lane reset registers
     - 201.60 to 268.32
     - 344
     - 7,517
     - 53.0%
   * - config
     - configuration parser
     - 268.32 to 769.92
     - 2,790
     - 56,631
     - 59.9%
   * - header
     - header copies, interval index and overrun count, header words and
       their checksum
     - 769.92 to 1270.08
     - 2,505
     - 56,491
     - 58.7%
   * - packetizer
     - offload sequencer, merge register and landing buffer, packetizer,
       the fixed clock cluster
     - 1270.08 to 1802.40
     - 2,658
     - 60,131
     - 56.8%
   * - transmit
     - TX FIFO
     - 1802.40 to 2533.92
     - 2,423
     - 82,644
     - 59.6%
   * - net
     - S2 stage, TX and RX stream, RX FIFO, net-side resets, net_clk root mux
     - 2533.92 to 3264.96
     - 2,180
     - 82,599
     - 61.1%

The order follows the buses between the regions, not the direction of the
stream: the RX FIFO feeds the parser (76 bits), the parser the header copies
(216), the header words the packetizer (64, with 8 back) and the packetizer
the TX FIFO (64), so each bus crosses one region edge. The RX FIFO's read data still
crosses the band from the net region to the parser, because the RX and TX
FIFOs both sit at the east pins. The sorting follows these rules:

- A flop of ``u_passthru`` that drives a ``bf_*`` pin is S2 and goes to the
  net region. The rest of ``u_passthru`` is S1 and goes west.
- A cell that reads a lane's ``ro_data`` pins is a merge cell (below).
- The mux whose functional input is ``net_clk`` goes with S2.
- A flop on the ``net_clk`` root goes to the net region, and so does any cell
  of the root modules whose loads are all there, pass after pass until none
  moves. This moves the net side of ``u_reset_sync`` onto the compact net
  tree.
- Glue cells of the top level join the region that most of their neighbours
  stand in.

The readout merges from both ends of the band: lanes 0 and 1 feed a bus that
flows east, lanes 3 and 2 one that flows west, and an OR joins them at the
merge register in the packetizer region. Each lane's stage is an instance of
its own, so synthesis cannot join two lanes' stages into one cell between
their pins. Every merge cell is fixed under the pins that it reads, in the
top 8 rows of the band, one bit to a row in turn.

The west region's reserve of 9,300 um2 covers what later stages add there
beyond the band's usual growth. In release 1.3 the filterbank inputs carried
265 hold cells of 3,963 um2 after the tree. Release 1.4 clocks the S1 flops
as one group on the trunk's west tap, where their arrival spreads over
0.011 ns at the slow corner, and the final layout holds 320 delay cells of
4,155 um2 on the inputs, counted along each input's path on the final
database (557 in release 1.3 by the same count). The region ends at 36.6%.
What remains is the derate on the two clock paths of each input's hold
check. On ``fb_data[100]`` at the fast corner in flat timing, the port budget
counts from the mean-arrival register ``u_lane0/u_corr.yy[12]``, whose clock
arrives at 1.280 ns with the early derate, while ``s1_data[100]`` captures at
1.432 ns with the late one. The two paths share only the root, so no
pessimism is credited back, and with the hold uncertainty of 50 ps and a hold
time of -0.094 ns an input path of 0.08 ns needs 0.13 ns more with the
repair's margin. Clocking the S1 group that much earlier at the fast corner
would take about 0.3 ns at the slow corner, where sign-off holds the
registers on port paths to 2% of the period or 300 ps of the mean, so no
change was made (runs/top-r12.rst).

The parser's and the header copies' cells are padded by one site in global
placement, because their own wiring is dense and runs east and west.

Clock cluster
~~~~~~~~~~~~~

The five regional gates are the clock gates on the ``core_clk`` root. They
stand in one row, four rows above the south edge of the band, centred on
``core_clk``. They are ordered by the x of the branch that each drives, and
each has its enable register directly west of it. The ``core_clk`` root mux
stands one row below them. These cells are placed FIRM by the floorplan and
join the packetizer region, in which they stand. A cluster that would straddle
a region's edge moves west until it ends there, since a cell across the edge
fails the placer's region check. The ``net_clk`` root mux and the RX FIFO's 8
row gates, which hang on the ``net_clk`` root, are placed freely in the net
region.

Spare cells
~~~~~~~~~~~

The top holds clusters of spare cells for later metal-only changes. The
floorplan script builds them with ``create_spare_cluster`` from
``flow/common/spares.tcl``, once the islands, the clock cluster and the
readout cells stand and before any placement. A cluster holds two NAND2, two
NOR2, two inverters, an AOI21, an OAI21, a MUX2, an XOR2, a buffer and two
``sg13g2_sdfrbp_1`` scan flops, all of drive strength 1, with shared tie
cells of at most eight pins each. Logic and data inputs are tied low and the
flops' ``RESET_B`` high, and every logic output is left open. A cluster takes
17 cells and 265 um2 in four rows of at most 20.16 um.

Each region gets one cluster in about every 200 um of its width
(``spare_pitch``), with its lowest row on row 33 of the band. Every cluster is
centred between two TopMetal1 straps, so that no via stack of the grid covers
its pins. The cells are named ``spare_<region>_<index>_<member>``, are fixed
as LOCKED and join the group of their region. With the present netlist the
band holds 16 clusters, 272 cells and 32 flops.

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
     - Lower left corners, x (um)
     - Flop clock
   * - west, root
     - 1 each
     - 95.52, 196.32
     - ``core_clk``
   * - config, header
     - 2 each
     - 347.52, 574.56, 801.12, 977.76
     - ``core_clk``
   * - packetizer
     - 3
     - 1179.36, 1405.92, 1607.52
     - ``core_clk``
   * - transmit
     - 4
     - 1834.56 to 2439.36, 201.6 apart
     - ``core_clk``
   * - net
     - 3
     - 2665.92, 2892.48, 3144.48
     - ``net_clk``

Every corner lies at y 128.52 um. The flops are connected to the output of
their clock's root mux from the start, so the clock tree stage hangs them on
the ungated tap of their region (``core_west``, ``core_root``,
``core_packetizer`` and the others, or ``net_net``) like any other register of
the trunk. The core_clk flops stand in chains 16 to 21 and the net_clk ones in
chains 22 to 24. No regional gate stands
between a spare flop and its clock pin, so a change that uses the flop never
depends on a gate's enable. The flops take ``scan_en`` on ``SCE``, and the
stitch puts them into the chains of their tree by place, like every other
flop. They count as sinks in the clock reports.

The logic cells, the tie cells and the tie nets are marked do-not-touch, so no
repair resizes, removes or buffers them. The flops are left free, because the
tree builder must connect them. A tie net is named after its tie cell with
``_net`` added, since a Verilog netlist may not give a net and an instance the
same name. After its last repair the ECO stage checks every
cluster and stops the flow if a spare cell has another master or is no longer
LOCKED, if a logic or tie cell is open to repair, if a tied pin has left the
tie nets of its cluster, if a tie net has gained a driver or a load, or if a
spare flop reaches its clock port through a clock gate. In a scratch session
the check failed on damaged copies of a final database (a buffered tie net,
a resized flop, an unlocked cell, a removed cell, a flop moved under a lane
gate) and passed on the clean one. No target of the make files repeats that
test. The final stage lists every spare cell in ``spares.txt``, with its
cell, place, orientation and clock port.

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
     - 76.44 to 161.28
   * - East
     - ``bf_valid``, ``bf_sync``, ``bf_subband[8:0]``, ``bf_data[191:0]``
     - 76.44 to 161.28
   * - East
     - ``net_rst_n``, ``rx_axis_tready``, ``rx_axis_tvalid``,
       ``rx_axis_tlast``, ``rx_axis_tkeep[3:0]``, ``rx_axis_tdata[31:0]``
     - 161.70 to 178.08
   * - East
     - ``net_clk``
     - 178.50
   * - East
     - ``tx_axis_tready``, ``tx_axis_tvalid``, ``tx_axis_tlast``,
       ``tx_axis_tkeep[3:0]``, ``tx_axis_tdata[31:0]``
     - 178.92 to 194.88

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
     - 310.08 to 314.40, 641.28 to 645.60
   * - Lane 1
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - 1129.92 to 1134.24, 1461.12 to 1465.44
   * - Root
     - ``scan_in[16]``, ``scan_out[16]`` and so on to ``scan_in[21]``,
       ``scan_out[21]``, then ``core_rst_n``, ``scan_en``, ``test_mode``,
       ``core_clk``, ``scan_clk``, ``chip_id[4:0]``
     - 1613.28 to 1643.52, ``core_clk`` at 1634.88 (the middle of the edge)
   * - Lane 2
     - ``scan_in[11:8]``, ``scan_out[11:8]``
     - 1949.76 to 1954.08, 2280.96 to 2285.28
   * - Lane 3
     - ``scan_in[15:12]``, ``scan_out[15:12]``
     - 2769.60 to 2773.92, 3100.80 to 3105.12
   * - Net chains
     - ``scan_in[22]``, ``scan_out[22]`` to ``scan_in[24]``, ``scan_out[24]``
     - 3237.60 to 3244.80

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
from TopMetal2. They cross the lanes' Metal5 straps, which are the lanes'
supply pins, with a via at every crossing. TopMetal2 stays empty, so no
TopMetal2 spacing applies.

A via stack from a strap to a rail covers Metal2 to Metal5 at every row, and
the global route overflowed at the strap columns, where the band's buses run
east and west on Metal3 and Metal5. Every second strap pair therefore keeps
its stacks on one row in four only (5,940 shapes go). A rail then carries its
row's current at most 50 um between two full stacks. The grid passes the
floorplanning check of both nets, and sign-off measures its drop.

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
   * - ``scan_in[21:0]``, ``scan_out[21:0]``
     - func
     - core_clk
     - input 4.5 ns, output 4.0 ns
   * - ``scan_in[24:22]``, ``scan_out[24:22]``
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
delays time nothing and keep every input under a clock. The sign-off
configuration holds every budget of this table.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` and ``net_rst_n`` are asynchronous and reach only the first
stage of their reset synchronizers. Each gets the clock of its synchronizer
(``scan_clk`` in shift) with a delay of 0 from the clock's source, a
``set_max_delay`` of 5.0 ns that ignores clock latency, and no hold check.
The delay must not count from the mean arrival. In shift that arrival lies
about 3 ns after the source, and the 5.0 ns bound then failed by 0.25 ns.

core_clk and net_clk cross only through Gray-coded FIFO pointers, two-flop
synchronizers and the FIFO read data that the pointers release. Each direction
is bounded by a ``set_max_delay`` of 5.0 ns that ignores clock latency, below
one net_clk period, and has no hold check. The two clocks are never put in
clock groups, so no crossing is left unbounded.

Cycle split with the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane input is registered at the lane boundary and every lane output
comes straight from a register, so each path between the levels takes one
cycle. The lane's constraints give the top 6.1 ns of each 9.091 ns core_clk cycle
(28.0 ns of each scan_clk cycle) and keep the rest. The top times these paths against
the lane's Liberty view, which carries the lane's own clock tree and boundary
logic.

.. list-table::
   :header-rows: 1

   * - Path
     - Top's share
     - Lane's share
   * - top register to lane register
     - clock-to-output and the band wire to the lane pin, 6.1 ns
     - pin to boundary register, 2.991 ns
   * - lane register to top register
     - lane pin through the band to the top register, 6.1 ns
     - boundary register to pin, 2.991 ns

The S1 bus reaches lane 3 from the west island across about 2,900 um, which
is the longest of these paths.

Gate enables
~~~~~~~~~~~~

Each enable register sits beside its gate at the root and is clocked from the
ungated trunk. Once the tree is built the register's clock carries the full
insertion delay, while the gate's clock pin, near the root, does not. The enable
path therefore loses most of the insertion delay. With the 3.1 ns of the
present tree it keeps about 9.091 - 3.1 - 0.3 = 5.7 ns, less its own logic. The
RX FIFO's row gates are enabled on the net tree, whose 6.4 ns period leaves
them less, and they set the worst enable slack of the report.

Scan
----

Synthesis uses no scan flop. After the floorplan every flop is swapped for its
scan twin and joined to ``scan_en``, keeping its island and, for an enable
register, its fixed place. After global placement the flops are sorted by the
clock port behind their tree, through buffers, gates and the functional input
of the root mux. The core_clk flops form chains 16 to 21 and the net_clk flops
chains 22 to 24, each set cut by x into strips of equal count.

.. list-table::
   :header-rows: 1

   * - Chains
     - Tree
     - Flops
     - Flops a chain
   * - 16 to 21
     - core_clk
     - 3,229, 30 of them spare
     - 538 to 539
   * - 22 to 24
     - net_clk
     - 948, 6 of them spare
     - 316

No chain holds more than 650 flops or mixes the trees. A flop that loads
straight from a register of the other tree, or from ``core_rst_n`` or
``net_rst_n``, is a synchronizer's first stage and is moved off the end of its
chain. The stitch checks every chain end again and stops if one is still such
a stage. The present netlist has 24 of them.

The scan ports carry nothing before the stitch, so the port buffers of
placement pass them by. The stitch gives each scan port that has none a
``sg13g2_buf_2`` at its pin and removes the tie cells that held
``scan_out[24:16]`` low in the RTL. Lane a's chains run from
``scan_in[4a+k]`` through the lane to ``scan_out[4a+k]``, as the RTL already
connects them.

Placement
---------

Global placement is driven by timing and routability at a target density of
0.58, inside the island fences, and the parser's and the header copies' cells
are padded by one site (runs/top-r09.rst). It leaves the netlist alone, because a buffer
that it added would join no island. Port buffers are added before it, and
each joins the island nearest the pins it connects to. ``test_mode``, which
stays under case analysis, gets its buffer by hand. The port buffers are then
kept from later repair, which would otherwise rebuffer a port net and at last
remove its buffer.

The top routes on Metal2 to TopMetal1. The band's buses run east and west on
Metal3 and Metal5 alone, so the routing adjustments are 0.3 on Metal2, 0.15 on
Metal3 and 0.1 on Metal4, Metal5 and TopMetal1.

After global placement and the stitch, every port buffer more than 50 um from
its pin moves beside it and joins the island that it lands in. The placer had
pulled 364 of them towards their loads, up to 427 um, and the wire left
between pin and buffer made the hand-off views differ from flat timing by up
to 37 ps (runs/top-r10.rst).

Repair follows: slew, load, fanout and wires
over 600 um first, which also gives ``scan_en`` its buffer tree, then setup with
no margin and hold with 0.05 ns in hand at both corners, and legal placement.
A repair cell that lands inside an island joins it before legalization,
because the legalizer would otherwise push it out of the fence. The scan enable
is timed as a free input at the functional period, so hold repair covers the
shift paths too.

Clock trees
-----------

The plan of record is a trunk with taps. ``flow/top/cts.tcl`` builds the
trunk by script and leaves only the leaf trees under the taps to the tree
builder, which gets the tap nets in ``-clk_nets`` and so never buffers the
trunk again.

Trunk
~~~~~

Each clock pin first gets a ``sg13g2_buf_8`` at the pin. A ``sg13g2_buf_16``
beside the ``core_clk`` mux drives the five regional gates and the first cell
of each ungated branch, eight loads in all. A branch leaves its source on row 2
of the band, runs east or west along it and climbs to its tap, with
``sg13g2_buf_8`` repeaters evenly spaced no more than 300 um apart. That keeps
every trunk wire below 300 um, or about 45 fF. The tap is a ``sg13g2_buf_8`` at
the centre of its sinks.

.. list-table::
   :header-rows: 1

   * - Branch
     - Source
     - Sinks
     - Length
   * - ``core_west``
     - core trunk
     - S1, 205
     - 1,625 um
   * - ``core_root``
     - core trunk
     - ungated root registers (sync logic, core-side resets, lane reset
       registers), 75
     - 1,506 um
   * - ``core_config``
     - core trunk
     - parser and RX FIFO read side, 603
     - 1,213 um
   * - ``core_header``
     - core trunk
     - header's offload copy and other free registers of the region, 293
     - 716 um
   * - ``core_packetizer``
     - core trunk
     - gate-enable registers and the other ungated registers of the region, 11
     - 130 um
   * - ``core_transmit``
     - core trunk
     - ungated registers of the TX FIFO's region, 8
     - 655 um
   * - ``core_net``
     - core trunk
     - S2 and the core-side registers of the net region, 224
     - 1,611 um
   * - ``core_rows``
     - core trunk
     - the header's 3 local gates and their 264 registers
     - 959 um
   * - ``offload_header``
     - offload gate
     - the header words' checksum registers, 70
     - 474 um
   * - ``offload_packetizer``
     - offload gate
     - offload sequencer, lane merge, landing buffer's head, packetizer, 374
     - 221 um
   * - ``offload_transmit``
     - offload gate
     - ungated registers of the TX FIFO's write side, 26
     - 395 um
   * - ``offload_rows``
     - offload gate
     - the TX FIFO's 16 row gates, the landing buffer's 2 and the packetizer's, with
       1,328 registers
     - 313 um
   * - ``u_lane0`` to ``u_lane3``
     - lane gate
     - the lane's clk pin
     - 577 to 1,389 um
   * - ``net_net``
     - net trunk
     - net-side registers of the net region outside the gated banks, 125
     - 405 um
   * - ``net_transmit``
     - net trunk
     - TX FIFO read side, 26
     - 771 um
   * - ``net_rows``
     - net trunk
     - the RX FIFO's 8 row gates and the streams' 4 gates, with 799 registers
     - 340 um

Each region of the band plan gets its own ungated branch and, where the
offload gate clocks cells in it, an offload branch. The root buffer drives
the five gates and the seven ungated branches, more loads than the fanout
limit of 8, so its loads are split by place behind two buffers, which adds the
same stage to every branch. The figures are those of
the present layout (release 1.4).

The local gates of each clock hang on a branch of their own (``core_rows``,
``offload_rows`` and ``net_rows``), whose tap is split by place into clusters
of 8. The tree builder grows a tree behind each gate. The balance pads such a
group until its latest bank meets its tree's target, and then pads each
earlier gate on its own with ``sg13g2_buf_2`` cells ahead of its clock pin,
since banks of 16 to 216 flops get trees of unequal depth (26 pads in the
present layout). The regional gates are found by name
(``u_clock_ctrl.u_gate_*``), because the header's gates hang on the same
root.

A lane branch ends in a buffer two rows under the top of the band, right
under the lane's clk pin. The net trunk is a ``sg13g2_buf_16`` beside the
``net_clk`` mux. The trunk cells are fixed and kept from repair. In a trial without that,
repair buffered the root net for fanout and moved three of the groups 0.56 ns
later.

Leaf trees
~~~~~~~~~~

The tree builder works on the tap nets and on the nets behind the local
gates, with clusters of 8 sinks at most, no non-default rule and a skew
bound of 0.15 ns. It may still hang more than 8 leaf buffers on a tap, so any
tap above the kit's fanout limit of 8 is split by place into clusters of 8
behind buffers of its own.

Balance
~~~~~~~

Every tap and lane branch is a group. A lane's latency is its clk pin's
arrival plus the middle of the minimum and maximum clock tree latency that its
slow view gives (0.95 and 1.38 ns). The middle keeps the lane's own spread of
about 0.43 ns centred on the top's registers. Each group that comes early gets
delay cells ahead of its branch, ``sg13g2_dlygate4sd3_1`` while the gap is
larger than one of them and ``sg13g2_buf_2`` after that, until it is within
0.04 ns of the latest group of its tree at the slow corner. A tap is padded at
its own place and a lane branch beside its gate. The core tree lands at about
3.1 ns after ``core_clk`` and the net tree at about 2.1 ns after ``net_clk``.

After the balance every cell and net of the clock network, from the root muxes
down to the registers and lane pins, is kept from repair. Then
``::clock_tree_built`` is set, the constraints are read again so that the
port budgets follow the tree, and slew and load are repaired.

In shift both trees carry ``scan_clk``, and the paths between them keep
their hold checks. Before the balance the net tree reached its registers up to
1.25 ns before the core tree did, and the Gray pointer bits into the
synchronizers missed hold by up to 0.98 ns. The script therefore measures
both trees from ``scan_clk`` at the fast corner and puts delay cells ahead of
the ``scan_clk`` input of the earlier tree's mux, until both are equally late.
The functional trees are not touched. In func ``scan_clk`` is a plain input,
so repair buffers its 1.1 mm wire to the net mux. The shift balance therefore
follows that repair, and the cells and nets of ``scan_clk`` up to both muxes
are then kept from repair. Measured before the repair, the balance was off by
0.6 ns at the slow corner on the routed top (runs/top-r08.rst). With 5%
derates on each tree, the balance alone left those paths 0.13 ns short at the
fast corner. The first stage of every synchronizer therefore takes its data
through a ``sg13g2_dlygate4sd1_1`` (22 in the present netlist), which its
5.0 ns bound in the functional mode does not notice.

Setup is then repaired with 0.1 ns in hand, and hold with 0.1 ns in hand at
both corners, which covers the lane inputs at the fast corner.

Routing
-------

Global route
~~~~~~~~~~~~

The island fences are removed before routing, because repair keeps its buffers
out of every fence, even where the best place lies inside one. The island
boxes stay on the block as a property, so the reports still name the islands.

The lanes' abstracts carry no antenna values, so the router cannot see what a
long wire does to the gates behind a lane pin. Each lane input gets an
``sg13g2_antennanp`` two rows under its pin, and each gate that a lane drives
gets one beside it (280 and 667 diodes).

The first route ignores timing, which lets the band's buses leave the crowded
upper rows. The timed route had left 7 to 9 tracks of overflow next to the mux
regions, and the untimed one 1 track. Repair of slew, load, setup with 0.1 ns
in hand and hold with 0.08 ns in hand follows on the global routes, and the
touched nets are routed again. The setup repair takes no buffer out. In the
first trial with spare cells it took out the repeaters of a 2,550 um wire from
the TX FIFO's read mux to the TX stream and left the wire behind a single
``sg13g2_buf_4``. Sign-off timed that path about 0.5 ns slower than the flow
did, and it set the block's worst setup slack. If that incremental route keeps
overflow, the whole top is routed again in the same way. The stage then counts the overflow
in the congestion report and stops the flow, keeping the layout as
``route_global_overflow.odb``, if any track is left. Antenna repair on the
global routes, with 30% kept below the allowed ratios, ends the stage.

Fill, detailed route and ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fill comes before detailed routing, so the router sees every cell's Metal1.
It uses plain fill cells only, because the kit's decap cells break rule M1.b.
The detailed route runs on 4 threads, which are pinned because the route
depends on them.

Metal fill follows detailed routing, in ``flow/top/metal_fill.tcl``. It uses
the rules of ``flow/common/fill_rules.tcl`` on Metal1 to TopMetal1, which the
lane flow's guide lists with their sources in the kit's layout rules
(section Metal fill). Each lane's abstract blocks Metal1 to Metal5 across the
whole lane, so the top fills those layers in the band and the channels only,
and TopMetal1 over the lanes too, where the lanes own no metal. The stage stops
if a shape reaches into a lane on a layer that the lane uses. TopMetal2 carries
the chip's grid and stays empty, so the kit's minimum density of TopMetal2
(TM2.c, 25%) fails at block level and is left to the chip. The ECO and the
final stage ground the fill for extraction as the lane's stages do.

On a trial top (runs/density-r01.rst) the fill added 2.5% of capacitance and
changed the final stage's figures as follows. The fill costs most on the
net_clk paths through the transmit FIFO's read select, whose nets fan out
across the net island, but every figure stays far above the ECO's margin of
0.05 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without metal fill
     - With metal fill
   * - core_clk setup, slow
     - +0.57 ns
     - +0.50 ns
   * - net_clk setup, slow
     - +0.23 ns
     - +0.18 ns
   * - Hold, fast
     - +0.10 ns
     - +0.10 ns
   * - Total capacitance, nominal
     - 659.5 pF
     - 676.1 pF
   * - Fill shapes, Metal1 to TopMetal1
     -
     - 47,234, 57,084, 21,848, 42,970, 20,654, 35,313

``flow/top/eco.tcl`` extracts the routed wires and times them in both modes.
Beside the functional constraints it loads ``sdc/ullapool_sst.shift.sdc`` as a
second mode, with a slow and a fast corner of its own, because the flow's
other stages time func alone and leave the shift paths between the two trees
unchecked. Each corner reads the extracted wires scaled as sign-off scales
them, by 1.12 at the slow corner and 0.88 at the fast one
(``flow/common/rc_corners.tcl``). The stage looks for setup slack under
0.05 ns, hold slack under 0.05 ns in any mode and any slew, load or fanout
violation, and reads the router's violations. Where it finds any it takes the
fill cells and the metal fill out, repairs in place, routes the touched nets
again and fills the rows and layers anew.

It always puts a ``sg13g2_dlygate4sd3_1`` ahead of the port buffers of
``scan_out[24:22]`` and ``tx_axis_tdata[31:0]``. In shift the scan port budget
counts from the mean arrival at the registers. The layout reads the lanes as
blocks, whose registers the mean leaves out, while flat timing across the
levels counts them, and its reference lands later. The net chains and the
transmit data registers sit on the compact net tree, and flat timing found
their output hold up to 0.12 ns short at the fast corner. The transmit data
outputs have 1.39 ns of setup in func, of which the cell takes about 0.6 ns.

On the present layout the ECO found shift hold -0.108 ns at the fast corner
ahead of its delay cells, and 44 endpoints under the margin. It added 740 hold
buffers and ended at +0.101 ns.

Final views
~~~~~~~~~~~

``flow/top/final.tcl`` writes ``final.odb``, ``final.def``, the final netlist
without fill cells and ``final.sdc``, and then ``final.spef``, extracted with
the metal fill grounded. It
reports timing, the clock trees at both corners and the cells. KLayout merges
the GDS from the DEF, the kit's cell layouts and the lane's own GDS
(``build/sst_lane/final.gds``), which already holds the macros. OpenROAD draws
``doc/images/ullapool_sst.png`` from the DEF.

Results
-------

The table comes from the layout of release 1.4 (runs/release-1.4.rst), with
the vias at the technology LEF's resistance. The lanes are timed by the
views of their routed database, written at each corner from that corner's
parasitics, so every figure that crosses a lane pin rests on an abstract.
The ECO and final stages read the extracted wires, fill grounded, scaled to
the slow and fast RC corners.

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk setup (slow)
     - net_clk setup (slow)
     - Hold (fast)
     - Other
   * - Placement, ideal clocks
     - +2.22 ns
     - +0.30 ns
     - +0.10 ns
     - 17,950 cells, 399,297 um2
   * - Clock trees
     - +1.93 ns
     - +0.28 ns
     - +0.01 ns
     - 19,218 cells, 424,707 um2
   * - Global route
     - +1.01 ns
     - +0.47 ns
     - +0.07 ns
     - overflow 1 track after repair, 21,174 cells
   * - Detailed route
     -
     -
     -
     - 0 router violations, 0 antenna violations
   * - ECO, both modes
     - +0.296 ns (worst of all)
     -
     - +0.103 ns (worst of all)
     - hold repair in shift, the transmit outputs' delay cells
   * - Final, extracted
     - +0.30 ns
     - +0.31 ns
     - +0.10 ns
     - 22,219 cells, 449,011 um2, TNS 0

Every stage ends with no slew, load or fanout violation. The own clock
report and sign-off's figures are in the README's table of targets.

Lane abstract
-------------

``flow/lane_abstract.tcl`` writes the lane's LEF and one Liberty view for each
corner (slow, typ, fast) from the lane's latest database. Each corner runs in a
session of its own, because with several corners loaded every view would get
the slow corner's clock-to-output and hide hold misses at the top. The
script reads the lane's functional constraints without their
``set_driving_cell`` lines, which would add a slow-library cell to every arc,
and frees ``scan_en`` so that the views also hold the scan paths. A lane with a
built tree is timed with propagated clocks, and a routed lane is extracted
with its metal fill grounded and its vias at the technology LEF's
resistance, as in the lane's final stage. The extraction is written out and
read back with every capacitance scaled to the corner (1.12 slow, 1.0
typical, 0.88 fast), as the final stages and sign-off scale it, so each view
times the lane at its own corner's parasitics. The grounded fill
is dropped again before the LEF is written, which would else take its net for
a supply pin. The latest database is the last of the lane's stages that
exists, in the order floorplan, scan_swap, pdn, place_global, scan_stitch,
place_detail, cts, route_global, fill, route_detail, metal_fill, eco and
final.

The flow reads the slow and the fast view, and sign-off reads the typical one
too. Where the typical view holds a lane output to a lower load than the other
two, the clock tree stage puts a buffer right under that pin. The present
views agree, so none is added.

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
     - power grid, thinned stacks
   * - place_global
     - ``flow/top/place_global.tcl``
     - port buffers, global placement
   * - scan_stitch
     - ``flow/top/scan_stitch.tcl``
     - chains 16 to 24, scan port buffers, lane chains
   * - place_detail
     - ``flow/top/place_detail.tcl``
     - repair, legal placement, reports, a trial global route
   * - cts
     - ``flow/top/cts.tcl``
     - trunk, leaf trees, balance, shift balance, repair, clock report
   * - route_global
     - ``flow/top/route_global.tcl``
     - lane diodes, global route, repair, overflow gate, antenna repair
   * - fill
     - ``flow/top/fill.tcl``
     - fill cells
   * - route_detail
     - ``flow/top/route_detail.tcl``
     - detailed route
   * - metal_fill
     - ``flow/top/metal_fill.tcl``
     - metal fill on Metal1 to TopMetal1
   * - eco
     - ``flow/top/eco.tcl``
     - extraction and repair in place where needed
   * - final
     - ``flow/top/final.tcl``
     - final database, DEF, netlist, constraints, parasitics, reports

The settings live in ``flow/top/floorplan_settings.tcl``,
``flow/top/place_settings.tcl``, ``flow/top/cts_settings.tcl`` and
``flow/top/route_settings.tcl``. To build the lane's views and the whole top,
with its GDS and picture, you type::

    make -f tools/flow_top.mk top top_picture

A stage runs again when the content of its inputs changes, not their dates.
Each stage has a checksum stamp of its inputs in ``build/ullapool_sst/stamps``,
which is rewritten only when one of them differs. A new lane database or a new
RTL file therefore redoes exactly the stages behind it. The whole top takes
a few minutes from synthesis to the final views on 4 threads.

You can name a single stage as ``top_floorplan``, ``top_cts`` and so on, or
``top_layout`` for the stages up to placement and ``top_routed`` for all of
them. ``LANE_ODB`` names the lane database that the views are taken from (by
default the last stage that exists under ``build/sst_lane``), ``LANE_ABSTRACT``
the folder of the views, ``LANE_GDS`` the lane's GDS and ``TOP_THREADS`` the
threads of each tool, 4 by default. Each stage writes its reports to
``build/ullapool_sst/reports`` and prints cells, island use, and setup and hold
for each clock and for the crossings. The clock tree and final stages also
write ``cts_clocks.rpt`` and ``final_clocks.rpt``.

Sign-off runs on the final DEF and GDS::

    signoff run signoff/ullapool_sst.toml -j 6 --out build/signoff/ullapool_sst

Between layouts, ``--only slack,electrical`` with its own ``--out`` takes a
few minutes. The drc check runs the kit's main and extra rules, which take
about 23 minutes of the run on this die. The last run passed every check
(runs/clean-r03.rst).

Metal-only ECO of release 1.5
-----------------------------

Release 1.5 is built by ``TOP_FLOW=eco``, the default, and the stages above
by ``TOP_FLOW=all_layer`` (``make top_all_layer``, in
``build/ullapool_sst_all_layer``). The ECO takes release 1.4's final top as
its base and changes it in metal and vias alone, to move the configuration
parser's interval bound from 156,250 to 171,875 spectra. Its make rules are
in ``tools/flow_eco.mk`` and its scripts in ``flow/eco``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - eco_base
     - ``tools/release.mk``
     - release 1.4 built from ``d5023c0`` by its own make files in
       ``build/release-1.4/src``, with their default settings
   * - eco_cut
     - ``scripts/base_check.py``, ``flow/eco/find_cut.py``
     - the four digests of ``runs/base-1.4.sha256`` checked, then the base
       net that carries the old bound, found over all 2^18 interval values,
       and the copies of each interval bit that the cone may tap
   * - eco_cone
     - synthesis in ``tools/flow_eco.mk``
     - ``flow/eco/interval_cone.sv`` mapped onto the cells of the base's free
       logic spares alone
   * - eco_map
     - ``flow/eco/map_cone.py``
     - each gate of the cone on a free spare of its cell, by the nets'
       half-perimeter and twice the longest chain, and the edit list
   * - eco_patch
     - ``flow/eco/patch.tcl``, ``tests/check_spares.tcl``
     - the edits on the base's database, the used spares and touched nets,
       and the spare check with that list
   * - eco_equivalence
     - in ``tools/flow_eco.mk``
     - the patched netlist proved equal to the changed RTL, before routing
   * - eco (route)
     - ``flow/eco/route.tcl``
     - the touched nets routed again with every other net held, fill taken
       out where they pass and made again
   * - final
     - ``flow/top/final.tcl``
     - as above; the spare list marks each spare used or free
   * - eco_layers
     - ``scripts/layout_diff.py``
     - changed layers and nets against the base, and a fault for any cell
       added, removed, resized or moved

Any change in the base's DEF or GDS stops the patch before it edits. A bit
is tapped from its flop, or from a buffered or inverted copy of it, whose
base wire stays on Metal4 or below, because a touched net is routed again
whole and a tap on a net that reaches Metal5 would change that mask. The
route turns every other routed net into a special net with its shapes as
fixed special wires, since the router otherwise moves other nets' wires to
make way. Signal nets whose Metal1 or Metal2 wire passes over a used
spare's pins stay free, on Metal2 to Metal4, if they use no higher layer,
and the patch's own nets keep to Metal2 to Metal4. ``make eco-check`` runs
the digest, spare and cell checks on the ECO layout, and ``make
eco-check-bad`` sees a changed base, a moved cell and a wrong bound fail. The
run is runs/eco-r03.rst.

The ECO configurations ``signoff/sst_lane.eco.toml`` and
``signoff/ullapool_sst.eco.toml`` include the main ones and add ``[frozen]``
against release 1.4's layout of each level. ``make signoff`` runs them. The
main configuration judges the all-layer build::

    make signoff-all-layer

Releases 1.4, 1.3 and 1.2 are built from their own commits with ``make
release-1.4`` and so on, and signed off there with ``make
release-1.4-signoff`` (``tools/release.mk``). Release 1.2's metal-only flow,
whose scripts this one grew from, stays with its commit ``0a938db``.

Not yet done
------------

The static drop was measured with the grid fed over all its TopMetal1 straps,
because the chip's bump positions are not known yet. The clock groups are
balanced on placement estimates and not again after routing.
