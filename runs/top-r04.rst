top-r04: nine top chains and their ends
=======================================

With 25 scan ports the top's flops fit nine chains of at most 650, six on
core_clk (16 to 21) and three on net_clk (22 to 24). The first stitch of the
new plan passed its own count check, but one chain ended on a synchronizer's
first stage::

    scan_stitch: 24 synchronizer first stages kept off the chain ends
    scan_stitch: chain 24 from scan_in[24] to scan_out[24] through 491 flops,
        ends on u_rx_fifo.u_rd_gray_sync.meta\[0\]$_DFF_P_

Diagnosis
---------

The stitch finds each first stage by its data source and then matches the
chain's last flops against their names as glob patterns. The names carry the
database's escapes (``meta\[0\]``), and escaping them once more for the
pattern left a pattern that matched nothing once the escapes were gone. So no
first stage was ever moved, and chain 24 ended on one by chance.

Sign-off's electrical check also found a port with no buffer. The scan ports
carry nothing until the stitch, so the port buffers of placement passed them
over, and the stitch wired ``scan_in[17]``, ``scan_in[18]``, ``scan_in[22:24]``
and five scan outputs straight to flops. Later repair also removed the buffer
of ``net_rst_n`` after it had rebuffered that net.

Fix
---

The stitch now builds its patterns from the names without escapes, and checks
every chain end again after the move. A copy of the stage with the move taken
out stops as it must::

    Error: scan_stitch_bad.tcl, 160 scan_stitch: chain 24 still ends on the
        synchronizer stage u_rx_fifo.u_rd_gray_sync.meta\[0\]$_DFF_P_

Each scan port without a buffer gets a ``sg13g2_buf_2`` at its pin, and every
port buffer is kept from repair.

.. list-table::
   :header-rows: 1

   * - Chain
     - Before
     - After
   * - 16 to 21
     - 530 to 531 flops
     - 533 to 534 flops, none ends on a first stage
   * - 22 to 24
     - 490 to 491 flops, chain 24 ends on ``meta[0]``
     - 512 to 513 flops, none ends on a first stage
   * - scan ports wired straight to a flop
     - 10
     - 0

The second column comes from the netlist before the RX FIFO's rows were
gated, which moved 66 flops onto the net tree.
