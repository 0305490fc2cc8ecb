top-r05: clock trunk, taps and the route
========================================

The first tree of the trunk plan put the five regional gates on the root tap
with the root registers, because a latch-based gate counts as a sequential
cell. The tree builder then balanced the gated branches through the root tap,
and the root registers came out late::

    [INFO CTS-0901]  Latency 1248.1 - 2680.4 ps, skew 1432.4 ps, largest slew
        at a register 112.9 ps, wire 16666 um
    [WARNING CTS-0927] core_root_tap23423 reaches a clock gate or divider
        2645.4 ps before its last register.

Fixes
-----

- Gates stay on the trunk and are never moved to a tap.
- The tree builder hung 26 leaf buffers on the west tap, so any tap over the
  fanout limit of 8 is split by place.
- Repair after the tree buffered the root net for fanout and moved the root,
  east and lane 3 groups 0.56 ns later. Every cell and net of the clock
  network is now kept from repair.
- The gated RX FIFO rows put 16 gates on the net tree, and the net tree's
  skew rose to 0.97 ns. The net trunk now feeds the free registers and the
  row gates on separate branches, and the balance pads the earlier one.
- The net side of ``u_reset_sync`` sat in the root island, 1,700 um from the
  net tree. Its net_clk flops and the logic that loads only them now go east.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, after the tree
     - First tree
     - Gates on the trunk
     - Net tree split
   * - core_clk skew across the block
     - 3.88 ns by the tree builder
     - 0.45 ns
     - 0.45 ns
   * - core_clk insertion
     - not measured
     - 3.28 ns
     - 3.34 ns
   * - net_clk skew
     - 0.27 ns
     - 0.05 ns
     - 0.11 ns (0.97 ns with row gates and one tree)

Global route
------------

The route with timing left overflow of a few tracks next to the mux regions
and then in the east island, each time at a TopMetal1 strap column::

    comment: capacity:25 usage:26 congestion:1
    bbox = (2152.8000, 324.0000) - (2160.0000, 331.2000) on Layer -
    [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks

Lower layer adjustments did not change the capacity at those edges. The stack
from each strap to the rails covers Metal2 to Metal5 on every row, and that
is where the band's buses cross. Three changes closed it: the first route
ignores timing, every second strap pair keeps its stacks on one row in four,
and repair no longer buffers every wire over 600 um on the global routes,
which had added 3,115 buffers in one trial.

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow after repair (tracks)
   * - timed first route
     - 9
   * - untimed first route, full stacks
     - 1 to 4
   * - untimed first route, thinned stacks
     - 0

The detailed route then closed with 0 violations and 0 antenna violations in
about 5 s on 4 threads, and the ECO stage found nothing to repair.

Not checked
-----------

The overflow trials ran on netlists of different days, because the RTL and the
lane changed while they ran. The thinned stacks are judged only by sign-off's
drop check.
