density-r01: metal fill at both levels, with the kit's density rules
====================================================================

The block carried no metal fill. The kit's density rules, run on the lane of
``build/sst_lane`` with its memories merged, found Metal1 and Metal5 under the
minimum global density of 35%::

    fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (389.76, 1111.32) in sst_lane
    fail rule/M5.j: 1 of '5.17. M5.j: Min. global Metal5 density [%]: 35.00.' at (389.76, 1111.32) in sst_lane
    ratio_percent     : 34.191
    ratio_percent     : 19.475

Fill that the chip team adds inside the outline later would be missing from
the block's parasitics, its timing views and its sign-off.

Fix
---

Each level now has a ``metal_fill`` stage between detailed routing and the
ECO. It fills with ``density_fill`` by the rules of
``flow/common/fill_rules.tcl`` (the lane flow's guide, section Metal fill,
lists them with their sources): Metal1 to Metal5 in the lane, and Metal1 to
TopMetal1 at the top, where each lane's abstract leaves only TopMetal1 free
over the lanes.
TopMetal2 stays empty. The ECO, the final stage and the lane abstract turn
the fill into grounded special wires for their extraction only, so
``final.spef``, its corner copies and the lane's timing views count it, while
the databases and DEFs keep it as fill. ``check-fill`` and its damaged twin
check both.

Fill first went in after the ECO. On an earlier trial lane, whose placement
has changed since with the spare cells, it took setup from +0.161 ns to
+0.120 ns, under the ECO's margin of 0.15 ns, and the ECO could not see it.
Ahead of the ECO the same lane ended at +0.159 ns. On the present lane the fill after the ECO would give +0.151 ns,
and ahead of it +0.153 ns, so the gain now is small, but the ECO's margin holds
on the filled parasitics by construction.

With 1.0 um between fill and drawn metal on Metal2, as on the layers above,
the first trial top reached only 34.85% on Metal2, measured flat on its GDS. Metal2 now keeps 0.6 um and takes 1 um
squares, as Metal1 does.

The layouts are trials, built from the present sources with the spare cells of
the lane (136) and the top (306)::

    make lane BUILD=build/lane_trials/fill THREADS=8
    make top TOP_BUILD=build/top_trials/fill LANE_BUILD=build/lane_trials/fill TOP_THREADS=4

Fill
----

Shapes in ``final.def`` and their share of the die, as ``check-fill`` prints
them:

.. list-table::
   :header-rows: 1

   * - Layer
     - Lane
     - Top, lanes aside
   * - Metal1
     - 10,710 (3.03%)
     - 47,234 (3.76%)
   * - Metal2
     - 10,739 (2.04%)
     - 57,084 (4.13%)
   * - Metal3
     - 4,463 (0.97%)
     - 21,848 (2.17%)
   * - Metal4
     - 7,569 (2.86%)
     - 42,970 (3.88%)
   * - Metal5
     - 75,490 (26.11%)
     - 20,654 (2.13%)
   * - TopMetal1
     -
     - 35,313 (21.42%)

Most of the lane's fill stands on Metal5 over the macros, whose Metal1 to
Metal4 stay empty. The metal fill stage found no shape inside a macro or a
lane on a layer that it uses.

Density
-------

The kit's density deck ends its log with each layer's global density. The
figures below come from the sign-off runs named further down, and for the
unfilled top, which no density run read, from ``tests/layer_density.drc``.
That script measures each layer as the deck does (drawing and fill joined,
slits taken out, in deep mode, over the place and route boundary) and gave the
deck's figures to 0.01 points on the other three layouts::

    klayout -b -r tests/layer_density.drc -rd input=build/ullapool_sst/final.gds

.. list-table:: Global density, kit's limits 35% to 60% (Mn.j, Mn.k), TopMetal 25% to 70%
   :header-rows: 1

   * - Layer
     - Lane, no fill
     - Lane, filled
     - Top, no fill
     - Top, filled
   * - Activ
     - 37.92%
     - 37.91%
     - 35.58%
     - 35.60%
   * - GatPoly
     - 19.73%
     - 19.63%
     - 19.19%
     - 19.07%
   * - Metal1
     - 34.19%
     - 37.27%
     - 31.57%
     - 37.96%
   * - Metal2
     - 35.16%
     - 37.32%
     - 30.39%
     - 36.34%
   * - Metal3
     - 39.04%
     - 40.27%
     - 35.71%
     - 38.90%
   * - Metal4
     - 42.01%
     - 45.25%
     - 36.11%
     - 42.76%
   * - Metal5
     - 19.47%
     - 45.69%
     - 19.79%
     - 44.04%
   * - TopMetal1
     - 0.00%
     - 0.00%
     - 15.74%
     - 37.16%
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 0.00%
     - 0.00%

The unfilled columns are the layouts of ``build/sst_lane`` and
``build/ullapool_sst``, the filled ones the trials above. The deck's report on
the filled lane reads::

    Metal1     Density % = 37.27%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 45.69%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The density configurations ``signoff/sst_lane.density.toml`` and
``signoff/ullapool_sst.density.toml`` include the main ones and turn on the
kit's density rules::

    signoff run signoff/sst_lane.density.toml -D lane_build=build/lane_trials/fill --only drc \
      --out build/signoff/density-sst_lane -j 8
    signoff run signoff/ullapool_sst.density.toml -D top_build=build/top_trials/fill \
      -D lane_build=build/lane_trials/fill -D lane_views=build/top_trials/fill/lane_abstract \
      --only routing,drc --out build/signoff/density-ullapool_sst -j 8

