reset-r01: the transmit port's close at a net reset
===================================================

The interface specification, section Resets, closes both AXI4-Stream ports
within 4 net_clk cycles of ``net_rst_n`` falling, and keeps
``tx_axis_tvalid`` low until the net reset ends. Release 1.6's transmit
stream told a net reset from a core reset by the read side of the TX FIFO
(``drop = close & ~rd_empty``), on the reasoning that only a core reset
flushes that side. A net reset can meet a FIFO that reads empty: while an
open frame waits for data, at the end of an offload, or after a core reset
has flushed it. The stream then took the close for a core reset, completed
the presented beat and presented a zero beat with ``tx_axis_tlast`` until
``net_rst`` reached it, about 12 edges after the request.

Fix
---

The reset synchronizer registers the net reset request alone
(``net_down_q``, from ``net_req | net_rst``) beside ``net_close``, which
adds one flop on net_clk, and the transmit stream drops ``tx_axis_tvalid``
and ``tx_axis_tlast`` on it. On a core reset alone the stream still ends the
open frame as before. The other users of the reset synchronizer's flags
were read for the same inference: the packetizer, the configuration parser,
the clock control and the receive stream take ``core_flush``,
``core_net_down`` and ``net_close`` as they come from the synchronizer, and
none infers the kind of reset from a FIFO flag or a flush.

Test
----

The bench's new run ``net_reset_tx`` applies 16 net resets of 32 net_clk
cycles and judges each: ``tx_axis_tvalid`` and ``rx_axis_tready`` must be
low from edge 4 after the fall until the reset ends. The resets fall while a
frame waits for data under spectra valid on every cycle (six, with
``tx_axis_tready`` low from the fall or high throughout), 18.8 to 26.2 ns
after a core reset while the frame is ended for it (seven), and while beat
329, 330 or 331 of packet 31 is presented (three). The bench's MAC can keep
``tx_axis_tready`` high through a net reset for this run.

.. list-table:: ``make sim-verilator SIM_PERIOD_NS=9.091``
   :header-rows: 1

   * - RTL
     - Resets failed
     - Latest edge with ``tx_axis_tvalid`` high
   * - release 1.6 (``ee96b55``)
     - 13 of 16
     - 14 (frame waiting or ended for a core reset, ``tx_axis_tready`` low)
   * - release 1.7
     - 0 of 16
     - 2

On release 1.6's RTL the three resets that pass are two at the edges of the
core reset window (18.8 and 26.2 ns) and beat 329, where the FIFO still
holds words when the port closes (runs/excerpts/reset-r01_net_reset_tx.txt)::

    16 net reset cases judged, 13 failed
    FAIL case 1 (frame waiting for data after 316 beats of packet 2, tx_axis_tready low from the fall): tx_axis_tvalid 0 at the fall, tx_axis_tvalid low from edge 11, rx_axis_tready low from edge 3
    FAIL case 2 (net_rst_n 21.0 ns after core_rst_n, frame open after 27 beats, tx_axis_tready low from the fall): tx_axis_tvalid 1 at the fall, tx_axis_tvalid low from edge 15, rx_axis_tready low from edge 3
    FAIL case 3 (beat 330 of packet 31 presented, tx_axis_tready high throughout): tx_axis_tvalid 1 at the fall, tx_axis_tvalid low from edge 5, rx_axis_tready low from edge 3

With the fix every reset passes at 9.091 and 10.0 ns in the Verilator
build, and at 9.091 ns in the other simulator, and the twelve other runs
pass at both periods. The run is in every sign-off configuration's bench.

Layout
------

The lane's RTL is unchanged, and its layout came out equal to release
1.6's byte for byte. The top was laid out again from the same floorplan,
settings and pins. The flow's final report gives core_clk setup +0.35 ns
and hold +0.11 ns, net_clk +0.47 ns and +0.11 ns (release 1.6: +0.43 /
+0.11 and +0.33 / +0.10 ns), 22,983 cells and 454,112 um2 (22,866 and
452,324 um2), with no routing violation and no antenna violation.
