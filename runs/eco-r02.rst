eco-r02: the DSCP patch placed on spares and routed in metal
=============================================================

This run took the cone of runs/eco-r01.rst into release 1.1's final top,
rebuilt from ``c4bfcc3`` with all four digests matching (runs/base-1.1.rst).
It then routed only the nets that the patch touches.

- The patch is ``flow/eco/patch.tcl`` and the route ``flow/eco/route.tcl``.
- The make rules are in ``tools/flow_eco.mk``, with ``TOP_FLOW=eco``, the
  default.
- Timing figures are the flow's final extraction at the slow corner, with the
  fill grounded, unless sign-off is named.

Route
-----

A plain incremental route, ``global_route -start_incremental`` and
``-end_incremental`` with the touched wires destroyed, gave these results:

- No router violations.
- 71 other nets rerouted, one of them a clock leaf net.
- Nine changed layers, Metal1 to Metal5 and Via1 to Via4.

The router moves sound wires of other nets to make way. Naming every other
net in ``-first_nets`` made it worse: 148 nets changed.

The route stage therefore holds the other nets:

- Every other routed net becomes a special net for the detailed route, and
  its shapes stand as fixed special wires. Its own wire is set aside and
  attached again afterwards, unchanged.
- Held that way, four spare pins had no access point (DRT-0073).
- So signal nets whose Metal1 or Metal2 wire passes within 1.5 um of a used
  spare's pin stay free, with any fill there, if they use no layer above
  Metal3. They are kept to Metal2 and Metal3, and clock nets stay held.
- The touched nets are kept to Metal2 to Metal4 by ``set_net_routing``.
- Four of their base wires already used Metal4, so that mask changes in any
  case.

The fill that lies closer to a new wire than its rule's space to metal comes
out. Each hole is filled again with the same rules, written again from
``flow/common/fill_rules.tcl``, in a window grown by two fill pitches.

.. list-table:: Route method, on the first cone
   :header-rows: 1

   * - Method
     - Nets changed
     - Layers changed
   * - Plain incremental route
     - 135
     - Metal1 to Metal5, Via1 to Via4
   * - Every other net in ``-first_nets``
     - 148
     - Metal1 to Metal5, Via1 to Via4
   * - Other nets held, those over used spares free
     - 73 to 82
     - Metal1 to Metal5, Via1 to Via4
   * - The same, freed nets on Metal2 and Metal3, patch on Metal2 to Metal4,
       clock nets held
     - 71
     - Metal1 to Metal4, Via1 to Via3

Cone
----

The first routed cone met timing by only +0.13 ns, at bit 14. That is 2.4 ns
short of the estimate. Its routed loads were 1.5 to 1.7 times the estimate's
bounding boxes:

- ``u5``: 110 fF routed against 64 fF estimated.
- ``carry8``: 80 fF against 48 fF.
- ``carry11``: 130 fF against 78 fF.
- ``o14``: 90 fF against 60 fF.

Three of the lookahead's nets in east_7 branched to east_8, 200 um away, for
bits 5 and 7. Each drive-1 cell on the carry chain therefore drove a long
wire, with slews of 1.0 to 1.45 ns.

The repairs were the choice of clusters and spare buffers only:

.. list-table:: Cone versions, slack of the patched flops (slow corner)
   :header-rows: 1

   * - Version
     - Worst setup (ns)
     - Worst slew (ns)
   * - Plan of eco-r01
     - +0.13 (bit 14)
     - 1.94 (bit 12)
   * - Groups 8 to 10 and 11 to 13 swapped, relay buffers
     - -1.31 (bit 15)
     - 2.16 (bit 9)
   * - Plan, buffers on ``u5`` to east_8 and on ``carry11``
     - +0.18 (bit 14)
     - 1.95 (bit 12)
   * - Buffer on bit 14's output instead
     - +0.14 (bit 15)
     - 1.91 (bit 12)
   * - Bit 7 moved into east_7, so the lookahead's nets stay in east_7
     - +1.52 (bit 14)
     - 1.97 (bit 12)
   * - east_6's buffer on bit 12's output instead of ``carry11``
     - +1.61 (bit 14)
     - 1.47 (bit 11)
   * - The same, with the route held as above (release)
     - +1.66 (bit 15)
     - 1.78 (bit 11)

