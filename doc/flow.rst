Lane physical flow
==================

The lane ``sst_lane`` is hardened once and placed four times at the top. Its
five two-port memories form one column on the west side of the lane, and a
spine of standard-cell rows runs beside them on the east side. Logic sits in
three regions across the full width: the main region under the column, band 1
between macros 1 and 2, and band 2 between macros 3 and 4. All lane pins lie
on the south edge, where the top band carries the S1 bus and the readout bus.

This guide tells you how the outline was sized, how the flow builds the lane
from synthesis to detailed placement, and what the flow checks on the way. The
tools that run each step are listed in ``tools/README.rst``.

Floorplan
---------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Die
     - 809.76 x 2252.88 um
     - core plus 1.92 um (4 sites) on the west and east and 3.78 um (one
       row) on the south and north
   * - Core
     - 805.92 x 2245.32 um
     - 1679 sites of 0.48 um by 594 rows of 3.78 um
   * - Macro slot
     - 102 rows (385.56 um)
     - the macro is 685.49 x 385.37 um, so every macro starts on a row edge
   * - Spine
     - 120.43 um
     - core width less the macro width
   * - Main region
     - 34 rows (128.52 um)
     - from the core's south edge to macro 0
   * - Band 1
     - 32 rows (120.96 um)
     - between macros 1 and 2
   * - Band 2
     - 18 rows (68.04 um)
     - between macros 3 and 4
   * - Macro halo
     - 5.0 um across, 3.78 um along the column
     - rows are cut back by this much round every macro

The heights add up as 34 + 32 + 18 + 5 x 102 = 594 rows. Macros 0 and 1, and
macros 2 and 3, stand back to back with 0.19 um between them, which is what is
left of their slots. Macro 4 ends at the north edge of the core, because
nothing lies beyond it.

The macros are placed from south to north in the order of their bit slice.
The script finds them by their master, sorts them by instance name
(``u_mem.u_sram0`` to ``u_sram4``) and gives them these orientations, so that
every pin edge faces a logic region:

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Pins face
     - Lower edge
   * - 0
     - N
     - main region
     - 132.30 um
   * - 1
     - FS
     - band 1
     - 517.86 um
   * - 2
     - N
     - band 1
     - 1024.38 um
   * - 3
     - FS
     - band 2
     - 1409.94 um
   * - 4
     - N
     - band 2
     - 1863.54 um

The macros leave gaps in their own Metal4 obstruction. The flow blocks Metal2
to Metal4 over each macro and over the margin west of it, so signals cross the
column on Metal5 alone and run north in the spine.

Region sizes
~~~~~~~~~~~~

The first trial global route of the real netlist decided the spine width and
the band heights (runs/lane-r01.rst). With a 120 um spine, a 44-row main
region and 26-row bands, the spine overflowed upright by 8,590 tracks and band
1 across by 1,598. The spine stayed at 120 um, the upper end of its planned
range, band 1 grew to 32 rows, and the main region and band 2 shrank to the
room their logic takes. The routing adjustments were lowered to 0.2 on Metal2
and 0.1 on Metal4, which removed the rest of the spine's overflow.

The spine keeps about 220 of its 250 Metal4 tracks free of supply straps, against
the 200 that the plan asks for the 230 signals between the main region and
band 1.

Each region's use is measured on the placed lane by the floorplan check:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells (um2)
     - Rows (um2)
     - Use
   * - Main region
     - 37,841
     - 100,966
     - 37.5%
   * - Band 1
     - 41,533
     - 77,735
     - 53.4%
   * - Band 2
     - 18,458
     - 41,458
     - 44.5%
   * - Spine
     - 88,412
     - 244,743
     - 36.1%

The cells take 186,245 um2 of the 488,712 um2 outside the macro footprints,
which is 38.1%. That is below the specification's 52%. The present RTL places
to about 11,600 cells, against the 16,000 of the plan, and the spine alone is
half of the lane's free area. The smallest lanes that were tried, at 47.8%
with a 100 um spine, overflowed by 3,761 and 8,135 tracks in the spine, band 1
and the main region. The floorplan check reports this miss. Note that the outline must be
sized again if the RTL grows or ``READOUT_DEPTH`` changes.

