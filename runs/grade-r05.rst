grade-r05: readout depth 4 and the lane's outline again
======================================================

Release 1.6's layouts of commit 92e222e closed timing at 9.091 ns, but the
locked bench's run ``test=bypass`` failed at that period (runs/grade-r02.rst),
so sign-off's bench check, and the coverage, mutant and gate-level checks
that run the bench, stayed open under the main configurations. This run
sets the readout FIFO's depth ``READOUT_DEPTH`` from 5 to 4 and derives the
lane's outline again for it.

Depth
-----

The requirements plan the readout FIFO at 4 entries and accept 2 to 6, and
the architecture sets the depth so that the placed total of four lanes and
the top comes nearest 74,000 cells; any depth in the range meets the rate.
Depth 5 was set from the first placement (runs/readout-depth.rst), when the
total at depth 4 was 69,851 cells. Since then the local gates, the faster
products and the hold cells have moved the total to 77,329 cells at depth 5
(release 1.6 at 92e222e). At depth 4 it is 72,814 (below), which is nearer
74,000 in both directions, and it is the depth the requirements plan.

The change was made for the bench, and the other reasons were checked after.
The run ``test=bypass`` depends on where in the offload an all-valid spectrum
begins, and that point moves with the period (runs/grade-r02.rst). In the
scratch copy of grade-r02, depth 4 passed all twelve runs at 9.091 and at
10.0 ns and failed ``test=bypass`` at 9.3 ns; depth 6 failed at 8.84 ns.
On this run's RTL the bench, built in Verilator by ``tools/sim.mk`` into
its own folder, ran ``test=bypass`` at every period from 8.5 to 13.0 ns in
steps of 2 ps (2,251 runs, four at a time) and at 9.091 ns: it failed at 35
periods, all from 9.234 to 9.312 ns, and passed at every other, 9.091 and
10.0 ns among them (``runs/excerpts/grade-r05_bypass_sweep.txt``). At
depth 5, grade-r02 found failures from about 9.02 to 9.11 ns and from 12.655
to 12.67 ns. So the run still fails in a band of periods at depth 4, 0.143 ns
above the nearest period that the block is signed off at. That weakness of
the run is listed in the README. The design keeps the interface specification's
rules: the drain takes idle slots only, the offload waits through valid
spectra, and a frame starts with the header and two payload words.

Sign-off's function checks on the depth 4 RTL, with ``--only bench,coverage,mutants``
(each configuration with an ``--out`` of its own):

.. list-table::
   :header-rows: 1

   * - Configuration
     - bench
     - coverage
     - mutants
     - offload
   * - ullapool_sst at 9.091 ns
     - every run passes
     - passes
     - passes
     - 7,591 cycles
   * - sst_lane at 9.091 ns
     - every run passes
     - passes
     - passes
     - 7,591 cycles
   * - ullapool_sst-100mhz at 10.0 ns
     - every run passes
     - passes
     - passes
     - 6,907 cycles
   * - sst_lane-100mhz at 10.0 ns
     - every run passes
     - passes
     - passes
     - 6,907 cycles

At 9.091 ns each of these runs reported its check as failed only because
the pending rows of the bypass run, written for depth 5, then matched nothing;
the rows are removed. The offload takes the same 7,591 cycles at 9.091 ns as
at depth 5: the net side's rate bounds it, not the FIFO.

Outline
-------

At depth 4 the lane loses 160 flops and their read multiplexer. On the
outline of 92e222e (rows 26 + 28 + 17) it placed 186,513 um2 of cells in
388,561 um2 outside the macros, 48.00%, against the floorplan check's 52%
within one row (0.75%). The outline is sized again in whole rows, as in
release 1.4. The spine stays at 90 um, the narrowest that routes
(doc/flow.rst), so only the three logic regions can lose rows. Each
attempt was laid out to the final stage at 8 threads:

.. list-table::
   :header-rows: 1

   * - Rows (main + band 1 + band 2)
     - Placed use
     - Band 2
     - Result
   * - 26 + 28 + 17
     - 48.00%
     - 74.3%
     - routes; setup +0.204 ns, hold +0.113 ns; use under 51.25%
   * - 17 + 27 + 17
     - (not measured)
     -
     - global route ends with overflow: 295 nets cross the edge of the area
       from (0, 0) to (518.4, 72.0) um, under macro 0, on 212 tracks
   * - 22 + 27 + 17
     - 49.87%
     - 72.5%
     - routes; setup +0.229 ns, hold +0.112 ns; use under 51.22%
   * - 20 + 27 + 17
     - 50.54%
     - 73.9%
     - routes; setup +0.177 ns, hold +0.115 ns; use under 51.20%
   * - 19 + 26 + 17
     - 51.73%
     - 76.5%
     - routes; setup +0.149 ns, hold +0.118 ns; lane clock insertion
       1.869 ns at the slow corner, over the flow's 1.8 ns
   * - 18 + 27 + 17
     - 51.57%
     - 74.3%
     - routes; setup +0.159 ns, hold +0.116 ns; insertion 1.796 ns, skew
       0.443 / 0.231 ns

