release-1.5: intervals up to 171,875 spectra, a metal-only change of release 1.4
=================================================================================

Release 1.5 is made from commit ``6ab669e``. It raises the configuration
parser's interval bound from 156,250 to 171,875 spectra (1.1 s at 100 MHz,
1 s at 110 MHz) as a metal-only change of release 1.4: the lanes are
release 1.4's layouts unchanged, and the top is release 1.4's final top,
rebuilt from ``d5023c0`` (runs/base-1.4.rst), with the comparator rebuilt on
15 spare cells in Metal1 to Metal4 and Via1 to Via3 (runs/eco-r03.rst).

Function and bench
------------------

The RTL changes ``INTERVAL_MAX`` of ``sst_config`` to 171,875 and gives the
reset value, still 156,250, a constant of its own. The model and the
configuration run changed as follows, and no other test:

- ``INTERVAL_MAX`` of the model is 171,875, and a new ``INTERVAL_RESET`` of
  156,250 is the reset value where the model resets the configuration and
  the interval length.
- The dropped-packet fault ``interval 156251`` became ``interval 171876``.
- A new step commits an interval of exactly 171,875 spectra with every lane
  on after the scan capture at spectrum 5. Interval 0 must still end and
  offload at 16 spectra, and interval 1 must run past its 16th spectrum
  without an offload.

On the previous parser the new step fails (``frame sent while the model
expects none``), and on a parser that accepts 171,876 the fault fails
(``offload incomplete: 32 frames still expected``). Every run of the bench
passed in both simulators on the new RTL.

make signoff on a clean checkout
--------------------------------

``make signoff`` ran in a clean clone of ``6ab669e`` with ``build`` a link to
an empty folder and the specification's lock beside the checkout. It rebuilt
release 1.4 from ``d5023c0`` and checked its four digests, laid out the lane
from the sources and the top by the metal-only flow, and every step passed in
54 min 5 s (runs/excerpts/release-1.5_make_signoff.txt)::

    base_check: PASS, 4 digests equal the record
    SIGNOFF PASS sst_lane-eco: 31 passed; not applicable: rebuilt, levels, faults
    find_cut: PASS, cut at u_config._0112_ (above the bound), 1 loads, written to build/ullapool_sst/eco/cut.json
    map_cone: PASS, 15 spares used in spare_config_0, spare_config_1, spare_config_2; edits in build/ullapool_sst/eco/edits.tcl
    equivalence-top: PASS, build/ullapool_sst/eco_patch.v is proved equal to the RTL by both proofs
    layout_diff: 7 layers changed: Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
    SIGNOFF PASS ullapool_sst-eco: 32 passed; not applicable: rebuilt, faults
    equivalence-top: PASS, build/ullapool_sst/final.v is proved equal to the RTL by both proofs
    equivalence-top-bad: the damaged netlist is found unequal, as it must
    own-checks: PASS, all checks and their damaged twins behave
    eco-check: PASS, the base and the lane match release 1.4's digests, the used spares are whole and no cell moved
    eco-check-bad: a changed DEF or GDS stops the patch, stamps alone do not, a moved cell fails and a wrong bound finds no cut, as they must
    check-spares-bad: every damaged copy fails with its own faults and the used spares pass, as they must
    check-handoff: PASS, abstract, GDS and timing views agree with the layout, and the numbered constraints with sign-off, within 10 ps
    signoff: every step passed

Both levels passed the record check against ``runs/signoff.csv``. The
clone's final DEFs equal those of the working tree byte for byte (top
``a70418b5...``, lane ``2bd94653...``, which is release 1.4's lane), and the
top's GDS digests with their time stamps cleared are equal
(``0c0f0b13...``). The runs below on the working tree therefore stand for
the clone's layouts.

Sign-off
--------

Each level was judged by its ECO configuration, which includes the main
one and adds ``[frozen]`` against release 1.4. The sign-off command's
release runs on the same clone (runs/excerpts/release-1.5_sst_lane_release.txt
and release-1.5_ullapool_sst_release.txt) took 8 min 31 s and 18 min 7 s::

    SIGNOFF PASS sst_lane-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ullapool_sst-eco: 32 passed; not applicable: rebuilt, faults

The verdict lines of each level in ``make signoff`` are in
runs/excerpts/release-1.5_sst_lane_signoff.txt and
release-1.5_ullapool_sst_signoff.txt. The main configurations, without
``[frozen]``, also passed on the working tree's layouts, which equal the
clone's, in 14 min 43 s and 27 min 53 s, each with its record check against
release 1.4's row of ``runs/signoff.csv``::

    SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ullapool_sst: 31 passed; not applicable: frozen, rebuilt, faults

The top's frozen check found no change in its ports, base layers, pins, pin
order, outline and clock tree, nor on Via4, Metal5, TopVia1, TopMetal1,
TopVia2 and TopMetal2, with 39 nets rerouted and no cell added, removed,
resized or moved. The lane's compared its netlist, ports, clock tree and
logic with release 1.4's final netlist, and ``eco-check`` found its DEF and
GDS equal to release 1.4's digests.