Read registers
~~~~~~~~~~~~~~

The read data of a macro arrives 7.4 to 7.55 ns after its clock at the slow
corner, so the register ``rd_q`` behind each ``A_DOUT`` pin is fixed in front
of that pin before placement. Even bits take the first row beyond the halo and
odd bits the second, which leaves room for a larger flop if repair chooses
one. The script finds each register by tracing the ``A_DOUT`` net to a
register's D pin. The rest of the logic is placed freely. Fences for the slice
registers were tried and dropped, because cells of no group could not enter the
fenced bands (runs/lane-r02.rst).

Pins
~~~~

Every lane pin is on the south edge, at a pitch of 1.44 um, alternately on
Metal2 and Metal4. The order is kept in ``flow/lane/pin_order.tcl``, which the
floorplan script reads. The clock pin sits at the middle of the edge. The S1 bus
lies west of it, because the S1 bus reaches every lane from the west pins of the
top, and the readout bus lies east of it.

.. list-table::
   :header-rows: 1

   * - Group, west to east
     - Pins
     - Position (um)
   * - Control
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[3]``,
       ``drain_start``, ``drain_bank``
     - 305.28 to 316.80
   * - S1 bus
     - ``in_first``, ``in_bank``, ``in_valid``, ``in_subband[8:0]``,
       ``in_y[23:0]``, ``in_x[23:0]``
     - 318.24 to 403.20
   * - Clock
     - ``clk``
     - 404.64
   * - Readout bus
     - ``ro_pop``, ``ro_valid``, ``ro_data[159:0]``
     - 406.08 to 637.92
   * - Status
     - ``drain_busy``, ``scan_out[0]`` to ``scan_out[3]``
     - 639.36 to 645.12

A bus is placed with its most significant bit furthest west.

Power grid
~~~~~~~~~~

The lane has one supply, VDD, with return VSS. The macros' VDDARRAY joins VDD.
Signals and supplies use Metal1 to Metal5 only, because the top's TopMetal1
straps pass over the lanes.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch of each net
   * - Metal1
     - rails along the rows
     - 0.44 um
     - every row
   * - Metal4
     - upright straps beside the macros
     - 2.2 um
     - 50.4 um
   * - Metal5
     - straps across the whole lane
     - 2.2 um
     - 25.2 um

The Metal5 straps are the lane's supply pins, where the top's TopMetal1 straps
land. They also cross the macros, whose VDD, VDDARRAY and VSS pins run upright
on Metal4, and a macro grid joins the two. The pitch of 25.2 um puts at least one
strap of each net across the 47 um tall VDD pin of every macro.

Scan
----

Synthesis uses no scan flop. After the floorplan, a script swaps every flop
for its scan twin (``sg13g2_dfrbpq_1`` becomes ``sg13g2_sdfrbpq_1`` and so on)
and joins its scan enable to ``scan_en``. The twin has more pins, so the flop is
made anew under its own name, place and group.

After global placement the flops are stitched by location into four chains,
``scan_in[i]`` to ``scan_out[i]``. The flops are cut by x into four strips of
equal count. Each chain climbs its strip on the western half and comes back
down on the eastern half, so both of its ends lie near the south edge. The
stitch drives each ``scan_out`` port from the last flop of its chain and removes
the tie cell that the RTL put there. A chain holds at most 650 flops, and none
ends on the first stage of a synchronizer (the register ``meta`` of
``sst_sync``), although the lane has none today. Repair gives ``scan_en`` its
buffer tree.

The flow times ``scan_en`` as a free input at the functional period, so hold
repair covers the shift paths too. Sign-off holds it by case analysis in each
mode.

Constraints
-----------

