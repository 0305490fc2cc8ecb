top-r02: scan chains of the first top netlist
=============================================

The stitch of the first top netlist stopped after global placement::

    scan_stitch: 3185 core_clk flops, 1472 net_clk flops
    Error: scan_stitch.tcl, 71 scan_stitch: 3185 core_clk flops need 5 chains of at most 650,
        and the top has 3 for them

Diagnosis
---------

The top has four chains of its own, three on the core_clk tree and one
(chain 19) on the net_clk tree, and none may hold more than 650 flops. That
fits 1,950 core_clk and 650 net_clk flops. The netlist holds 4,657:

.. list-table::
   :header-rows: 1

   * - Module
     - Flops
   * - ``u_rx_fifo``
     - 1,226
   * - ``u_tx_fifo``
     - 1,091
   * - ``u_interval``
     - 602
   * - ``u_config``
     - 579
   * - ``u_passthru``
     - 406
   * - ``u_packetizer``
     - 286
   * - ``u_offload``
     - 194
   * - ``u_rx_stream``
     - 154
   * - ``u_tx_stream``
     - 70
   * - ``u_reset_sync``, ``u_clock_ctrl``, lane reset registers
     - 49

The RX FIFO's storage is written on net_clk, so with the stream logic it puts
1,472 flops on the net_clk tree, more than twice what chain 19 may hold. The
core_clk side needs five chains where three exist.

Fix
---

None in the flow. The stitch keeps the limit and stops, and the flow does not
reach detailed placement with this netlist. Either the top's flop count falls
below 1,950 on core_clk and 650 on net_clk (the two FIFOs alone hold 2,317),
or the chain plan changes, which needs more scan ports than the 20 of the
top. The placement figures of runs/top-r01.rst come from a copy of the flow
with the limit lifted to 1,500 flops, which gave chains of 1,061, 1,062, 1,062
and 1,472 flops.
