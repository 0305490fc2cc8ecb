eco-r03: the interval bound patch on release 1.4's top
=======================================================

This run moved the configuration parser's bound from 156,250 to 171,875
spectra on release 1.4's final top, rebuilt from ``d5023c0`` with all four
digests matching (runs/base-1.4.rst), by spare cells and metal alone. The
make rules are in ``tools/flow_eco.mk`` (``TOP_FLOW=eco``, the default), and
the steps in ``flow/eco``. Timing figures are the flow's final extraction,
with the fill grounded, unless sign-off is named.

Cut and cone
------------

``flow/eco/find_cut.py`` evaluates every net of ``u_config`` whose cone
holds only the 18 flops of the interval value, over all 2^18 values, so a
match is exact. Two nets carry the old bound, and the one at the edge of the
old comparator is the cut::

    find_cut: 2 nets of u_config carry the bound 156250 or its complement
    find_cut:   u_config._0111_ within
    find_cut:   u_config._0112_ above (edge)
    find_cut:   bit 7 taken inverted from u_config._0086_
    find_cut: PASS, cut at u_config._0112_ (above the bound), 1 loads, written to build/ullapool_sst/eco/cut.json

Its one load is ``u_config._2323_/A``, an OR4 into the word 6 field check.
The old comparator (``_2303_`` and ``_2304_``) stays in place and drives no
load. With a bound of 156,251 the search finds no net and fails, as
``eco-check-bad`` requires.

The cone, ``interval_value > 171875`` in ``flow/eco/interval_cone.sv``, is
synthesized with every cell but those of the base's free logic spares
barred. It took 15 cells: 2 A21OI, 4 INV, 3 NAND2, 4 NOR2 and 2 O21AI (14
with every bit tapped plain).

Taps and layers
---------------

The first mapping tapped each bit at its flop's net. The route then changed
Metal5 and Via4, because the base wires of ``word[2]``, ``word[3]``,
``word[7]``, ``word[11]`` and ``word[15]`` reach Metal5, and a touched net is
routed again whole. The search now lists each bit's buffered and inverted
copies, and the mapping takes a copy whose wire stays on Metal4 or below.
Bit 7 (``word[15]``) has no plain copy there, so it comes from the
inverter ``u_config._2278_`` (net ``_0086_``), and the cone's synthesis
takes that bit as inverted (parameter ``INVERTED``), which costs one inverter.

Route
-----

With the taps on low copies, the detailed route stopped with DRT-0073 at
``spare_config_1_inv_1/Y``, shut in by a held net. Nets beside a used
spare's pins are now freed if their wire stays on Metal4 or below (it was
Metal3), and routed on Metal2 to Metal4, with the fill there cleared.

.. list-table:: Mapping and route trials
   :header-rows: 1

   * - Trial
     - Spares (clusters)
     - Route
     - Layers changed
     - Worst setup, flow (slow)
   * - Flop taps, half-perimeter cost
     - 14 (config_0 to 2, header_0)
     - clean
     - Metal1 to Metal5, Via1 to Via4
     - +0.30 ns, base path
   * - Low copies, bit 7 inverted
     - 15 (config_0 to 2)
     - DRT-0073
     - not routed
     - not timed
   * - The same, freed nets up to Metal4
     - 15 (config_0 to 2)
     - clean
     - Metal1 to Metal4, Via1 to Via3
     - +0.16 ns, on the patch
   * - Cost plus twice the longest chain (release)
     - 15 (config_0 to 2)
     - clean
     - Metal1 to Metal4, Via1 to Via3
     - +0.30 ns, base path

In the third trial the chain ran from ``spare_config_1`` east to
``spare_config_2`` and back west to ``spare_config_0``, 330 um each way,
with slews of 0.98 and 1.05 ns on drive-1 cells. The cost now adds twice the
wire along the longest chain of nets to the total half-perimeter, and the
chain runs once from ``spare_config_1`` to ``spare_config_0``.

Result
------

- 15 spares used: in ``spare_config_0`` its two INV, two NOR2, A21OI and
  O21AI; in ``spare_config_1`` its two INV, two NAND2, two NOR2, A21OI and
  O21AI; in ``spare_config_2`` one NAND2. The top keeps 232 free spares of
  247 (tie cells apart).
- 37 nets touched: 15 new, the cut's net, 16 tapped base nets and 5 tie
  nets. 46 connections and 31 disconnections, no re-tie.
- The route held 21,974 nets in place and freed 9 beside the used spares,
  of which one (``net17113``) was routed again. No router violation and no
  antenna violation. 87 fill shapes came out beside the new wires, and 86
  went in again in their windows.
- Against the base's DEF: no cell added, removed, resized or moved, 38 nets
  with changed wires, 7 layers changed::

      layout_diff: Metal1                 97             3    37
      layout_diff: Metal2                498            72    38
      layout_diff: Metal3                512             2    36
      layout_diff: Metal4                212           124    17
      layout_diff: Via1                   97             0    37
      layout_diff: Via2                  167             0    36
      layout_diff: Via3                  109             0    17
      layout_diff: 7 layers changed: Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3

- Metal5, Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2 keep release
  1.4's shapes, which the top's ECO configuration holds under ``[frozen]``.
- The patched netlist is proved equal to the changed RTL by both proofs
  before the route, and the same netlist fails against the previous parser
  (NOT-EQUIVALENT at ``u_config._2490_``).

The frozen check of release 1.5's sign-off counts 39 rerouted nets
(``nets_rerouted`` in the top's ECO report) where the layout diff counts 38.
The check keeps the shapes of the DEF's FILLS section under one more net,
named ``fill``, and the fill taken out and put back beside the new wires
changed on Metal1 to Metal4. Compared net by net from the check's start and
final DEF, its other 38 nets are exactly those of the layout diff's list
(``eco/changed_nets.txt``), so no signal net differs. The layout diff counts
fill in a column of its own.

.. list-table:: Paths through the cut, flow's extraction
   :header-rows: 1

   * - Check
     - Release 1.4
     - Release 1.5
   * - Setup, slow corner, to ``cfg_own_ip[14]``
     - +2.40 ns
     - +1.58 ns
   * - Hold, fast corner, to ``frame_pass``
     - +0.63 ns
     - +0.70 ns
   * - Worst setup of core_clk
     - +0.30 ns
     - +0.30 ns (the same path)
   * - Worst hold of core_clk, fast corner
     - +0.10 ns
     - +0.10 ns

Not done here: the sign-off of both levels, the own checks and the
hand-off views, which runs/release-1.5.rst records.
