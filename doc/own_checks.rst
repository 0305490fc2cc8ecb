Own checks
==========

Sign-off judges most of what the block must meet. A few targets of the
specification are measured by short scripts of the project's own: the clock
tree per region, timing across the lane boundary, the scan chains, the reset
state, the power ratio and its breakdown, the metal fill and the spare cells. This guide tells you what each
script measures, from which files, and how you run it. The tools behind the timer and the
simulator are listed in ``tools/README.rst``, and their command lines are in
``tools/checks.mk``.

Running the checks
------------------

Each check is a make target of ``tests/own_checks.mk``. You run all of them,
with their damaged twins, by typing::

    make -f tests/own_checks.mk own-checks

The main Makefile includes the same file, so ``make own-checks`` serves as
well. Every check runs even after another has failed, and the last line names
the targets that failed.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Inputs
   * - ``clock-report``
     - clock insertion, skew and gate-enable slack
     - final netlist and parasitics of both levels
   * - ``flat-timing``
     - setup and hold across both levels
     - final netlist and parasitics of both levels
   * - ``scan-shift``
     - every scan chain shifts its traced length
     - final netlist of both levels
   * - ``four-state``
     - no control output is X after the resets
     - RTL
   * - ``power-ratio``
     - idle to full standard-cell power
     - final netlist and parasitics of both levels, testbench
   * - ``power-breakdown``
     - standard-cell and macro power of both runs by group
     - the activity and views of ``power-ratio``
   * - ``check-fill``
     - metal fill on every layer of each level, and counted in the parasitics
     - final DEF, database and parasitics of both levels
   * - ``clock-report-lane``, ``flat-timing-lane``, ``scan-shift-lane``,
       ``check-fill-lane``
     - the first three and the fill check on the lane alone
     - final views of the lane

The final views are ``final.v`` and ``final.spef`` in ``build/sst_lane`` and
``build/ullapool_sst``, which the final stage of each layout writes. You can
point a check at other files with ``CHECK_LANE_NETLIST``,
``CHECK_LANE_SPEF``, ``CHECK_TOP_NETLIST`` and ``CHECK_TOP_SPEF``. Each run of
the timer or the simulator ends after ``CHECK_TIMEOUT`` seconds (1,800 by
default) and uses ``CHECK_THREADS`` threads (4 by default). Each check copies
its inputs into ``build/own_checks`` before it reads them, so that a layout
stage that rewrites its files meanwhile does not change them under a running
check. All outputs go there too.

A check that cannot run fails. A missing input, a tool that stops early, a
report that cannot be read or a run that times out each gives a FAIL line that
names the cause.

Trial runs
~~~~~~~~~~

While the top is not routed, you can add ``TRIAL=1``. The top is then read from
its latest database in ``build/ullapool_sst``, from ``scan_stitch`` onwards,
and its parasitics are estimated from the placement. The lane still comes from
its final views. A trial result tells you whether the scripts and the design
work together. It is no sign-off figure.

Parasitics and corners
----------------------

Every timing figure is taken at two corners, each in a session of its own.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Macros
     - Parasitics
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - extracted, capacitance times 1.12 (max RC)
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - extracted, capacitance times 0.88 (min RC)
   * - typ (power only)
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - extracted, nominal

The parasitics are those that the final stage of each level extracts from the
routed layout with the flow platform's extraction rules for the kit, which are
nominal only. ``scripts/spef_corner.py`` therefore scales every capacitance of
the file by the factors above, which are the spread that sign-off applies to
the same rules. Wire resistance is left nominal.

The timer reads both netlists and links them, reads the top's parasitics, and
reads the lane's parasitics once for each lane instance with ``-path``. It
then reads the top's constraints of the mode, with the clock tree taken as
built, and propagates every clock. Every driver that has no parasitics is
counted in the run's output by kind: macro outputs by pin name, tie cells,
unloaded cell outputs, lane outputs and others. A driver without a load may
stay bare, but one whose net has a load fails the check, because the file
misses that net. In the flat timing of release 1.2 the timer finds 1,256 bare
drivers and none of them has a load. They are the macros' unused ``B_DOUT``
pins (640), the outputs of free spare cells, which have no net (611), and
spare tie cells whose loads all went to used spares (5).

Clock report
------------

``scripts/clock_report.tcl`` measures the clock tree of each region in the
functional mode at both corners. ``scripts/judge_figures.py`` then prints one
table of every figure at both corners against its target, and fails on any
miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sinks
     - Target
   * - core_clk insertion
     - every flop and macro clock pin of core_clk, from the core_clk pin
     - at most 5.1 ns
   * - core_clk skew in each lane
     - the flops and macro clock pins of that lane
     - at most 0.5 ns
   * - core_clk skew across the block
     - every flop and macro clock pin of core_clk
     - at most 0.8 ns
   * - net_clk insertion and skew
     - every flop of net_clk
     - at most 2.7 ns and 0.5 ns
   * - Gate-enable setup and hold slack
     - the GATE pin of each regional gate ``u_clock_ctrl.u_gate_*`` and of
       every local gate of the level that is timed
     - at least 0 ns

