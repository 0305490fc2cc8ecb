Own checks
==========

Sign-off judges most of what the block must meet. A few targets of the
specification are measured by short scripts of the project's own: the clock
tree per region, timing across the lane boundary, the scan chains, the reset
state and the power ratio. This guide tells you what each script measures,
from which files, and how you run it. The tools behind the timer and the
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
   * - ``clock-report-lane``, ``flat-timing-lane``, ``scan-shift-lane``
     - the first three on the lane alone
     - final netlist and parasitics of the lane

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
built, and propagates every clock. Unused macro outputs are never routed, so a
few drivers stay without parasitics. If more than 5% of the instances drive a
net without parasitics, the files do not belong together and the check fails.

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
     - the GATE pin of each regional gate ``u_clock_ctrl.u_gate_*``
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
cell, and the report names the register that launches each of the five. The
check fails unless exactly five regional gates are found.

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

The damaged twin ``power-ratio-bad`` reports two damaged activities of the idle
run. The workload's activity in its place must fail on the ratio, which comes
out near 100%, and the simulator's own dump, with nets only, must fail on the
share of annotated pins. It uses the dumps of ``power-ratio``.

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
   * - ``scan-shift-bad``
     - ``tests/cases/scan_shift_bad.awk`` on the lane netlist
     - a chain loses its pattern
   * - ``four-state-bad``
     - ``tests/cases/four_state_bad.sed`` on the pass-through RTL
     - ``bf_valid`` is X after the resets
   * - ``power-ratio-bad``
     - the idle run with the workload's activity, and with nets only
     - the ratio and the share of annotated pins both fail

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
