release-1.4: local clock gates on the held register banks, and a band of 56 rows
===================================================================================

Release 1.4 is made from commit ``d5023c0``. It revises every layer of both
levels to recover standard-cell power at full load: 50 register banks that
load in under a third of their clock's cycles have clock gates of their own
in place of their hold paths, built into the clock trees by script
(runs/lane-r13.rst, runs/top-r12.rst), the lane's operand registers hold on
invalid cycles, the macros' read port stays off for first-spectrum samples,
and the header unit builds the packet header words, which lets the top's
band drop to 56 rows. The function is release 1.3's.

make signoff on a clean checkout
--------------------------------

``make signoff`` ran in a clean clone of ``d5023c0`` with ``build`` a link to
an empty folder and the specification's lock beside the checkout. Every step
passed in 45 min 14 s (runs/excerpts/release-1.4_make_signoff.txt)::

    SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ullapool_sst: 31 passed; not applicable: frozen, rebuilt, faults
    equivalence-top: PASS, build/ullapool_sst/final.v is proved equal to the RTL by both proofs
    own-checks: PASS, all checks and their damaged twins behave
    check-spares-bad: every damaged copy fails with its own faults and the used spares pass, as they must
    check-handoff: PASS, abstract, GDS and timing views agree with the layout, and the numbered constraints with sign-off, within 10 ps
    signoff: every step passed

Both levels' sign-off compared their figures with ``runs/signoff.csv`` and
passed the record check. The clone's final DEFs equal those of the working
tree byte for byte (SHA-256 ``9c717856...`` for the top and ``2bd94653...``
for the lane). The top's GDS files have the same records apart from the
dates of the library and its structures. The density runs, the strict
antenna deck and the own checks of the working tree therefore stand for the
clone's layouts. The hand-off views agree with the layout within 6.8 ps
(``tx_axis_tdata[6]``, shift, slow corner), and the numbered constraints
with sign-off's within 0.1 ps.

Sign-off
--------

The sign-off command's release runs on the same clone, with the lock
beside it (runs/excerpts/release-1.4_sst_lane_release.txt and
release-1.4_ullapool_sst_release.txt), took 6 min 14 s and 14 min 50 s::

    SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ullapool_sst: 31 passed; not applicable: frozen, rebuilt, faults

The verdict lines of each level's main configuration in ``make signoff``
are in runs/excerpts/release-1.4_sst_lane_signoff.txt and
release-1.4_ullapool_sst_signoff.txt.

.. list-table::
   :header-rows: 1

   * - Figure
     - sst_lane
     - ullapool_sst
   * - Setup slack, worst of both modes and all corners
     - +0.180 ns (release 1.3: +0.492 ns)
     - +0.454 ns (+0.263 ns)
   * - Hold slack
     - +0.144 ns (+0.124 ns)
     - +0.117 ns (+0.120 ns)
   * - Power figure
     - 50.58 mW (56.84 mW)
     - 227.63 mW (256.99 mW)
   * - Static IR drop
     - 0.069% (0.060%)
     - 0.325% (0.286%)
   * - Die area
     - 1,723,752 um2 (1,732,592 um2)
     - 8,033,800 um2 (8,120,318 um2)

The README's table of targets gives every figure of release 1.4 beside
release 1.3's.

Power
-----

On the workload run at the typical corner the standard cells draw 67.54 mW
(release 1.3: 84.82 mW, 20.4% less) and 8.27 mW idle (9.84 mW), a ratio of
12.2%. The macros draw 150.89 mW (156.86 mW). runs/power-r01.rst gives both
releases' breakdown by group, the banks that were gated with their duty, and
each change's estimate beside its measured saving.

Antenna deck
------------

The stricter copy of the kit's antenna deck (``scripts/strict_antenna.sh``)
ran once on release 1.3's layouts and once on release 1.4's, single-threaded.
Every rule found no marker:

.. list-table::
   :header-rows: 1

   * - Layout
     - Markers
     - Time
   * - release 1.3, sst_lane
     - 0 of 31 rules
     - 5 min 3 s
   * - release 1.3, ullapool_sst
     - 0
     - 16 min 49 s
   * - release 1.4, sst_lane
     - 0
     - 5 min 17 s
   * - release 1.4, ullapool_sst
     - 0
     - 16 min 39 s

Lane paths
----------

runs/timing-gaps-r02.rst times the 160 worst paths out of and into the lanes
again on this layout, from sign-off's own figures to flat timing. Flat
timing gives less slack than sign-off on every path. The lane views' part
stays within 20.5 ps at the slow corner and 10 ps at the fast one, and the
larger gaps lie in the timer's reading of the scan outputs' budgets, the
cell views and the top's parasitics.

Fill
----

Sign-off's parasitics were tried again with and without the DEF's FILLS on
release 1.4's lane (``--only parasitics,slack``). Both runs read 251.870 pF
of wire at the slow corner and the same slack, so the fill row of
``signoff/pending`` stays a tool row.

Bench lock
----------

``tb/`` equals the locked copy and ``signoff lock`` passes. The lock's list
of open items holds only ``*``. ``signoff/pending`` lists the fill row, a
tool row, and the lane floorplan check's miss on band 2's rows
(runs/lane-r13.rst). No test of the locked bench fails on release 1.4.

Density
-------

The density configurations ran on the working tree's layouts, which equal
the clone's, with ``--only drc`` (942 s for the lane's drc check and 3,440 s
for the top's). As in release 1.3, TM2.c fails at both levels and TM1.c in
the lane, whose TopMetal1 the top fills::

    fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (389.76, 1105.65) in sst_lane
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (389.76, 1105.65) in sst_lane
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1634.88, 1228.50) in ullapool_sst

.. list-table:: Global density from the density deck's logs
   :header-rows: 1

   * - Layer
     - Limits
     - sst_lane
     - ullapool_sst
     - ullapool_sst, release 1.3
   * - Activ
     - 35% to 55%
     - 37.97%
     - 35.79%
     - 35.74%
   * - GatPoly
     - at least 15%
     - 19.62%
     - 18.74%
     - 18.78%
   * - Metal1
     - 35% to 60%
     - 37.50%
     - 38.02%
     - 37.85%
   * - Metal2
     - 35% to 60%
     - 37.59%
     - 36.60%
     - 36.18%
   * - Metal3
     - 35% to 60%
     - 40.91%
     - 39.79%
     - 39.05%
   * - Metal4
     - 35% to 60%
     - 45.25%
     - 43.22%
     - 43.16%
   * - Metal5
     - 35% to 60%
     - 45.69%
     - 44.38%
     - 44.22%
   * - TopMetal1
     - 25% to 70%
     - 0%
     - 37.21%
     - 37.20%
   * - TopMetal2
     - 25% to 70%
     - 0%
     - 0%
     - 0%

Release 1.3
-----------

``make release-1.3`` rebuilt release 1.3 from its commit ``a901d48`` in
3 min 30 s, and its final DEFs equal the release's (lane ``a81acbe2...``,
top ``fd1aba62...``).

Not run
-------

The density configurations are not part of ``make signoff`` and ran on the
working tree. ``make release-1.3-signoff`` was not run. The gap table's
set-ups on extractions with the technology LEF's cuts were not repeated,
since both final databases hold those cuts already.
