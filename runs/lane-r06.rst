lane-r06: one row between back-to-back macros
=============================================

The full sign-off of lane-r05 failed DRC with 160 M4.b and 264 NW.b1 markers,
all on the two lines where macros 0 and 1, and 2 and 3, stand back to back.
The floorplan put the pair 0.19 um apart. Their Metal4 pin shapes need
0.21 um and their n-wells 1.8 um of p-well between them::

    FAIL  drc          3 of 5 items passed
            fail rule/M4.b: 160 markers
            fail rule/NW.b1: 264 markers

The floorplan now leaves one row (3.78 um) between the two macros of each
pair, which makes the lane 2,260.44 um tall. The whole flow reran from
synthesis without a hand step.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-r05
     - lane-r06
   * - DRC markers
     - 424
     - 0
   * - Setup at the slow corner (sign-off)
     - +0.360 ns
     - +0.552 ns
   * - Hold at the fast corner (sign-off)
     - +0.116 ns
     - +0.117 ns
   * - Die height
     - 2,252.88 um
     - 2,260.44 um
   * - Verdict
     - FAIL (drc), mutants open
     - OPEN, mutants alone

The rest of that run passed: LVS, routing, antennas, IR drop (0.05% of 2.0%),
clocks, slack in both modes at three corners, equivalence, gate simulation
and coverage (100% of lines and branches). The bench has since caught 29 of
30 lane mutants, so the open row was removed. The run did not look at the
utilization of the lane, which stays at 42% (see readout-depth.rst).
