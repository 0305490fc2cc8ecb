release-1.3: the band at 60 rows, the readout narrowed, and the lane views per corner
====================================================================================

Release 1.3 is made from commit ``a901d48``. It revises every layer of
both levels: the top's band holds its cells at 58.1% of 60 rows in regions
ordered by the buses between them (runs/band-r01.rst), the lanes' readout is
80 bits wide (runs/lane-r12.rst), the lanes' timing views are written at
each corner from that corner's parasitics, and every extraction gives the
vias the technology LEF's resistance (runs/timing-gaps-r01.rst). The
function is release 1.2's, the DSCP marking included.

make signoff on a clean checkout
--------------------------------

``make signoff`` ran in a clean clone of ``a901d48`` with ``build`` a link to
an empty folder and the specification's lock beside the checkout. Every step
passed in 40 min 4 s (runs/excerpts/release-1.3_make_signoff.txt)::

    SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ullapool_sst: 31 passed; not applicable: frozen, rebuilt, faults
    equivalence-top: PASS, build/ullapool_sst/final.v is proved equal to the RTL by both proofs
    own-checks: PASS, all checks and their damaged twins behave
    check-spares-bad: every damaged copy fails with its own faults and the used spares pass, as they must
    check-handoff: PASS, abstract, GDS and timing views agree with the layout, and the numbered constraints with sign-off, within 10 ps
    signoff: every step passed

Both levels' sign-off compared their figures with ``runs/signoff.csv`` and
passed the record check. The clone's final DEFs equal those of the working
tree byte for byte (SHA-256 ``fd1aba62...`` for the top and ``a81acbe2...``
for the lane), so the density runs and the own checks of the working tree
stand for the clone's layouts.

Sign-off
--------

The sign-off command's release runs on the same clone, with the lock
beside it (runs/excerpts/release-1.3_sst_lane_release.txt and
release-1.3_ullapool_sst_release.txt), took 5 min 13 s and 14 min 16 s::

    SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ullapool_sst: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - sst_lane
     - ullapool_sst
   * - Setup slack, worst of both modes and all corners
     - +0.492 ns
     - +0.263 ns
   * - Hold slack
     - +0.124 ns
     - +0.120 ns
   * - Static IR drop
     - 0.060%
     - 0.286%
   * - Die area
     - 1,732,592 um2
     - 8,120,318 um2
   * - Mutants caught, all and control draws
     - 30 of 30, 17 of 20
     - 26 of 30, 18 of 20

Sign-off's parasitics were tried again with and without the DEF's FILLS on
release 1.3's lane (``--only parasitics,slack``). Both runs read 250.350 pF
of wire at the slow corner and the same slack, so the fill row of
``signoff/pending`` stays a tool row.

Targets against release 1.2
---------------------------

The README's table of targets gives every figure of release 1.3 beside
release 1.2's. The own checks ran with ``make own-checks`` on the same
layouts; the figures below are those that moved most.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Band, use at placement
     - 70 rows, 47.7%
     - 60 rows, 58.1%
   * - Die
     - 3,269.76 x 2,521.26 um
     - 3,269.76 x 2,483.46 um
   * - Flat setup, func (slow)
     - +0.153 ns
     - +0.119 ns, vias at the LEF's resistance
   * - core_clk skew in a lane (slow)
     - 0.310 ns
     - 0.481 ns
   * - core_clk skew across the block (slow)
     - 0.401 ns
     - 0.659 ns
   * - Offload
     - 6,906 cycles
     - 6,907 cycles
   * - Cells, lane and top
     - 13,596 and 25,266
     - 13,481 and 25,781

Bare drivers
------------

Flat timing of release 1.2 left 1,256 drivers without parasitics: 640
``B_DOUT`` pins of the macros, 611 outputs of free spare cells and 5 spare
tie cells whose loads had gone to used spares, none with a load. On release
1.3 the same run lists 640 ``B_DOUT`` pins and 624 free spare outputs, none
with a load, and ``bare-driver-bad`` sees the check fail on a lane file with
one loaded net left out.

West region
-----------

After the first tree the filterbank inputs carry 265 hold cells of
3,963 um2 in the west region (201 ``sg13g2_dlygate4sd3_1``, 28 other delay
cells, 36 buffers). The region is sized for them by a reserve of 9,300 um2
in the band plan and ends at 55.3% of its rows, where release 1.2's west
island ended at 93.7%. Their cause is given in the top's
flow guide, section Regions.

Bench lock
----------

``tb/`` equals the locked copy and ``signoff lock`` passes. The lock's list
of open items holds only ``*``, and ``signoff/pending`` lists only the fill
row, a tool row. No test of the locked bench fails on release 1.3.

Density
-------

The density configurations ran on the working tree's layouts, which equal
the clone's, with ``--only drc`` (467 s for the lane's drc check and
2,996 s for the top's, beside the clean run). As before, TM2.c fails at both levels and
TM1.c in the lane, whose TopMetal1 the top fills::

    fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (389.76, 1111.32) in sst_lane
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (389.76, 1111.32) in sst_lane
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1634.88, 1241.73) in ullapool_sst

.. list-table:: Global density from the density deck's logs
   :header-rows: 1

   * - Layer
     - Limits
     - sst_lane
     - ullapool_sst
     - ullapool_sst, release 1.2
   * - Activ
     - 35% to 55%
     - 37.93%
     - 35.74%
     - 35.60%
   * - GatPoly
     - at least 15%
     - 19.64%
     - 18.78%
     - 19.07%
   * - Metal1
     - 35% to 60%
     - 37.33%
     - 37.85%
     - 37.96%
   * - Metal2
     - 35% to 60%
     - 37.28%
     - 36.18%
     - 36.33%
   * - Metal3
     - 35% to 60%
     - 40.25%
     - 39.05%
     - 38.92%
   * - Metal4
     - 35% to 60%
     - 45.27%
     - 43.16%
     - 42.77%
   * - Metal5
     - 35% to 60%
     - 45.61%
     - 44.22%
     - 44.05%
   * - TopMetal1
     - 25% to 70%
     - 0%
     - 37.20%
     - 37.16%
   * - TopMetal2
     - 25% to 70%
     - 0%
     - 0%
     - 0%

Not run
-------

- The stricter copy of the kit's antenna deck.
- The table of sign-off's top slack against flat timing for the paths out
  of and into the lanes (runs/timing-gaps-r01.rst) was made on a 62-row
  trial of release 1.3 with views per corner, before the via fix, and not
  again on the released layout.
