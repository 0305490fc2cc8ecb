density-r02: the kit's density rules on the layouts of release 1.1
==================================================================

The density configurations ran on the final GDS of both levels as
``make lane top`` built them from commit ``c4bfcc3`` in ``build/sst_lane`` and
``build/ullapool_sst``, with the memories and the lanes merged into the GDS.
The clean clone of the same commit in the release run (runs/release-1.1.rst)
gave DEFs of both levels equal to these byte for byte::

    signoff run signoff/sst_lane.density.toml --only drc -j 4 --out build/signoff/density-lane-r02
    signoff run signoff/ullapool_sst.density.toml --only drc -j 4 --out build/signoff/density-top-r02

The lane's run took 548 s and the top's 3,854 s, most of it in the density
deck's window rules.

Global density
--------------

From the density deck's report of each run:

.. list-table:: Global density, with the kit's limits
   :header-rows: 1

   * - Layer
     - Limits
     - sst_lane
     - ullapool_sst
   * - Activ
     - 35% to 55%
     - 37.91%
     - 35.60%
   * - GatPoly
     - at least 15%
     - 19.63%
     - 19.07%
   * - Metal1
     - 35% to 60%
     - 37.27%
     - 37.96%
   * - Metal2
     - 35% to 60%
     - 37.32%
     - 36.33%
   * - Metal3
     - 35% to 60%
     - 40.27%
     - 38.90%
   * - Metal4
     - 35% to 60%
     - 45.25%
     - 42.78%
   * - Metal5
     - 35% to 60%
     - 45.69%
     - 44.05%
   * - TopMetal1
     - 25% to 70%
     - 0.00%
     - 37.16%
   * - TopMetal2
     - 25% to 70%
     - 0.00%
     - 0.00%

Rules that fail
---------------

::

    sst_lane:      FAIL  drc          3 of 5 items passed, 548 s
                           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (389.76, 1111.32) in sst_lane
                           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (389.76, 1111.32) in sst_lane
    ullapool_sst:  FAIL  drc          3 of 4 items passed, 3854 s
                           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1634.88, 1260.63) in ullapool_sst

TopMetal2 carries the chip's grid, and the block leaves it empty, so its
minimum global density (TM2.c) is the chip's to meet and fails at both
levels, as expected. The lane owns no TopMetal1, which the top fills over
the lanes, so TM1.c fails in the lane's own run alone. Every other density
rule passed at both levels, the local window rules of every metal among
them, and so did the kit's main and extra DRC rules on the filled layouts
in the same runs. The top's run counts each lane as a black box that passed
in its own run.
