Integration notes
=================

Ullapool-SST is placed between the filterbank and the beamformer of the
station beamformer chip. The filterbank's subband stream enters on the west
edge and leaves, two core_clk cycles later and bit for bit, on the east edge,
at the same height at which each bit came in. The 10GbE MAC's two
AXI4-Stream interfaces are on the east edge too, and the clock, reset, strap
and scan pins on the south edge. The ports and their behaviour are specified
in the interface specification.

Figures come from the layouts of release 1.7 and from the project's own
checks on them (runs/release-1.7.rst), where not named as an earlier
release's.

Release 1.7
-----------

Release 1.7 keeps release 1.6's function, outline, pins, pin order and
clocks, and changes one behaviour at the MAC's port. A net reset now closes
the transmit port within 4 net_clk cycles of ``net_rst_n`` falling in every
case, as section `Resets`_ states. Release 1.6 kept ``tx_axis_tvalid`` high
up to 14 net_clk cycles when the reset met an empty TX FIFO: while a frame
waited for data, at the end of an offload, or just after a core reset. It
then presented one beat with ``tx_axis_tlast`` and zero data, which a MAC
that holds ``tx_axis_tready`` high in its reset could take.

The lanes are release 1.6's layouts, and the top was laid out again with the
same floorplan. Take the hand-off views and numbered constraints of release
1.7 with its layout, because their numbers moved (section `Port budgets`_).

The standard cells' idle power, measured with the filterbank's data
changing while ``fb_valid`` is low, is 22.13 mW at 110 MHz and 20.30 mW at
100 MHz, 30.1% and 30.3% of full load. This misses the requirements' 15%.
The pass-through switches with the filterbank's data on every cycle,
valid or not, and draws most of it (runs/power-r02.rst). With the data held
still, release 1.6's layouts drew 8.90 mW idle at 110 MHz (12.1%).

Release 1.6
-----------

