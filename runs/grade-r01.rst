grade-r01: release 1.5 timed at 110 MHz, before any change
==========================================================

Release 1.6 runs core_clk at 9.091 ns. Before anything was changed, release
1.5's final layouts were timed at that period: the lane ``build/sst_lane``
(final DEF 2bd94653...) and the top ``build/ullapool_sst`` (final DEF
a70418b5...), with the final stages' parasitics, which count the metal fill
as grounded, scaled by 1.12 at the slow corner and 0.88 at the fast one. Only
the period changed. The constraints read ``CORE_PERIOD`` or default to
9.091 ns, and every other line, the lane's port budgets of 7.0 ns included,
is release 1.5's. net_clk and scan_clk keep their periods, so shift mode and
the crossings' bounds were not timed again.

``make trial-timing`` timed three views at both corners: the lane alone, the
top with the lanes' timing views as sign-off links them, and the flat block
with the lane's netlist and parasitics in each instance. Each view lists
every setup endpoint under 1.0 ns of slack and every failing hold endpoint.
``scripts/trial_table.py`` sorts them into classes by their start and end
points and fails on a failing endpoint that no class takes. It failed so
twice while the classes were written (first on the lane's scan and spare
paths, then on the top's configuration registers), and the make target
failed on a flat view whose timer session stopped half-way.

Result
------

Hold is met everywhere, at both corners, and nothing fails at the fast
corner. At the slow corner the lane alone has 142 failing setup endpoints,
the top with the lanes' views 12, and the flat block 324. The cause columns
are those of each class's worst path. A register launch counts its
clock-to-output arc as a cell. "Buffers" is the delay of the buffers and
inverters in the path, and "clock" is the launch arrival less the capture
arrival and the common path's credit.

.. list-table:: Setup at the slow corner, core_clk 9.091 ns, flat unless marked
   :header-rows: 1

   * - Class
     - Failing
     - Worst (ns)
     - Total (ns)
     - Cells
     - Cell / buffers / wire (ns)
     - Clock (ns)
     - Cause
   * - capture from the top (lane alone)
     - 48
     - -0.823
     - -23.519
     - 5
     - 1.710 / 1.530 / 0.259
     - port
     - the 7.0 ns budget leaves 2.09 ns of the cycle to the lane
   * - paths into the lanes
     - 0
     - +0.188
     - 0
     - 11
     - 7.218 / 5.944 / 0.750
     - 0.309
     - wire along the band, met
   * - operand to product
     - 64
     - -0.744
     - -30.315
     - 29
     - 8.953 / 1.964 / 0.190
     - 0.034
     - logic depth of the multipliers
   * - term
     - 4
     - -0.250
     - -1.000
     - 24
     - 8.443 / 0.000 / 0.046
     - 0.158
     - logic depth of the term adder
   * - macro read into rd_q
     - 0
     - +0.712
     - 0
     - 1
     - 7.826 / 0 / 0
     - -0.068
     - the macro's access, met
   * - accumulate and write
     - 236
     - -0.643
     - -60.333
     - 35
     - 8.455 / 2.375 / 0.464
     - 0.159
     - logic depth of the 40-bit sums behind the select
   * - drain and readout
     - 8
     - -0.299
     - -1.505
     - 23
     - 8.000 / 5.640 / 0.374
     - 0.205
     - wire, the FIFO's count fanned out to 800 entry bits
   * - drain and readout (lane alone)
     - 16
     - -0.576
     - -5.332
     - 4
     - 1.936 / 1.589 / 0.250
     - 0.182
     - the 7.0 ns output budget
   * - paths out of the lanes
     - 1
     - -0.124
     - -0.124
     - 11
     - 7.875 / 6.409 / 0.366
     - 0.224
     - wire, lane 3's drain_busy to its gate's enable register
   * - packetizer and header
     - 11
     - -0.613
     - -3.972
     - 11
     - 8.650 / 5.087 / 0.413
     - 0.015
     - wire, the offload's select_q[3] fanned out to the beat word
   * - ports
     - 0
     - +0.127
     - 0
     - 12
     - 3.422 / 0.480 / 0.021
     - -3.117
     - met
   * - configuration, crossings, scan, pass-through
     - 0
     - +0.309 or more
     - 0
     -
     -
     -
     - met

Against the design review's estimates: the product path is -0.744 ns
(estimate about -0.74), the paths out of the lanes -0.124 ns (about -0.12),
the paths into the lanes +0.188 ns (about +0.19), and the read into rd_q
+0.712 ns (about +0.6). The accumulate and address paths were estimated at
about 4.5 ns of slack. The accumulate step fails by 0.643 ns instead: the
term registers feed a select and a 40-bit adder that synthesis sized for
10 ns. The macro's address path (``in_subband_q`` to ``A_ADDR``) stays above
0.5 ns. Neither the header path nor the FIFO count was on the review's list.
No hold cell lies on a failing path, and the clock column stays within
0.23 ns, so no class fails by clock arrival.

The full table of every view and corner is ``runs/excerpts/grade-r01_table.txt``.

Fixes chosen from the table
---------------------------

Each class gets one fix at its cause, with its figures predicted before the
change (in the run that makes it) and measured after.

- Operand to product, logic depth: the multipliers' structure, as the plan
  says.
- Term and accumulate and write, logic depth: synthesis at the new period,
  so that the adders are built for 9.091 ns, not 10 ns.
- Drain and readout, packetizer and header, paths out of the lanes, wire:
  placement and repair at the new period, which buffer and size these nets
  for it, and the new split for the lane's side.
- Capture from the top and the lane's outputs, the budget: the split of the
  cycle derived again at 9.091 ns from the flat figures above.
