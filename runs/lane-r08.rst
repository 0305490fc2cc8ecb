lane-r08: spine crossings by kind, and regions for each macro's logic
=====================================================================

The lane of lane-r07 places at 48.2% of the rows outside its macros, because
about 330 nets cross its 100 um spine beside macros 0 and 1. The
specification's goal of at most 1,740,000 um2 needs the lane near 52%, so the
nets that cross were counted by kind before any region was moved.

Count
-----

``flow/lane/spine_crossings.tcl`` reads a placed DEF and cuts the spine across
at the mid-height of every macro. A net crosses a cut when its pins lie on
both sides. Its kind is found from the cell or port that drives it, through
repair buffers and inverters: a register by its name, a gate by the registers
and macro pins at the ends of its fan-out. A net that crosses only for its
scan link counts as scan chain. You run it with::

    CROSSINGS_DEF=build/sst_lane/place_detail.def openroad -no_splash -exit flow/lane/spine_crossings.tcl

On the lane of lane-r07, rebuilt with 4 threads (overflow 1,072 and setup
-0.539 ns on the trial route, as lane-r07 recorded), the count read as below.
The figure in brackets is the share driven by a repair buffer or inverter::

    kind                        macro 0        macro 1        macro 2        macro 3
    FIFO words                143 (143)      143 (128)       117 (77)        76 (60)
    correlator logic            80 (30)        75 (29)         24 (6)         22 (1)
    samples                     54 (43)        60 (58)        25 (25)          0 (0)
    addresses                   20 (20)        20 (20)        20 (20)        20 (20)
    controls                    13 (13)        13 (13)          8 (8)          7 (7)
    products                      0 (0)         11 (1)          0 (0)          0 (0)
    select and adder              1 (1)          1 (1)          4 (3)          5 (2)
    history registers             0 (0)          0 (0)          2 (0)          0 (0)
    total                          333            342            244            188

The slices of the accumulator already sat in the bands that their macros
face: their select, adder and history registers crossed with at most five
nets. The two largest kinds were these:

- The readout words. The FIFO of each slice stood beside its read registers,
  and the heads of slices 1 to 4 drove ``ro_data`` down the spine. 128 words
  must cross the spine beside macros 0 and 1 in one form or another, as read
  data or as FIFO words, so this kind can be moved but not cut.
- The correlator. The placer spread its eight multipliers along the spine
  beside macros 0 and 1, so their inner nets (80 and 75) and the samples that
  feed them (54 and 60) crossed both cuts. The narrowest point of the
  correlator is its 48 sample bits.

Regions
-------

``place_global.tcl`` now sorts every cell into a region before global
placement. The read side is followed forwards from each macro's read
registers (FIFO, select, adder, history registers), the rest backwards from
the cells already sorted (write data, terms, products, multipliers, macro
controls). A cell that two regions reach at the same depth, the port buffers
and the input registers go to the main region. Each region is fenced in a slab
of the core across its full width for global placement, and the fences are
dropped afterwards, because repair and the clock tree add cells of no group.

On the lane of lane-r07 the sort put every history register and every FIFO
entry with the macro that holds its bit, and sent the Im, Re and XX/YY
products to the main region, band 1 and band 2.

Trials
------

All trials kept the outline of lane-r07 (100 um spine, 28/32/18 rows). Use is
the floorplan check's figure for the three regions' rows.

.. list-table::
   :header-rows: 1

   * - Slabs
     - Crossings beside macros 0/1
     - Overflow
     - Setup, trial route
     - Bands
   * - none (lane-r07)
     - 333 / 342
     - 1,072
     - -0.539 ns
     - 65.3% / 69.3%
   * - sized for equal use, main to 548 um
     - 307 / 354
     - 2,915 (1,738 upright beside macro 1)
     - -0.244 ns
     - not checked
   * - main to the top of macro 1
     - 274 / 352
     - 1,275
     - +0.045 ns
     - 67.5% / 79.3%
   * - main to the top of macro 0, spine beside macro 1 left free
     - 358 / 354
     - 3,897 (1,241 across the main region)
     - -0.293 ns
     - not checked
   * - main to the top of macro 1, Im products in band 1
     - 278 / 276
     - 1,067 (636 upright beside macro 2)
     - -0.594 ns
     - 74.5% / 79.5%

Slabs sized for equal use put band 1's cells into the spine beside macro 1.
With the main region's slab reaching to the top of macro 1, its few cells stay
near the south edge and leave that spine to the through nets, but the Im
multipliers sat in it. Moved to band 1, they cleared the spine beside macros 0
and 1 (no overflow left there), and the crowding moved to the spine beside
macro 2, which has fewer through nets. The samples then cross in place of the
multipliers' inner nets.

What failed or went unchecked
-----------------------------

- Every slab layout filled band 2 above the specification's 70%, because the
  slabs were sized before repair, which adds about a fifth to the cell area.
- Leaving the spine beside macro 1 out of every slab crowded the main region
  across and the spine beside macro 0 upright.
- The slabs must leave one row of the core outside them, or global placement
  stops with GPL-0303 even though no free cell is left.
- None of these layouts was routed beyond the trial route, so their setup
  figures are those of placement only.
