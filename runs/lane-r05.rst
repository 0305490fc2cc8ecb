lane-r05: routed lane at readout depth 5 and its sign-off
=========================================================

``READOUT_DEPTH`` moved from 4 to 5, and the lane was built again from
synthesis to GDS (12,633 cells after placement, 13,070 routed). The first full
sign-off, still on the layout of lane-r04, failed on three counts that the
back end owns and one that it does not::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[3]
    FAIL  drc          3 of 5 items passed
            fail rule/M4.b: 160 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 μm.' at (362.69, 1409.85) ...
            fail rule/NW.b1: 264 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' ...
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught

Port buffers
------------

The scan stitch drives each ``scan_out`` port from the last flop of its chain,
and on the depth 5 netlist repair at placement had also removed the buffers of
``ro_pop``, ``test_mode`` and ``scan_in[3]``. The clock tree, global route and
ECO stages now put a ``sg13g2_buf_2`` at every port that meets logic. A first
version kept these buffers under ``dont_touch``. Repair then could not size the
last buffer of the readout outputs, and sign-off read setup at +0.19 ns, so
the buffers are left free.

Load at sign-off's slow corner
------------------------------

The second sign-off found one buffer driving 306.3 fF against a limit of
300 fF at the slow corner, where sign-off adds 12% to the wire capacitance.
The flow's own extraction had it under the limit. Repair at global route now
keeps 20% of every slew and load limit in hand.

Macro pairs
-----------

The drc markers lie on the two lines where macros 0 and 1, and macros 2 and 3,
stand back to back 0.19 um apart. The macros' Metal4 reaches their edge, and
their n-wells need 1.8 um of p-well between them. The router reports the same
166 Metal spacing markers between the macros after every detailed route.

A trial in a copy of the project put one row (3.78 um) between the macros of
each pair, which made the lane 7.56 um taller (2260.44 um). The flow ran
through unchanged, the router left no violation, and a sign-off run with only
drc and routing passed both. The floorplan is not part of the back end, so
the markers stand in ``signoff/pending`` until the outline changes.

Macro advance
-------------

In the trial floorplan the register tree came out shorter, and the routed
macros were only 0.12 ns early. The clock tree stage now pads either side, the
macro branch or the register tree, until the advance is within 0.06 ns of
0.3 ns. In the trial one buffer ahead of the register tree took the advance
from 0.177 ns to 0.323 ns.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 4, lane-r04
     - Depth 5, adopted
   * - Setup, sign-off
     - +0.593 ns
     - +0.360 ns
   * - Hold, sign-off
     - +0.097 ns
     - +0.116 ns
   * - Electrical
     - 3 ports without buffer
     - pass
   * - drc
     - 424 markers
     - 424 markers, pending
   * - Cells (macros and fill aside)
     - 11,914
     - 13,070
   * - Lane skew, slow corner
     - 0.476 ns
     - 0.373 ns
   * - Global route overflow after repair
     - 17 tracks
     - 112 tracks

The overflow of the depth 5 lane is one track per gcell edge over what the
layer adjustments leave, in the spine beside macros 0 and 1. Every such edge
has free tracks, and the router closed in six iterations. The trial route of
placement already shows 64 tracks there, so the fix belongs to placement.
Detailed routing therefore started with overflow, against the rule of judging
at global route, and this stays open.

The mutant score is the testbench's. On one sign-off run in between, the
testbench itself failed (``tx_axis_tlast`` high while ``tx_axis_tvalid`` was
low), and power, IR drop and the gate-level runs could not be judged. On the
adopted run they passed.