The insertion delay of a sink is the late arrival of the rising clock edge at
its clock pin, with the late derate of the constraints. It counts from the
clock pin of the block, and so includes the buffer that the constraints put in
front of every input. The skew of a group is the spread of the midpoints
between the early and the late arrival of its sinks. The midpoint leaves the
derates out, as the port budgets do. Clock gates are no sinks. Every other
register clock pin must be reached by core_clk or net_clk, or the check
fails.

The gate-enable paths are timed against the setup and hold checks of the gate
cell, and the report names the register that launches each gate. The check
fails unless exactly five regional gates are found in the block. Every other
``sg13g2_slgcp_1`` is a local gate and is listed by its name: the top's 34 in
the block's run, and the lane's six in ``clock-report-lane``, because the
block's run finds cells of the top level only.

``clock-report-lane`` runs the lane alone with the lane's own constraints. It
measures the insertion delay from the lane's ``clk`` pin and the skew in the
lane, against the same targets. The damaged twin ``clock-report-bad`` does
this with ``tests/cases/clock_report_bad.tcl``, which gives the clock wire to
one macro a delay of 0.9 ns. It passes only if the skew target is missed and
every corner was measured.

Flat timing
-----------

``scripts/flat_timing.tcl`` times the linked levels in both modes
(``sdc/ullapool_sst.func.sdc`` and ``sdc/ullapool_sst.shift.sdc``) at both
corners. It prints the three worst setup and hold paths and the worst and total
negative slack of each. Every WNS and TNS must be at least 0.

Sign-off times the top against the lane's timing views, so the paths inside a
lane and the lane's own clock tree do not show there. Here they do, because
every lane instance carries its own netlist and parasitics.

``flat-timing-lane`` times the lane alone with ``sdc/sst_lane.func.sdc`` and
``sdc/sst_lane.shift.sdc``. The damaged twin ``flat-timing-bad`` does this with
``tests/cases/flat_timing_bad.tcl``, which gives the wire into the first read
register a delay of 12 ns, and passes only if setup fails.

The damaged twin ``bare-driver-bad`` copies the lane's slow parasitics
without the first net that has a load, which on the present lane is a macro's
``A_DOUT[0]`` into a register. It times the lane alone in the functional mode,
first on the clean file and then on the copy, and passes only if the clean
file passes and the copy fails on one bare driver with a load.

Trial timing
------------

``make trial-timing`` lists every setup endpoint under 1.0 ns of slack
(``TRIAL_MARGIN``) and every failing hold endpoint, at both corners, in three
views: the lane alone, the top with the lanes' timing views, and flat. For
each endpoint ``scripts/trial_timing.tcl`` writes the figures that its cause
is read from: cells and their delay, the part of it in buffers and
inverters, wire delay, delay cells, and the clock's arrival at the launching
register against the capturing one after the common path's credit.
``scripts/trial_table.py`` sorts the endpoints into the classes of the lane
(capture from the top, operand to product, term, macro read into rd_q,
accumulate and write, drain and readout) and of the top (paths into and out
of the lanes, pass-through, ports, packetizer and header, configuration,
gate enables, crossings, scan), and gives each its failing count, worst and
total negative slack. A failing endpoint that no class takes fails the
table, and a view whose session stopped fails the target. With
``CORE_PERIOD`` set, the same layouts are timed at another core_clk period.
It failed so on its first runs, and with a missing lane view
(``TRIAL_LANE_VIEWS`` pointing nowhere).

Scan shift
----------

``scripts/scan_chains.py`` traces every chain of the netlist from
``scan_in[i]`` to ``scan_out[i]``. It follows each net through buffers and
inverters to the next ``SCD`` pin, and at the top it passes through the lanes'
netlists. A chain that forks, stops, loops or ends on another output fails, and
so does a scan flop that no chain holds. The script writes a table of the
chains and a testbench that knows their lengths.

The testbench runs the netlist at gate level with the kit's cell models and no
delays, with ``test_mode``, ``scan_en`` and the resets held high and the scan
clock at 40 ns. It shifts a pseudo-random pattern into every chain for the
longest chain's length and 96 more shifts. A chain passes if its pattern comes
out after exactly its traced length, which is checked on at least 48 bits. The
number of chains comes from the netlist, so the check follows the top's chain
count.

``scan-shift`` runs the lane alone and then the top with four lane copies.
``scan-shift-lane`` runs the lane alone. The damaged twin ``scan-shift-bad``
ties the scan enable of one flop low with ``tests/cases/scan_shift_bad.awk``.
The chain still traces whole, but the flop takes its functional input, and the
twin passes only if that chain loses its pattern.

Four-state reset
----------------

``tests/four_state_tb.sv`` runs the RTL of the top in four states from an
all-X start. It holds ``core_rst_n`` low for 20 core_clk cycles and
``net_rst_n`` for 32 net_clk cycles, the minimum lengths of the interface
specification, section Resets. From the release of the later reset it samples
every control output on each falling edge of both clocks:

- ``bf_valid``, ``bf_sync``, ``tx_axis_tvalid``, ``tx_axis_tlast`` and
  ``rx_axis_tready`` at the ports