On the unfilled lane the same configuration failed M1.j, M5.j, TM1.c and
TM2.c (``--out build/signoff/density-sst_lane-nofill``). On the filled lane
only the TopMetal rules fail::

    FAIL  drc          3 of 5 items passed, 381 s
            fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (389.76, 1111.32) in sst_lane
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (389.76, 1111.32) in sst_lane

The lane owns no TopMetal1, which the top fills over it, and TopMetal2 carries
the chip's grid, so both are expected at lane level. At the top only TM2.c
fails, as expected, and it is left to the chip. The kit's main and extra rules
passed on the filled top, with the lanes taken as black boxes that passed in
their own run::

    PASS  routing      6 of 6 items passed, 354 s
    FAIL  drc          3 of 4 items passed, 3180 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1634.88, 1260.63) in ullapool_sst
            note: black boxes, not checked inside: sst_lane (passed in /var/cache/ullapool_build/signoff/fill-lane/report.json)

The density deck took 47 minutes of the top's run, most of it in the window
rules of Metal1 to Metal5, about 10 minutes each.

Every local window rule of Metal1 to Metal5 (MFil.h and MFil.k, 25% to 75% in
800 x 800 um) and every rule of Activ and GatPoly passed at both levels. The
deck reports no figure for a rule that passes.

Routing, DRC and LVS
--------------------

The filled lane passed routing, which traces the DEF's fill for shorts, the
kit's main and extra DRC rules (862 rules, fill rules among them) and LVS::

    signoff run signoff/sst_lane.toml -D lane_build=build/lane_trials/fill --only routing,drc,lvs \
      --out build/signoff/fill-lane -j 8

    PASS  routing      6 of 6 items passed, 160 s
    PASS  lvs          10 of 10 items passed, 223 s
    PASS  drc          3 of 3 items passed, 426 s

The filled top passed routing in the density run above, so no fill shorts to
a lane or a wire of its own.

Parasitics and timing
---------------------

The fill adds 1.97% of capacitance in the lane (242.9 to 247.7 pF) and 2.51%
at the top (659.5 to 676.1 pF), as ``check-fill`` extracts them. Parasitics
with the fill left as fill, which the extractor counts in part, stood 0.84%
under the grounded extraction, and ``check-fill-bad`` failed on them and on
the lane's DEF without FILLS, as it must.

The figures without fill come from the same routed databases, with the ECO
and final stages run on an empty set of fill rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without fill
     - With fill
   * - Lane flow, setup (slow)
     - +0.176 ns
     - +0.153 ns
   * - Lane flow, hold (fast)
     - +0.097 ns
     - +0.097 ns
   * - Top flow, core_clk setup (slow)
     - +0.57 ns
     - +0.50 ns
   * - Top flow, net_clk setup (slow)
     - +0.23 ns
     - +0.18 ns
   * - Top flow, hold (fast)
     - +0.10 ns
     - +0.10 ns
   * - Flat timing, func setup
     - +0.176 ns
     - +0.153 ns
   * - Flat timing, func hold (fast)
     - +0.100 ns
     - +0.100 ns
   * - Flat timing, shift setup
     - +2.515 ns
     - +2.353 ns
   * - Flat timing, shift hold (fast)
     - +0.100 ns
     - +0.100 ns

The worst paths of both flat runs lie in the lanes' correlators, from the
sample registers ``in_x_q`` and ``in_y_q``, where the ECO keeps its margin of
0.15 ns. At the top the fill costs most on net_clk, 65 ps on the transmit
FIFO's read select (``u_tx_fifo.rd_bin[3]`` to ``u_tx_stream.next_word[15]``,
+0.250 to +0.185 ns), whose nets fan out across the net island. An earlier
trial top lost 104 ps on the reset flag ``u_reset_sync.net_down_older[5]`` to
``net_flush``, which crosses the band twice through ten repeaters. Both stay
well above the top ECO's margin of 0.05 ns, so nothing was changed there.

Sign-off extracts afresh from the DEF and counts no fill: on the filled lane
its parasitics were the same, byte for byte but the date, with and without
the DEF's FILLS. Its slack on the filled lane was +0.387 ns setup and
+0.104 ns hold::

    signoff run signoff/sst_lane.toml -D lane_build=build/lane_trials/fill --only slack,electrical \
      --out build/signoff/fill-lane-slack -j 4

On the filled top it was +0.298 ns setup and +0.113 ns hold::

    signoff run signoff/ullapool_sst.toml -D top_build=build/top_trials/fill \
      -D lane_build=build/lane_trials/fill -D lane_views=build/top_trials/fill/lane_abstract \
      --only slack,electrical --out build/signoff/fill-top-slack -j 4

Both pass, as did the electrical checks, but they are the timing of the
layouts without fill, and the flat timing above is the one with it.

Open
----

- Sign-off's timing does not see the fill. ``check-fill`` and ``flat-timing``
  stand in.
- TopMetal2's minimum density (TM2.c) fails at both levels and the lane's
  TopMetal1 (TM1.c) at lane level, as stated above.
- The layouts are trials with the spare cells, not the release layout, so the
  figures of the release stand beside these only for their difference.
- The hand-off views were not made from the filled layouts, and the
  hand-off check was not run on them.
