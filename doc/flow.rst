Lane physical flow
==================

The lane ``sst_lane`` is hardened once and placed four times at the top. Its
five two-port memories form one column on the west side of the lane, and a
spine of standard-cell rows runs beside them on the east side. Logic sits in
three regions across the full width: the main region under the column, band 1
between macros 1 and 2, and band 2 between macros 3 and 4. All lane pins lie
on the south edge, where the top band carries the S1 bus and the readout bus.

This guide tells you how the outline was sized, how the flow builds the lane
from synthesis to GDS, and what the flow checks on the way. The
tools that run each step are listed in ``tools/README.rst``.

Floorplan
---------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Die
     - 779.52 x 2177.28 um
     - core plus 1.92 um (4 sites) on the west and east and 3.78 um (one
       row) on the south and north
   * - Core
     - 775.68 x 2169.72 um
     - 1616 sites of 0.48 um by 574 rows of 3.78 um
   * - Macro slot
     - 102 rows (385.56 um)
     - the macro is 685.49 x 385.37 um, so every macro starts on a row edge
   * - Spine
     - 90.19 um
     - core width less the macro width
   * - Main region
     - 18 rows (68.04 um)
     - from the core's south edge to macro 0
   * - Band 1
     - 27 rows (102.06 um)
     - between macros 1 and 2
   * - Band 2
     - 17 rows (64.26 um)
     - between macros 3 and 4
   * - Macro halo
     - 5.0 um across, 3.78 um along the column
     - rows are cut back by this much round every macro

The heights add up as 18 + 27 + 17 + 5 x 102 + 2 = 574 rows, and the die
takes 1,697,233 um2 against the specification's goal of at most 1,740,000 um2.
Release 1.4 took three rows from the bands when the readout FIFO's local gates
removed its hold multiplexers, so that the lane still places at 52% within one
row (runs/lane-r13.rst). Band 2's rows between macros 3 and 4 were then 75.4%
full, over the floorplan check's 70%. Release 1.6 moves one row from band 1 to
band 2, which its Im cross products, built apart, let the spine beside macro 2
route, and band 2 is 74.3% full. That miss stands in ``signoff/pending``.
Release 1.6 then set ``READOUT_DEPTH`` to 4, and the lane placed 48.0% on
that outline. The main region gave eight rows and band 1 one: at 17 rows
the main region's nets to the spine overflowed the global route, and at 19
rows with band 1 at 26 the lane's clock insertion reached 1.869 ns, over the
flow's 1.8 ns. At 18 + 27 + 17 the lane places at 51.6% and band 2 is again
74.3% full (runs/grade-r05.rst).
Macros 0 and 1,
and macros 2 and 3, stand back to back with one row between them, because their
Metal4 pins need 0.21 um and their n-wells 1.8 um of space
(runs/lane-r06.rst). Macro 4 ends at the north edge of the core, because
nothing lies beyond it.

The macros are placed from south to north in the order of their bit slice.
The script finds them by their master, sorts them by instance name
(``u_mem.u_sram0`` to ``u_sram4``) and gives them these orientations, so that
every pin edge faces a logic region:

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Pins face
     - Lower edge
   * - 0
     - N
     - main region
     - 102.06 um
   * - 1
     - FS
     - band 1
     - 491.40 um
   * - 2
     - N
     - band 1
     - 982.80 um
   * - 3
     - FS
     - band 2
     - 1372.14 um
   * - 4
     - N
     - band 2
     - 1821.96 um

The macros leave gaps in their own Metal4 obstruction. The flow blocks Metal2
to Metal4 over each macro and over the margin west of it, so signals cross the
column on Metal5 alone and run north in the spine.

Region sizes
~~~~~~~~~~~~

The first trial global routes set the routing adjustments (runs/lane-r01.rst).
With 0.65 and 0.5 on Metal2 and Metal3, a 120 um spine overflowed upright by
8,590 tracks, and the adjustments were lowered to 0.2 on Metal2, 0.3 on
Metal3, 0.1 on Metal4 and 0.15 on Metal5.

The spine carries every signal between the regions, so its width follows
from the nets that cross it. ``flow/lane/spine_crossings.tcl`` counts them on
a placed DEF, by kind, across a cut through the spine at the mid-height of
each macro::

    CROSSINGS_DEF=build/sst_lane/place_detail.def openroad -no_splash -exit flow/lane/spine_crossings.tcl

With the logic placed freely, 333 nets crossed beside macro 0 and 342 beside
macro 1, most of them readout words and the inner nets of the correlator's
multipliers, which the placer spread along that spine (runs/lane-r08.rst).
The placement regions below keep the multipliers in the bands and leave the
spine beside macros 0 and 1 to the through nets. On the adopted lane, 293 and
286 nets cross there, against 177 tracks on each of Metal2 and Metal4 beside
the halo (runs/lane-r10.rst):

