grade-r04: make signoff of release 1.6's layouts on a clean checkout
====================================================================

``make signoff`` ran in a clean clone of commit f718b1b, with ``build`` an
empty folder and the locked files beside the clone, in 73 min 17 s. It built
both levels from the sources, judged each at 9.091 ns and at 10.0 ns, proved
the top's final netlist equal to its RTL, and ran the own checks, the spare
checks, the hand-off views and the hand-off check. The clone's final DEFs and
cleared GDS streams equal the working tree's (lane DEF c45c6666..., top DEF
3629e280..., lane GDS 85cf136e..., top GDS 057485ac...). Short excerpts are
in ``runs/excerpts/grade-r04_make_signoff.txt``.

::

    SIGNOFF OPEN sst_lane (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sst_lane-100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN ullapool_sst (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ullapool_sst-100mhz: 31 passed; not applicable: frozen, rebuilt, faults
    equivalence-top: PASS, build/ullapool_sst/final.v is proved equal to the RTL by both proofs
    equivalence-top-bad: the damaged netlist is found unequal, as it must
    own-checks: PASS, all checks and their damaged twins behave
    check-spares-bad: every damaged copy fails with its own faults and the used spares pass, as they must
    check-handoff: FAIL, 4 timing faults, 2 budget faults
    check-handoff-bad: the damaged views fail on outline, pin box, TopMetal2, timing, the fast budgets and the budgets at the mean, as they must
    signoff: some step failed

Every step passed but the hand-off check, which fails on the views of
``tx_axis_tvalid`` and ``tx_axis_tlast`` as on the working tree
(runs/grade-r03.rst, section Own checks). The main configurations are open
only on the bench's run ``test=bypass`` at 9.091 ns and on the coverage,
mutant and gate-level checks that run it (runs/grade-r02.rst). The record
check passed at all four configurations against ``runs/signoff.csv``.

Release bars
------------

``signoff run --release`` on the same clone, with an ``--out`` of its own::

    SIGNOFF PASS sst_lane-100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults   (8 min 36 s)
    SIGNOFF PASS ullapool_sst-100mhz: 31 passed; not applicable: frozen, rebuilt, faults   (15 min 17 s)

The main configurations were not run with ``--release``, because the release
bars allow no open item and the bench's run at 9.091 ns is open.