- ``drain_busy`` and ``ro_valid`` at each of ``u_lane0`` to ``u_lane3``

The stream runs with four sample sets in five cycles, and a configuration
packet enables every lane. After 3,000 core_clk cycles the testbench reports
each output, and fails if one was X in any sample or if lane 0 took no sample
set.

The damaged twin ``four-state-bad`` applies ``tests/cases/four_state_bad.sed``
to a copy of ``rtl/sst_passthru.sv``, which takes the reset off ``bf_valid``
and makes it hold its value. It passes only if ``bf_valid`` is found X.

Power ratio
-----------

The power of each run comes from a gate-level simulation of the testbench's
own runs, ``+test=workload`` and ``+test=idle``, on the final netlists of
both levels. The steps are these:

1. The RTL run gives the time at which the testbench commits its
   configuration. Each run must pass the testbench.
2. The gate-level run dumps the switching activity of ``tb_ullapool_sst.dut``
   from that time to its end. It must pass the testbench too, and commit its
   configuration at the same time.
3. ``scripts/saif_pins.py`` gives every cell pin the activity of its net.
4. ``scripts/power_report.tcl`` reads that activity and reports the power at
   the typical corner. The standard-cell power is the total less the macros.
5. ``scripts/power_ratio.py`` prints both powers and their ratio, and fails
   above 15%.

Names are matched through the netlists. The simulator's dump names each net
once, in the scope of the module that holds it, and the timer's activity reader
only matches pins. The script therefore reads both netlists, flattens them with
each lane's nets under its instance name, joins the nets of every assign and
port, and writes each cell pin and each port of the top with the activity of
its net. Escaped names keep their dots and brackets. The script prints the
share of connected cell pins that matched a net of the dump, and the timer then
reports how many pins it annotated. The check fails if fewer than 95% of the
pins got activity from the dump, because the timer would give the rest a
default activity. On the first routed views of both levels every connected
cell pin matched a net of the dump, and the timer annotated every pin.

The idle run drives random filterbank data with ``fb_valid`` low. On release
1.7's layouts the check fails on it, at 30.1% (22.13 mW of 73.44 mW) at
9.091 ns and 30.3% at 10.0 ns (runs/power-r02.rst).

The damaged twin ``power-ratio-bad`` reports two damaged activities of the idle
run. The workload's activity in its place must fail on the ratio, which comes
out near 100%, and the simulator's own dump, with nets only, must fail on the
share of annotated pins. It uses the dumps of ``power-ratio``.

Power breakdown
~~~~~~~~~~~~~~~

``power-breakdown`` splits the power of both runs by group, from the same
activity and views as ``power-ratio``. ``scripts/power_breakdown.tcl`` reports
every instance's internal, switching and leakage power at the typical corner,
twice. The second evaluation sets every register pin except the clock, and the
macros' write-port pins, to zero activity at their own duty. What a flop still
draws then is the power of its clock pin, and what a macro still draws is its
read port. ``scripts/power_breakdown.py`` groups the instances:

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
   * - trunk
     - the top's trunk cells (the clock tree script's pattern) and clock pads
   * - tree buffers
     - every other cell that drives a clock, clock muxes and port buffers
       included, top and lanes apart
   * - clock gates
     - ``sg13g2_slgcp_1`` and ``sg13g2_lgcp_1``
   * - register clock pins, register data
     - the flops, split by the second evaluation, data with the leakage
   * - combinational logic
     - by unit, the first part of the cell's name, or for a cell without one
       the unit of the registers and macros it drives
   * - hold delay cells
     - ``sg13g2_dlygate*`` and the repair's ``hold``, ``sync_hold`` and
       ``shift_delay`` cells
   * - spare cells, antenna diodes
     - by the spare list and the diode master
   * - macros
     - read port (A), write port (B) and leakage

Every instance falls in exactly one group. The check fails if the groups do not
sum to the timer's total within 0.1%, if an instance of the netlists is
missing or a line of the instance table cannot be read. You can run it on
saved inputs with ``CHECK_POWER_SAVED=DIR``, a folder that holds ``views/``
and both runs' ``*_pins.saif``, which runs no simulation. The damaged twin
``power-breakdown-bad`` removes the first macro from the workload's table,
and adds a line that is no row to another copy. Both must fail.

Bank duty
~~~~~~~~~

``make bank-duty`` (``tests/bank_duty.mk``) counts, in the RTL runs
``workload`` and ``idle``, how often each register bank of 16 flops or more
loads in the cycles that its clock runs, and the share of ``core_clk`` cycles
in which its regional gate is open. A bind module, ``tests/bank_duty.sv``,
samples the enables through the design's hierarchy at every rising clock edge
and writes a table per run to ``build/bank_duty``. It counts release 1.3's
RTL, from commit ``61158e9``, because those are the banks whose hold paths the
local gates replace. ``BANK_DUTY_COMMIT`` names another commit, and
``BANK_DUTY_LISTS`` the file lists of the working tree. The module checks its
regional gate counts against the gated clocks' own edges and fails on any
difference. ``bank-duty-bad`` runs two damaged copies, an enable that does not
resolve and a window that counts no cycle, and both must fail.

