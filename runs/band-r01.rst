band-r01: the top's band at 60 rows, by a cut budget and regions ordered by their nets
=====================================================================================

Release 1.2's top placed its cells at 47.7% of a band of 70 rows. Only Metal3
and Metal5 run east and west in the band, so the nets that cross each
vertical cut of the band must fit their tracks, and top-r09 measured 919 to
1,078 of them at 70 rows. This run is the fourth attempt at the
specification's 58%. It predicts the nets at every cut before placing, orders
the band's regions by the nets between them, and narrows the merged readout.

Every trial ran the flow through the trial global route on the release 1.1
lane, or on the narrowed lane from trial 8 on, at 8 threads. Overflow counts
tracks over the adjusted capacity after repair, and the flow stops before
detailed routing above 10.

The cut budget
--------------

``scripts/cut_budget.py predict`` reads the synthesized netlist and an
arrangement of ``flow/top/band_plan.json`` and counts, at every cut 20 um
apart:

- the merged readout, along each merge chain of the arrangement, from lane to
  lane and on to the merge register, with a bus counted twice where it turns
  back,
- every other net whose ends lie in two regions or modules, or at lane pins
  and ports, with each region's cells placed along its width by a
  one-dimensional placement of ten rounds inside the region's fence,
- an allowance for the nets within one module, 1.3 times the square root of
  the module region's placed area at its middle and falling towards its
  edges at a Rent exponent of 0.6.

The supply is the Metal3 and Metal5 tracks at the band's height, less the
global router's adjustments (0.15 and 0.10) and one track of each layer under
every via stack of a TopMetal1 strap pair, which stand on every fourth rail.
That gives 884 tracks at 58 rows, 915 at 60, 976 at 64 and 1,066 at 70. The
placed count (``cut_budget.py measure``) counts the same nets on a placed DEF,
with the layout's repeaters followed through to the cells at each end.

On release 1.2's arrangement the budget predicts what top-r09 measured:

.. list-table::
   :header-rows: 1

   * - Band
     - Busiest cut, predicted
     - Supply
     - Prediction
     - top-r09
   * - 58 rows
     - 1,053
     - 884
     - overflow at 62 of 162 cuts
     - 1,947 to 2,407 tracks of overflow
   * - 64 rows
     - 1,053
     - 976
     - overflow at 10 cuts
     - 1,626
   * - 70 rows
     - 1,056
     - 1,066
     - routes
     - 3 (routed)

At 70 rows, over 31 cuts 100 um apart, the prediction lies on average 32 nets
below release 1.2's placed count and 106 nets from it, and 269 at the worst
cut.

The first version of the budget left every net inside one region to the
allowance. It predicted 885 nets at the busiest cut of the first trial below,
and the placed band had 1,281. The parser, the header copies and the
packetizer shared that region, and their 216- and 282-bit buses ran along it.
The budget was then changed to count nets between modules of one region by
place, and to taper the allowance, and it predicts 1,137 for that
arrangement.

Arrangements compared
---------------------

Each candidate was counted on the same synthesized netlist, with the 160-bit
readout, at 58 rows (``build/budget/summary.txt``):

.. list-table::
   :header-rows: 1

   * - Arrangement, west to east
     - Merge
     - Busiest cut
   * - S1, root, parser, header copies, TX FIFO, offload and packetizer, net
     - east to a packetizer as near lane 3's pins as the net island allows
     - 1,346
   * - S1, root, offload and packetizer, header copies, parser, TX FIFO, net
     - reversed, flowing west to a packetizer at the west end
     - 992
   * - S1, root, parser with header copies, offload and packetizer, TX FIFO, net
     - from both ends to the middle
     - 993
   * - S1, root, one region of parser, header copies, offload and packetizer,
       TX FIFO, net
     - from both ends to the middle
     - 1,137
   * - S1, root, parser, header copies, offload and packetizer, TX FIFO, net
     - from both ends to the middle
     - 999
   * - S1, root, TX FIFO, offload and packetizer, header copies, parser, net
     - from both ends to the middle
     - 1,021

