lane-r02: fences for the slice registers
========================================

The plan puts the read registers, the two write history registers and the
accumulate adders of each slice in the band in front of its macro. The first
run left them in the spine, so this run drew the slice registers into groups:
the registers behind each ``A_DOUT`` pin and each ``B_DIN`` net, and the
registers after those, went to the region that the macro faces, and every
other register to the main region. The regions were of the INCLUSIVE kind.

Result
------

The layout tool kept every cell of no group out of the regions. All 5,645
gates of the netlist and most repair buffers landed in the spine rows outside
the regions, and the bands stayed nearly empty::

    check: region band1     5998 um2 of cells in    62188 um2 of rows: 9.6%
    check: region band2     5097 um2 of cells in    62188 um2 of rows: 8.2%
    check: region spine   115017 um2 of cells in   245653 um2 of rows: 46.8%

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-r01
     - lane-r02
   * - Setup at placement
     - +0.434 ns
     - +0.313 ns
   * - Setup at trial route
     - -0.126 ns
     - -1.665 ns
   * - Overflow
     - 10,716
     - 205,161

Fix
---

The groups were dropped. Only the read registers are now fixed, each in front
of its own ``A_DOUT`` pin, which serves the binding path from the macro read.
The adders and the history registers are placed freely and, in the adopted
lane, sit in the bands and the spine beside them.
