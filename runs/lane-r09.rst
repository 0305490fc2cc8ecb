lane-r09: narrower spines with the regions of lane-r08
======================================================

The last regions of lane-r08 (main region's slab to the top of macro 1, Im
and Re products in band 1) cleared the spine beside macros 0 and 1 at 100 um,
with 278 and 276 nets crossing there. This run narrowed the outline on them
towards the goal of 1,740,000 um2.

Trials
------

Each trial ran to the trial global route. A gcell edge short of free tracks
stops the flow's own global route, so that count decides, and the total
overflow only ranks the rest.

.. list-table::
   :header-rows: 1

   * - Spine
     - Rows main/band 1/band 2
     - Die (um2)
     - Overflow
     - Edges short
     - Setup, trial route
     - Bands
   * - 85 um
     - 28/32/18
     - 1,733,637
     - 3,899 (1,957 upright beside macro 2)
     - 0
     - -0.504 ns
     - 77.7% / 83.8%
   * - 85 um
     - 24/36/18
     - 1,733,637
     - 4,781 (1,556 across the main region)
     - 4
     - -0.180 ns
     - not checked
   * - 90 um
     - 28/30/18
     - 1,738,485
     - 2,635 (1,462 upright beside macro 2)
     - 0
     - -0.193 ns
     - 80.1% / 81.4%

At 85 um the spine beside macros 0 and 1 stayed within reach (304 and 222
tracks over, against 335 and 244 for lane-r07 at 100 um), and the spine beside
macro 2 ran out: band 1's slab holds the Im and Re multipliers as well as
slices 1 and 2, and the samples to band 2 pass there too. A taller band 1 at
the cost of the main region did not take the multipliers out of that spine and
crowded the main region across.

The 90 um trial was routed to the end::

    route_detail: 0 markers left, 0 of them on routed nets
    eco: setup wns -0.007 ns, hold wns 0.105 ns, faults: setup -0.007 ns
    eco: setup wns -1.345 ns, hold wns 0.113 ns, faults: setup -1.345 ns

After the ECO's repair, the readout outputs of slices 3 and 4 missed their
3 ns share by up to 1.34 ns (``u_fifo.entry[0][130]`` to ``ro_data[130]``).
Their FIFO heads stood in band 2, 1.8 mm from the pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-r07 (100 um, 28/32/18)
     - 90 um, 28/30/18
   * - Die
     - 1,766,935 um2
     - 1,738,485 um2
   * - Use of the rows outside the macros at placement
     - 48.2%
     - 51.8%
   * - Crossings beside macros 0/1/2
     - 333 / 342 / 244
     - 280 / 278 / 319
   * - Overflow, trial route
     - 1,072
     - 2,635
   * - Setup after the ECO
     - +0.091 ns
     - -1.345 ns
   * - Clock insertion, slow corner
     - 1.708 ns
     - 1.731 ns

What failed or went unchecked
-----------------------------

- Bands 1 and 2 were placed at 80% and 81%, over the specification's 70%, on
  every outline of this run.
- The readout outputs failed after the ECO, so the layout was not taken to
  sign-off.
