clean-r02: make signoff from a clean checkout
=============================================

``make signoff`` ran in a fresh clone of commit ``c5e05fa``, with an empty
build folder, on the default thread counts (8 for the lane's layout, 4 for the
top's, 8 jobs of sign-off). It took 21 minutes 42 seconds and ended with::

    SIGNOFF PASS sst_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS ullapool_sst: 30 passed; not applicable: lock, frozen, rebuilt, faults
    own-checks: PASS, all checks and their damaged twins behave
    signoff: every step passed

Both levels were built from the sources to GDS, and their record checks found
every figure within 2% of ``runs/signoff.csv``, which the runs on the working
tree had written. The layouts are therefore those of lane-r07 and top-r08. The
lock check had nothing to compare in the clone's folder. It passed in those
earlier runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report
     - 18 figures at 2 corners within their targets
   * - flat timing
     - setup +0.152 ns (func, slow), hold +0.101 ns (both modes, fast)
   * - scan shift
     - 4 lane chains and 25 block chains shift their traced length
   * - four-state
     - no control output is X after the resets
   * - power ratio
     - 12.4% idle to full
   * - hand-off views
     - written to ``build/handoff``

Each damaged twin failed as it must. The top's sign-off ran without the kit's
extra DRC rules, as its configuration sets for a design of over 10,000 cells.

The run before it, clean-r01 on commit ``71f2fbf``, also passed both sign-offs
and every own check but flat timing, which missed hold in shift by 0.055 ns
(runs/top-r08.rst).
