lane-r01: first global route of the lane
========================================

The first run on the lane RTL used a 120 um spine, a 44-row main region, two
26-row bands and the routing adjustments 0.65, 0.5, 0.15 and 0.15 on Metal2 to
Metal5. Placement met setup with 0.43 ns in hand, but the trial global route
ended with 10,716 tracks of overflow::

    Metal2           46860         32614           69.60%             0 /  8 / 7671
    Metal3           78063         39552           50.67%             8 /  0 / 1670
    Metal4          129652         52645           40.60%             0 /  3 / 1069
    Total           634306        155149           24.46%            11 / 11 / 10716

Sorted by region, the congestion map showed two hot spots. The spine ran
8,590 tracks short upright on 2,332 gcells, and band 1 ran 1,598 tracks short
across on 473 gcells. The placer had put half of the cell area into the spine,
among it the correlator's product registers and a third of the readout FIFO,
and band 1 was 59% full.

Diagnosis
---------

The spine carries the vertical wires of the logic in it as well as the
signals between the main region and the bands. Metal2, derated to 35% of its
tracks, could not take them. Band 1 is where every wire between the spine and
the pins of macros 1 and 2 turns, and at 26 rows it had too few horizontal
tracks.

Fix
---

Nineteen trials changed one or two settings at a time: the spine from 100 to 150 um, the
band and main heights, the adjustments and the placement density. The main
ones, on the trial route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Spine
     - Rows main/band 1/band 2
     - Adjustments M2/M3/M4/M5
     - Use
     - Overflow
     - Spine
     - Band 1
   * - first run
     - 120
     - 44/26/26
     - 0.65/0.5/0.15/0.15
     - 36.1%
     - 10,716
     - 8,590
     - 1,598
   * - narrow, 52% aim
     - 100
     - 30/24/14
     - 0.4/0.4/0.15/0.15
     - 47.8%
     - 8,135
     - 4,810
     - 1,841
   * - wide spine
     - 150
     - 44/26/26
     - 0.65/0.5/0.15/0.15
     - 31.6%
     - 3,886
     - 1,456
     - 2,069
   * - tall band 1
     - 120
     - 44/30/26
     - 0.3/0.3/0.15/0.15
     - 35.1%
     - 836
     - 370
     - 397
   * - small main region
     - 110
     - 24/30/16
     - 0.3/0.3/0.15/0.15
     - 44.1%
     - 1,574
     - 475
     - 46
   * - adopted
     - 120
     - 34/32/18
     - 0.2/0.3/0.1/0.15
     - 38.1%
     - 18
     - 17
     - 0

The columns Spine and Band 1 give the overflow in those regions (upright in
the spine, across in the band). The trials ran on the RTL as it stood during
the work, whose cell area moved by about 2%.

The spine stays at 120 um, band 1 takes 32 rows, the main region 34 and band
2 18. With Metal2 derated to 0.2 and Metal4 to 0.1 the spine has room. A main
region of 26 rows or fewer overflowed across by 400 to 1,500 tracks, under the
pins and the readout FIFO.

Open
----

The adopted lane uses 38.1% of its area outside the macros, against the 52%
of the specification. No routable outline reached 52% with the present RTL
(runs/lane-r03.rst). Detailed routing was not run, so the lower adjustments
are not yet shown to route clean.