Release 1.6 is a 110 MHz speed grade: core_clk may run at 9.091 ns, and the
same layouts are signed off at the requirements' 10.0 ns as well. It is a
revision of every layer of both levels, with the function, ports and pin
order of release 1.5. The readout FIFO holds 4 words instead of 5, which the
chip does not see, and both outlines are lower: the lane by nine rows
(34.02 um) and the top with it. What changes at the chip, from the layouts
and own checks of runs/grade-r05.rst:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.6
   * - core_clk period
     - 10.0 ns
     - 9.091 to 10.0 ns (110 to 100 MHz), signed off at both
   * - Die
     - 3,269.76 x 2,457.00 um
     - 3,269.76 x 2,422.98 um; every pin of the west, south and east edges
       at its place
   * - core_clk insertion, slow / fast
     - 3.719 / 1.569 ns
     - 3.735 / 1.593 ns
   * - core_clk skew, lane / block, slow corner
     - 0.402 / 0.563 ns
     - 0.447 / 0.599 ns
   * - net_clk insertion, slow / fast
     - 2.009 / 0.849 ns
     - 2.044 / 0.844 ns
   * - Standard-cell power at full load, typical corner
     - 67.55 mW at 100 MHz
     - 73.26 mW at 110 MHz, 66.88 mW at 100 MHz
   * - Idle to full
     - 12.2%
     - 12.1% at 110 MHz, 12.4% at 100 MHz
   * - Offload, core_clk cycles
     - 6,907 at 100 MHz
     - 7,591 at 110 MHz, 6,907 at 100 MHz
   * - Lane port budgets (top's share of a cycle)
     - 7.0 ns of 10.0 ns
     - 6.1 ns of 9.091 ns, the same 6.1 ns at 10.0 ns
   * - Spare logic cells and flops free
     - top 232 of 247, lanes all 104
     - top all 247, lanes all 104; every spare is free again

The requirements' port delays are unchanged in nanoseconds, so the
filterbank, the beamformer and the MAC see the same budgets at either
period. On release 1.6's layouts of commit 92e222e ``check-handoff`` first
failed on two ports alone: the views gave ``tx_axis_tvalid`` and
``tx_axis_tlast`` their late arcs from net_clk 71 ps later than flat timing
at the slow corner (3.926 against 3.855 ns for ``tx_axis_tvalid``) and 50 ps
later at the typical one, and their numbered budgets left them 69 ps and
49 ps short of their sign-off slack. Two net_clk registers reach each of
these ports: ``u_tx_fifo.rd_empty_q`` gives the worst slack and
``u_reset_sync.net_flush`` the latest arrival, 0.069 ns later, but with
0.121 ns more clock reconvergence credit (flat, slow corner: +0.540 ns
against +0.593 ns). A timing view carries no reconvergence credit, so its
arc follows the latest arrival, and one number per port can carry only one
credit. The check now takes its flat figures with the credit off, as the
views have none, and the numbers fold in the credit that gives each port its
sign-off slack (below). On the same layouts the check then passed, with the
largest gap 3.0 ps in the views and 0.1 ps in the budgets, and its damaged
twin failed as it must. On the final layouts of release 1.6
(runs/grade-r05.rst) it passes with the largest gap 7.0 ps in the views
(``rx_axis_tready``, shift mode, slow corner) and 0.1 ps in the budgets.

Release 1.5
-----------

Release 1.5 is a metal-only change of release 1.4. The configuration parser
accepts intervals of 16 to 171,875 spectra (1.1 s at 100 MHz, 1 s at a core
clock of 110 MHz), and drops a packet that asks for more or fewer whole. The
reset value stays 156,250 spectra. Nothing else changes at the chip: the
lanes are release 1.4's layouts, and the top keeps release 1.4's cells,
outline, pins, pin order, clock tree, supply grid and every shape on Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. The change uses 15 spare
cells of the config region and changes wires on Metal1 to Metal4 and Via1 to
Via3 (runs/eco-r03.rst). The hand-off views, timing and power are those of
release 1.4 within the figures of the release run, so a chip floorplan or
grid made for release 1.4 takes release 1.5 unchanged. The numbered
constraints moved by up to 5 ps (section Port budgets).

Release 1.4
-----------

Release 1.4 is a revision of every layer of both levels that recovers
standard-cell power at full load. The statistics frames, the stream and the
ports behave as in release 1.3. What changes at the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - Outline
     - 3,269.76 x 2,483.46 um
     - 3,269.76 x 2,457.00 um, 26.46 um lower
   * - Signal pins
     - as written below
     - every pin of every edge at its place
   * - TopMetal1 supply pins
     - up to y 2,483.46 um
     - follow the lower outline
   * - Standard-cell power at full load, typical corner
     - 84.82 mW
     - 67.54 mW
   * - Macro power at full load, typical corner
     - 156.86 mW
     - 150.89 mW, the read port being off for first-spectrum samples

The top's band holds its cells in 56 rows instead of 60, and the lanes are
11.34 um lower (runs/top-r12.rst, runs/lane-r13.rst). Register banks that
hold most cycles have clock gates of their own, which the specification
lists under local gating. The gates open in scan shift, so every chain shifts
as before.

Release 1.3 changed the outline from release 1.2's 3,269.76 x 2,521.26 um
and moved ``scan_out[0]`` to ``scan_out[15]`` 115.20 um west each, under each
lane's scan pins (x 526.08 to 530.40, 1,345.92 to 1,350.24, 2,165.76 to
2,170.08 and 2,985.60 to 2,989.92 um). Release 1.4 keeps those places.

Hand-off files
--------------