Strict antenna deck
~~~~~~~~~~~~~~~~~~~

``scripts/strict_antenna.sh GDS TOPCELL DIR`` runs a copy of the kit's
antenna deck in which a diode protects a gate only on the metal where it joins
the gate's net, as the sign-off command's notes on this kit give it. The copy
is made at run time in ``DIR`` and checked for all three edits, and
``scripts/antenna_summary.py`` lists the markers of every rule. A ratio up to
220 against the limit of 200 may stand. It is run by hand, once a release,
because it took 5 minutes on the lane and 17 on the top of release 1.3.

Top floorplan
-------------

``tests/check_top_floorplan.tcl`` measures the placed top against the
floorplan of the specification. It reads ``place_detail.def`` of the top with
the flow platform's technology and cell LEF and the lane abstract that the
top's flow writes, the routed ``final.def`` for the wires, and ``final.gds``. You run it
with ``make check-top-floorplan``. Its targets are in ``tests/floorplan.mk``,
and ``CHECK_TOP_DEF``, ``CHECK_TOP_ROUTED_DEF``, ``CHECK_TOP_GDS`` and
``CHECK_TOP_LANE_LEF`` point it at other files. The log goes to
``build/check_top_floorplan``. Each item prints its figure and its verdict.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Target
   * - ``channels``
     - gap between each pair of neighbouring lanes, and the rows and cells of
       the top that reach above the lowest lane edge
     - at most 50 um, and none
   * - ``pin_sides``
     - edge of every pin of ``fb_*``, ``bf_*``, ``rx_axis_*``, ``tx_axis_*``,
       ``net_clk`` and ``net_rst_n``
     - ``fb_*`` on the west edge, the others on the east edge
   * - ``clock_pin``
     - distance of ``core_clk`` from the die's vertical centre line
     - on the south edge, within 1.44 um
   * - ``lane_orientation``
     - orientation of each lane
     - R0 (N)
   * - ``lane_order``
     - lanes from west to east
     - instance-name order
   * - ``band_utilization``
     - cell area of the top in the band over the area of its rows, fill and
       tap cells left out
     - 58%, within 58% divided by the band's row count
   * - ``aspect``
     - die width over height
     - 1.25 to 1.35
   * - ``routing_layers``
     - highest layer of any pin of the placed top and of any wire or special
       wire of the routed top
     - TopMetal1
   * - ``gds_topmetal2``
     - shapes on TopMetal2 and TopVia2 under the GDS's top cell
     - none

The band is every row under the lanes, and a cell counts where its centre
stands. The band can only change by whole rows, and near 58% one row more or
less moves its utilization by about 58% divided by the row count. The window
is one such step either side of 58%, so some whole number of rows always
meets it. At 120 rows it is 0.48 points.

The specification asks for a die of about 1.3 to 1, which the check reads to
two figures, 1.25 to 1.35. The lanes fix the die's width and, with the halo
and the north margin, all of its height but the band. The check builds the
outline as the floorplan script does and prints the band heights that meet
the window. With the present lane that is a band of 44 to 95 rows. The placed
cells of the present layout would fill about 62 rows at 58%, which gives 1.31
to 1.

The edges follow the pin order of the top flow. ``net_rst_n`` is on the east
edge, north of the ``bf_*`` pins, as the integration notes (section Pin order)
also say. The interface specification names no edge for it. The check also
fails if the pin order puts a pin on another edge than the patterns above.

``routing_layers`` also fails if the placement settings route signals above
TopMetal1. ``scripts/gds_layers.py`` counts the shapes of every datatype on
the layer numbers that the kit's layer map gives for TopMetal2 (134) and
TopVia2 (133). It counts TopMetal1 (126) too, and the check fails if that
count is 0, because a wrong map or an empty GDS would otherwise pass.

A missed item whose key, ``top_floorplan_`` and the item's name, starts a
line of ``signoff/pending`` is reported as OPEN and does not fail the check.
A missing input, a tool error, an item that cannot be measured and a run over
``CHECK_TOP_TIMEOUT`` (600 s by default) always fail.

The damaged twin ``check-top-floorplan-bad`` applies
``tests/cases/top_floorplan_bad.tcl`` to the loaded layouts. It swaps lanes 0
and 1, turns lane 2 to R180, moves lane 3 east into a channel of 52.32 um,
lifts one cell into a channel, moves ``tx_axis_tvalid`` to the west edge and
``core_clk`` 20 um east, puts ``rx_axis_tready`` on TopMetal2 and gives
``net_clk`` a TopMetal2 wire in the routed top. The twin reads a copy of the
GDS with one TopMetal2 strap, which ``tests/cases/top_floorplan_bad_gds.py``
writes. It passes only if the check ends on its own list of faults and each
of the seven damaged items fails.

Metal fill
----------

``tests/check_fill.tcl`` holds each level's final layout to its metal fill,
first the lane and then the top. You run it with ``make check-fill``, and
``CHECK_LANE_FINAL_DEF``, ``CHECK_LANE_FINAL_DB``, ``CHECK_TOP_FINAL_DEF`` and
``CHECK_TOP_FINAL_DB`` point it at other DEFs and databases beside the
parasitics named above. It checks these items:

