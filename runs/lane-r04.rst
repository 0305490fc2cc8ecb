lane-r04: clock tree and first route
====================================

This run took the placed lane of lane-r03 (``READOUT_DEPTH`` 4, 11,555 cells)
through the clock tree, global and detailed routing. Three problems were found
and fixed on the way.

Macro branch
------------

The macros' ten clock pins were put behind a buffer of their own at the clock
pin, and both trees were built. The tree builder took that buffer for a sink
and hung it on a leaf of the register tree, so the macros came last instead of
first::

    cts: slow corner, 1494 registers latency mean 1.391, from 1.351 to 1.426 ns
    cts: slow corner,   10 macros    latency mean 2.318, from 2.316 to 2.321 ns
    cts: slow corner, skew 0.970 ns, macros lead the registers by -0.927 ns

Hold repair then added 610 buffers. The script now moves the branch root's
input back to the net of the clock pin after the tree is built.

Clock net rules
---------------

The tree builder gives the upper clock levels double spacing by default. In
the spine, where vertical tracks are scarce, this raised the overflow of the
global route. Without the rule the clock wires take single tracks.

Blockages at the macro pins
---------------------------

The first detailed route left 580 violations. Of these, 414 were shorts on
Metal2 between wires into macro pins and the routing blockages that the power
grid stage draws over the macros, which cover the pin edge::

    violation type: Short
        srcs: net:net3588 obstruction:
        bbox = (12.7800, 132.3000) - (13.0600, 132.5000) on Layer Metal2

The global route stage now cuts each blockage back by 1.0 um from the macro's
pin edge. The router's antenna repair, which had not run on the first route,
then cured the 72 antenna violations with bridges and diodes.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - First try
     - Adopted
   * - Macro advance, slow corner
     - -0.927 ns
     - +0.312 ns
   * - Skew over all sinks, slow corner
     - 0.970 ns
     - 0.350 ns
   * - Global route overflow after the tree
     - 110 tracks
     - 30 tracks
   * - Detailed route violations left
     - 580
     - 166
   * - Antenna violations after routing
     - 72
     - 0
   * - Setup, extracted, slow corner
     -
     - +0.676 ns
   * - Hold, extracted
     -
     - +0.080 ns

The 166 violations that remain are Metal spacing between the macros of each
back-to-back pair (macros 0 and 1, macros 2 and 3), which stand 0.19 um apart.
They come from the floorplan, and lane-r05 shows them in the sign-off decks.