``make handoff`` builds them from the final databases of both levels into
``build/handoff``. Every file is generated again when the layout changes.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ullapool_sst.gds``
     - layout of the block with its four lanes and their memories, merged
       with the kit's cells
   * - ``ullapool_sst.lef``
     - abstract: outline, pins, obstructions on Metal1 to TopMetal1, and the
       TopMetal1 supply pins
   * - ``ullapool_sst_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views, see `Timing views`_
   * - ``ullapool_sst.v``, ``sst_lane.v``
     - final netlists of the top and of the lane
   * - ``ullapool_sst.spares.txt``, ``sst_lane.spares.txt``
     - every spare cell with its cell, place and clock, see `Spare cells`_
   * - ``ullapool_sst_<corner>.spef``, ``sst_lane_<corner>.spef``
     - parasitics of each level at each RC corner (slow is max RC, typ
       nominal, fast min RC), metal fill counted as grounded, one lane file
       for all four lane instances
   * - ``ullapool_sst.<mode>.<corner>.sdc``
     - constraints of each mode (``func``, ``shift``) at each corner, with
       numbered port budgets, see `Port budgets`_
   * - ``ullapool_sst.budgets.tsv``
     - every port budget of every mode and corner with its reference
       register and the terms of its number
   * - ``ullapool_sst.pins.tsv``
     - every signal pin by edge, with its layer, box and rank, written from
       the final DEF
   * - ``ullapool_sst.stream.tsv``
     - the 203 stream bits, filterbank output and beamformer input side by
       side, with the sample, antenna, polarization and bit that each carries

The own check ``check-handoff`` holds these files to the layout, as
described in the own checks guide, section Hand-off views.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Outline
     - 3,269.76 x 2,422.98 um, 1.35 to 1 (width to height)
     - grade-r05
   * - Cell rows
     - start 4.80 um inside the west and east edges and 3.78 um above the
       south edge
     - band-r01
   * - Pins
     - on the die edge, 1.0 um deep
     - band-r01

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers and pitch
     - Position (releases 1.3 and 1.4)
   * - West
     - ``fb_valid``, ``fb_sync``, ``fb_subband[8:0]``, ``fb_data[191:0]``,
       south to north, each bus most significant bit first
     - Metal3 and Metal5 alternately, 0.42 um
     - y 76.44 to 161.28 um
   * - East
     - ``bf_*`` in the order of ``fb_*``, each bit at the height of its
       ``fb_*`` bit
     - as the west edge
     - y 76.44 to 161.28 um
   * - East
     - ``net_rst_n``, receive interface, ``net_clk``, transmit interface
     - as the west edge
     - y 161.70 to 194.88 um, ``net_clk`` at 178.50 um
   * - South
     - lane a's chains under lane a, the root group of top chains, resets,
       scan controls, clocks and ``chip_id`` at the middle, the net_clk
       chains at the east end
     - Metal2 and Metal4 alternately, 1.44 um
     - x 310.08 to 3,244.80 um, ``core_clk`` at 1,634.88 um
   * - North
     - none
     -
     -

Because the filterbank and the beamformer use the same bus order as the
block, output bit i of the filterbank meets ``fb_data[i]`` and ``bf_data[i]``
meets input bit i of the beamformer. ``ullapool_sst.stream.tsv`` lists each
pair at its height, and its last column is 0 for every bit that leaves at
the height at which it came in. Sample k of ``fb_data`` is
``fb_data[24k+23:24k]`` (I in the upper 12 bits), and samples 2a and 2a+1 are
the X and Y polarizations of antenna a.

Keep-outs
---------

The abstract blocks Metal1 to TopMetal1 over the whole outline, so your
wires cross the block on TopMetal2 only. The block asks for no placement
halo of its own. TopMetal2 is empty in the block's GDS and abstract, which
``check-handoff`` confirms.

Supplies
--------

The block has one supply, VDD with return VSS. Its supply pins are
TopMetal1 straps, 4.0 um wide, that cross the whole die from south to
north, VDD and VSS 25.2 um apart and each net every 50.4 um. Land the chip
grid on them from TopMetal2 with TopVia2.

Your TopMetal2 grid over the block must keep the kit's TopMetal2 spacing.
TM2.b asks for 2.0 um between any two shapes. The recommended rule TM2.bR
asks for 5.0 um between two lines where one of them is wider than 5.0 um and
they run side by side for more than 50 um, which holds for straps over the
block.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget of the 3% static drop per rail
     - Measured (sign-off)
   * - Top's grid, from the TopMetal1 straps
     - 1.0%
     - 0.280% at 9.091 ns
   * - Each lane's grid
     - 2.0%
     - 0.069% at 9.091 ns

