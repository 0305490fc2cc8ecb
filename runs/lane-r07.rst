lane-r07: a narrower lane, and sign-off's wire corners in the flow
==================================================================

The lane of lane-r06 placed 204,546 um2 of cells over 494,805 um2 of rows
outside the macros, which is 41.3% against the specification's 52%. Its
outline came from the first trial routes of lane-r01, which ran with routing
adjustments of 0.4 to 0.65 on Metal2 and Metal3. The adopted adjustments (0.2,
0.3, 0.1 and 0.15) leave more tracks, so narrower spines were tried again on
the same netlist.

Trials
------

Each trial ran the flow through placement and its trial global route. Use is
the cell area over the rows outside the macros. The overflow counts tracks
over the adjusted capacity. The setup slack is that of the trial route at the
slow corner.

.. list-table::
   :header-rows: 1

   * - Spine
     - Rows main/band 1/band 2
     - Density
     - Use
     - Overflow
     - Setup
   * - 120 um (lane-r06)
     - 34/32/18
     - 0.55
     - 41.3%
     - 38
     - +0.10 ns
   * - 80 um
     - 34/32/18
     - 0.55
     - 51.6%
     - 10,420
     - -0.95 ns
   * - 90 um
     - 34/32/18
     - 0.55
     - 48.1%
     - 7,864
     - -1.27 ns
   * - 100 um
     - 28/32/18
     - 0.55
     - 48.2%
     - 1,072
     - -0.54 ns
   * - 100 um
     - 26/32/18
     - 0.55
     - 49.1%
     - 2,543
     - -0.45 ns
   * - 100 um
     - 24/32/18
     - 0.55
     - 49.1%
     - 1,782, some edges without a free track
     - -0.21 ns
   * - 100 um
     - 28/32/18
     - 0.65
     - 47.5%, band 1 at 71.6%
     - 1,630
     - -0.56 ns
   * - 100 um
     - 22/32/18
     - 0.65
     - 50.2%
     - 3,957, some edges without a free track
     - -0.49 ns
   * - 110 um
     - 24/32/18
     - 0.65
     - 46.3%
     - 1,783
     - -0.01 ns

The higher placement density was meant to let the placer keep logic near the
macros it serves instead of spreading it up the spine. It filled band 1
beyond the 70% limit and did not lower the overflow.

The spine carries every signal between the regions. On the 100 um trial, 328
nets cross the spine beside macro 0 and 341 beside macro 1, against about 208
tracks on each of Metal2 and Metal4 there. The 80 and 90 um spines overflowed
by thousands of tracks, while at 100 um every overflowing gcell edge still had
free tracks. The lane therefore takes a 100 um spine and a 28-row main region.
The lane is 789.60 x 2,237.76 um, and its cells use 48.2% of the rows outside
the macros, 3.8 points under the 52% of the specification.

First sign-off
--------------

The adopted lane routed with no router marker, and its final stage read
+0.387 ns of setup. Sign-off failed it::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst output113/A 2.636 ns (at most 2.507)
    fail output_setup/func/slow_1p08V_125C: -0.14986 ns (at least 0), u_fifo.entry[0][141]$_DFFE_PP_/Q to ro_data[141]

A buffer that setup repair had added at placement drove 1,700 um of wire
(726 fF) from a head register of the readout FIFO to the output buffer of its
pin. The flow read 1.12 ns on that wire and sign-off 2.02 ns. Two causes
stood behind the gap. The flow's stages read the extracted wires at their
nominal values, while sign-off takes 1.12 times the capacitance at the slow
corner and 0.88 times at the fast one. And no stage after placement split
long nets again.

Fix
---

- The ECO and final stages of both levels now read copies of the extracted
  wires scaled as sign-off scales them (``flow/common/rc_corners.tcl``).
- Repair at global route and in the ECO splits every net over 1,000 um.
- The lane's ECO keeps 0.15 ns of setup in hand instead of 0.05 ns.

With these, the ECO read +0.017 ns after detailed routing and repaired to
+0.091 ns. The worst paths are the readout outputs from the upper slices and
the correlator's products.

A further trial fixed the 160 head registers of the readout FIFO in front of
their pins before placement. The trial route overflowed by 3,358 tracks, the
main region rose to 58.7%, and the final stage read -0.227 ns, on paths from
``scan_en`` to the read registers of macros 3 and 4. It was dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-r06
     - lane-r07
   * - Lane outline
     - 809.76 x 2,260.44 um
     - 789.60 x 2,237.76 um
   * - Use of the rows outside the macros at placement
     - 41.3%
     - 48.2%
   * - Cells after the final stage (macros and fill aside)
     - 12,910
     - 13,257
   * - Setup at the slow corner (sign-off)
     - +0.552 ns
     - +0.148 ns
   * - Hold at the fast corner (sign-off)
     - +0.117 ns
     - +0.145 ns
   * - Verdict
     - PASS
     - every check passed but record, whose figures moved with the outline

The record was written again by a later whole run of the lane's sign-off on
this layout.