.. list-table::
   :header-rows: 1

   * - Kind
     - Beside macro 0
     - Beside macro 1
   * - Readout FIFO words
     - 129
     - 102
   * - Read data (slices 3 and 4)
     - 31
     - 58
   * - Samples
     - 40
     - 48
   * - Addresses
     - 30
     - 30
   * - Im terms
     - 21
     - 21
   * - Controls, scan, clock and the rest
     - 42
     - 27

At 88 um the flow's global route after the clock tree left 1,379 gcell edges
without a free track, and at 90 um none. The main region took 26 rows, which
brought the use of the rows outside the macros to the target (18 rows since
release 1.6's readout depth of 4). The heights of
the bands are those of lane-r07 less two rows of band 1 (runs/lane-r09.rst).

Each region's use is measured on the placed lane by the floorplan check
(release 1.6, runs/grade-r05.rst):

.. list-table::
   :header-rows: 1

   * - Region
     - Cells (um2)
     - Rows (um2)
     - Use
   * - Main region
     - 28,951
     - 50,166
     - 57.7%
   * - Band 1
     - 42,907
     - 64,779
     - 66.2%
   * - Band 2
     - 28,880
     - 38,867
     - 74.3%
   * - Spine
     - 86,041
     - 179,333
     - 48.0%

The cells take 186,778 um2 of the 362,172 um2 outside the macro footprints,
which is 51.6%. The outline moves in whole rows, and one row across the core
is 0.80% of the area outside the macros, so the floorplan check accepts 52%
within that share and no region above 70%. Note that the outline must be sized
again if the RTL grows or ``READOUT_DEPTH`` changes.

Placement regions
~~~~~~~~~~~~~~~~~

Before global placement, every cell is sorted into one of three regions, the
main region, band 1 or band 2. A macro's cells belong to the region that its
pins face (``macro_regions``):

- The read side is followed forwards from each macro's read registers: FIFO,
  select, adder and history registers.
- The rest is followed backwards from the cells already sorted: the write
  data, the terms, the products and multipliers, and the macro controls.
- A cell that two regions reach at the same depth, every port buffer and every
  input register belong to the main region.

Two moves follow (``region_moves``). The readout FIFO of macros 3 and 4 joins
the main region, so that its heads stand near the readout pins and the read
data crosses the lane with a whole cycle. The Im products go to band 2 in
exchange, from the main region and from band 1, which holds the top bits of
the Im sum in the netlist built for 9.091 ns. A moved register takes along
every cell that feeds it alone, but never a port buffer or an input register.
The two Im cross products are instances of ``sst_multiplier``, which synthesis
builds apart, so that the logic they take along shares nothing with the
products that stay: with shared operand recoding, 339 nets had to cross
305 tracks beside macro 2, and with the products apart 291 cross
(runs/grade-r03.rst). With 16 rows, band 2 then held 77.2% of cells. Keeping
the Im multipliers, or one of them, in the main region empties band 2 to 63.6%
but overflows the main region's spine at global routing, so the move stays
whole, and band 2 takes a row from band 1 instead (74.3%).

Each region is fenced in a slab of the core across its full width
(``region_slabs``):

.. list-table::
   :header-rows: 1

   * - Region
     - Slab
     - Cells at global placement
   * - Main region
     - south edge to the top of macro 1 (876.96 um)
     - 55,337 um2 in 139,458 um2 of rows
   * - Band 1
     - to the top of macro 2 (1368.36 um)
     - 54,965 um2 in 109,633 um2 of rows
   * - Band 2
     - to one row under the north edge
     - 52,400 um2 in 110,138 um2 of rows

The main region's slab holds the spine beside macros 0 and 1, and its cells
stay near the south edge. The top row stays out of every slab, because the
placer refuses slabs that fill every row. The fences are dropped after global
placement, because repair and the clock tree add cells of no group, and the
later stages only legalize. Fences that held the slice registers alone were
tried once and dropped, because cells of no group could not enter the fenced
bands (runs/lane-r02.rst).

Read registers
~~~~~~~~~~~~~~

The read data of a macro arrives 7.4 to 7.55 ns after its clock at the slow
corner, so the register ``rd_q`` behind each ``A_DOUT`` pin is fixed in front
of that pin before placement. Even bits take the first row beyond the halo and
odd bits the second, which leaves room for a larger flop if repair chooses
one. The script finds each register by tracing the ``A_DOUT`` net to a
register's D pin.

Pins
~~~~

Every lane pin is on the south edge, at a pitch of 1.44 um, alternately on
Metal2 and Metal4. The order is kept in ``flow/lane/pin_order.tcl``, which the
floorplan script reads. The clock pin sits at the middle of the edge. The S1 bus
lies west of it, because the S1 bus reaches every lane from the west pins of the
top, and the readout bus lies east of it.

.. list-table::
   :header-rows: 1

   * - Group, west to east
     - Pins
     - Position (um)
   * - Control
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[3]``,
       ``drain_start``, ``drain_bank``
     - 290.40 to 301.92
   * - S1 bus
     - ``in_first``, ``in_bank``, ``in_valid``, ``in_subband[8:0]``,
       ``in_y[23:0]``, ``in_x[23:0]``
     - 303.36 to 388.32
   * - Clock
     - ``clk``
     - 389.76
   * - Readout bus
     - ``ro_pop``, ``ro_valid``, ``ro_data[79:0]``
     - 391.20 to 507.84
   * - Status
     - ``drain_busy``, ``scan_out[0]`` to ``scan_out[3]``
     - 509.28 to 515.04

A bus is placed with its most significant bit furthest west.

Power grid
~~~~~~~~~~

The lane has one supply, VDD, with return VSS. The macros' VDDARRAY joins VDD.
Signals and supplies use Metal1 to Metal5 only, because the top's TopMetal1
straps pass over the lanes.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch of each net
   * - Metal1
     - rails along the rows
     - 0.44 um
     - every row
   * - Metal4
     - upright straps beside the macros
     - 2.2 um
     - 50.4 um
   * - Metal5
     - straps across the whole lane
     - 2.2 um
     - 25.2 um

The Metal5 straps are the lane's supply pins, where the top's TopMetal1 straps
land. They also cross the macros, whose VDD, VDDARRAY and VSS pins run upright
on Metal4, and a macro grid joins the two. The pitch of 25.2 um puts at least one
strap of each net across the 47 um tall VDD pin of every macro.

Synthesis margins
-----------------

Synthesis reads ``sdc/sst_lane.synth.sdc`` after the functional constraints.
It bounds the paths from the operand registers into the product registers at
7.0 ns, because synthesis builds for area wherever its own layout estimate
shows slack, and at 9.091 ns that estimate met the products while the flat
layout of release 1.5 missed by 0.744 ns. Layout and sign-off do not read the
file.

Scan
----

Synthesis uses no scan flop. After the floorplan, a script swaps every flop
for its scan twin (``sg13g2_dfrbpq_1`` becomes ``sg13g2_sdfrbpq_1`` and so on)
and joins its scan enable to ``scan_en``. The twin has more pins, so the flop is
made anew under its own name, place and group.

After global placement the flops are stitched by location into four chains,
``scan_in[i]`` to ``scan_out[i]``. The flops are cut by x into four strips of
equal count. Each chain climbs its strip on the western half and comes back
down on the eastern half, so both of its ends lie near the south edge. The
stitch drives each ``scan_out`` port from the last flop of its chain and removes
the tie cell that the RTL put there. A chain holds at most 650 flops, and none
ends on the first stage of a synchronizer (the register ``meta`` of
``sst_sync``), although the lane has none today. Repair gives ``scan_en`` its
buffer tree.

The flow times ``scan_en`` as a free input at the functional period, so hold
repair covers the shift paths too. Sign-off holds it by case analysis in each
mode.

Spare cells
-----------

The lane carries eight clusters of spare cells for metal-only changes. Each
cluster holds 17 cells: two NAND2, two NOR2, two inverters, an AOI21, an
OAI21, a MUX2, an XOR2, a buffer and two scan flops with reset
(``sg13g2_sdfrbp_1``), with three ``sg13g2_tielo`` and one ``sg13g2_tiehi``
shared by at most eight pins each. Logic and data inputs are tied low and
``RESET_B`` high. The outputs of the logic cells are left open. Every cell is
named ``spare_<cluster>_<member>``. The final stage lists them with their
places and clocks in ``spares.txt``, where you pick the cells for a change.

The scan swap stage makes the clusters from ``spare_clusters`` in
``flow/lane/floorplan_settings.tcl`` and fixes them, so they stand before
global placement, which puts each cluster into the slab that holds its centre.
The logic cells, the tie cells and the tie nets are under ``dont_touch``. The
flops are not, because the tree builder must reach them. They hang on the net
of ``clk`` and take ``scan_en``, so the register tree clocks them and the
stitch puts them into the chains with the other flops. The lane then has
1,511 scan flops, 377 or 378 to a chain (1,670 before release 1.6's readout
depth of 4).

.. list-table::
   :header-rows: 1

   * - Cluster
     - Place
     - Lower left corner (um)
   * - ``main``
     - west end of the main region, clear of the port cells in front of the
       pins
     - 30.24, 18.90
   * - ``band1``, ``band2``
     - middle of band 1 and band 2
     - 320.16, 895.86 and 320.16, 1750.14
   * - ``spine0``, ``spine1``, ``spine3``, ``spine4``
     - east edge of the spine, beside the middle of macros 0, 1, 3 and 4
     - 737.76, and 264.60, 653.94, 1534.68, 1980.72
   * - ``spine2``
     - east edge of the spine, low beside macro 2, clear of the most
       crowded part of the global route
     - 737.76, 990.36

The clusters take 2,119 um2, which is 0.59 points of the use outside the
macros on release 1.6's outline, so they leave little of the floorplan
check's 0.80 points (0.53 of 0.74 before). The use at
placement also moves with the places of the clusters, because they change
global placement and the repair after it. Ten trial layouts that differed only
in those places placed at 52.05 to 53.17%, and four of them missed the check.
Of the six that met it, three missed the lane's insertion budget of 1.8 ns
after routing. The places above gave 52.09% and 1.731 ns.

The tie repair of the placement stage leaves a tie with all its loads if the
tie is fixed and its net is under ``dont_touch`` (RSZ-9924 reports them). With
``-dont_touch_loads`` and no ``dont_touch`` on the nets, it gave every spare
pin a tie of its own, 176 ties more. The stage compares the spare tie nets
before and after the tie repair and again after the other repairs, and stops
if one has changed. The ECO stage is the last that changes cells, and it
checks every cluster against ``spare_clusters``: each member keeps its master
and fixed place, its tied pins stay on a tie net of its cluster with one tie
and at most eight loads, the logic outputs stay open and the flops reach
``clk`` and ``scan_en``. On a damaged copy of a final database, with a
resized flop, a removed cell, a pin moved off its tie, a pin buffered off its
tie, a logic output in use and a tie no longer fixed, the check found all
seven faults. That test was run by hand in a scratch session, and no target
of the make files repeats it.

.. list-table:: Lane with spares, trial run of the spares, against lane-r10
   :header-rows: 1

   * - Figure
     - lane-r10
     - With spares
   * - Cells (macros and fill aside)
     - 13,053
     - 13,605, of which 136 spares
   * - Use outside the macros at placement
     - 51.85%
     - 52.09%
   * - Setup and hold, flow, extracted
     - +0.178 ns, +0.090 ns
     - +0.176 ns, +0.097 ns
   * - Setup and hold, sign-off ``slack``
     - +0.299 ns, +0.089 ns
     - +0.300 ns, +0.102 ns
   * - Register latency, slow corner
     - 1.443 to 1.610 ns
     - 1.572 to 1.731 ns
   * - Lane skew, slow corner
     - 0.334 ns
     - 0.318 ns

Constraints
-----------

The lane has two constraint files, ``sdc/sst_lane.func.sdc`` (core_clk,
10 ns) and ``sdc/sst_lane.shift.sdc`` (scan_clk, 40 ns). Both put the clock on
port ``clk``, with 0.3 ns of setup and 0.05 ns of hold uncertainty and 5%
derates early and late on cells and nets. Case analysis holds ``scan_en`` and
``test_mode`` at 0 in func and at 1 in shift.

Every path between the levels runs from a register of one to a register of the
other in one cycle, because every lane input is registered at the boundary
and every lane output comes straight from a register. The cycle is split
between the levels as follows:

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Top's share (port delay)
     - Lane's share
     - Minimum delay
   * - func
     - 9.091 ns
     - 6.1 ns
     - 2.991 ns
     - 0.0 ns
   * - shift
     - 40 ns
     - 28.0 ns
     - 12.0 ns
     - 0.0 ns

The top needs most of the cycle for its clock-to-output and the wire along the
top band, which reaches the east lane from the west pins. The lane needs only
the wire and buffer between its pin and its boundary register. The split was
derived at 9.091 ns from flat timing of release 1.5's layouts, where the paths
into the lanes had +0.188 ns and the lane alone needed up to 2.91 ns of the cycle
(runs/grade-r01.rst). It stays in nanoseconds under the 100 MHz
configurations, which give the lane the rest of the 10.0 ns cycle. Port delays
count from the mean clock arrival at the lane's registers (``at_mean_arrival``),
so the lane's own insertion delay takes nothing from either share. Every input
is driven by ``sg13g2_buf_4`` and every output sees 10 fF.

Clock tree
----------

The clock enters at pin ``clk`` in the middle of the south edge. From there
the lane has three branches. The register tree clocks 871 of the 1,511 flops,
16 of them spare, the gated branch the readout FIFO's 640 flops behind five
gates, and the macro branch the ten clock pins (``A_CLK`` and
``B_CLK``) of the five macros. The macro branch starts at its own buffer (``sg13g2_buf_8``) two rows
above the clock pin, on the net of the pin itself, so it never passes through
the register tree.

The tree builder takes the root of the macro branch for one more sink and
hangs it on a leaf of the register tree. The script therefore builds both
trees first and then moves the root's input back to the clock pin's net.

Gated branch
~~~~~~~~~~~~

The readout FIFO's five banks each have a latch-based gate of their own
(specification, local gating). Left to the tree builder, a gate is taken
for a sink and hung on a leaf, which clocks its bank a gate and a whole tree
late. The script therefore places each gate at the centre of its bank and
gives the five gates a buffer of their own (``sg13g2_buf_8``) on the clock
pin's net, beside the macro branch's root. The tree builder grows a tree
behind each gate and none on the gates' own net, so the buffer drives the
gates directly, and its input is moved back to the clock pin with the macro
branch's.

The macro nearest the clock pin is then padded until it arrives with the
latest macro, and each gate that comes early gets pads (``sg13g2_buf_2``)
ahead of its clock pin until its bank's mean arrival is within 0.03 ns of the
free registers' mean. A pad can only delay a bank. A bank that comes late is
brought level by the pad that the macro advance puts ahead of the register
tree. On the final lane the gated banks came 0.14 to 0.25 ns late at first,
and that one pad brought them level without a gate pad.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Insertion, top's share
     - 3.3 ns
     - the 5.1 ns from the top's ``core_clk`` pin less the lane's share
   * - Insertion, lane's share
     - 1.8 ns
     - the placed register tree takes about 1.4 ns at the slow corner, which
       leaves room for one pad buffer and the routed wire
   * - Register skew
     - 0.2 ns
     - the bound given to the tree builder, which covers what routing adds
   * - Macro advance
     - 0.33 ns at the placed tree, within 0.06 ns
     - chosen so that the advance and the register skew together stay inside
       the lane skew. Routing took 0.02 to 0.08 ns off the placed advance in
       every trial of lane-r13, and the routed lane has 0.248 ns
   * - Lane skew
     - 0.5 ns
     - register skew plus the macro advance

A macro's read data reaches its ``rd_q`` register 7.4 to 7.55 ns after the
macro's clock, and that register sits at the macro's pins. A macro that is
clocked early therefore gains time on the read path instead of losing it. The
paths into the macros lose the advance, but their address and data have several
nanoseconds to spare. The same advance covers 0.3 ns of the 1.02 to 1.16 ns of
hold that the macro inputs need at the slow corner.

Every cluster of sinks holds at most 8 pins, because the kit's fanout limit
of 8 applies to clock nets too. The register tree's root is a
``sg13g2_buf_16``, which drives the trunk up the spine. Left to the tree
builder, it was a ``sg13g2_buf_4`` with 0.5 ns of delay, and the lane missed
its insertion budget (runs/lane-r10.rst). The clock nets get no non-default rule. The
double spacing of the upper levels took vertical tracks in the spine, and
without it the global route overflow fell from 110 to 30 tracks
(runs/lane-r04.rst).

Setting the macro advance
~~~~~~~~~~~~~~~~~~~~~~~~~

After both trees are built, the script measures the mean clock latency of the
registers and of the macros at the slow corner. It then adds one buffer at a
time until the advance lies within 0.06 ns of 0.33 ns:

- a buffer after the macro branch root (``sg13g2_buf_8``) if the macros are
  too early,
- a buffer ahead of the register tree (``sg13g2_buf_4``) if they are not
  early enough.

The buffer after the root drives the whole branch, so it is as strong as the
root. A ``sg13g2_buf_1`` there once moved the advance by 0.77 ns in one step
(runs/lane-r10.rst). At most six buffers are added. An advance that is still off is reported as a
warning in ``build/sst_lane/cts.log``.

After the tree
~~~~~~~~~~~~~~

The stage sets ``::clock_tree_built`` and reads the constraints again, so the
port delays count from the mean clock arrival of the built tree. Setup is then
repaired with 0.5 ns in hand, because the global route reads about 0.4 ns
worse than the placed tree. Hold is repaired with 0.1 ns in hand at the slow
and fast corners together.

Sign-off wants a buffer at every port that switches. Repair at placement can
take an input buffer out, and the scan stitch drives each ``scan_out`` port
straight from the last flop of its chain. The clock tree, global route and ECO
stages therefore give every port that meets logic a ``sg13g2_buf_2`` again
(``flow/lane/route_procs.tcl``). On the present lane the clock tree stage
buffers ``test_mode`` and the four scan outputs. The buffers are not
kept under ``dont_touch``. With fixed port buffers, repair could not size the
last buffer of the readout outputs, and sign-off read setup at +0.19 ns.

.. list-table:: Clock tree at the slow corner, on the placed tree
   :header-rows: 1

   * - Figure
     - Registers
     - Macros
   * - Mean latency
     - 1.405 ns
     - 1.083 ns
   * - Range
     - 1.360 to 1.502 ns
     - 1.069 to 1.092 ns
   * - Macro advance
     - 0.323 ns, after one pad ahead of the register tree
     -
   * - Skew over all sinks
     - 0.433 ns
     -

The routed lane gives the registers 1.455 to 1.724 ns and the macros 1.321 to
1.364 ns, a skew of 0.403 ns (lane-r13).

Routing
-------

Signals route on Metal2 to Metal5 and reach the cell pins on Metal1. Nothing
is routed above Metal5, where the top's TopMetal1 passes. The global route
uses the layer adjustments of placement (0.2, 0.3, 0.1 and 0.15 on Metal2 to
Metal5), so that it meets the congestion that placement was judged by.

The blockages over the macros cover the pins along each macro's pin edge.
Before the global route, the stage cuts each blockage back by 1.0 um from that
edge. Without the cut, the router counted 414 shorts at the macro pins
(runs/lane-r04.rst). The 1.0 um covers the 0.26 um deep pins and the Metal2
spacing of 0.21 um with room to spare.

Global route
~~~~~~~~~~~~

The global route fails on any overflow that has no free tracks left, which
stops the flow before detailed routing. After the route, slew and load are
repaired with 20% of each limit in hand, because sign-off reads the slow
corner with 12% more wire capacitance than the extraction rules give, and
every net over 1,000 um is split again. Setup repair at placement can leave a
buffer that drives a net across the lane, whose far end sign-off read 0.9 ns
slower than the flow (runs/lane-r07.rst). Setup is then repaired with 0.2 ns
in hand and hold with 0.1 ns, the touched nets are routed again, and antennas
are repaired with ``sg13g2_antennanp`` diodes and a margin of 30% on the
antenna ratios.

You judge a route at this stage. Detailed routing should start only with
timing nearly met and no overflow that lacks free tracks. The lane's route
keeps 3,393 tracks over the adjusted capacity on 1,938 gcell edges, most of
them across the main region and upright in the spine beside macros 0 to 2,
and every such edge still has free tracks. Detailed routing clears them and
ends with no marker.

Detailed route
~~~~~~~~~~~~~~

The router runs on 8 threads, fixed in ``route_settings.tcl`` because its
result depends on the thread count, for at most 64 iterations. The stage stops
if any marker that the router leaves involves a routed net. Markers between
two macros, which no route can mend, are counted and reported. On the present
lane these are the 166 markers of the macro pairs (see Sign-off below).
Antennas are checked after the route.

Fill, ECO and final views
-------------------------

Fill
~~~~

The rows are filled with ``sg13g2_fill_8``, ``_4``, ``_2`` and ``_1`` before
detailed routing, so the router sees every cell. The kit's decap cells are not
used, because they break rule M1.b next to routed Metal1.

Metal fill
~~~~~~~~~~

The lane carries its own metal fill on Metal1 to Metal5, so that its
parasitics, timing views and sign-off see the metal that the kit's density
rules ask for. Without fill, the lane with its memories merged reached
34.19% on Metal1 and 19.47% on Metal5 against the kit's minimum of 35%
(runs/density-r01.rst).
TopMetal1 is filled by the top, and TopMetal2 is left to the chip.

``flow/lane/metal_fill.tcl`` runs after detailed routing. It writes the rules
of ``flow/common/fill_rules.tcl`` for Metal1 to Metal5 to ``fill_rules.json``
in the build folder and fills with ``density_fill``. The numbers come from the
SG13G2 Layout Rules, sections 5.18 Metal(n):filler and 5.23
TopMetal1:filler. The spaces to drawn metal are wider than the kit's minimum,
so that the fill adds little coupling to the wires.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes (um)
     - Space to fill
     - Space to drawn metal
     - Kit's rules
   * - Metal1, Metal2
     - 5 x 2, 2 x 1, 1 x 1
     - 1.2 um
     - 0.6 um
     - width 1.0 to 5.0 um (MFil.a1, MFil.a2), space 0.42 um to fill and
       to metal (MFil.b, MFil.c), 25% to 75% in any 800 x 800 um window
       (MFil.h, MFil.k)
   * - Metal3 to Metal5
     - 5 x 2, 2 x 1
     - 1.2 um
     - 1.0 um
     - as for Metal1
   * - TopMetal1, top only
     - 10 x 5, 5 x 5
     - 3.0 um
     - 4.0 um
     - width 5.0 to 10.0 um (TM1Fil.a, TM1Fil.a1), space 3.0 um to fill and
       to metal (TM1Fil.b, TM1Fil.c)

Shapes are turned on the upright layers (Metal2 and Metal4). Metal1 and
Metal2 keep 0.6 um and take 1 um squares, because cell pins and the densest
routing leave them little room. With 1.0 um on Metal2 a trial top reached
only 34.85% there. Fill lies inside the core and keeps clear of every obstruction,
so the macros keep Metal1 to Metal4 to themselves, and Metal5 over the
macros takes most of the lane's fill. The stage stops if a shape reaches into
a macro on a layer that the macro uses.

The fill goes in ahead of the ECO, so that the ECO times and repairs the wires
with their fill. Placed after the ECO in trials, the fill took 25 to 41 ps of
setup slack that no stage repaired, and once left the lane at +0.120 ns
against the ECO's margin of 0.15 ns.

The extractor counts fill shapes only in part, in the ground capacitance and
not in coupling. The ECO, the final stage and the lane abstract
(``flow/lane_abstract.tcl``) therefore turn the fill into special wires of a
ground net, ``FILL_GROUND``, before they extract, with the procedures of
``flow/common/fill_parasitics.tcl``. They do this in their own session only,
and every database and DEF keeps the fill as fill. The GDS merge puts it on
datatype 22 of each layer, as the kit's layer map gives it, and sign-off's
routing check traces the DEF's fill for shorts. Sign-off extracts afresh from
the DEF and does not count the fill, so its timing is that of the lane
without fill. The project's flat timing reads ``final.spef``, which counts
it, and ``check-fill`` holds the parasitics to the fill (see the own checks
guide).

The fill of a trial lane (runs/density-r01.rst) changes the flow's figures as
follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Without metal fill
     - With metal fill
   * - Setup, slow corner
     - +0.176 ns
     - +0.153 ns
   * - Hold, fast corner
     - +0.097 ns
     - +0.097 ns
   * - Total capacitance, nominal
     - 242.9 pF
     - 247.7 pF
   * - Fill shapes, Metal1 to Metal5
     -
     - 10,710, 10,739, 4,463, 7,569, 75,490

ECO
~~~

The ECO stage extracts the routed lane with the platform's rules. The rules
are nominal only, so the stage writes two copies of the parasitics, with every
capacitance times 1.12 for the slow corner and times 0.88 for the fast one, as
sign-off does, and times each corner on its own copy
(``flow/common/rc_corners.tcl``). If setup is under 0.15 ns, hold under
0.05 ns, slew, capacitance or fanout fail, or a port has lost its buffer, the
stage takes out the fill cells and the metal fill, repairs (long nets are
split again), routes the touched nets again and fills the rows and layers
anew, with the rules that the metal fill stage wrote. Otherwise it passes the database on
unchanged. The repair judges its new buffers on estimates, so a second round
runs on the extracted wires of the first if faults remain.

On the lane of release 1.0, without fill, the route read -0.081 ns of setup
on those copies. The first round left the select lines of the accumulator
(``u_acc.use_recent_l2`` to ``recent_data[39]``) at -1.204 ns, and the second
repaired the lane to +0.178 ns (runs/lane-r10.rst). On the filled lane of
release 1.1 the ECO starts at -0.228 ns and ends at +0.153 ns after two rounds
(runs/lane-r11.rst).

Final views
~~~~~~~~~~~

The final stage writes ``final.odb``, ``final.def``, the netlist ``final.v``
(without fill) and ``final.sdc`` before extraction, and then the parasitics
``final.spef``, for which it grounds the metal fill as the ECO does. KLayout
streams ``final.def`` with the platform's LEFs and the
kit's layer map, and replaces every cell and macro abstract with its layout
from ``$PDK_ROOT``. The merge fails if a placed master has no layout. Pin
shapes go to datatype 2 and their labels to datatype 25, as the layer map
gives them.

.. list-table:: Routed lane
   :header-rows: 1

   * - Figure
     - Flow, extracted at the RC corners
     - Sign-off
   * - Setup, slow corner
     - +0.178 ns, TNS 0
     - not run
   * - Hold
     - +0.090 ns
     - not run
   * - Register latency, slow corner
     - 1.443 to 1.610 ns, mean 1.536 ns
     -
   * - Macro latency, slow corner
     - 1.291 ns, an advance of 0.245 ns
     -
   * - Lane skew, slow corner
     - 0.334 ns
     -
   * - Cells (macros and fill aside)
     - 13,053, 212,136 um2
     -
   * - Fill cells
     - 16,351
     -
   * - Antenna violations
     - 0
     -

Sign-off
~~~~~~~~

You run the lane's sign-off on the final views with::

    signoff run signoff/sst_lane.toml -j 8

It takes about 7 minutes on 8 threads, most of it in the drc decks, and writes
``build/signoff/sst_lane``, which the top's sign-off reads for the lane's LVS
and DRC. Between layouts, ``--only slack,electrical`` with an ``--out`` of its
own takes under half a minute. The lane of lane-r10 passed every check, with
its die area goal met, at +0.299 ns of setup and +0.089 ns of hold slack, in
the release run of release 1.0 (runs/release-1.0.rst). The lane of lane-r11,
with spare cells and metal fill, passed at +0.387 ns and +0.104 ns
(runs/lane-r11.rst), and its sign-off counts no fill. The bench catches 30 of the 30 mutants of the ``all``
draw and 17 of the 20 of the ``control`` draw.

Run sequence
------------

Each stage opens the database of the stage before and writes its own, with a
DEF beside it, so you can run a stage again alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - synth
     - ``tools/synth.tcl``
     - synthesis at the slow corner, registers kept by name
   * - floorplan
     - ``flow/lane/floorplan.tcl``
     - outline, macros, read registers, pins, supply connections
   * - scan_swap
     - ``flow/lane/scan_swap.tcl``
     - scan twins, spare clusters
   * - pdn
     - ``flow/lane/pdn.tcl``
     - power grid, blockages over the macros
   * - place_global
     - ``flow/lane/place_global.tcl``
     - port buffers, placement regions, timing and routability driven
       placement
   * - scan_stitch
     - ``flow/lane/scan_stitch.tcl``
     - four chains by location
   * - place_detail
     - ``flow/lane/place_detail.tcl``
     - tie cells, repair, setup repair with 0.7 ns in hand, hold repair with
       0.1 ns, legal placement, reports, a trial global route
   * - cts
     - ``flow/lane/cts.tcl``
     - register tree and macro branch, macro advance, scan output buffers,
       constraints read again, setup repair with 0.5 ns and hold repair with
       0.1 ns in hand
   * - route_global
     - ``flow/lane/route_global.tcl``
     - blockages cut back at the macro pins, global route, repair on the
       routes, antenna diodes
   * - fill
     - ``flow/lane/fill.tcl``
     - plain fill cells
   * - route_detail
     - ``flow/lane/route_detail.tcl``
     - detailed route on 8 threads, antenna check
   * - metal_fill
     - ``flow/lane/metal_fill.tcl``
     - metal fill on Metal1 to Metal5
   * - eco
     - ``flow/lane/eco.tcl``
     - extraction with the fill grounded, and repair in place where the
       extracted lane fails, spare
       check
   * - final
     - ``flow/lane/final.tcl``
     - database, DEF, netlist and constraints, then extraction, timing,
       clock and cell reports

The settings live in ``flow/lane/floorplan_settings.tcl``,
``flow/lane/place_settings.tcl``, ``flow/lane/cts_settings.tcl`` and
``flow/lane/route_settings.tcl``. The stages write to ``build/sst_lane/``.

To place the lane and run the gate, you type::

    make -f tools/flow.mk LEVEL=sst_lane layout gate

To build the whole lane, with ``final.def``, ``final.gds`` and ``final.v``,
check its clock targets and draw its picture, you type::

    make -f tools/flow.mk lane check-lane-clock lane-picture

A stage runs again only when the content of one of its inputs changes: its
script, its settings, the constraints or the database of the stage before.
Touching a file rebuilds nothing. A change of the RTL, for example of
``READOUT_DEPTH``, rebuilds the lane from synthesis. The whole lane takes
about 35 s on 8 threads.

``check-lane-clock`` reads ``build/sst_lane/reports/clock_targets.txt`` and
fails when the lane's insertion is over 1.8 ns or its skew over 0.5 ns at
either corner, unless the key of the miss (``lane_clock_insertion`` or
``lane_clock_skew``) stands in ``signoff/pending``.

The CI flow starts from an empty ``build/sst_lane/ci``::

    make -f tools/flow.mk ci-lane-flow gate-lane-bad equivalence-lane-bad
    signoff run signoff/sst_lane.toml --early build/sst_lane/ci/placed.def
    make -f tests/floorplan.mk check-lane-floorplan check-lane-floorplan-bad

``ci-lane-flow`` stops when the gate finds a constraint that matches nothing,
an unconstrained endpoint or a missing port delay in either mode, an illegal
placement or macro, or a supply pin off its net or grid. It then writes
``placed.def`` and proves the placed netlist equal to the RTL with
``scan_en`` held at 0 and the scan outputs left out. The whole target took
about 13 s on 8 threads. ``gate-lane-bad`` and ``equivalence-lane-bad`` show that the
gate and the equivalence check fail on damaged inputs.

The floorplan check holds the placed lane to its targets: use of the area
outside the macros (52% within the share of one row across the core, 0.74
points on the present outline), no region above 70%, cells clear of
the halos, Metal2 to Metal4 blocked over each macro, orientations N and FS
with rows in front of every pin edge, signal pins on the south edge and supply
pins on Metal5, nothing above Metal5, and four chains of at most 650 flops
that cover every scan flop and end on no synchronizer stage. A miss whose key
(``lane_floorplan_`` and the target, such as ``lane_floorplan_utilization``)
stands in ``signoff/pending`` is reported as open. The target
``check-lane-floorplan-bad`` loads the damaged case
``tests/cases/lane_floorplan_bad.tcl`` and passes only if the check fails on
it.
