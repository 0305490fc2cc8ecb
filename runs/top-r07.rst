top-r07: FIFO rows as registers
===============================

The top's first whole sign-off (top-r05 layout) could not run its RTL
comparison::

    ERROR rtl          0 of 1 items passed
            error run: read_slang: these cells are in no Liberty file and no
            [[macro]]: $mem_v2

The RX FIFO's storage was an array written under sixteen row clocks, which
was read as one memory cell with sixteen write clocks. Each FIFO row is now a
register of its own, with its own write enable (TX FIFO) or clock gate (RX
FIFO). Synthesis then counts 17,445 cells in the top, against about 19,900
before, because the write-enable muxes of the gated rows go away.

With the new netlist the first global route kept one track of overflow, on
one gcell edge at the east side of the root island (capacity 25, usage 26,
horizontal). Global placement density went from 0.65 to 0.62, and the route
then had none.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r05
     - top-r07
   * - Cells of the top (placed, final)
     - 24,377
     - 24,315
   * - Setup at the slow corner, core_clk / net_clk
     - +1.71 / +0.80 ns
     - +1.76 / +0.63 ns
   * - Hold at the fast corner
     - +0.09 ns
     - +0.08 ns
   * - Global route overflow
     - 0
     - 0
   * - core_clk skew across the block (slow)
     - 0.64 ns
     - 0.65 ns

The figures are the flow's own, from extracted parasitics. The qualified
crossings of the sign-off configuration still named the old storage array and
matched nothing, so its crossings check failed until they named the rows.

The scan outputs of the three net chains then got a delay cell each in the
ECO stage (output hold in shift, see the flat-timing record in
``signoff/pending``). The whole sign-off of that layout passed::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is
            false in a design of over 10,000 cells
    PASS  lvs          10 of 10 items passed
    SIGNOFF PASS ullapool_sst: 30 passed; not applicable: frozen, rebuilt,
    faults, record

Its worst setup slack was +0.794 ns and its worst hold slack +0.006 ns. The
kit's extra DRC rules were not run on this layout.
