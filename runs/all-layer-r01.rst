all-layer-r01: the changed RTL through every layer
=================================================

This is the revision path that will replace the metal-only change. The RTL
of release 1.2 was built through every layer by ``make top_all_layer``, the
top's flow of release 1.1 unchanged, in ``build/ullapool_sst_all_layer``.
The lane is release 1.1's. The build was judged by the main configuration,
with ``-D top_build=build/ullapool_sst_all_layer`` and its own lane views,
and recorded with ``--record`` as the main configuration's figures::

    signoff run signoff/ullapool_sst.toml -j 8 -D top_build=build/ullapool_sst_all_layer \
      -D lane_views=build/ullapool_sst_all_layer/lane_abstract --out build/signoff/ullapool_sst-all_layer --record

::

    SIGNOFF PASS ullapool_sst: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - All-layer build
     - Release 1.2 (ECO)
     - Release 1.1
   * - Sign-off setup, func, slow corner
     - +0.094 ns
     - +0.316 ns
     - +0.319 ns
   * - Sign-off hold, fast corner
     - +0.114 ns
     - +0.113 ns
     - +0.113 ns
   * - Placed cells of the top
     - 25,009
     - 25,266
     - 25,266
   * - Cell area of the top
     - 450,479 um2
     - 452,246 um2
     - 452,246 um2
   * - Static IR drop, top
     - 0.324%
     - 0.269%
     - 0.269%
   * - Flow's final setup, core_clk and net_clk
     - +0.21 and +0.19 ns
     - +0.37 and +0.27 ns
     - +0.37 and +0.27 ns

The all-layer build is a new placement and tree, so its figures differ from
release 1.1's throughout, and its spares are all free. Its worst setup path
at sign-off is the reset synchronizer's
``u_reset_sync.net_down_older[0]`` to ``u_reset_sync.net_flush``, with
+0.094 ns. That is thinner than either release and would want a look before
this path is taken to silicon. The flow's own final stage reported +0.19 ns
on net_clk, and the gap was not traced. The density rules, the own checks
and the hand-off were not run on this build.
