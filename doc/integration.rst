Integration notes
=================

Ullapool-SST is placed between the filterbank and the beamformer of the
station beamformer chip. The filterbank's subband stream enters on the west
edge and leaves, two core_clk cycles later and bit for bit, on the east edge,
at the same height at which each bit came in. The 10GbE MAC's two
AXI4-Stream interfaces are on the east edge too, and the clock, reset, strap
and scan pins on the south edge. This page lists what you need to drop the
block into the chip. The ports and their behaviour are specified in the
interface specification.

Hand-off files
--------------

``make handoff`` builds them from a clean checkout into ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ullapool_sst.gds``
     - layout of the block with its four lanes, merged with the kit's cells
       and memories
   * - ``ullapool_sst.lef``
     - abstract: outline, pins and obstructions
   * - ``ullapool_sst_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views at the three corners, each written in a session of its own
   * - ``ullapool_sst.v``, ``sst_lane.v``
     - final netlists of the top and of the lane
   * - ``ullapool_sst.spef``, ``sst_lane.spef``
     - extracted parasitics of each level
   * - ``ullapool_sst.func.sdc``, ``ullapool_sst.shift.sdc``
     - constraints by mode
   * - ``pin_order.tcl``
     - pin order of every edge

Pin order
---------

The order of every edge is kept in ``flow/top/pin_order.tcl`` and copied
into the hand-off. West and east pins run from south to north, and a bus is
placed most significant bit first. The west edge carries ``fb_valid``,
``fb_sync``, ``fb_subband[8:0]`` and ``fb_data[191:0]``, and the east edge
the same order for ``bf_*``, so the beamformer's inputs line up with the
filterbank's outputs. North of the ``bf_*`` pins follow ``net_rst_n``, the
receive interface, ``net_clk`` and the transmit interface. On the south edge
``core_clk`` sits at the middle, with the resets, scan controls and
``chip_id`` beside it. Lane a's scan pins sit under lane a, and the net_clk
chains at the east end. Exact positions are in the LEF.

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Enters
   * - ``core_clk``
     - 10.0 ns
     - middle of the south edge
   * - ``net_clk``
     - 6.4 ns
     - east edge, beside the AXI4-Stream pins
   * - ``scan_clk``
     - 40.0 ns
     - south edge

Port budgets count from the mean clock arrival at the block's port
registers, not from the clock pin. The insertion delay inside the block is
therefore not taken out of the budgets below, and you align the neighbours'
clocks to the block's mean register arrival, which the timing views state.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``fb_*``
     - core_clk
     - input delay 4.5 ns
   * - ``bf_*``
     - core_clk
     - output delay 4.0 ns
   * - ``tx_axis_*``, ``rx_axis_*``
     - net_clk
     - 3.5 ns in and out
   * - ``chip_id``
     - core_clk
     - static strap, timed as an input of 4.5 ns

The stream's latency is exactly 2 core_clk cycles, always. The plan allows
up to 5, and the beamformer's alignment must be set to 2.

Resets
------

``core_rst_n`` and ``net_rst_n`` are asynchronous, active low, and each is
synchronized inside the block. Both clocks must run during either reset.
``core_rst_n`` must stay low for at least 20 core_clk cycles and
``net_rst_n`` for at least 32 net_clk cycles. After power-up apply both.
``net_rst_n`` must also reset the MAC's stream interfaces, because a frame
that is open at a net reset is abandoned on both sides.

Straps and configuration
------------------------

Tie ``chip_id`` to the chip's position in the station (0 to 23). After reset
the block answers configuration packets at MAC 02:53:53:54:00:(``chip_id``)
and IPv4 10.83.84.(32 + ``chip_id``), UDP port 0x5353, and sends nothing
until a configuration packet enables a lane.

Supplies
--------

The block's supply pins are its TopMetal1 straps, which cross the whole die.
The chip grid lands on them from TopMetal2, which the block leaves empty.
Routing inside the block uses Metal1 to Metal5 and TopMetal1. The static IR
drop limit of 3% per rail is split as 1.0% for the top's grid and 2.0%
inside each lane, and the chip's own grid comes on top of it.

Test
----

The block has 25 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
15 run through the lanes (four a lane), chains 16 to 21 through the top's
core_clk registers and chains 22 to 24 through its net_clk registers. Each
holds at most 650 registers. In scan shift hold ``test_mode`` and
``scan_en`` at 1 and clock ``scan_clk``. Every clock gate is then open and
both clock trees carry ``scan_clk``. The statistics memories are disabled
while ``scan_en`` is 1 and never written while ``test_mode`` is 1.
