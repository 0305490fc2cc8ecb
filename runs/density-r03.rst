density-r03: the kit's density rules on release 1.2's top
=========================================================

The top's density configuration ran on the ECO layout of release 1.2,
``build/ullapool_sst/final.gds`` in the working tree::

    signoff run signoff/ullapool_sst.density.toml --only drc -j 4 --out build/signoff/density-top-r03

It took 42 min. As in release 1.1, only TM2.c fails, because TopMetal2 is
left to the chip's grid::

    FAIL  drc          3 of 4 items passed, 2536 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1634.88, 1260.63) in ullapool_sst

.. list-table:: Global density from the density deck's log
   :header-rows: 1

   * - Layer
     - Limits
     - Release 1.2
     - Release 1.1 (runs/density-r02.rst)
   * - Activ
     - 35% to 55%
     - 35.60%
     - 35.60%
   * - GatPoly
     - at least 15%
     - 19.07%
     - 19.07%
   * - Metal1
     - 35% to 60%
     - 37.96%
     - 37.96%
   * - Metal2
     - 35% to 60%
     - 36.33%
     - 36.33%
   * - Metal3
     - 35% to 60%
     - 38.92%
     - 38.90%
   * - Metal4
     - 35% to 60%
     - 42.77%
     - 42.78%
   * - Metal5
     - 35% to 60%
     - 44.05%
     - 44.05%
   * - TopMetal1
     - 25% to 70%
     - 37.16%
     - 37.16%
   * - TopMetal2
     - 25% to 70%
     - 0%
     - 0%

The refill after the ECO kept every layer within 0.02 points of release
1.1. The lane did not change, so its density run was not repeated.
