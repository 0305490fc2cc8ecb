grade-r03: release 1.6's fixes, predicted and measured
======================================================

Each failing class of runs/grade-r01.rst got one fix at its cause. This
record gives what was predicted for each before its layout was run, and what
the layouts built with all of them measure at 9.091 ns: the lane
``build/sst_lane`` and the top ``build/ullapool_sst``, both from the sources
through every layer at commit 92e222e, with the lane's rows at 26 + 28 + 17
(section Band 2), and ``make trial-timing`` on their final views (table in
``runs/excerpts/grade-r03_table.txt``).

The multipliers
---------------

The planned fix was a faster structure. Radix-4 Booth forms were written and
synthesized inside the correlator with the lane's operand registers in
front, at the slow corner with the technology LEF's wire estimate and the
constraints' uncertainty and derate. None beat the plain product:

.. list-table:: Worst arrival into the product registers, synthesis alone
   :header-rows: 1

   * - Form
     - Period (ns)
     - Arrival (ns)
     - Cells
     - Area (um2)
   * - plain product
     - 9.091
     - 9.122
     - 4,228
     - 52,005
   * - Booth rows in one sum
     - 9.091
     - 9.208
     - 5,227
     - 63,902
   * - Booth, carry-save tree, sum
     - 9.091
     - 9.538
     - 5,376
     - 64,274
   * - Booth, carry-save tree, Kogge-Stone adder
     - 9.091
     - 9.528
     - 5,562
     - 66,071
   * - plain product, bounded at 8.0 ns
     - 9.091
     - 8.224
     - 4,209
     - 51,442
   * - plain product, bounded at 7.0 ns
     - 9.091
     - 6.967
     - 4,271
     - 51,904

The plain product was also the fastest at 6, 5 and 4 ns. Synthesis had the
fast structure at hand and did not use it, because its own layout estimate
met 9.091 ns (0.03 ns to spare) while its timer gave -0.545 ns. The fix is
therefore chosen by the synthesis settings: ``sdc/sst_lane.synth.sdc`` bounds
the operand-to-product paths at 7.0 ns for synthesis alone. Predicted before
the layout: 2.15 ns faster in synthesis for 43 more cells and about the same
area. The Booth module, its proof and its bench were not kept.

The first layouts with this netlist failed global routing. The netlist built
for 9.091 ns shared the operands' recoding between the Im products, which
the lane places in band 2, and the others, so that 339 to 345 nets had to
cross 305 tracks beside macro 2 (release 1.5: 326). The Im cross products
are now two instances of ``sst_multiplier``, a plain signed product that
synthesis builds apart (``SYNTH_KEEP_MODULES``). Predicted from the
placement: 291 crossing nets, for 142 more cells and 1,492 um2 in synthesis.
Building all eight products apart was tried first and cost 1,786 cells and
16,700 um2, because the squares lose their folding. The region move of the
Im registers also takes the two that band 1 held, which had stopped the
cone from following them (40 cells moved instead of about 1,200).

The proof that the products are the RTL's plain ones is the equivalence of
the placed lane with its RTL, ``make equivalence`` (EQUIVALENT, exit 0), and
its damaged twin, ``make equivalence-lane-bad``. Sign-off's own equivalence
check passes too, with 92 of 6,627 compare points, product register bits,
resting on 20,000 random cycles.

Fixes and results
-----------------

.. list-table:: Worst setup slack at 9.091 ns, slow corner, flat
   :header-rows: 1

   * - Class
     - Fix
     - Predicted
     - Release 1.5
     - Release 1.6
   * - operand to product
     - synthesis bound of 7.0 ns, Im products built apart
     - +1.4 ns from synthesis, +43 and +142 cells
     - -0.744
     - +0.484
   * - term
     - synthesis at 9.091 ns
     - met by synthesis's estimate
     - -0.250
     - +0.676
   * - accumulate and write
     - synthesis at 9.091 ns
     - met by synthesis's estimate
     - -0.643
     - +0.160
   * - drain and readout
     - placement and repair at 9.091 ns
     - met
     - -0.299
     - +0.284
   * - packetizer and header
     - placement and repair at 9.091 ns
     - met
     - -0.613
     - +0.298
   * - paths out of the lanes
     - repair at 9.091 ns
     - met
     - -0.124
     - +0.358
   * - paths into the lanes
     - split of the cycle, 6.1 ns top and 2.991 ns lane
     - lane alone +0.077 on release 1.5's lane
     - +0.188
     - +0.390
   * - capture from the top, lane alone
     - the same split
     - +0.077
     - -0.823
     - +0.227
   * - readout, lane alone
     - the same split
     - +0.324
     - -0.576
     - +0.267
   * - macro read into rd_q
     - none
     - unchanged
     - +0.712
     - +0.791

Nothing fails at either corner in any view, and hold is met everywhere. The
flow's final stages give the lane +0.151 ns of setup and +0.116 ns of hold,
and the top +0.30 ns and +0.11 ns on core_clk and +0.35 ns and +0.10 ns on
net_clk. The own check ``flat-timing``, with the fill, gives setup +0.160 ns
and +1.776 ns and hold +0.262 ns and +0.064 ns at the slow and fast
corners. The first layouts, with band 2 at 16 rows, gave +0.185 ns and
+0.077 ns flat.

