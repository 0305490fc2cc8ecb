top-r11: spare cell clusters, metal fill, and port buffers kept at their pins
============================================================================

The top now holds 18 spare clusters of 17 cells, one about every 200 um of
each island along the band (``spare_pitch``, ``spare_row`` and
``spare_width`` in ``floorplan_settings.tcl``): one in the west island, one in
the root island, 13 in the east island and 3 in the net island. Each stands
in rows 33 to 36 of the band, between two TopMetal1 straps, and joins the
group of its island. The floorplan connects the spare flops to the output of
their clock's root mux, core_clk or net_clk in the net island, and the tree
stage then hangs them on their island's ungated tap with the other loads.
The stitch puts them into the chains of their domain: chains 16 to 21 hold
538 or 539 flops, chains 22 to 24 hold 316.

Setup repair at global route
----------------------------

In the first trial with the spares, the setup repair at global route took out
the repeaters of a 2,550 um wire from the TX FIFO's read mux to the TX stream,
where the route estimate found the bare wire faster, and left it behind one
``sg13g2_buf_4``. Sign-off timed that path about 0.5 ns slower than the
flow, and its setup fell to +0.076 ns. The repair now keeps placement's
repeaters (``-skip_buffer_removal``). Sign-off's setup was then +0.211 ns with
the spares and +0.180 ns without them, on trial layouts.

Port buffers after the tree
---------------------------

The first layout with spares and fill failed the hand-off check at
``tx_axis_tready``, whose hold in the timing views was 26 to 69 ps over flat
timing::

    check-handoff: fault: timing: func fast: tx_axis_tready hold from net_clk is 0.477 ns in the view, 0.451 ns in the block
    check-handoff: fault: timing: shift slow: tx_axis_tready hold from scan_clk is 2.872 ns in the view, 2.803 ns in the block

Its input buffer stood at its pin after the detailed placement, but the
tree stage's setup repair placed cells anew and left the buffer 180 um from
the pin at (3,069.12, 132.30) um. The pull of the port buffers to their pins
is now a procedure of ``islands.tcl``, run in the detailed placement (370
buffers) and again after the tree stage's repair (13 buffers). The hand-off
check then passed, its largest gap 6.6 ps at ``tx_axis_tlast``.

Results
-------

``make top`` on commit ``3e12e64`` (``build/ullapool_sst``, 4 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r10
     - top-r11
   * - Cells of the top
     - 23,995
     - 25,266, of which 306 spare
   * - Cell area
     - 437,454 um2
     - 452,246 um2
   * - Band use at placement
     - 47.2%
     - 47.7%, open
   * - West island at the final stage
     - 86.2%
     - 93.7%
   * - Overflow after repair at global route
     - 7 tracks
     - 3 tracks
   * - Flow setup, core_clk and net_clk (slow)
     - +0.69 / +0.15 ns
     - +0.37 / +0.27 ns, with fill
   * - Flow hold (fast)
     - +0.14 / +0.10 ns
     - +0.13 / +0.10 ns

The west island fills to 93.7% because about 200 more hold buffers stand on
the filterbank inputs, which lie at a threshold of one or two buffers that a
small shift of the tree's latencies tips. A trial without the west cluster
reached 96.5% too, so the cluster itself is not the cause.

The sign-off command on it, with ``--record``, passed with setup +0.319 ns,
hold +0.113 ns and a static IR drop of 0.269%::

    SIGNOFF PASS ullapool_sst: 30 passed; not applicable: frozen, rebuilt, faults, record

Open
----

- The band's use stays under 58% and is listed in signoff/pending.
- The west island's use is high. Legal placement and routing hold, but
  little room is left there for an ECO's new cells beyond the spares.