The chip's own grid and bumps come on top of these figures.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Insertion delay, slow / fast
     - Mean register arrival, slow / fast (check-handoff)
   * - ``core_clk``
     - 9.091 to 10.0 ns (110 to 100 MHz), signed off at both
     - south edge, middle
     - at most 3.731 / 1.595 ns (clock-report)
     - 3.319 / 1.389 ns
   * - ``net_clk``
     - 6.4 ns
     - east edge
     - at most 2.002 / 0.842 ns (clock-report)
     - 1.781 / 0.742 ns
   * - ``scan_clk``
     - 40.0 ns
     - south edge
     - 2.957 to 4.121 / 1.188 to 1.790 ns (timing views, from the least
       to the most of their clock tree arcs)
     - 3.493 / 1.433 ns

The insertion delay counts from the clock pin to the latest register clock
pin, with the block's 5% late derate and the input buffer that the
constraints put in front of the pin. Balance your tree against the mean
register arrival of each clock, which ``check-handoff`` prints for every
corner. The timing views give the insertion delay of each clock pin too, as
its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, without
derate.

Port budgets
------------

The block's budgets outside its ports are set per interface and clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block (max / min)
   * - ``fb_*``
     - core_clk
     - input delay 4.5 / 0.0 ns
   * - ``bf_*``
     - core_clk
     - output delay 4.0 / 0.0 ns
   * - ``tx_axis_*``, ``rx_axis_*``
     - net_clk
     - 3.5 / 0.0 ns in and out
   * - ``chip_id``
     - core_clk
     - input delay 4.5 / 0.0 ns (static strap)
   * - ``scan_in``, ``scan_out``, every port in shift
     - scan_clk
     - 10.0 / 0.0 ns in and out

Every input is driven by a buffer of the size of ``sg13g2_buf_4`` and every
output sees 10 fF in these budgets. The stream's latency is exactly 2
core_clk cycles, so set the beamformer's alignment to 2.

At sign-off each budget counts from the clock arrival at one register of the
block, the reference register of its clock. In each mode and at each corner
the sign-off constraints pick the register whose arrival lies nearest the
mean arrival at the block's registers. The lanes are macros at that level,
so their registers do not count. The hand-off constraints hold the same
budgets as plain numbers that count from the clock edge at the block's clock
pin, with the block's own tree propagated. Use the file of the mode and
corner that you time (``ullapool_sst.func.slow.sdc`` and so on), because
the numbers move with the corner. The files source nothing and name no path,
and they carry the clocks, uncertainties, case analysis, derates, driving
cells, loads and exceptions of the sign-off constraints with their reasons.

The timer launches an input at the reference register's arrival and captures
an output there, with the block's derates of 0.95 early and 1.05 late. Each
number is therefore the budget moved by the late or the early arrival:

.. list-table::
   :header-rows: 1

   * - Delay
     - Number
   * - input, ``-max``
     - budget plus the late arrival
   * - input, ``-min``
     - budget plus the early arrival
   * - output, ``-max``
     - budget less the early arrival, less the credit
   * - output, ``-min``
     - budget less the late arrival, plus the credit

The credit is the pessimism that the timer removes on the part of the clock
tree that an output's launching register shares with the reference register.
It depends on the launching register, so the output numbers differ from port
to port. Where a port has several registers, the credit folded in is the
port's worst slack with the credit less its worst slack without it, so that
the number gives the port its sign-off slack whichever register arrives
latest. On release 1.7's layouts the credits range from 0.023 to 0.338 ns at
the slow corner and from 0.010 to 0.122 ns at the fast corner. Inputs, and
ports that have no path in a mode, get no credit.
``ullapool_sst.budgets.tsv`` lists for every port, mode and corner the
reference register, its early and late arrival, the budget, the credit and
the number.

