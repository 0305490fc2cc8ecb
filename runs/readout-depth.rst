Readout depth from the first placement
======================================

The readout FIFO depth of the lane (``READOUT_DEPTH``, 2 to 6) is the sizing
parameter. It was counted at the first synthesis and at the first placement
at depth 4, and then set so that the placed total of four lanes and the top
comes nearest the planned 74,000 cells.

.. list-table::
   :header-rows: 1

   * - Count at depth 4
     - Lane
     - Top's own logic
     - Block (4 lanes and top)
   * - Synthesis
     - 8,317 (lane-r03)
     - 19,863 (top-r03)
     - 53,131
   * - First placement
     - 11,555 (lane-r03)
     - 23,631 (top-r03)
     - 69,851

A trial synthesis of the lane at depths 2 and 6 gave 6,864 and 9,874 cells,
so one entry costs about 750 to 780 synthesized cells, and about 900 placed
ones with its share of repeaters and hold cells. That is about twice the 400
cells a lane that the plan assumed.

.. list-table::
   :header-rows: 1

   * - Depth
     - Estimated placed total
     - Off 74,000
   * - 4
     - 69,851
     - -4,149
   * - 5
     - about 73,450
     - about -550
   * - 6
     - about 77,050
     - about +3,050

Depth 5 comes nearest and is set in the lane's RTL. The split differs from
the estimate: a lane places about 12,400 cells against 16,000, and the top
about 23,600 against 10,000, because the two 16-word asynchronous FIFOs and
the three copies of the configuration registers are larger than planned. No
logic was added or removed to move either figure.