The last is taken: its use lies within one row of 52% (0.80% of the area
outside the macros at this outline), every clock target of the lane is met,
and band 2 is as full as at 92e222e (74.3%, still over the floorplan
check's 70% and listed in ``signoff/pending``). The main region, 18 rows
(68.04 um) between the south edge and macro 0, is the shortest that routed;
at 17 rows the nets from its west part to the spine had too few tracks.
The spare clusters keep their places in their regions and move with the
rows.

The die becomes 779.52 x 2,177.28 um (1,697,233 um2 against the goal of
1,740,000 um2), 34.02 um lower (nine rows), and the top's floorplan, which takes the lane's
outline from its abstract, becomes 3,269.76 x 2,422.98 um.

Layouts
-------

Both levels were laid out from these files at 8 threads (``make lane``,
``make top``), and the pictures drawn again from them.

.. list-table::
   :header-rows: 1

   * - Figure
     - 92e222e (depth 5)
     - This run (depth 4)
   * - Lane cells besides macros and fill
     - 13,679, 217,684 um2
     - 12,487, 199,139 um2
   * - Lane flow's final setup / hold
     - (not kept)
     - +0.159 / +0.116 ns
   * - Lane clock insertion, skew, slow corner
     - 1.741 ns, 0.483 ns
     - 1.796 ns, 0.443 ns
   * - Lane hold delay cells, into the macros / elsewhere
     - 191 / 651
     - 186 / 583
   * - Top cells
     - 22,613, 449,599 um2
     - 22,866, 452,324 um2
   * - Top hold delay cells
     - 2,980
     - 3,187
   * - Block placed total (four lanes and the top)
     - 77,329
     - 72,814
   * - Top die
     - 3,269.76 x 2,457.00 um
     - 3,269.76 x 2,422.98 um
   * - Top flow's final setup / hold, core_clk
     - (not kept)
     - +0.43 / +0.11 ns

The top's pins keep their places: the hand-off's pin table (edge, rank,
position, layer and box of all 548 pins) equals the one of 92e222e. The
island use at the final stage is 49.7% (west) to 69.6% (header).

``make trial-timing`` on the final layouts finds no failing endpoint in any
view at either corner (``runs/excerpts/grade-r05_table.txt``). The worst
flat classes at the slow corner: accumulate and write +0.187 ns, operand to
product +0.272 ns, ports +0.283 ns, drain and readout +0.395 ns, term
+0.398 ns, crossings +0.413 ns, paths into the lanes +0.437 ns, packetizer
and header +0.454 ns, gate enables +0.528 ns, macro read into rd_q
+0.792 ns.

Hold cells between banks
------------------------

The local gates were not moved toward the leaves in this run either.
``scripts/hold_banks.tcl`` sorts the delay cells that
``scripts/hold_cells.tcl`` counts by the clocks of the registers before and
after each one, for a count to compare when they are. A register is gated
when its clock pin leads back through buffers and inverters to a local gate
(in the top, any gate but the regional ones in ``u_clock_ctrl``), and free
otherwise; macros and lanes count as free. On the final layouts:

.. list-table::
   :header-rows: 1

   * - From, to
     - Lane (769)
     - Top (3,187)
   * - gated, free
     - 159
     - 712
   * - free, gated
     - 21
     - 670
   * - gated, gated of another gate
     - 299
     - 320
   * - free, free
     - 190
     - 349
   * - a port or registers of both kinds on one side
     - 100
     - 1,136

The script ran outside ``make`` on both final databases, in the layout
tool's session; it has no damaged twin, because it counts and does not judge.

Own checks
----------

``make own-checks`` passed with every damaged twin failing as it must:

- ``flat-timing``, with the fill: setup +0.187 ns and +1.716 ns, hold
  +0.183 ns and +0.058 ns at the slow and fast corners (func); shift setup
  +2.584 ns, hold +0.153 ns and +0.059 ns.
- ``clock-report``: core_clk insertion 3.735 / 1.593 ns (limit 5.1), skew in
  every lane 0.447 / 0.236 ns (0.5), across the block 0.599 / 0.317 ns (0.8),
  net_clk insertion 2.044 / 0.844 ns (2.7) and skew 0.151 / 0.064 ns (0.5),
  every gate enable met.
- ``power-ratio`` at 9.091 ns: 73.26 mW in the standard cells at full load
  and 8.90 mW idle, 12.1%. The same runs at 10.0 ns
  (``CHECK_POWER_PERIOD=10.0``, their own ``CHECK_BUILD``): 66.88 mW and
  8.28 mW, 12.4%. ``power-breakdown`` passed at both periods.

``check-handoff`` passed with the largest gap 7.0 ps in the views and 0.1 ps
in the budgets, and ``check-handoff-bad`` failed as it must. The top's
equivalence passed by both proofs, and its damaged twin was found unequal.

Sign-off
--------

Each configuration ran whole in the working tree with ``--record``, the
lane's runs first, which wrote their figures to ``runs/signoff.csv``::

    SIGNOFF PASS sst_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sst_lane-100mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ullapool_sst: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS ullapool_sst-100mhz: 30 passed; not applicable: frozen, rebuilt, faults, record

Sign-off's figures at 9.091 ns: lane setup +0.234 ns and hold +0.139 ns,
top +0.415 ns and +0.116 ns (92e222e: +0.321 / +0.135 and +0.453 /
+0.116 ns); at 10.0 ns the lane's setup is +1.143 ns. The bench's offload
figure is 7,591 cycles at 9.091 ns and 6,907 at 10.0 ns. The gate-level
check, which failed the bypass run at 9.091 ns on 92e222e, passes all 24 of
the lane's items. The lane's equivalence with its RTL rests on random cycles
for 93 of 6,147 compare points (the product registers), as sign-off notes.

The top's band was not derived again: its RTL and synthesized cells are
release 1.5's, which use 52.0% of its 56 rows, and the floorplan starts
every region at 53% or less, under its limit of 58%. The top's die height
follows the lane's.