- the FILLS section of ``final.def`` holds shapes on every layer that the
  level fills (Metal1 to Metal5 in the lane, Metal1 to TopMetal1 at the top)
  and none on any other layer
- ``final.odb`` holds the same shapes on each layer
- ``final.spef`` has the total capacitance of a fresh extraction of
  ``final.odb`` with the fill grounded, within 0.1%

For the last item the script extracts the database twice with the flow's
rules, once with the fill turned into grounded wires by
``flow/common/fill_parasitics.tcl``, as the final stage does, and once without
fill. It prints both totals. The extractor counts fill that stays fill in part,
so parasitics extracted without the grounding step land between the two. On
the trial layouts of runs/density-r01.rst the fill added 1.97% in the lane
and 2.51% at the top, and parasitics with the fill left as fill stood 0.84%
under the grounded extraction. The check fails if the fill adds less than
0.2%, twice the tolerance, because it could not then tell the two apart.

Sign-off extracts from the DEF afresh and does not count the fill, so this
check and ``flat-timing``, which reads the same parasitics, stand in for
sign-off's timing of the filled layout.

The damaged twin ``check-fill-bad`` runs the check on the lane with the FILLS
section taken out of a copy of its DEF (``tests/cases/fill_bad.sed``) and with
parasitics that ``tests/cases/fill_bad.tcl`` extracts from the lane's database
with the fill left as fill. It passes only if the check fails on the missing
Metal1 fill and on the parasitics.

Hand-off views
--------------

``check-handoff`` holds the hand-off views in ``build/handoff`` to the final
layout of both levels. It runs after ``make handoff`` and is a target of
``tests/handoff.mk``. It checks these items:

- every pin of the abstract equals the pin of the final DEF in name, layer,
  edge and box, the supply pins shape for shape, and the abstract's outline
  equals the die
- neither the abstract nor the GDS holds a TopMetal2 shape, on any datatype
- the GDS holds as many lanes as the layout places, each with its layout
- the hand-off netlists and parasitics equal the final ones of each level
- each timing view gives the insertion delay of every clock pin
- the setup and hold of every stream and AXI input and the clock-to-output
  of every such output agree between the timing view and flat timing, at
  every corner and in both modes
- every port has the same worst setup and hold slack under the numbered
  constraints as under the sign-off constraints, within the same tolerance,
  at every corner and in both modes
- each numbered constraint file names its corner in its title, says that
  ``scripts/handoff_sdc.tcl`` wrote it from the sign-off constraints of its
  mode, sources nothing, names no absolute path and no reference pin
- every number in ``ullapool_sst.budgets.tsv`` equals the sum of its terms

For the views ``scripts/handoff_timing.tcl`` times the ports twice, less the
driving cells. Once the levels are linked flat with the parasitics of the
corner, as in flat timing, under the sign-off constraints. Once a wrapper
holds the timing view as one cell, with every port wired to a port of the
same name, under the numbered constraints of the corner, as the chip will
time it. Each figure counts from the clock edge at the block's clock pin,
and the launch time at an input is taken off, so the port budgets and their
reference registers drop out. Setup is the period less the slack, hold the
slack's complement, and clock-to-output the arrival at the port, each at
the worst path. A timing view has one arc for each port and clock and no
clock reconvergence credit, so its arc follows the port's latest register,
while flat timing credits each path with the part of the tree that its
register shares with the budget's reference register. Flat figures are
therefore taken with the credit switched off in the timer, and the port
slacks with it on. On release 1.6's layouts of commit 92e222e the views gave
``tx_axis_tvalid`` and ``tx_axis_tlast`` late arcs 71 ps after the flat
figure of the worst path (slow corner), whose register,
``u_tx_fifo.rd_empty_q``, arrives 0.07 ns before ``u_reset_sync.net_flush``
but earns 0.121 ns less credit; with the credit off the gap fell to 2 ps.

For the numbered constraints the same script times the top as the sign-off
times it, with the final netlist, the top's parasitics of the corner and the
lanes by their timing views, driving cells and loads included. Linked flat,
the lanes' registers would count towards the mean arrival, and the reference
register would not be one that the sign-off can pick, because it counts the
lanes as macros. The top is timed once under the sign-off constraints, which
pick their reference registers in that session, and once under the numbered
ones, and the worst slack of every port at each clock is recorded for setup
and for hold. A port that has a slack under one set of constraints and not
under the other fails. The numbers are written to 0.1 ps. The credit folded
into an output's number is the port's worst slack with the credit less its
worst slack without it, which gives the port its sign-off slack even where
the latest register is not the one with the least slack; before release
1.6 it was the credit of the worst path alone, and on the layouts of commit
92e222e the numbers left ``tx_axis_tvalid`` and ``tx_axis_tlast`` 69 ps
short of their sign-off slack (slow corner). On the
layouts of release 1.0 the largest gap was 0.4 ps, and on those of release
1.1 it was 0.1 ps (runs/release-1.1.rst). Every run reads its
constraints strictly: a line that the timer cannot parse, a port or pin that
is not found and a missing file each stop the run with a FAIL, and so do a
crash and the time limit.

