top-r12: the top with local gates, the header words built beside the header copy, and a band of 56 rows
=========================================================================================================

Release 1.4 gates 26 banks of the top locally (specification, local gating):
the TX FIFO's 16 rows, the landing buffer's tail entries, the packetizer's
``current_q``, the header's index, overrun and active copy, and four banks of
the two streams. The gates remove the banks' hold multiplexers, and the band's
cells shrink from 58.1% of 60 rows. Every run here is the whole top flow
(about 4 minutes at 4 threads) on the final lane of lane-r13.

Gated branches
--------------

The tree builder takes a latch-based gate as a sink, so the clock tree stage
builds the gates' branches itself, as it builds the trunk. The gates of each
clock hang on a driver of their own: the header's on the ungated trunk, the
TX FIFO rows, landing buffer and packetizer gates on the offload branch, and
the streams' gates with the RX FIFO rows on the ``net_clk`` trunk. The tree
builder grows a tree behind each gate. The balance then pads each set until
its latest bank meets the tree's target, and pads each earlier gate on its
own.

The first run took the five regional gates for local ones, because the
header's gates hang on the same root. The offload and lane gates then stood
behind the header's driver, the offload rows came last at 3.55 ns, every
group was padded to them, and the insertion reached 5.135 ns against 5.1 ns.
The stage now finds the regional gates by name (``u_clock_ctrl.u_gate_*``),
in the floorplan too. With that:

::

    final: slow core_clk insertion at most 3.506 ns (limit 5.1), skew across the block 0.563 ns (limit 0.8)
    final: slow lane skew from its view 0.420 ns (limit 0.5)
    final: slow net_clk insertion at most 1.894 ns (limit 2.7), skew 0.153 ns (limit 0.5)

The gates' banks lie within 0.04 ns of the target at the tree. The hold
repair gave the paths between gated and free banks more delay cells than
release 1.3 had, since the launch and capture clocks of such a path share
only the trunk, and the derates of both branches count in full
(runs/power-r01.rst, hold cells).

Band height
-----------

The cut budget was run on the new synthesized netlist before the outline was
fixed. At 59 rows the placed cells used 54.8% of the band, below the window
of 58% +- 0.98, and the window asks for 55 or 56 rows. At 56 rows the budget
then predicted 877 nets at the busiest cut, in the header region, against a
supply of 852, and an overflow at 3 cuts. The header region carried the
offload copy's 275 bits on to the packetizer, which built the 512-bit header
and selected one 64-bit word a cycle.

The nets were reduced first. The header unit now builds the header, sums its
checksum on the offload clock with the same three registers and selects the
word, so 72 nets join the two units instead of 286. The budget then predicts
a route at 56 rows:

.. list-table:: Cut budget and placed counts, 56 rows
   :header-rows: 1

   * - Cut
     - Predicted
     - Placed
   * - x 1464.8 um, packetizer
     - 829
     - 612
   * - x 2164.8 um, transmit
     - 818
     - 687
   * - x 1024.8 um, header
     - 758
     - 815
   * - busiest placed cut, x 1080 um, header
     -
     - 832
   * - supply
     - 852
     - 852

The prediction at the packetizer lies 217 nets above the placed count, where
the budget spreads the packetizer's own nets over its region and the placer
keeps them short. At the header it lies 57 below.

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Band
     - Use
     - Global route overflow
     - Flow setup, core and net
   * - t2
     - 59 rows, header copy at the packetizer
     - 54.8%
     - 5 tracks
     - +0.71 ns, +0.36 ns
   * - t3
     - 56 rows, header copy at the packetizer
     - 57.7%
     - 1 track
     - +0.82 ns, +0.14 ns
   * - t4
     - 56 rows, header words in the header unit
     - 57.9%
     - 1 track
     - +0.29 ns, +0.06 ns
   * - t5 (final)
     - as t4, shorter delay cell on the transmit outputs
     - 57.9%
     - 1 track
     - +0.30 ns, +0.31 ns

Every trial routed with no router violation. The die is 3269.76 x 2457.00 um
(8,033,800 um2, 1.331 to 1), against 3269.76 x 2483.46 um in release 1.3. The
width stays, since the lanes keep their width, and every pin of the west and
east edges keeps its place (y from 76.44 to 194.88 um, below the band's top at
211.68 um).

Transmit outputs
----------------

In t4 the worst ``net_clk`` path ran from ``u_tx_stream.beat_data[28]`` to
``tx_axis_tdata[28]``, through a repeater that drives 0.14 pF and the
``sg13g2_dlygate4sd3_1`` that the ECO stage puts ahead of every transmit
data output for hold in shift (0.94 ns at that slew). Flat timing gave the
same path +0.061 ns, while the output's shift hold at the fast corner had
0.297 to 0.426 ns to spare. The transmit data outputs now take a
``sg13g2_dlygate4sd2_1``, and the scan outputs keep the longer cell. The
flow's ``net_clk`` setup rose to +0.31 ns, and flat timing's worst func setup
path moved into the lanes (+0.165 ns), with hold at +0.103 ns in both modes.

Filterbank inputs
-----------------

The S1 registers of the pass-through form one group of their own on the
trunk's west tap, and their arrival spreads over 0.011 ns at the slow corner.
They still carry 320 delay cells (4,155 um2). On ``fb_data[100]`` at the fast
corner in flat timing, the port budget counts from the mean-arrival register
``u_lane0/u_corr.yy[12]``, whose clock arrives at 1.280 ns with the early
derate, while ``s1_data[100]`` captures at 1.432 ns with the late one. The
two clock paths share only the root, so there is no pessimism credit, and
with the 0.05 ns hold uncertainty and a hold time of -0.094 ns the input's
0.08 ns path needs about 0.03 ns more, and 0.13 ns with the repair's 0.1 ns
margin. Moving the S1 group early by that much at the fast corner takes
about 0.3 ns at the slow corner, and sign-off holds the registers on port
paths to 2% of the period or 300 ps of the mean arrival. No change was made.