.. list-table::
   :header-rows: 1

   * - Figure
     - sst_lane
     - ullapool_sst
   * - Setup slack, worst of both modes and all corners
     - +0.180 ns (release 1.4: +0.180 ns)
     - +0.454 ns (+0.454 ns)
   * - Hold slack
     - +0.144 ns (+0.144 ns)
     - +0.117 ns (+0.117 ns)
   * - Power figure
     - 50.584 mW (50.584 mW)
     - 227.634 mW (227.631 mW)
   * - Static IR drop, VDD
     - 0.069% (0.069%)
     - 0.325% (0.325%)
   * - Wire length
     - 1,116,190 um (the same)
     - 2,639,440 um (2,637,490 um)
   * - Mutants, all and control
     - 30 of 30, 18 of 20 (the same)
     - 26 of 30, 19 of 20 (the same)

The worst paths of both levels are release 1.4's. The path through the new
comparator keeps +1.58 ns of setup at the slow corner and +0.70 ns of hold
at the fast one in the flow's extraction (runs/eco-r03.rst).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.4
   * - Flat setup, func and shift (slow)
     - +0.165 ns, +2.647 ns
     - the same
   * - Flat hold, func and shift (fast)
     - +0.103 ns, +0.103 ns
     - the same
   * - core_clk insertion, slow and fast
     - 3.719 ns, 1.569 ns
     - the same
   * - Skew in a lane and across the block, slow
     - 0.402 ns, 0.563 ns
     - the same
   * - net_clk insertion and skew, slow
     - 2.009 ns, 0.153 ns
     - the same
   * - Gate enables, worst setup and hold
     - regional +5.996 ns, +1.219 ns; the top's local +0.817 ns, +0.373 ns
     - the same
   * - Standard cells, full load and idle (typical)
     - 67.5452 mW, 8.2722 mW, 12.2%
     - 67.5418 mW, 8.2694 mW, 12.2%
   * - Macros, full load
     - 150.8928 mW
     - the same
   * - Hand-off views, numbered constraints
     - within 6.8 ps, within 0.1 ps
     - the same
   * - Scan chains
     - 25 chains of 316 to 581 flops
     - the same

The standard cells draw 0.0034 mW more at full load and 0.0028 mW more idle
than in release 1.4, for the new comparator, its wires and the rerouted
nets. ``clock-report-lane`` on the working tree gave the lane's six local
gates +1.688 ns of setup and +0.947 ns of hold at worst.

Fill
----

Sign-off's parasitics were tried again with and without the DEF's FILLS, on
release 1.5's top this time (``--only parasitics,slack``, with the FILLS
section taken out of a copy of the final DEF). Both runs read 609.872 pF of
wire at the slow corner, 544.529 pF at the typical and 479.186 pF at the
fast one, with the same slack, so the fill row of ``signoff/pending`` stays
a tool row.

Antenna deck
------------

The stricter copy of the kit's antenna deck (``scripts/strict_antenna.sh``)
ran on release 1.5's top in 18 min 18 s and found no marker on any of its 31
rules. The lane's layout is release 1.4's, on which the deck found none
(runs/release-1.4.rst).

Density
-------

The density configurations ran on the working tree's layouts, which equal
the clone's, the lane's whole and the top's with ``--only drc`` (895 s of the
drc check for the lane and 3,909 s for the top, the top beside the main
configuration's sign-off). The lane's run also failed its record check, since
``runs/signoff.csv`` keeps no row for a density configuration. As
in release 1.4, TM2.c fails at both levels and TM1.c in the lane, whose
TopMetal1 the top fills::

    fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (389.76, 1105.65) in sst_lane
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (389.76, 1105.65) in sst_lane
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1634.88, 1228.50) in ullapool_sst

.. list-table:: Global density from the density deck's logs
   :header-rows: 1

   * - Layer
     - Limits
     - sst_lane
     - ullapool_sst
     - ullapool_sst, release 1.4
   * - Activ
     - 35% to 55%
     - 37.97%
     - 35.79%
     - 35.79%
   * - GatPoly
     - at least 15%
     - 19.62%
     - 18.74%
     - 18.74%
   * - Metal1
     - 35% to 60%
     - 37.50%
     - 38.02%
     - 38.02%
   * - Metal2
     - 35% to 60%
     - 37.59%
     - 36.60%
     - 36.60%
   * - Metal3
     - 35% to 60%
     - 40.91%
     - 39.79%
     - 39.79%
   * - Metal4
     - 35% to 60%
     - 45.25%
     - 43.21%
     - 43.22%
   * - Metal5
     - 35% to 60%
     - 45.69%
     - 44.38%
     - 44.38%
   * - TopMetal1
     - 25% to 70%
     - 0%
     - 37.21%
     - 37.21%
   * - TopMetal2
     - 25% to 70%
     - 0%
     - 0%
     - 0%

The lane's figures equal release 1.4's, since its layout is the same.

Bench lock
----------

During this change sign-off's lock holds only the specification's limits,
and ``signoff lock`` passes (0 of 2 locked files missing or changed).
``signoff/pending`` lists the fill row, a tool row, and the lane floorplan
check's miss on band 2's rows (runs/lane-r13.rst). No test of the bench
fails on release 1.5.

Release 1.4
-----------

``make release-1.4`` rebuilt release 1.4 from ``d5023c0`` in 4 min 23 s, and
its final DEFs equal the release's (runs/base-1.4.rst). The clone's
``make signoff`` rebuilt it again as its base, with the same digests.

Not run
-------

The density configurations and the strict antenna deck are not part of
``make signoff`` and ran on the working tree. ``make release-1.4-signoff``
was not run.