The area and power of each fix were not predicted from the release 1.4
breakdown before it was laid out; only synthesis's cell and area figures
above were. Measured in all: the lane has 13,679 cells and 217,684 um2
(release 1.5: 13,241 and 214,549), the top 22,613 cells and 449,599 um2
(22,219 and 449,011). The standard cells draw 73.18 mW at 110 MHz on the
workload run (ceiling 76.3 mW) and 66.81 mW at 100 MHz (release 1.5:
67.55 mW), and 9.01 mW idle at 110 MHz, a ratio of 12.3%. The power report
times the activity against the constraints' period: on the first layouts, the
workload run simulated at 10.0 ns and reported against 9.091 ns gave the same
74.60 mW as the run simulated at 9.091 ns.

Band 2
------

With the lane's rows at 26 + 29 + 16, as in release 1.5, the Im products moved
to band 2 whole left its rows 77.2% full (release 1.5: 75.4%, floorplan
check's limit 70%). Three attempts followed, each laid out to global route:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Band 2
     - Global route
   * - Im multipliers and product registers stay in the main region, only the
       Im sum moves
     - 63.6%
     - 8,243 tracks of overflow in the main region's spine
   * - one Im multiplier moves, the other stays
     - not measured
     - 5,503 tracks of overflow
   * - rows 26 + 28 + 17, one row from band 1 to band 2
     - 74.3%
     - routes; 287 nets cross beside macro 2, against 339 in release 1.4's
       trial of the same rows

The third is taken: the lane still holds 51.48% of its area outside the
macros (one row is 0.75%), band 1 is 67.6% full, and the flow's final stage
gives setup +0.151 ns and hold +0.116 ns, with skew 0.483 ns at the slow
corner. Band 2 stays over 70% and in ``signoff/pending``.

Hold cells
----------

The local gates were not moved toward the leaves. ``scripts/hold_cells.tcl``
counts the delay cells (``sg13g2_dlygate*`` and the repair's ``hold`` cells,
the clock trees' pads aside) of a final database and follows each one's
output to a macro input or a register:

.. list-table::
   :header-rows: 1

   * - Layout
     - Release 1.5
     - Release 1.6
   * - lane, into the macro inputs
     - 202
     - 191
   * - lane, elsewhere
     - 550
     - 651
   * - top (into the lanes' inputs)
     - 2,609 (0)
     - 2,980 (17)

Release 1.4's record counted 201 and 551 in a lane, and the power breakdown
gives the same totals (four lanes: 3,008 and 3,368). The lane's skew rose to 0.483 ns at the slow corner
(release 1.5: 0.402 ns), close to its 0.5 ns limit, and its hold repair added
cells with it. The hold cells between gated and free banks were not counted
apart from the others.

Sign-off
--------

Each configuration ran whole on these layouts in the working tree, the lane's
runs first (the top's checks of the lane inside it need a lane run that
passed on the same GDS)::

    SIGNOFF OPEN sst_lane (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sst_lane-100mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN ullapool_sst (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS ullapool_sst-100mhz: 30 passed; not applicable: frozen, rebuilt, faults, record

The open items at 9.091 ns are the bench's bypass run and the checks that
run the bench (runs/grade-r02.rst). Sign-off's figures at 9.091 ns: lane
setup +0.321 ns and hold +0.135 ns, top +0.453 ns and +0.116 ns; the bench's
offload takes 7,591 cycles at 9.091 ns and 6,907 at 10.0 ns. A first top run
at 9.091 ns, before any lane run had passed, ended with an error in its LVS
check (``inside/sst_lane``: nothing showed that the lane was clean), which
is why the lane runs go first.

Own checks
----------

``make own-checks`` passed on the final layouts: the clock report at
9.091 ns (core_clk insertion 3.702 and 1.567 ns, lane skew 0.487 and
0.241 ns, block skew 0.605 and 0.313 ns, net_clk 1.997 and 0.820 ns; gate
enables: regional setup +5.146 ns and hold +1.208 ns, the top's 34 local
gates +0.502 ns and +0.405 ns), flat timing, scan shift, four-state, the
power ratio and breakdown, the top floorplan and the fill, each with its
damaged twin. ``make equivalence`` proved the placed lane equal to its RTL.
``make check-handoff`` failed on two ports: the top's timing views give
``tx_axis_tvalid`` and ``tx_axis_tlast`` late arcs from net_clk 71 ps
(slow) and 50 ps (typical) later than flat timing, against its 10 ps, and
their budgets differ from sign-off's by as much. Release 1.5's views agreed
within 6.8 ps. Two net_clk registers reach each port: in flat timing at the
slow corner, with the sign-off constraints, ``u_tx_fifo.rd_empty_q`` arrives
at ``tx_axis_tvalid`` at 3.899 ns with +0.540 ns of slack, and
``u_reset_sync.net_flush`` at 3.968 ns with +0.593 ns, because its clock path
shares more with the output budget's reference and earns more reconvergence
credit. A timing view has no such credit, so its arc follows the latest
arrival. The views are pessimistic there, not optimistic; the check's 10 ps
stands, and the miss is listed.

Not done
--------

- Local gates near the leaves, and the hold cells between banks before and
  after.
- The outlines were not derived again: both dies are release 1.5's.
- Area and power were not predicted per fix from the release 1.4 breakdown.
- The hand-off views of two outputs (section Own checks).
