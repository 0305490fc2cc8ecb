top-r10: the band of 70 rows on the lane of lane-r10
===================================================

The band of top-r09 routed at 70 rows on the lane of lane-r07, but the die of
3,310.08 x 2,536.38 um still missed the goal of 8,250,000 um2 by 145,593 um2.
The lane of lane-r10 is 10.08 um narrower and 15.12 um lower, which takes
40.32 um off the die's width. With the band of 70 rows and a halo of 4 rows
the die is 3,269.76 x 2,521.26 um, 8,243,915 um2.

The first routes on the narrower lane found three faults, each mended in the
flow.

Overflowing strap columns
-------------------------

With bands of 68 and 69 rows the trial route kept 37 to 121 tracks of
overflow, every track of it in a column at x 1,418 to 1,426 um over the whole
band height, where a TopMetal1 strap pair stands over the packetizer::

    H 1418.4 0.0 1   H 1418.4 28.8 2   H 1418.4 79.2 2   H 1418.4 151.2 2

The stacks of neighbouring pairs stood on alternate rails. They now keep one
rail in four of their net, so every rail of the band still meets a stack each
201.6 um and a column blocks a quarter of the rows. The same band then
overflowed by 2 tracks.

Fanout of the root trunk
------------------------

The whole sign-off of the 70-row trial on the old lane failed one item::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_core_root23330/X 9 (at most 8)

With four islands the root buffer drives the five gates and four ungated
branches. Its loads are now split by place behind two buffers, which adds the
same stage to every branch.

Port buffers away from their pins
---------------------------------

The first release run (runs/release-1.0.rst) found the hand-off views asking
for 16 to 37 ps more hold at ``tx_axis_tready`` than flat timing gave. The
placer had put the port's buffer 427 um from its pin, towards its loads, and
364 port buffers stood more than 50 um from their pins. The detailed
placement stage now moves each of them beside its pin, into the island that
it lands in, before repair. The hand-off check then passed within 6.7 ps, and
the top still routed with no violation, with the ECO at +0.151 ns setup and
+0.099 ns hold.

Band and halo
-------------

.. list-table::
   :header-rows: 1

   * - Band, halo
     - Overflow after repair
     - Setup / hold at the ECO
   * - 70 rows, 4 rows
     - 4 tracks
     - +0.231 / +0.111 ns
   * - 71 rows, 3 rows
     - 7 tracks
     - +0.390 / +0.100 ns

Both give the same die. The 70-row band was taken, for the lower overflow and
the wider halo under the lanes' pins.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r08
     - top-r10
   * - Die
     - 3,310.08 x 2,740.50 um (9,071,274 um2, 1.21)
     - 3,269.76 x 2,521.26 um (8,243,915 um2, 1.30)
   * - Band and halo
     - 120 rows, 8 rows
     - 70 rows, 4 rows
   * - Band use at placement (floorplan check)
     - 29.8%
     - 47.2%
   * - Top cells at the final stage
     - 24,959
     - 23,995
   * - core_clk setup, slow (flow)
     - +1.19 ns
     - +0.69 ns
   * - net_clk setup, slow (flow)
     - +0.70 ns
     - +0.15 ns
   * - Hold, fast, both modes (ECO)
     - +0.101 ns
     - +0.099 ns
   * - core_clk insertion, slow (flow)
     - 3.34 ns
     - 3.29 ns
   * - core_clk skew across the block, slow (flow)
     - 0.645 ns
     - 0.423 ns
   * - net_clk insertion, slow (flow)
     - 1.65 ns
     - 1.82 ns
   * - Static IR drop of the top (sign-off)
     - 0.080%
     - 0.352%
   * - Setup / hold (sign-off)
     - +0.785 / +0.118 ns
     - +0.113 / +0.115 ns

The thinner via stacks raised the top's static drop from 0.080% to 0.352%,
inside its 1.0% share. The whole sign-off of this layout, with the port
buffers at their pins, passed with both die area goals met (setup slack fell
from +0.265 ns before the move to +0.113 ns)::

    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS ullapool_sst: 30 passed; not applicable: frozen, rebuilt, faults, record

The band's use stays under the specification's 58%, because bands of 58 to
64 rows overflowed (top-r09). The floorplan check lists that figure as open.
