top-r08: the top on the narrower lane, with scan shift timed in its ECO
======================================================================

This run took the top to the lane of lane-r07, which is 20.16 um narrower and
22.68 um lower, and closed the one miss that top-r07 had left: flat timing
across the levels found output hold in shift 0.055 ns short at the fast
corner on ``tx_axis_tdata``::

    flat-timing: hold   -0.055 ns from u_tx_stream.beat_data[13]$_DFFE_PP_/Q to tx_axis_tdata[13]
    flat-timing: hold WNS in shift      0.135    -0.055      >= 0  FAIL

Four problems came up on the way, each found in a run of the flow.

Shift paths outside the flow's view
-----------------------------------

The transmit data outputs got the delay cell that the net chains' scan
outputs already had. The next flat run passed, but with +0.002 ns on the Gray
pointer bits of the RX FIFO into their synchronizers, and 28 paths from the
RX FIFO rows into ``u_config`` under 0.03 ns. The flow times func alone, where
those crossings have no hold check, so no stage had repaired them. The ECO
stage now loads the shift constraints as a second mode with two corners of
its own, so its hold repair keeps the shift paths while its setup checks keep
func.

A shift balance measured too early
----------------------------------

With the shift mode in the ECO, the routed top read shift hold of -0.615 ns at
the slow corner ahead of repair, and the ECO added about 1,500 hold cells. The
clock stage had balanced the two trees for ``scan_clk`` before repair, and
repair then buffered the 1.1 mm ``scan_clk`` wire to the net mux, which is a
plain input in func::

    sg13g2_buf_1 max_length26413/A at 2293 19
    sg13g2_buf_2 scan_clk_pad30999/A at 2802 19

The balance now follows that repair, and the cells and nets of ``scan_clk`` up
to both muxes are kept from later repair. The ECO then found -0.108 ns ahead
of its delay cells and 44 endpoints under its margin, which 740 hold buffers
mended.

One track of overflow under lane 2
----------------------------------

The first route on the new lane kept one track of overflow after repair, on
one gcell edge at the west side of island mux2, and the flow stopped there::

    comment: capacity:25 usage:26 congestion:1
    bbox = (2152.8000, 424.8000) - (2160.0000, 432.0000) on Layer -

The 30 um mux region stood under the middle of lane 2's 232 um of readout
pins, so the 160 wires turned east under the lane in the band's top rows. A
full route after repair kept the same track. A mux region is now as wide as
the share of the readout pins that its cells read, and the route ends with no
overflow. The global route stage also routes the whole top again if the
incremental route after repair keeps overflow.

Hold margin
-----------

A trial with 0.1 ns of hold margin in the ECO added 1,788 cells. The ECO reads
the wires at sign-off's RC corners now, so the margin stayed at 0.05 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r07
     - top-r08
   * - Die
     - 3,390.72 x 2,763.18 um
     - 3,310.08 x 2,740.50 um
   * - Cells of the top, final
     - 24,371
     - 24,959
   * - core_clk setup, slow (flow)
     - +1.65 ns
     - +1.19 ns
   * - net_clk setup, slow (flow)
     - +0.63 ns
     - +0.70 ns
   * - Hold, fast, both modes (ECO)
     - not timed in shift
     - +0.101 ns
   * - Flat setup in func, slow
     - +0.483 ns
     - +0.152 ns
   * - Flat hold in shift, fast
     - -0.055 ns
     - +0.101 ns
   * - core_clk skew across the block, slow
     - 0.623 ns
     - 0.645 ns
   * - core_clk skew in a lane, slow
     - 0.394 ns
     - 0.436 ns

The flat and clock figures are those of ``make flat-timing`` and ``make
clock-report`` on this layout. The flat setup in func is set by the lane's
correlator paths, whose margin the narrower spine took.

Sign-off
--------

The whole sign-off of this layout passed every check but record, whose figures
moved with the die::

    fail die_area_um2: 9.0713e+06, recorded as 9.3692e+06 (within 1.87e+05)
    fail excepted_endpoints: 334, recorded as 330 (within 0.02)

The exceptions cover four more endpoints because repair put an antenna diode
(``ANTENNA_1``) on the ``net_rst_n`` wire, whose pin the reset bound of each
mode names in a ``set_max_delay`` and a ``set_false_path -hold``. It read
+0.785 ns of setup and +0.118 ns of hold over both modes and all corners. The
record was written again by a later whole run on the same layout.

The kit's extra DRC rules, which earlier top sign-offs had left out, then ran
on this layout in a drc run of their own::

    PASS  drc          3 of 3 items passed, 1358 s

The top's sign-off configuration no longer leaves them out.
