lane-r13: the lane with local gates on its readout FIFO
=======================================================

Release 1.4 gives each bank of the lane's readout FIFO a clock gate of its
own in place of its hold path: the head as two banks of 80 flops, and entries
1 to 4 as one bank of 160 flops each (specification, local gating). The
operand registers ahead of the multipliers hold while ``in_valid`` is low,
and the macros' read port stays off for a first-spectrum sample. Synthesis
falls from 153,837 to 142,458 um2 of standard cells. The lane was laid out
again at 8 threads, and each trial below ran the whole flow (about 2.5
minutes).

Gated branch
------------

The tree builder takes a latch-based gate as a sink and hangs it on a leaf of
the register tree, which clocks its bank a gate and a whole tree late. The
clock tree stage therefore finds the six ``sg13g2_slgcp_1`` cells, places
each at the centre of its bank, and puts a buffer of their own
(``clock_gated_root``) on the clock pin's net ahead of them. The tree builder
grows a tree behind each gate, but none on the gates' own net, so the root
drives the six gates directly. After the trees stand, the root's input is
moved back to the clock pin, as the macro branch's is.

The first trials showed that each bank is tight (30 to 70 ps) but that the
banks differ by the size and place of their trees, and that a bank can come
out early or late against the free registers:

.. list-table:: Routed lane, slow corner
   :header-rows: 1

   * - Trial
     - Change
     - Bank means
     - Lane skew
     - Insertion
   * - t2
     - one pad for all gates, tree on the gates' net
     - 1.396 to 1.663 ns, free 1.624 ns
     - 0.534 ns
     - 1.705 ns
   * - t3
     - a pad of its own ahead of each gate, macros padded to the latest
     - 1.573 to 1.760 ns, free 1.598 ns
     - 0.520 ns
     - 1.797 ns
   * - t4
     - no tree on the gates' net
     - within the free registers' range
     - 0.361 ns
     - 1.644 ns
   * - t10
     - as t4, on the RTL with packed FIFO entries
     - up to 0.25 ns behind the free registers at the tree
     - 0.430 ns
     - 1.745 ns
   * - t11
     - register tree padded until every bank is early
     - balanced at the tree
     - 0.483 ns
     - 1.828 ns
   * - t12, t13
     - gates tapped straight on the clock pin
     - balanced at the tree
     - 0.497 ns
     - 1.958 ns
   * - t14 (final)
     - as t10, macro advance aimed at 0.33 ns
     - balanced at the tree
     - 0.403 ns
     - 1.724 ns

A pad ahead of a gate can only delay its bank. In t10 the macro advance
stood at 0.246 ns after the tree, inside its tolerance, so no pad was added
ahead of the register tree and the late banks stayed late. Trial t11 padded
the register tree until every bank was early, which cost two pads and put the
insertion over the lane's 1.8 ns. Tapping the gates straight on the clock
pin's net (t12, t13) loaded that net with six more wires, and routing added
0.34 ns to every branch. The final lane aims the placed advance at 0.33 ns,
because routing took 0.02 to 0.08 ns off it in every trial. The advance loop
then adds one pad ahead of the register tree, which brings the banks level,
and the gates need no pad:

::

    cts: pad 1 on the register side, advance now 0.323 ns
    final: slow corner, 1671 registers latency mean 1.589, from 1.455 to 1.724 ns
    final: slow corner,   10 macros    latency mean 1.341, from 1.321 to 1.364 ns
    final: slow corner, skew 0.403 ns, macro advance 0.248 ns

The routed advance is 0.248 ns, against 0.322 ns in release 1.3. The macro
inputs then need more hold delay, which the repair gave them. No saving was
predicted from them.

Outline
-------

The gates remove about 11,400 um2 of hold multiplexers, so the lane loses
rows to keep 52% within one row. Five trials looked for an outline that
places at 52% +- 0.75 and routes:

.. list-table::
   :header-rows: 1

   * - Trial
     - Main, band 1, band 2 rows
     - Use
     - Result
   * - t1
     - 20, 30, 18
     -
     - global route stopped: 321 nets across the main region's east edge on
       250 tracks
   * - t2
     - 26, 30, 12
     - 53.34%
     - routed; band 2's rows 90.5% full
   * - t4
     - 26, 29, 16
     - 51.27%
     - routed; band 2's rows 74.3% full
   * - t5
     - 26, 28, 17
     -
     - global route stopped: 339 nets across the spine beside macro 2 on 305
       tracks
   * - t6
     - 26, 29, 16, Im products left in the main region
     -
     - global route stopped beside macros 0 and 1
   * - t7
     - 26, 29, 17, spine of 88 um
     -
     - global route stopped: 328 nets across the spine on 298 tracks
   * - t8
     - 26, 29, 16, upper half of the Im products in band 2
     -
     - global route stopped: 405 nets across the spine beside macros 0 and 1
       on 305 tracks

The lane keeps 26, 29 and 16 rows. Its global placement now warns that the
cells take 28,495 um2 more than the rows hold at the placement density of
0.55 (GPL-9031), and leaves buffers out there, which repair adds later. Its die is 779.52 x 2211.30 um
(1,723,752 um2, release 1.3: 1,732,592 um2), and every pin keeps its place
on the south edge. Band 2's rows between macros 3 and 4 are then 75.4% full
against the floorplan check's 70%, so that miss stands in
``signoff/pending`` as ``lane_floorplan_region_band2``. The lane routes with
no router violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-r12 (release 1.3)
     - lane-r13
   * - Use at placement (floorplan check)
     - 52.49%
     - 51.71%
   * - Cells besides the macros and fill
     - 13,481
     - 13,241
   * - Flow setup and hold (slow, fast)
     - +0.146 ns, +0.112 ns
     - +0.149 ns, +0.114 ns
   * - Sign-off setup and hold
     - +0.492 ns, +0.124 ns
     - +0.180 ns, +0.144 ns
   * - Sign-off power
     - 56.84 mW
     - 50.58 mW
   * - Lane skew, insertion (flow, slow)
     - 0.481 ns, 1.731 ns
     - 0.403 ns, 1.724 ns
   * - Hold delay cells on the macro inputs
     - 229
     - 201
   * - Other hold delay cells
     - 104
     - 551

Sign-off's worst setup path now runs from the input ``in_x[7]`` into its
operand register, whose new hold multiplexer takes part of the input's
share. The hold delay cells besides the macro inputs rose from 104 to 551.
Of them 375 lie on paths between FIFO entries and into them: an entry's
clock now runs through its own gate and tree, so the launch and capture
clocks share only the clock pin, and the derates of both trees count in
full. They sit on paths that switch only while a bank drains, and the lanes'
hold cells draw less power than in release 1.3 (power breakdown,
runs/power-r01.rst).

The sign-off command passed the lane (``SIGNOFF PASS sst_lane: 29 passed``,
the run that recorded its figures). Its mutant tally passed with survivors 105
and 110. Survivor 110 makes entry 4 load on every push. Entry 4 holds a word
only when the FIFO is full, and a push is then taken only with the shift, when
the write goes to entry 4 anyway, so no test can tell the mutant apart.