The lane has two constraint files, ``sdc/sst_lane.func.sdc`` (core_clk,
10 ns) and ``sdc/sst_lane.shift.sdc`` (scan_clk, 40 ns). Both put the clock on
port ``clk``, with 0.3 ns of setup and 0.05 ns of hold uncertainty and 5%
derates early and late on cells and nets. Case analysis holds ``scan_en`` and
``test_mode`` at 0 in func and at 1 in shift.

Every path between the levels runs from a register of one to a register of the
other in one cycle, because every lane input is registered at the boundary
and every lane output comes straight from a register. The cycle is split
between the levels as follows:

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Top's share (port delay)
     - Lane's share
     - Minimum delay
   * - func
     - 10 ns
     - 7.0 ns
     - 3.0 ns
     - 0.0 ns
   * - shift
     - 40 ns
     - 28.0 ns
     - 12.0 ns
     - 0.0 ns

The top needs most of the cycle for its clock-to-output and the wire along the
top band, which reaches the east lane from the west pins. The lane needs only
the wire and buffer between its pin and its boundary register. Port delays
count from the mean clock arrival at the lane's registers (``at_mean_arrival``),
so the lane's own insertion delay takes nothing from either share. Every input
is driven by ``sg13g2_buf_4`` and every output sees 10 fF.

Run sequence
------------

Each stage opens the database of the stage before and writes its own, with a
DEF beside it, so you can run a stage again alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - synth
     - ``tools/synth.tcl``
     - synthesis at the slow corner, registers kept by name
   * - floorplan
     - ``flow/lane/floorplan.tcl``
     - outline, macros, read registers, pins, supply connections
   * - scan_swap
     - ``flow/lane/scan_swap.tcl``
     - scan twins
   * - pdn
     - ``flow/lane/pdn.tcl``
     - power grid, blockages over the macros
   * - place_global
     - ``flow/lane/place_global.tcl``
     - port buffers, timing and routability driven placement
   * - scan_stitch
     - ``flow/lane/scan_stitch.tcl``
     - four chains by location
   * - place_detail
     - ``flow/lane/place_detail.tcl``
     - tie cells, repair, setup repair with 0.7 ns in hand, hold repair with
       0.1 ns, legal placement, reports, a trial global route

The settings live in ``flow/lane/floorplan_settings.tcl`` and
``flow/lane/place_settings.tcl``. The stages write to ``build/sst_lane/``.

To run the lane, you type::

    make -f tools/flow.mk LEVEL=sst_lane layout gate

The CI flow starts from an empty ``build/sst_lane/ci``::

    make -f tools/flow.mk ci-lane-flow gate-lane-bad equivalence-lane-bad
    signoff run signoff/sst_lane.toml --early build/sst_lane/ci/placed.def
    make -f tests/floorplan.mk check-lane-floorplan check-lane-floorplan-bad

``ci-lane-flow`` stops when the gate finds a constraint that matches nothing,
an unconstrained endpoint or a missing port delay in either mode, an illegal
placement or macro, or a supply pin off its net or grid. It then writes
``placed.def`` and proves the placed netlist equal to the RTL with
``scan_en`` held at 0 and the scan outputs left out. The whole target took
about 13 s on 8 threads. ``gate-lane-bad`` and ``equivalence-lane-bad`` show that the
gate and the equivalence check fail on damaged inputs.

The floorplan check holds the placed lane to its targets: use of the area
outside the macros (52% within 4 points), no region above 70%, cells clear of
the halos, Metal2 to Metal4 blocked over each macro, orientations N and FS
with rows in front of every pin edge, signal pins on the south edge and supply
pins on Metal5, nothing above Metal5, and four chains of at most 650 flops
that cover every scan flop and end on no synchronizer stage. A miss whose key
(``lane_floorplan_`` and the target, such as ``lane_floorplan_utilization``)
stands in ``signoff/pending`` is reported as open. The target
``check-lane-floorplan-bad`` loads the damaged case
``tests/cases/lane_floorplan_bad.tcl`` and passes only if the check fails on
it.
