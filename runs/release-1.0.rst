release-1.0: make signoff and the release runs on a clean checkout
===================================================================

Release 1.0 was made from commit ``3670d20``, cloned into a folder beside the
project's shared documents, so that the lock check compared the limits, with
an empty build folder and the default thread counts (8 for the lane's layout,
4 for the top's, 8 jobs of sign-off).

First attempt
-------------

The first clean run, of commit ``5e1cfde``, passed both sign-offs and every
own check, but the hand-off check failed at one port, and ``make signoff``
ended with "some step failed"::

    check-handoff: fault: timing: func slow: tx_axis_tready hold from net_clk is 1.096 ns in the view, 1.080 ns in the block
    check-handoff: fault: timing: shift slow: tx_axis_tready hold from scan_clk is 2.797 ns in the view, 2.760 ns in the block
    check-handoff: fault: timing: shift typ: tx_axis_tready hold from scan_clk is 1.676 ns in the view, 1.662 ns in the block

Every other port agreed within 5.0 ps. The flat path showed the port's buffer
427 um from its pin, so the views had to model a long wire in front of a
buffer, and 364 port buffers stood more than 50 um from their pins. The
detailed placement stage now moves each port buffer beside its pin before
repair (runs/top-r10.rst). The tolerance of 10 ps was kept. That run's
release runs of the old layout also passed at both levels.

make signoff
------------

On ``3670d20``, ``make signoff`` rebuilt both levels from the sources to GDS,
ran the sign-off command at each level, the own checks, the hand-off views
and the hand-off check, in 1,854 s (30 min 54 s). Both flows ended with the
figures of the runs in the working tree, and both record checks passed::

    SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ullapool_sst: 31 passed; not applicable: frozen, rebuilt, faults
    own-checks: PASS, all checks and their damaged twins behave
    check-handoff: PASS, abstract, GDS and timing views agree with the layout within 10 ps
    check-handoff-bad: the damaged views fail on outline, pin box, TopMetal2 and timing, as they must
    signoff: every step passed

The largest gap between the timing views and flat timing was 6.7 ps, at
``tx_axis_tdata[30]`` in shift at the slow corner.

Release runs
------------

``signoff run --release`` then ran at each level on the same clone::

    SIGNOFF PASS sst_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ullapool_sst: 31 passed; not applicable: frozen, rebuilt, faults

At a release of over 10,000 cells the sign-off command leaves out the kit's
extra DRC rules, which ``make signoff`` had run at both levels and passed. The
floorplan check's open item, the top band's use, stands in
``signoff/pending``, where the sign-off command does not read it as one of
its own. The verdict lines of all four runs are in ``runs/excerpts``.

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
   * - Setup / hold, sign-off
     - +0.299 / +0.089 ns
     - +0.113 / +0.115 ns
   * - Static IR drop
     - 0.081%
     - 0.352%
   * - Utilization at placement
     - 51.9% of the rows outside the macros
     - 47.2% of the band, open against 58%
   * - Cells at the final stage
     - 13,053
     - 23,995

The own checks on these layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report
     - core_clk insertion 3.533 / 1.451 ns, skew in a lane 0.335 / 0.134 ns,
       across the block 0.426 / 0.204 ns, net_clk insertion 1.938 / 0.809 ns
       and skew 0.134 / 0.078 ns (slow / fast); gate-enable slack at least
       +6.004 ns setup and +1.158 ns hold over the five gates
   * - flat timing
     - setup +0.151 ns (func, slow), hold +0.099 ns (both modes, fast)
   * - scan shift
     - 4 lane chains and 25 block chains shift their traced length
   * - four-state
     - no control output is X after the resets
   * - power ratio
     - 11.9% idle to full (9.66 of 81.46 mW, typical corner)
   * - top floorplan
     - every item met but the band's use, 47.2%, which is open
   * - hand-off views
     - pins, outline and TopMetal2 agree; timing within 6.7 ps

Each damaged twin failed as it must. DRC density was not checked.
