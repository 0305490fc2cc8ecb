clean-r03: make signoff with the kit's extra DRC rules
======================================================

After the top's sign-off configuration stopped leaving out the kit's extra
DRC rules, ``make signoff`` ran again in a fresh clone, of commit
``d1ef94d``, with an empty build folder and the default thread counts. It took
33 minutes 30 seconds, 12 more than clean-r02, almost all of them in the top's
drc check::

    PASS  drc          3 of 3 items passed, 1375 s
    SIGNOFF PASS sst_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS ullapool_sst: 30 passed; not applicable: lock, frozen, rebuilt, faults
    own-checks: PASS, all checks and their damaged twins behave
    signoff: every step passed

The layouts, figures and own checks are those of clean-r02
(runs/clean-r02.rst), and the record checks of both levels passed again. DRC
density was not checked, and the lock check had nothing to compare in the
clone's folder.