The check does not time the views under the numbered constraints with their
driving cells against the sign-off constraints. In one such run by hand on
the layouts of release 1.0, at the slow and fast corners, the stream and AXI ports
agreed within 7 ps, while the scan ports of the lanes' chains differed by up
to 163 ps. On release 1.1 the gap was traced (runs/handoff-scan-gap.rst).
It lies in the lanes' own views, which the top's sign-off reads and which are
written from nominal wire parasitics at every corner, while the timing views
and flat timing scale them by 1.12 and 0.88. The timing views agreed with
flat timing within 7 ps at every scan port.

The tolerance is 10 ps. The view is written by the same timer from the same
netlists and parasitics, so only its table lookup is left, and on the
layouts of lane-r07 and top-r08 the largest gap was 6.4 ps, on a ``bf_*``
output with a 1.6 ns slew. A view written with nominal parasitics at the
slow corner missed by 42 ps in hold, 62 ps in setup and 191 ps in
clock-to-output, so the tolerance catches a view of the wrong RC corner.
10 ps is 0.1% of the core_clk period and a fifth of its hold uncertainty.
A first release run failed the check at one port: the views' hold at
``tx_axis_tready`` exceeded flat timing's by 16 ps (func, slow), 37 ps
(shift, slow) and 14 ps (shift, typical), while every other port stayed
within 5.0 ps. The port's buffer stood 427 um from its pin, so a long wire
lay in front of it. The flow now pulls every port buffer to its pin, and the
largest gap fell to 6.7 ps (runs/release-1.0.rst). The tolerance stayed at
10 ps. With the spare cells in, the tree stage's repair moved the same buffer
180 um from its pin, and the views' hold there exceeded flat timing's by 26
to 69 ps. The flow now pulls the port buffers again after that repair, and
the largest gap on the layouts of release 1.1 is 6.6 ps (runs/top-r11.rst).

A port with a path in the block but no arc in the view fails, and so does
the other way round. The check prints the mean register arrival of each
clock at each corner, which the integration notes ask the chip team to
balance against.

The damaged twin ``check-handoff-bad`` damages a copy of the views. The
abstract gets one pin moved by a track, an outline one site wider and a
TopMetal2 obstruction (``tests/cases/handoff_bad.awk``), the GDS a TopMetal2
box (``tests/cases/handoff_bad_gds.py``), and the slow timing view is the
fast one. In both modes the fast numbered constraints are the slow ones, and
the typical ones have every budget moved to the mean of the reference
register's early and late arrival (``tests/cases/handoff_bad_sdc.awk``). It
passes only if the outline, the pin box, both TopMetal2 shapes, the timing,
the title of the fast constraints and the port slacks of the fast and the
typical constraints in both modes are each reported as faults and every
input was read. On the layouts of release 1.0 the budgets at the mean missed
the sign-off slacks by up to 122 ps, and the slow numbers at the fast corner by
up to 2.2 ns.

Equivalence of the top
----------------------

You prove a netlist of the whole top equal to its RTL with
``make equivalence-top EQ_TOP_NETLIST=<netlist>``. The rules are in
``tools/equiv_top.mk``. The target runs two proofs and passes only when both
end with exit 0. The paired proof holds every flip-flop against the register
of the same name in a word-level reading of the RTL, which synthesis writes
with the netlist's flip-flop names, and it names the cells behind a
difference. The free proof holds the netlist against the plain reference of
the RTL with registers matched by behaviour, so it does not rest on the
register record of that synthesis run. It runs only after the paired proof
passes. A difference ends as exit 1. No answer, a spent budget or a proof
that cannot run ends as 2 or higher and fails the target too. The ECO flow
runs it on the patched netlist before routing (``eco_equivalence``).

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``EQ_TOP_NETLIST``
     - none
     - the netlist, such as a final or patched netlist of the top
   * - ``EQ_TOP_SOURCES``
     - the files of ``rtl/ullapool_sst.f``
     - the RTL
   * - ``EQ_TOP_LANE_LIB``
     - the top build's slow lane Liberty
     - the lane view, compared at its pins
   * - ``EQ_TOP_SDC``
     - ``sdc/ullapool_sst.func.sdc``
     - the constraints of the netlist's synthesis, which set register names
   * - ``EQ_TOP_STAGES``
     - none
     - synthesis stages, as hints for the free proof
   * - ``EQ_TOP_WORK``
     - ``build/equiv_top``
     - the work folder
   * - ``EQ_TOP_THREADS``, ``EQ_TOP_BUDGET``
     - 4, 300 s
     - threads and wall-time budget of each proof

Both proofs hold ``scan_en`` low, leave ``test_mode`` free and take the scan
outputs off. Glitches on clocks and resets and clock crossings are not
checked. A copy of the netlist turns every spare flip-flop whose output
reaches only scan inputs into a wire (``scripts/netlist_for_equivalence.py``),
because the RTL has nothing to pair it with. A spare flip-flop that a change
puts to use stays, and the paired proof then ends without an answer.
``make equivalence-top-bad`` turns the first XOR2 of ``u_packetizer`` in the
copy into an XNOR2 and passes only when the paired proof finds the
difference.

