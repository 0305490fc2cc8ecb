lane-r11: spare cell clusters, and metal fill ahead of the ECO
=============================================================

Release 1.0 had no spare cells, so a functional fix after the base layers
would have needed every mask again. The lane now holds eight clusters of 17
cells: two NAND2, two NOR2, two inverters, an AOI21, an OAI21, a MUX2, an
XOR2, a buffer, two scan flops with reset, and four shared tie cells. The scan
swap stage makes them and fixes them before the power grid and the main
placement, one at the west end of the main region, one in the middle of each
band and one in the spine beside each macro (``spare_clusters`` in
``floorplan_settings.tcl``). Their flops hang on ``clk`` and take
``scan_en``, so the tree and the stitch take them in.

Cluster places
--------------

The fixed clusters change the global placement and the repair after it, so
ten trial layouts that differed only in the clusters' places were compared:

- use at placement ran from 52.05% to 53.17%, and four of the ten missed the
  lane floorplan check, among them all three with the spine clusters in the
  middle of the spine
- three of the remaining six missed the lane's 1.8 ns insertion budget
  (1.847, 1.914 and 2.001 ns)

The places adopted gave 52.09% and 1.731 ns. The clusters take 2,119 um2,
0.53 of the 0.74 points that the check allows.

Ties
----

The tie-splitting repair of the detailed placement leaves a tie whole if it
is fixed and its net is marked do-not-touch. With those marks cleared it
split the spare tie nets into 176 more ties (about 1,280 um2 by cell area),
and the stage then stopped, as its comparison of the spare tie nets before
and after must make it. A tie net is named after its tie cell with ``_net``
added. With one name for both, sign-off's netlist reader stopped on the
final netlist and the equivalence, RTL and structure checks failed.

Fill and the ECO
----------------

The metal fill stage now runs between detailed routing and the ECO, which
grounds the fill for its extraction (runs/density-r01.rst). With the fill the
ECO starts at -0.228 ns of setup and needs two rounds to reach +0.153 ns.

Results
-------

``make lane`` on commit ``3e12e64`` (``build/sst_lane``, 8 threads), and
the sign-off command on it with ``--record``:

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-r10
     - lane-r11
   * - Cells besides the macros and fill
     - 13,053
     - 13,596, of which 136 spare
   * - Floorplan check, use outside the macros
     - 51.85%
     - 52.09%
   * - Chains
     - 413 and 414 flops
     - 417 and 418 flops
   * - Flow setup and hold, with fill
     - +0.178 / +0.090 ns, no fill
     - +0.153 / +0.097 ns
   * - Sign-off setup and hold
     - +0.299 / +0.089 ns
     - +0.387 / +0.104 ns
   * - Register insertion, slow corner (budget 1.8 ns)
     - up to 1.610 ns
     - up to 1.731 ns
   * - Lane skew, slow corner (at most 0.5 ns)
     - 0.334 ns
     - 0.315 ns

::

    SIGNOFF PASS sst_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's equivalence and RTL checks count 1,654 registers, as before, so the
spare flops are not among the registers that they compare. They passed, and
so did the structure check, with no entry for the spare cells. Sign-off's
slack counts no fill (see signoff/pending).

Open
----

- The margins are thin: 0.65 points of use and 69 ps of insertion. A change
  of the RTL or the flow can push either over, and the places would then
  have to be chosen again.
- The main region's cluster stands at its west end, far from the region's
  east half.
- The spare flops are not marked do-not-touch, since the tree builder must
  reach them. Only the ECO stage's check guards them against resizing.
