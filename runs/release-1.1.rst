release-1.1: make signoff and the release runs on a clean checkout
===================================================================

Release 1.1 was made from commit ``c4bfcc3``, cloned into a folder where the
sign-off command finds the specification's locked limits, with an empty build
folder and the default thread counts (8 for the lane's layout, 4 for the
top's, 8 jobs of sign-off). It adds spare cells and metal fill at both levels
and hand-off constraints with numbered port budgets (runs/lane-r11.rst,
runs/top-r11.rst, runs/density-r01.rst).

make signoff
------------

On ``c4bfcc3``, ``make signoff`` rebuilt both levels from the sources to GDS,
ran the sign-off command at each level, the own checks, the hand-off views
and the hand-off check, in 2,723 s (45 min 23 s), against 30 min 54 s for
release 1.0. The metal fill stages and the top's extra DRC rules on the filled
layout take most of the difference. Both record checks passed against the
figures recorded in runs/signoff.csv::

    SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ullapool_sst: 31 passed; not applicable: frozen, rebuilt, faults
    own-checks: PASS, all checks and their damaged twins behave
    check-handoff: PASS, abstract, GDS and timing views agree with the layout, and the numbered constraints with sign-off, within 10 ps
    check-handoff-bad: the damaged views fail on outline, pin box, TopMetal2, timing, the fast budgets and the budgets at the mean, as they must
    signoff: every step passed

The final DEFs of both levels were equal, byte for byte, to those that
``make lane top`` had built from the same commit in the working tree, on
which the density runs were made (runs/density-r02.rst). The largest gap
between the timing views and flat timing was 6.6 ps, at ``tx_axis_tlast`` in
shift at the slow corner, and between the numbered and the sign-off
constraints 0.1 ps.

Release runs
------------

``signoff run --release`` then ran at each level on the same clone::

    SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ullapool_sst: 31 passed; not applicable: frozen, rebuilt, faults

At a release of over 10,000 cells the sign-off command leaves out the kit's
extra DRC rules, which ``make signoff`` had run at both levels and passed.
The project's own rows in ``signoff/pending`` (the top band's use and the
fill that sign-off's extraction does not count) are not the sign-off
command's items. The verdict lines are in ``runs/excerpts``, in the files
whose names begin with ``release-1.1``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - sst_lane
     - ullapool_sst
   * - Die
     - 779.52 x 2,222.64 um (1,732,592 um2)
     - 3,269.76 x 2,521.26 um (8,243,915 um2)
   * - Setup / hold, sign-off (no fill counted)
     - +0.387 / +0.104 ns
     - +0.319 / +0.113 ns
   * - Static IR drop
     - 0.078%
     - 0.269%
   * - Utilization at placement
     - 52.09% of the rows outside the macros
     - 47.7% of the band, open against 58%
   * - Cells at the final stage
     - 13,596, of which 136 spare (8 clusters)
     - 25,266, of which 306 spare (18 clusters)
   * - Spare flops and their chains
     - 16, in the lane's four chains
     - 30 in chains 16 to 21, 6 in chains 22 to 24
   * - Metal fill shapes
     - 108,971 (Metal1 to Metal5)
     - 225,200 (Metal1 to TopMetal1)
   * - Capacitance added by the fill, grounded
     - +1.97%
     - +2.53%

The own checks on these layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report
     - core_clk insertion 3.630 / 1.502 ns, skew in a lane 0.310 / 0.138 ns,
       across the block 0.399 / 0.241 ns, net_clk insertion 1.977 / 0.804 ns
       and skew 0.117 / 0.035 ns (slow / fast); gate-enable slack at least
       +6.190 ns setup and +1.185 ns hold over the five gates
   * - flat timing, fill counted
     - setup +0.153 ns (func, slow) and +2.201 ns (shift, slow), hold
       +0.101 ns (both modes, fast)
   * - scan shift
     - 4 lane chains of 417 and 418 flops and 25 block chains of 316 to 539
       flops shift their traced length
   * - four-state
     - no control output is X after the resets
   * - power ratio
     - 12.0% idle to full (10.03 of 83.97 mW, typical corner)
   * - top floorplan
     - every item met but the band's use, 47.7%, which is open
   * - metal fill
     - fill on every layer that each level fills, counted in the parasitics
   * - hand-off views
     - pins, outline and TopMetal2 agree; timing within 6.6 ps; numbered
       constraints within 0.1 ps of sign-off's

Each damaged twin failed as it must. Against release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Lane setup / hold, sign-off
     - +0.299 / +0.089 ns
     - +0.387 / +0.104 ns
   * - Top setup / hold, sign-off
     - +0.113 / +0.115 ns
     - +0.319 / +0.113 ns
   * - Flat setup (func) / hold (fast)
     - +0.151 / +0.099 ns
     - +0.153 / +0.101 ns, fill counted
   * - core_clk insertion, slow
     - 3.533 ns
     - 3.630 ns
   * - Skew in a lane / across the block, slow
     - 0.335 / 0.426 ns
     - 0.310 / 0.399 ns
   * - net_clk insertion / skew, slow
     - 1.938 / 0.134 ns
     - 1.977 / 0.117 ns
   * - Power ratio
     - 11.9%
     - 12.0%
   * - IR drop, lane / top
     - 0.081% / 0.352%
     - 0.078% / 0.269%
   * - Cells, lane / top / in all
     - 13,053 / 23,995 / 76,207
     - 13,596 / 25,266 / 79,650
   * - Lane use / band use
     - 51.9% / 47.2%
     - 52.09% / 47.7%
   * - Longest chain
     - 534 flops
     - 539 flops
   * - Hand-off timing gap
     - 6.7 ps
     - 6.6 ps
   * - Offload of 32 packets
     - 6,906 cycles
     - 6,906 cycles

Release 1.0 rebuilt
-------------------

To show that release 1.0 stays buildable from its commit, ``make signoff``
ran once more in a clean clone of ``3670d20`` with an empty build folder, on
the same day as this release. It passed every step in 1,762 s (29 min 22 s),
and both record checks passed against the figures of that commit::

    SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ullapool_sst: 31 passed; not applicable: frozen, rebuilt, faults
    own-checks: PASS, all checks and their damaged twins behave
    check-handoff: PASS, abstract, GDS and timing views agree with the layout within 10 ps
    signoff: every step passed

Not checked or open
-------------------

- Sign-off's timing counts no fill; the own flat timing and ``check-fill``
  stand in (signoff/pending).
- TM2.c fails at both levels and TM1.c in the lane in the density runs, as
  the chip's grid and the top's TopMetal1 fill are outside each level's own
  layout (runs/density-r02.rst).
- The top band's use, 47.7% against 58%, stays open (signoff/pending).