The free proof alone does not find a difference deep in the packetizer. On a
damaged copy it ended without an answer after several minutes, which is why
the paired proof runs first. Release 1.1's netlist against the changed RTL
differed exactly at ``fifo_wr_data[61]`` and ``base_fold_q[5]`` to ``[16]``,
and the patched netlist passed both proofs in about 4 s.

Spare cells
-----------

Each level carries clusters of spare cells for metal-only changes, and the
ECO stage of each level checks every cluster after its last repair. The lane
runs ``spare_faults`` from ``flow/lane/route_procs.tcl``, and the top runs
``top_spare_faults`` from ``flow/top/spare_checks.tcl``.
``tests/check_spares.tcl`` runs the same check on any database of either
level, so you can check a layout again after a change made by hand or by a
metal-only ECO. You run it on the final database of both levels with
``make check-spares``. Its targets are in ``tests/spares.mk``, and
``SPARES_LANE_DB`` and ``SPARES_TOP_DB`` point it at other databases, such as
``eco.odb``. The logs go to ``build/spares_check``.

.. list-table::
   :header-rows: 1

   * - Item
     - Lane
     - Top
   * - Members
     - every member of each cluster in ``spare_clusters`` of the lane's
       floorplan settings
     - every member of each cluster that the database holds, by the name
       ``spare_<island>_<index>_<member>``
   * - Master and place
     - the master that the cluster was made with, LOCKED
     - the same
   * - Do-not-touch
     - not checked
     - on every logic and tie cell
   * - Tied pins
     - on a tie net of the cell's own cluster
     - the same, on every spare that is not used
   * - Tie nets
     - one tie cell, at most eight loads, all of them in the cluster
     - the same, with no port and do-not-touch on the net
   * - Logic outputs
     - open
     - open, on every spare that is not used
   * - Flops
     - ``CLK`` reaches ``clk`` and ``SCE`` reaches ``scan_en``
     - ``CLK`` reaches ``core_clk``, or ``net_clk`` in the net island,
       through no clock gate

A metal-only change at the top takes spare cells into the logic. You list
them in a file, one instance name per line, where ``#`` starts a comment,
and give it in ``SPARES_TOP_USED``. Every input of a used spare must be on a
net that has a driver, at least one of them on logic. An input may stay on a
tie net of the spare's own cluster, which holds it constant, as a MUX2 tied
low on one data input serves as an AND. At least one output must drive a
load. For a flop every input counts, ``RESET_B`` included. All other
rules stay, and a tie cell that has lost all its loads to used spares is
accepted. A name that is no member of a cluster is a fault. The top's ECO
stage calls the same procedure with an empty list. The lane's check takes no
list, because the lane's flow is frozen at release 1.1, and the script stops
if you give one.

The top's check holds the outputs of the free logic spares open since it
learned the used list. The check that release 1.1's ECO stage ran did not,
and a copy of the top's final database with a spare output in use passed it.

The script prints every fault and ends on ``spares: FAIL`` with the number of
faults and exit status 1, or on ``spares: PASS`` with the number of clusters.
A missing input, a database without spare cells, a line of the used list
with more than one name and a used list for the lane each end the run on
``spares: FAIL,`` with the cause and exit status 2. A run over
``SPARES_TIMEOUT`` seconds (300 by default) fails too.

The damaged twin ``check-spares-bad`` makes a fresh copy of the final
database of a level for each case with ``tests/damage_spares.tcl``, damages
the cluster ``spare_band1`` of the lane or ``spare_east_3`` of the top, and
runs the check on the copy. Each case must end on the check's own list of
faults and hold the faults that ``tests/spares.mk`` expects of it. The case
``used`` must pass. A copy that behaves is deleted, and the logs stay in
``build/spares_check/bad``.

.. list-table::
   :header-rows: 1

   * - Case
     - Damage
     - Levels
   * - ``unlocked``
     - a NAND2 set to PLACED
     - both
   * - ``moved``
     - a flop unlocked and moved by two sites
     - both
   * - ``input_on_logic``
     - an XOR2 input taken off its tie onto a logic net
     - both
   * - ``output_load``
     - an inverter output given a net with one load
     - both
   * - ``master_swap``
     - a NOR2 swapped for ``sg13g2_nor2_2``, still do-not-touch
     - both
   * - ``tie_removed``
     - a tie cell with eight loads removed
     - both
   * - ``used_tied``
     - a NAND2 listed as used that is still tied
     - top
   * - ``used_unknown``
     - ``spare_east_99_nand2_0``, which does not exist, listed as used
     - top
   * - ``used_unlisted``
     - two NAND2 and two NOR2 wired into the logic, none of them listed
     - top
   * - ``used_floating``
     - the same four listed, one input on a net without a driver
     - top
   * - ``used``
     - the same four listed and wired, which empties a tie cell
     - top, must pass

On the final databases of release 1.1 both targets passed, and the 17 cases
of the twin took 6 s together. The eco databases of both levels pass the
check as well.

Metal-only ECO
--------------

Release 1.5 is made on release 1.4's rebuilt layout, and three checks of the
ECO flow guard it (``tools/flow_eco.mk``).

