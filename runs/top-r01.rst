top-r01: band height of the first top netlist
=============================================

The first synthesis of the top's RTL gave 19,981 cells of its own, 4,657 of
them registers, against the 10,000 cells of the plan. With every flop counted
at its scan twin the islands need 431,375 um2 of cells, or 743,750 um2 of rows
at 58%. The planned band of 52 rows (200 um) could not hold them::

    floorplan: the islands take 3845 um of the band's 3381 um
    Error: floorplan.tcl, 191 floorplan: the root island (-315.4 to 650.9 um) leaves no room
        for the clock cluster or the west island, the band of 52 rows is too short

At 80 rows the root island still had to give up the middle of the south edge
to the east island, which holds 304,886 um2. At 90 rows everything fitted, and
placement met setup with ideal clocks (core_clk +2.05 ns, net_clk +0.15 ns),
but the trial global route overflowed badly::

    Metal3          415298        275238           66.27%            11 /  0 / 57164
    Metal5          426435        293339           68.79%            11 /  0 / 53812
    [WARNING GRT-9012] 19% of the die asks for more than detailed routing can fill,
        up to 667% near (1180.8, 345.6) um.

Diagnosis
---------

The band's buses run east and west, so they have Metal3 and Metal5 alone. The
first placement, on a netlist a few dozen cells smaller, used the routing
adjustments of a flat block (0.65 on Metal2, 0.5 on Metal3), which took half of
Metal3 away and left 223,831 tracks of overflow. With 0.3 and 0.15 the
overflow fell to 124,299, and the rest came
from two places: the root and the east island, where the S1 bus, the
readout buses and the TX bus cross dense logic, and the row of gcells that
straddles the lanes' lower edge, which holds each lane's 237 pin wires in a
gcell that the lane's obstruction mostly covers.

Fix
---

The adjustments stay at 0.3, 0.15, 0.1, 0.1 and 0.1 from Metal2 to TopMetal1.
The band grew to 120 rows (453.6 um) and the gap between the band and the
lanes to 8 rows (30.24 um). Each row below ran the whole flow from the same
netlist:

.. list-table::
   :header-rows: 1

   * - Band
     - Lane halo
     - Setup at placement, core / net
     - Setup at trial route, core / net
     - Overflow
     - Cells
   * - 90 rows
     - 1 row
     - +2.05 / +0.15 ns
     - -2.28 / -1.06 ns
     - 124,299
     - 23,988
   * - 110 rows
     - 1 row
     - +2.62 / +0.25 ns
     - +0.58 / -0.76 ns
     - 26,491
     - 23,923
   * - 110 rows
     - 8 rows
     - +2.46 / +0.23 ns
     - +1.34 / -0.24 ns
     - 20,063
     - 24,127
   * - 120 rows
     - 8 rows
     - +2.21 / +0.25 ns
     - +1.68 / +0.25 ns
     - 5,840
     - 24,186

The die grew from the planned 3,390 x 2,530 um to 3390.72 x 2755.62 um, and
the lane itself came out 47 um shorter than planned.

Not checked
-----------

The chains of this netlist break the 650-flop limit (runs/top-r02.rst), so
every row above comes from a copy of the flow under ``build/`` with that limit
lifted. Clocks were ideal, the lanes were timed by a view of their placed,
unrouted database, and the remaining 5,840 tracks of overflow, mostly Metal3
and Metal5 over the east island, were not tried in detailed routing.
