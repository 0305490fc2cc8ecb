lane-r10: the readout FIFO of the upper slices at the south edge, and a 90 um spine
===================================================================================

The regions of lane-r09 met the die goal at 90 um, but placed bands 1 and 2
at 80% and 81%, and the readout outputs of slices 3 and 4 failed by 1.34 ns
after the ECO. Both came from band 2's slab: it held the FIFO of slices 3 and
4, whose heads drive ``ro_data`` from 1.8 mm away, together with the XX and YY
multipliers, and band 1's slab held both Re and Im.

Fix
---

Registers can now move from one region to another, with the cells that feed
them alone (``region_moves`` in ``floorplan_settings.tcl``):

- The FIFO of slices 3 and 4 (1,251 cells) joins the main region. Its heads
  stand near the readout pins, and the read data of those slices crosses the
  lane instead, with a whole cycle. The crossing count stays the same.
- The Im products (1,127 cells) go to band 2, which leaves band 1 with Re
  alone.

Port buffers and input registers never move. In the first try, ``in_y_q[10]``,
whose loads all lay in the Im multipliers, followed them to band 2, and its
input path missed the 3 ns share by 0.28 ns.

Outline trials on these regions:

.. list-table::
   :header-rows: 1

   * - Spine
     - Rows main/band 1/band 2
     - Die (um2)
     - Use
     - Bands
     - Overflow, trial route
     - Setup, trial route
   * - 90 um
     - 28/30/18
     - 1,738,485
     - 51.12%
     - 66.6% / 66.1%
     - 3,186
     - -0.332 ns
   * - 88 um
     - 28/30/18
     - 1,734,204
     - 52.12%
     - 67.5% / 67.9%
     - 3,817
     - -0.529 ns
   * - 86 um
     - 28/30/18
     - 1,729,922
     - 52.68%
     - 68.3% / 68.7%
     - 5,653
     - -0.556 ns
   * - 90 um
     - 27/30/18
     - 1,735,539
     - 52.15%
     - 66.9% / 67.5%
     - 3,844
     - -0.600 ns
   * - 90 um
     - 26/30/18
     - 1,732,592
     - 51.90%
     - 66.8% / 66.2%
     - 3,648
     - -0.351 ns
   * - 90 um, inputs kept at the pins (adopted)
     - 26/30/18
     - 1,732,592
     - 51.85%
     - 68.6% / 67.3%
     - 1,794
     - -0.426 ns

The 28-row lane at 90 um lies 0.88 points under 52%, outside one row of the
target (0.73 points). At 88 um the trial route left every edge with free tracks, but the
flow's own global route after the clock tree did not::

    [WARNING GRT-9012] ... With 5440 tracks over 115% and 1379 gcell edges short of free tracks
    [ERROR GRT-0116] Global routing finished with congestion.

A spine of 90 um and a main region of 26 rows was adopted. The main region is
59% full and crowded across (809 tracks over on the trial route), but every
gcell edge keeps free tracks.

Clock tree and ECO
------------------

Three flow faults came up on the new placement, and are mended:

- The macro advance read 0.383 ns after the tree. The pad after the macro
  branch root was a ``sg13g2_buf_1``, which drives the whole branch, and it
  moved the advance to -0.391 ns in one step. Five register pads followed and
  took the insertion to 2.65 ns. The pad is now a ``sg13g2_buf_8``, as strong as
  the root, and one pad set the advance to 0.303 ns.
- The tree builder chose a ``sg13g2_buf_4`` for the register tree's root,
  which took 0.515 ns to drive the trunk, and the insertion read 2.038 ns at
  the final stage against 1.8 ns. The root is now a ``sg13g2_buf_16``
  (``cts_root_cell``).
- The ECO's repair judges its new buffers on estimates. On this lane it took
  the select lines of the accumulator (``u_acc.use_recent_l2`` to
  ``recent_data[39]``) from -0.081 to -1.204 ns. The ECO now repairs a second
  time on the extracted wires of the first round::

    eco: setup wns -0.081 ns, hold wns 0.089 ns, faults: setup -0.081 ns
    eco: setup wns -1.204 ns, hold wns 0.090 ns, faults: setup -1.204 ns
    eco: setup wns 0.178 ns, hold wns 0.090 ns, faults: none

Result
------

The adopted lane was built from synthesis to GDS in
``build/lane_trials/adopted`` with 4 threads. The gate passed in both modes,
the placed netlist was proved equal to the RTL, and the floorplan check
passed. The count of crossings at placement::

    kind                        macro 0        macro 1        macro 2        macro 3
    FIFO words                129 (115)      102 (74)          0 (0)          0 (0)
    read data                   31 (31)        58 (58)        65 (61)        64 (32)
    samples                     40 (12)        48 (26)        69 (62)        59 (59)
    addresses                   30 (21)        30 (30)        30 (30)        30 (30)
    terms                       21 (21)        21 (13)         24 (2)          0 (0)
    correlator logic             0 (0)          0 (0)        69 (36)        41 (31)
    total                          293            286            299            241

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-r07
     - lane-r10
   * - Lane outline
     - 789.60 x 2,237.76 um
     - 779.52 x 2,222.64 um
   * - Die area (goal at most 1,740,000 um2)
     - 1,766,935 um2
     - 1,732,592 um2
   * - Use of the rows outside the macros at placement
     - 48.2%
     - 51.9%
   * - Fullest band at placement
     - 69.3%
     - 68.6%
   * - Crossings beside macros 0 and 1
     - 333 / 342
     - 293 / 286
   * - Overflow, trial route / flow's global route
     - 1,072 / 1,555
     - 1,794 / 3,393, every edge with free tracks
   * - Router markers
     - 0
     - 0
   * - Setup at the slow corner (flow, extracted)
     - +0.091 ns
     - +0.178 ns
   * - Hold (flow, extracted)
     - +0.109 ns
     - +0.090 ns
   * - Register latency, slow corner
     - 1.522 to 1.708 ns
     - 1.443 to 1.610 ns
   * - Lane skew, slow corner
     - 0.441 ns
     - 0.334 ns
   * - Cells after the final stage (macros and fill aside)
     - 13,257, 212,363 um2
     - 13,053, 212,136 um2
   * - Antenna violations
     - 0
     - 0

What failed or went unchecked
-----------------------------

- The sign-off command was not run on this layout, because
  ``signoff/sst_lane.toml`` names the files of ``build/sst_lane``.
- The CI flow places with 8 threads. Its placement, and so its use figure,
  was not checked. The adopted lane lies 0.15 points under 52%, within the
  floorplan check's window of 0.74 points.
- The top was not rebuilt on the narrower and shorter lane, and the lane's pins
  moved 4.80 um west with the middle of its south edge.
- The spine beside macro 2 and the main region now carry most of the
  overflow. A lane with more cells, or a spine under 90 um, will need these
  regions sized again.