- Before the cut search and again before the patch, ``scripts/base_check.py``
  compares the base's final DEFs and GDS with ``runs/base-1.4.sha256``. A GDS
  is digested with its time stamps cleared. Any other difference stops the
  flow before it edits.
- ``flow/eco/find_cut.py`` evaluates every net of ``u_config`` whose cone
  holds only the interval value's flops over all 2^18 values, and needs
  exactly one net at the edge of the old comparator that carries the old
  bound. Anything else fails.
- After the final stage, ``scripts/layout_diff.py`` compares the final DEF
  with the base's and fails on any cell added, removed, resized or moved. It
  lists the nets with changed wires and the changed layers in
  ``build/ullapool_sst/reports/eco_layers.txt``.

``make eco-check`` runs the digest checks of the base and of the lane as
built, the spare check of both levels with the patch's used list, and needs
the cell comparison to have passed. ``make eco-check-bad`` runs the patch's
first steps on copies of the base with one byte of the top's DEF changed,
with one byte of its GDS changed, and with the GDS time stamps alone
changed, compares a copy of the final DEF with one cell moved, and searches
the base for a bound of 156,251. The first two and the last two must fail
and the stamps must pass.

Damaged twins
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - Damaged input
     - Passes when
   * - ``clock-report-bad``
     - ``tests/cases/clock_report_bad.tcl`` on the lane
     - the lane's skew misses its target
   * - ``flat-timing-bad``
     - ``tests/cases/flat_timing_bad.tcl`` on the lane
     - setup slack is negative
   * - ``bare-driver-bad``
     - the lane's slow parasitics without their first net that has a load
     - the clean file passes, and the copy fails on one bare driver with a
       load
   * - ``scan-shift-bad``
     - ``tests/cases/scan_shift_bad.awk`` on the lane netlist
     - a chain loses its pattern
   * - ``four-state-bad``
     - ``tests/cases/four_state_bad.sed`` on the pass-through RTL
     - ``bf_valid`` is X after the resets
   * - ``power-ratio-bad``
     - the idle run with the workload's activity, and with nets only
     - the ratio and the share of annotated pins both fail
   * - ``power-breakdown-bad``
     - the workload's instance table without its first macro, and with a
       stray line
     - both fail
   * - ``check-handoff-bad``
     - a moved pin, a wider outline and TopMetal2 in the abstract,
       TopMetal2 in the GDS, the fast view as the slow one, the slow
       numbered constraints as the fast ones, the typical ones at the mean
       arrival
     - each is reported as a fault of its own kind
   * - ``check-fill-bad``
     - the lane's DEF without FILLS, and parasitics extracted with the fill
       left as fill
     - both the DEF and the parasitics fail
   * - ``check-top-floorplan-bad``
     - ``tests/cases/top_floorplan_bad.tcl`` on the top's layouts, and a GDS
       with a TopMetal2 strap
     - every damaged item fails
   * - ``eco-check-bad``
     - the base with a changed byte in its DEF or GDS, or its GDS time
       stamps alone changed; the final DEF with one cell moved; a bound of
       156,251
     - the changed bases stop the patch, the stamps pass, the moved cell
       fails and the search finds no cut
   * - ``check-spares-bad``
     - ``tests/damage_spares.tcl`` on copies of both levels' final
       databases, one damage to a copy
     - every damaged copy fails with its expected faults, and the used
       spares pass

Each twin fails if its check passes or stops without its own verdict.

What the checks leave out
-------------------------

- No constraint file limits the clock slew with
  ``set_max_transition -clock_path``, so there is no clock-slew script.
  Sign-off holds the clock pins to its own slew limit.
- Insertion and skew are read in the functional mode only. In the shift mode
  both trees carry scan_clk. The paths between the trees are timed by
  ``flat-timing`` and by the top's ECO stage, but no figure of the shift
  trees themselves is reported.
- The scan testbench checks shifting alone. Capture, the chain limit of 650
  flops and the synchronizer rule are checked by the flow.
- The four-state run ends before the first offload, so ``drain_busy`` and
  ``ro_valid`` are only seen low.
- Power is taken at the typical corner from the windows of two runs. The
  workload window holds the first interval and its offload, and the idle
  window has every lane enabled but no sample set.
- The gate-level runs have no delays. A race in the clock tree would show as a
  failed testbench run, not as a wrong power figure.
- The top's band utilization is taken over the whole band, bus channels
  included. The islands, which the specification sizes at 58%, are printed
  with their share of their rows but not judged.
- The top floorplan check judges the edge of the named pins only. Their order,
  and the south pins other than ``core_clk``, are not checked. Wires are read
  from the routed DEF, and the GDS is searched for the grid's layers only.
- The spare check compares no place with ``spares.txt``. The database
  refuses to move a LOCKED cell, so a moved spare shows as PLACED, but a
  spare that is locked again after a move passes.
- A spare flop always drives its scan chain, so the output rule of a used
  spare cannot fail for a flop.
- The twin of the spare check damages one cluster of each level. It does not
  damage a flop's clock or scan enable, or lift a do-not-touch, so those
  rules are not seen to fail by a make target.
