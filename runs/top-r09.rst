top-r09: a band of 70 rows with the offload beside the packetizer
=================================================================

The top of top-r08 placed its cells in a band of 120 rows (453.6 um) under an
8-row halo, which made the die 3,310.08 x 2,740.50 um (9,071,274 um2). The
specification's goal for the die is at most 8,250,000 um2, which leaves a band
of about 63 rows. The band was tall because of its horizontal wires and its
empty bus channels: the cut between the root and the east island carried the
pass-through bus, the merged readout of lanes 2 and 3, the TX bus and about
240 configuration bits to the interval logic at the root.

The RTL now keeps the header copies, the interval and overrun counts and the
offload copy in ``sst_header``, and the floorplan puts them, the offload
sequencer and the packetizer with the parser and the TX FIFO. The readout
merge flows east, and the RX FIFO holds 8 words. Synthesis gives 16,021 cells
(4,141 registers) against 17,389 (4,741) before.

Every trial below ran the flow through the trial global route on the lane of
lane-r07. Overflow counts tracks over the adjusted capacity after repair.

Attempt 1: islands that fill the band
-------------------------------------

The west island (S1) and the root stand at the west pins and the east island
fills the rest of the band over the fixed clock cluster, so no channel is
left empty. At 58 rows the islands take 3,300 um of the band, the east one at
51% of its rows at synthesis.

.. list-table::
   :header-rows: 1

   * - Band, halo
     - Change
     - Overflow
   * - 58 rows, 8 rows
     - placement density 0.62
     - 2,407
   * - 58 rows, 8 rows
     - density 0.58
     - 1,947
   * - 58 rows, 8 rows
     - readout cells of every lane fixed under their pins
     - 6,285
   * - 62 rows, 4 rows
     - density 0.58
     - 2,050
   * - 70 rows, 4 rows
     - density 0.58
     - 403

The overflow lay at x 600 to 1,000 um, across the whole band height, where
the placer had put the parser and the header copies. A count of the nets that
cross x = 900 um on the placed band found 987 of them: about 250 segments of
the S1 bus, 160 readout wires of lane 1 running west to the merge cells under
lane 0, 96 wires of the merged bus running back east, and about 250 of the
parser, header and packetizer. Fixing every lane's merge cells under its pins
moved the fault to lane 2, whose readout then turned east under the lane to
the cells under lane 3 (1,281 tracks at x 2,300 um).

Attempt 2: padding and the west lanes' merge cells
--------------------------------------------------

The parser's and the header's cells were padded by one site, which took the
70-row band from 403 to 282 tracks. The merge cells of the lanes west of the
middle were then fixed under their lanes' readout pins, so lane 1's readout
no longer runs west and back, while the cells of lanes 2 and 3 stay with the
placer. That gave 95 tracks at 70 rows and 11 at 74. The remaining overflow
stood in columns about 50 um apart over the whole band height: the via stacks
of every second TopMetal1 strap pair, which block Metal3 and Metal5 at every
row. Neighbouring pairs now keep their stacks on alternate rails of their net,
so every rail still meets a stack each 100.8 um and no column blocks every
row. The 70-row band then overflowed by 3 tracks.

The tree then read -0.13 ns of net_clk setup, from ``tx_axis_tready`` into
``u_tx_stream``, whose cells the placer had put 300 to 600 um from the east
pins, and a net_clk insertion of 2.84 ns against the 2.7 ns target.

Attempt 3: a net island at the east pins
----------------------------------------

S2, the two stream modules, the RX FIFO (whose storage runs on net_clk) and
the net-side registers of the root modules form a net island at the east
pins, sized at 58%. The east island fills the band between the root and the
net island.

.. list-table::
   :header-rows: 1

   * - Band, halo
     - Overflow
     - Setup after the tree, core_clk / net_clk
   * - 64 rows, 4 rows
     - 1,626
     - +1.18 / +0.12 ns
   * - 70 rows, 4 rows
     - 3
     - +1.55 / +0.28 ns
   * - 71 rows, 4 rows
     - 1
     - +1.40 / +0.27 ns

The 70-row band was taken. The global route stage now leaves up to 10 tracks
of overflow to detailed routing. Its last congestion report::

    Metal2          228047         42609           18.68%             0 /  1 /  1
    Metal3          346554        173780           50.15%             1 /  0 /  2

Detailed routing ended with no violation, and the ECO read::

    eco: scene slow       setup wns 0.215 ns, hold wns 0.284 ns
    eco: scene fast       setup wns 1.714 ns, hold wns 0.100 ns
    eco: scene shift_fast setup wns 4.251 ns, hold wns 0.100 ns

Cuts of the band
----------------

The count of nets that cross a vertical cut of the placed band of 70 rows,
with each repeater segment counted as a net, was made with a throw-away
script on ``place_detail.def`` and is not part of the flow:

.. list-table::
   :header-rows: 1

   * - Cut (x)
     - Nets
     - Largest groups
   * - 700 um
     - 919
     - top-level and repeater nets 485, lane pins 220, TX FIFO 213
   * - 1,500 um
     - 991
     - top-level and repeater nets 659, packetizer 202, offload 67
   * - 1,900 um
     - 1,078
     - top-level and repeater nets 642, lane pins 234, header 202
   * - 2,745 um
     - 1,008
     - top-level and repeater nets 472, lane pins 289, offload 198

The plan's estimate of about 420 wires at the busiest cut counted the buses
only. The placer spreads the east island's modules along the band (the TX
FIFO under lanes 0 and 1, the packetizer and header copies under lanes 1 and
2, the parser under lane 2), so their own wires and those between them cross
the cuts too. The 63 rows that the goal allows did not route with this
arrangement.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r08
     - top-r09
   * - Band and halo
     - 120 rows, 8 rows
     - 70 rows, 4 rows
   * - Die on the lane of lane-r07
     - 3,310.08 x 2,740.50 um (9,071,274 um2, 1.21)
     - 3,310.08 x 2,536.38 um (8,395,593 um2, 1.31)
   * - Top cells at the final stage
     - 24,959
     - 24,352
   * - Band use at placement (floorplan check)
     - 29.8%
     - 46.5%
   * - core_clk setup, slow (flow)
     - +1.19 ns
     - +0.80 ns
   * - net_clk setup, slow (flow)
     - +0.70 ns
     - +0.21 ns
   * - Hold, fast, both modes (ECO)
     - +0.101 ns
     - +0.100 ns
   * - core_clk skew across the block, slow (flow)
     - 0.645 ns
     - 0.698 ns
   * - core_clk skew in a lane, slow (flow)
     - 0.436 ns
     - 0.476 ns

The die still misses the goal by 145,593 um2 on this lane. The band holds its
placed cells at 46.5%, not 58%, because below 70 rows the horizontal wires
overflow. The top-r08 figures of the flow come from its run record, the
band use of top-r08 from the floorplan check run on its placed DEF.