Bit 7 is now an XNOR of ``u7`` and ``n56`` in east_7, from east_7's AOI21,
with B1 left tied low as a NAND2, and its OAI21. That took the last branches
off the lookahead.

.. list-table:: Cells of the release patch by type and cluster
   :header-rows: 1

   * - Cluster
     - Function
     - NAND2
     - NOR2
     - INV
     - XOR2
     - MUX2
     - OAI21
     - AOI21
     - BUF
     - Cells
   * - east_7
     - lookahead, bits 6 and 7, buffer of ``u5``
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
     - 1
     - 11
   * - east_8
     - bits 5, 8 to 10
     - 2
     - 2
     - 2
     - 1
     - 0
     - 1
     - 1
     - 0
     - 9
   * - east_5
     - bits 11 to 13, carry into 14
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
     - 1
     - 0
     - 9
   * - east_6
     - bits 14 to 16, DSCP bit, buffer of bit 12
     - 2
     - 1
     - 2
     - 1
     - 1
     - 1
     - 1
     - 1
     - 10
   * - Total
     -
     - 8
     - 7
     - 7
     - 4
     - 3
     - 4
     - 4
     - 2
     - 39

The patch makes 128 connections, 89 disconnections and one re-tie:
``spare_east_6_mux2_0/A1`` moves to its cluster's tie-high net for the OR of
bit 16. It touches 67 nets, 13 of them tie nets.

Left in these four clusters are a MUX2 and a BUF in east_8, an INV and a BUF
in east_5, and a NOR2 in east_6. The 14 other clusters and all 36 spare flops
are untouched, so 195 of the 234 spare logic cells and flops are free.

Result
------

::

    route: 25007 routed nets held in place, 27 beside the used spares free to move
    route: 0 router violations
    route: 353 fill shapes taken out beside the new wires
    route: 350 fill shapes added in 353 windows
    route: 0 antenna violations
    final: core_clk    setup wns 0.37 ns, tns 0.000 ns (slow); hold wns 0.13 ns, tns 0.000 ns (fast)
    final: spare cells listed in build/ullapool_sst/spares.txt, 39 used and 195 free
    layout_diff: cells added 0, removed 0, resized 0, moved 0
    layout_diff: 7 layers changed: Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3

.. list-table:: Patched flops, slack at the flow's final extraction
   :header-rows: 1

   * - Flop
     - Setup (ns)
     - Hold, fast corner (ns)
     - Slew (ns)
   * - ``base_fold_q[5]`` to ``[7]``
     - +5.71 to +6.11
     - +0.45 to +0.65
     - 0.42 to 0.45
   * - ``base_fold_q[8]`` to ``[10]``
     - +3.61 to +4.11
     - +0.58 to +0.73
     - 0.98 to 1.30
   * - ``base_fold_q[11]`` to ``[13]``
     - +1.75 to +2.41
     - +0.75 to +0.86
     - 0.58 to 1.78
   * - ``base_fold_q[14]`` to ``[16]``
     - +1.66 to +2.05
     - +0.53 to +0.64
     - 0.29 to 0.91
   * - ``fifo_wr_data[61]``
     - +1.94
     - +0.64
     - 0.46

The block's worst setup stays on release 1.1's paths (+0.37 ns core_clk). The
mask count is seven:

- Metal1: 228 wire and via shapes and 9 fill shapes changed.
- Metal2: 1,080 shapes and 185 fill shapes.
- Metal3: 1,193 shapes and 23 fill shapes.
- Metal4: 630 shapes and 531 fill shapes.
- Via1: 228, Via2: 335 and Via3: 294.

Via4, Metal5, TopMetal1 and the top vias keep release 1.1's shapes.
``scripts/layout_diff.py`` counts a via's landing metal on both its layers.

Sign-off's frozen check of the release configuration, ``--only frozen``,
passed 12 of 12 items::

    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=72

Its count is one more than the script's 71, which leaves out a tie net
whose wire went entirely. Sign-off's slack, electrical, equivalence, RTL,
routing and antenna checks passed in the same trial run (``--only``). Setup
was +0.316 ns and hold +0.113 ns, against +0.319 ns and +0.113 ns for
release 1.1.

Not done here: the estimate was not rerun for the routed versions. The
antenna check is the flow's and sign-off's; the stricter copy of the kit's
antenna deck in 'signoff help closing' was not run.