One arrival per clock and corner, such as the mean, cannot stand for both
sides, because the early and late arrivals of the reference register lie
0.100 to 0.416 ns apart. A budget at the mean would be optimistic by half of
that, up to 0.208 ns at the slow corner, against the top's sign-off setup
margin of +0.515 ns, and 0.093 ns at the fast corner, against its hold
margin of +0.121 ns.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Reference arrival, early / late (ns)
     - Input delay of every input of the clock, max / min (ns)
   * - func, slow
     - core_clk
     - 3.169 / 3.578
     - 8.078 / 3.169
   * - func, fast
     - core_clk
     - 1.301 / 1.479
     - 5.979 / 1.301
   * - func, slow
     - net_clk
     - 1.710 / 1.932
     - 5.432 / 1.710
   * - func, fast
     - net_clk
     - 0.706 / 0.806
     - 4.306 / 0.706
   * - shift, slow
     - scan_clk
     - 3.337 / 3.753
     - 13.753 / 3.337
   * - shift, fast
     - scan_clk
     - 1.329 / 1.514
     - 11.514 / 1.329

The figures come from ``make handoff`` on the layouts of release 1.7. The
typical corner, the outputs and the reference register of each clock are in
the table file. Against release 1.6's files the func numbers of the stream
and AXI ports moved by up to 28 ps. The scan ports' func numbers moved by up
to 282 ps, because the chains were stitched again and end on other registers
with other credits, and the shift numbers by up to 410 ps, because sign-off's
constraints pick another scan_clk reference register. Use release 1.7's
files with its layout.

``make handoff`` writes the constraints with ``scripts/handoff_sdc.tcl``.
For each mode and corner the layout tool reads the top's final netlist with
the parasitics of that corner (slow with maximum RC, typical nominal, fast
with minimum RC) and the lanes by their timing views, as the sign-off times
the top. It then reads the sign-off constraints, asks them for the reference
register of each clock and times every budgeted port at its worst path for
the credit. ``check-handoff`` times the top in the same way once with the
sign-off constraints and once with the numbered ones, and every port's worst
setup and hold slack must agree within 10 ps in both modes at every corner.
On the layouts of release 1.7 the largest gap was 0.1 ps, and the views
agreed with flat timing within 6.6 ps.

The sign-off extracts parasitics of its own, which count no metal fill, so it
picks other registers near the same mean, and reads the vias, the cell views
and the wire capacitance a little differently (runs/timing-gaps-r01.rst).
The numbers follow the flow's parasitics, fill included, as the timing views
do.

Timing views
------------

Each view is written at one corner in a session of its own, from the final
netlists of both levels with the parasitics of that corner, and holds the
arcs of both modes. Arcs related to ``core_clk`` and ``net_clk`` are those
of the functional mode, and arcs related to ``scan_clk`` those of scan shift.
Every arc counts from the block's clock pin.

.. list-table::
   :header-rows: 1

   * - View
     - Cells
     - Memories
     - Parasitics
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - capacitance times 1.12
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - capacitance times 0.88

The views are written without driving cells, and hold no clock uncertainty.
Their setup and hold values include the block's own derates (0.95 early,
1.05 late), and their delay arcs include none. Apply your uncertainty and
your derate to the block as to any cell. Timed so with the numbered
constraints of their corner, less the driving cells, the views agree with
flat timing of both levels within 10 ps at every stream and AXI port.

The timing views time the paths through the lanes the way flat timing of
both levels does. Up to release 1.2 the block's sign-off timed the top with
each lane by a view written from nominal wire parasitics at every corner,
and its figures for paths out of the lanes differed from flat timing by up
to 129 ps at the slow corner and 72 ps at the fast corner
(runs/handoff-scan-gap.rst). From release 1.3 each lane view is written from
that corner's parasitics, as the block's own views are.

Resets
------

``core_rst_n`` and ``net_rst_n`` are asynchronous and active low, and each
is synchronized inside the block. Both clocks must run during either reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 20 core_clk cycles
   * - ``net_rst_n``
     - 32 net_clk cycles

After power-up apply both resets, together or one after the other, before
the block is used. From then on either can be applied alone at any time.

A net reset closes both AXI4-Stream ports (``rx_axis_tready`` and
``tx_axis_tvalid`` low) within 4 net_clk cycles. The block assumes that
``net_rst_n`` also resets the MAC's stream interfaces, so that a frame that
is open at a net reset is abandoned on both sides. ``rx_axis_tready`` rises
again within 8 net_clk cycles after the later of the two resets ends.

