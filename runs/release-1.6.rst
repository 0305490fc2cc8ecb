release-1.6: a 110 MHz speed grade, core_clk at 9.091 ns
========================================================

Release 1.6 is made from commit ``027bf4f``. It closes the block with
core_clk at 9.091 ns in ``func`` as a revision of every layer of release 1.5,
with release 1.5's function, ports, pin order and bench, and signs the same
layouts off at the requirements' 10.0 ns in configurations of their own. Its
layouts are built from the files of commit ``68acf79``; the commits after it
change records and documents only. What changed and why is recorded in
runs/grade-r01.rst (the trial table), runs/grade-r02.rst (the bench at
9.091 ns), runs/grade-r03.rst (the fixes by class) and runs/grade-r05.rst
(the readout depth of 4 and the outlines).

make signoff on a clean checkout
--------------------------------

``make signoff`` ran in a clean clone of ``027bf4f`` with ``build`` a link to
an empty folder and the specification's lock beside the checkout, in
77 min 4 s. It laid out both levels from the sources, judged each at
9.091 ns and at 10.0 ns, proved the top's final netlist equal to its RTL,
and ran the own checks, the spare checks, the hand-off views and the
hand-off check (``runs/excerpts/release-1.6_make_signoff.txt``)::

    SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sst_lane-100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ullapool_sst: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL ullapool_sst-100mhz (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
    equivalence-top: PASS, build/ullapool_sst/final.v is proved equal to the RTL by both proofs
    equivalence-top-bad: the damaged netlist is found unequal, as it must
    own-checks: PASS, all checks and their damaged twins behave
    check-spares-bad: every damaged copy fails with its own faults and the used spares pass, as they must
    check-handoff: PASS, abstract, GDS and timing views agree with the layout, and the numbered constraints with sign-off, within 10 ps
    check-handoff-bad: the damaged views fail on outline, pin box, TopMetal2, timing, the fast budgets and the budgets at the mean, as they must
    signoff: some step failed

The one failure is the record check of the top's 10.0 ns configuration, on
its power figure: 247.17 mW against the recorded 226.95 mW. Sign-off counts
each lane in the top's power with the power of the lane's latest passed run
on the same GDS. While ``make signoff`` ran, the lane's release runs at
9.091 ns and 10.0 ns were started beside it on the same clone (below), and
the top's 10.0 ns run took the lane's 9.091 ns release run
(``build/signoff/release-sst_lane``): "each sst_lane counts with the
55.33 mW of its own run", against 50.27 mW at 10.0 ns, four times 5.06 mW
more. Every other figure of that run lay within 2% of its record. The lane's
10.0 ns configuration was then run again on the clone, and after it the
top's 10.0 ns configuration::

    SIGNOFF PASS sst_lane-100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ullapool_sst-100mhz: 31 passed; not applicable: frozen, rebuilt, faults

In ``make signoff``'s own order the top's main configuration also follows
the lane's 10.0 ns run, so its power figure (229.21 mW, as recorded) counts
each lane at 50.27 mW; with the lanes' 9.091 ns figure of 55.33 mW it would
be about 249.4 mW. This is listed in the README. The standard cells' power
is judged by ``power-ratio``, which simulates the whole block at each
period (73.26 mW at 9.091 ns, 66.88 mW at 10.0 ns, runs/grade-r05.rst).

The clone's final DEFs equal the working tree's byte for byte (lane
``752b3bcc...``, top ``25d8c244...``), and so do both GDS streams with the
dates of their library and structures cleared (lane ``2a017867...``, top
``b09e6769...``), so the runs of runs/grade-r05.rst on the working tree stand
for the clone's layouts.

Release bars
------------

``signoff run --release`` on the same clone, each with an ``--out`` of its
own::

    SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults   (10 min 49 s)
    SIGNOFF PASS sst_lane-100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults   (10 min 42 s)
    SIGNOFF PASS ullapool_sst: 31 passed; not applicable: frozen, rebuilt, faults   (16 min 49 s)
    SIGNOFF PASS ullapool_sst-100mhz: 31 passed; not applicable: frozen, rebuilt, faults   (16 min 27 s)

The top's release runs followed the lane's 10.0 ns run again, so each counts
the lanes with 50.27 mW, as the records do.

Figures
-------

Sign-off at 9.091 ns: lane setup +0.234 ns and hold +0.139 ns, top +0.415 ns
and +0.116 ns; at 10.0 ns the lane's setup is +1.143 ns and the top's
+0.415 ns (the top's worst setup path runs from the net_clk input
``tx_axis_tready`` into ``u_tx_stream``, the same at both periods). The
bench's offload takes 7,591 core_clk cycles at 9.091 ns and 6,907 at
10.0 ns. The other figures, from the layouts of the working tree, are in
runs/grade-r05.rst and the README's table.

CI
--

``.ci/run`` ran in a fresh clone of ``027bf4f`` with an empty ``HOME`` and
passed in 867 s (``ci: every step passed``).