The packetizer near lane 3's pins loses because the merged readout and the
header copies' 282 bits both turn back across the TX FIFO's region (case A2
of the design review). The reversed merge, the middle merge with the parser
beside the header copies, and the chain chosen lie within 7 nets of each
other, far inside the budget's error. The chain was chosen over the reversed
merge because its merge register stands in the middle, beside the clock
cluster and the offload gate, so no lane's readout runs more than about
1.3 mm to it where the reversed merge runs lane 3's 2.6 mm, and because each
of its regions meets its neighbours across one edge in the order of their
buses (RX FIFO to parser 76 bits, parser to header copies 216, header copies
to packetizer 282, packetizer to TX FIFO 64). Every arrangement stays over
the 884 tracks of 58 rows with 160 readout bits, so the readout was narrowed
to 80 bits (interface specification, drain and readout). The narrowed chain
is predicted at 915 at 58 rows and 915 against 915 tracks at 60.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Band
     - Change
     - Overflow
     - Result
   * - 1
     - 58
     - parser, header copies, offload and packetizer in one region
     - 25,743
     - their buses ran along the region (1,281 nets at x 980 um)
   * - 2
     - 58
     - the three fenced apart in the order of their buses
     - 9,349
     - synthesis joined the merge stages of lanes 0 and 1, and of 2 and 3,
       into AOI22 cells between their pins, so each lane's bus ran along the
       band and the merged bus came back
   * - 3
     - 58
     - each lane's merge stage an instance of its own, fixed under its pins
     - 361
     - 1 or 2 tracks over on many edges in the TX FIFO's region (954 nets
       at x 2,180 um)
   * - 4
     - 60
     - as trial 3
     - 27
     -
   * - 5
     - 62
     - as trial 3
     - 4
     - routed; sign-off setup -0.115 ns, on net_flush's path across the band
       and back
   * - 6
     - 62
     - the net-side reset logic moved to the net region in full
     - 0
     - sign-off setup +0.240 ns, hold +0.119 ns
   * - 7
     - 58
     - a synthesis of half-finished RTL, discarded
     - 2
     -
   * - 8
     - 58
     - readout narrowed to 80 bits, lane laid out again
     - 1
     - routed, sign-off setup +0.347 ns, hold +0.112 ns; the placed cells use
       60.4% of the band
   * - 9
     - 60
     - as trial 8
     - 3
     - routed; 58.4% of the band

Trial 5's fault came from the floorplan's rule that moves the root modules'
net-side logic to the net region with its registers: it ran four passes, and
two NAND4s of ``net_down_older`` stood five cells behind ``net_flush``, so
they stayed in the root region at the west end. The loop now runs until
nothing moves. Trial 7 picked up RTL that was being changed, with an 80-bit
readout wired to the 160-bit lane, and proves nothing beyond the direction.

Trial 8 routed 58 rows, but the narrowed top holds about 20,000 um2 more
cells than the netlist that sized the band (the landing buffer, the beat
register and repeaters), and the floorplan check measured 60.4% of the
band's rows against 58% within one row's share. The band therefore has 60
rows, where the check measures 58.4% and passes, and 58.1% on the release
layout.

Placed counts beside the prediction
-----------------------------------

The three busiest cuts of the placed 60-row band (``place_detail.def`` of
the release build) and of the prediction for it:

.. list-table::
   :header-rows: 1

   * - Predicted
     - Placed
     - Largest groups placed
   * - 907 at x 965 um (header copies)
     - 850 at x 1,020 um
     - header copies to packetizer 268, S1 bus 148 and 51 more to the root,
       header copies' own 130
   * - 853 at x 1,445 um (packetizer)
     - 857 at x 1,260 um
     - packetizer's own and the merge 466, S1 bus 149, RX FIFO to parser 76
   * - 915 at x 2,145 um (TX FIFO)
     - 874 at x 1,940 um
     - TX FIFO's own 353, S1 bus 149, merged readout 115, RX FIFO to parser 76

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Band
     - 70 rows (264.60 um)
     - 60 rows (226.80 um)
   * - Band use at placement (floorplan check)
     - 47.7%
     - 58.1%
   * - Die
     - 3,269.76 x 2,521.26 um (8,243,915 um2)
     - 3,269.76 x 2,483.46 um (8,120,318 um2)
   * - Trial route overflow
     - 3
     - 3
   * - Merged readout
     - 160 bits, one chain flowing east
     - 80 bits, two chains meeting in the middle

The top's sign-off and every target of the release are recorded in
runs/release-1.3.rst.