Spare cells
-----------

Both levels carry spare cells for a metal-only change. A cluster holds two
2-input NAND, two 2-input NOR, two inverters, an AOI21, an OAI21, a 2-input
mux, an XOR2, a buffer and two scan flops with reset (``sg13g2_sdfrbp_1``),
with tie cells that hold their inputs. The clusters were placed and fixed
before the main placement, and every cell is named ``spare_<cluster>_*``.
The hand-off lists each spare cell with its cell, place and clock in
``ullapool_sst.spares.txt`` and ``sst_lane.spares.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Flops and their clock
   * - Each lane
     - 8: one in each logic band, one in the spine beside each macro
     - 136
     - 16, on the lane's ``clk``
   * - Top
     - 19: about one every 200 um along the band in each region (west 1,
       root 1, config 3, header 3, packetizer 3, transmit 4, net 4)
     - 323
     - 30 on the ungated core_clk taps, 8 on net_clk in the net region

Every logic input and every flop's data input is tied low and every reset
high, at most eight pins to a tie cell, and every output is open. The spare
flops hang on the clock tree of their region from the start and are
stitched into the scan chains of their domain with ``scan_en`` on their scan
enable, so the clock trees need no change when a spare is used and a used
flop is already scan-tested. To use a spare, cut the pin's wire to its tie
net, route the new signal to it, and route the output to its loads. The
clock pins of the flops stay where they are, and a flop that is used keeps
its place in its chain.

The hand-off list gives each spare's use in its last column: ``used``,
``free`` or ``tie``. In releases 1.6 and 1.7 every spare is free, because
the interval bound is in the RTL and the layouts are new. Release 1.5 uses 15 logic cells of the top for the
interval bound, in ``spare_config_0`` (six), ``spare_config_1`` (eight) and
``spare_config_2`` (one), so 232 of the top's 247 logic cells and flops and
all 104 of each lane are free. The config region's three clusters keep 3
NAND2, 2 NOR2, 2 inverters, an AOI21, an OAI21, 3 MUX2, 3 XOR2, 3 buffers
and their 6 flops free, most of them in ``spare_config_2``. A used spare keeps
do-not-touch. One input of a used MUX2 may stay on its cluster's tie, which
makes the mux an AND or an OR.

Metal fill
----------

The block carries its own metal fill, made by the kit's filler rules before
the final extraction: Metal1 to Metal5 in each lane and Metal1 to TopMetal1
in the top, over the lanes too on TopMetal1. TopMetal2 carries no fill, so
its minimum density (TM2.c) must be met by the chip's grid and fill. The
block's parasitics and timing views count the fill as grounded shapes. The
kit's density rules give the global density of each layer in
runs/release-1.4.rst.

Straps
------

Tie ``chip_id[4:0]`` to the chip's position in the station (0 to 23). After
reset the block answers configuration packets at MAC
02:53:53:54:00:(``chip_id``) and IPv4 10.83.84.(32 + ``chip_id``), UDP port
0x5353, and sends nothing until a configuration packet enables a lane.

Test
----

In scan shift hold ``test_mode`` and ``scan_en`` at 1 and clock
``scan_clk``. Every clock gate is then open and both clock trees carry
``scan_clk``. Hold both resets high. The statistics memories are disabled
while ``scan_en`` is 1 and never written while ``test_mode`` is 1. In
functional mode tie ``test_mode`` and ``scan_en`` to 0.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Domain in functional mode
     - Length (scan-shift, release 1.7)
   * - 0 to 15, four in lane a (``scan_in[4a+3:4a]``)
     - the lanes' registers
     - core_clk
     - 377 or 378
   * - 16 to 21
     - the top's core_clk registers
     - core_clk
     - 580 or 581
   * - 22 to 24
     - the top's net_clk registers
     - net_clk
     - 317

No chain holds more than 650 registers or mixes the two clock trees. The
spare flops are among them: 16 in each lane's four chains, 30 in chains 16 to
21 and 8 in chains 22 to 24.
