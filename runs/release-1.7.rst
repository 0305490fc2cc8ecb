release-1.7: the transmit port's close at a net reset
=====================================================

Release 1.7 is made from commit ``cd0d743``. It drops ``tx_axis_tvalid`` on
the net reset request itself (runs/reset-r01.rst), and its bench's idle run
drives the filterbank's data on every cycle, which shows the idle power
above the requirements' 15% (runs/power-r02.rst). Its layouts are built from
the files of commit ``3e7c193``; the commits after it change records and
documents only.

Layouts
-------

The lane's RTL is release 1.6's, and its final DEF came out equal to release
1.6's byte for byte (``752b3bcc...``). The top was laid out again from the
same floorplan, settings and pins; its final DEF is ``11cd8ef1...``. Three
builds gave these digests: the working tree (its lane copied from the
rebuilt release 1.6, its top laid out at ``b9a36da``), a clone laid out at
``b9a36da`` and then checked out at ``3e7c193``, where ``make signoff`` below
rebuilt nothing, and a fresh clone of ``3e7c193`` with an empty ``build``,
where ``make lane`` and ``make top`` laid out both levels. The commits
between ``b9a36da`` and ``3e7c193`` change the design descriptions, records
and documents, none of the layout's inputs.

make signoff
------------

``make signoff`` ran in the clone of ``3e7c193`` with ``build`` a link to
its own folder and the specification's lock beside the checkout, in
121 min 54 s (``runs/excerpts/release-1.7_make_signoff.txt``)::

    SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sst_lane-100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ullapool_sst: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL ullapool_sst-100mhz (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
    equivalence-top: PASS, build/ullapool_sst/final.v is proved equal to the RTL by both proofs
    equivalence-top-bad: the damaged netlist is found unequal, as it must
    own-checks: FAIL in power-ratio
    check-spares-bad: every damaged copy fails with its own faults and the used spares pass, as they must
    check-handoff: PASS, abstract, GDS and timing views agree with the layout, and the numbered constraints with sign-off, within 10 ps
    check-handoff-bad: the damaged views fail on outline, pin box, TopMetal2, timing, the fast budgets and the budgets at the mean, as they must
    signoff: some step failed

Two steps failed. The top's 10.0 ns configuration failed its record check
alone, on its setup slack: ``setup_slack_ns fail 0.64437, recorded as
0.41473 (within 0.2)``. Its worst setup path at 10.0 ns is now the output
``tx_axis_tdata[8]`` (+0.644 ns), where release 1.6's was the input
``tx_axis_tready`` (+0.415 ns at both periods). The ``tx_axis_tready``
paths of the two releases were not compared. Every
other figure lay within 2% of its record. ``signoff run --record --only
slack`` on the clone wrote the top's slacks at both periods (setup
+0.515 ns and +0.644 ns, hold +0.121 ns), and commit ``cd0d743`` records
them. The own checks failed in ``power-ratio`` alone: idle 22.13 mW against
73.44 mW at full load, 30.1%, the miss of runs/power-r02.rst. Every other
own check passed, and every damaged twin failed as it must.

A first ``make signoff`` on ``b9a36da`` failed the lane's main configuration
on its design check, ``bench/runs: 13 runs (at most 12)``, because that
commit listed ``net_reset_tx`` in sign-off's bench. It was stopped, and
``3e7c193`` keeps sign-off's bench at its twelve runs; ``net_reset_tx`` runs
in the project's simulations and in ``make ci``.

Release runs
------------

``signoff run --release`` ran on the same clone at ``cd0d743``, one
configuration after another in ``make signoff``'s order, each with an
``--out`` of its own (``runs/excerpts/release-1.7_release_runs.txt``)::

    SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sst_lane-100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ullapool_sst: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ullapool_sst-100mhz: 31 passed; not applicable: frozen, rebuilt, faults

They took 599, 628, 1,597 and 1,505 s. Their figures equal those of the
runs above: setup +0.234, +1.143, +0.515 and +0.644 ns, hold +0.139 ns in
the lane and +0.121 ns in the top, power 55.33, 50.27, 229.39 and
227.11 mW.

Figures
-------

Sign-off at 9.091 ns: lane setup +0.234 ns and hold +0.139 ns (fast), top
+0.515 ns and +0.121 ns; at 10.0 ns lane setup +1.143 ns, top +0.644 ns. The
top's worst setup path at 9.091 ns runs from ``u_reset_sync.core_flush`` to
``u_clock_ctrl.offload_gate_enable_q``. Static IR drop: lane 0.069%, top
0.280%. Sign-off's power figures: lane 55.33 mW at 9.091 ns and 50.27 mW
at 10.0 ns, block 229.39 mW and 227.11 mW, both block figures with the
lanes at their 10.0 ns run (README, section What is short, skipped or
weak). Mutants: top 27 of 30 and 19 of 20, lane 30 of 30 and 18 of 20, the
survivors explained in the verification guide, section Mutants.

Own checks on the same layouts (the working tree's, equal to the clone's):

- ``flat-timing`` with the fill: func setup +0.187 ns slow and +1.834 ns
  fast, hold +0.296 ns and +0.097 ns; shift setup +2.510 ns, hold +0.296 ns
  and +0.107 ns.
- ``clock-report``: core_clk insertion 3.731 / 1.595 ns, lane skew 0.448 /
  0.236 ns, block skew 0.567 / 0.311 ns, net_clk insertion 2.002 / 0.842 ns
  and skew 0.166 / 0.062 ns; regional gate enables +5.164 ns setup and
  +1.219 ns hold, the top's local gates +0.616 ns and +0.391 ns;
  ``clock-report-lane``: the lane's five gates +1.473 ns and +0.714 ns.
- ``scan-shift``: 25 chains of 317 to 581 flops shift their traced length.
- ``check-top-floorplan``: band 57.8% of 56 rows, aspect 1.349.
- ``power-ratio``: full load 73.44 mW at 9.091 ns and 67.04 mW at 10.0 ns,
  idle 22.13 mW and 20.30 mW (runs/power-r02.rst).
- ``check-handoff``: the views within 6.6 ps of flat timing
  (``bf_data[68]``, shift mode, slow corner), the numbered constraints
  within 0.1 ps of sign-off's.
- Hold delay cells (``scripts/hold_cells.tcl``): 3,268 in the top (release
  1.6: 3,187), 186 into the macros and 583 elsewhere in a lane.

``make ci`` in a clone of ``3e7c193``, with an empty home, passed in
1,303 s.
