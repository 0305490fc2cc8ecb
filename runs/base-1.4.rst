base-1.4: digests of release 1.4's final layouts
=================================================

Release 1.5 changes the top in metal and vias alone, on release 1.4's base
layers. No DEF or GDS is committed, so ``make release-1.4``
(``tools/release.mk``) rebuilds that base from commit ``d5023c0`` in
``build/release-1.4``, with that commit's own make files and default
settings, and the ECO flow checks it against the digests below before it
edits anything. The base is the final database of each level, after the
timing ECO and the final stage.

The rebuild ran ``make lane top`` of ``d5023c0`` in 4 min 23 s. Its two
final DEFs equal the digests recorded at release 1.4's release run
(runs/release-1.4.rst), and both stream digests equal those of the working
tree's layouts of that release, which were still on disk.

.. list-table::
   :header-rows: 1

   * - File
     - Form
     - SHA-256
   * - sst_lane/final.def
     - plain
     - 2bd946537922b6a17b15791b2f33999be7024060c0a44147caaaf1903c8712eb
   * - sst_lane/final.gds
     - time stamps cleared
     - 271f29c1949d810e394e8eb99198c30d0ded160d5d3c818969c6c2454713fda3
   * - ullapool_sst/final.def
     - plain
     - 9c7178567b3b95e7cb3253feea8ebab61c7e9f2ceb7b02e0bae172b20add1b9c
   * - ullapool_sst/final.gds
     - time stamps cleared
     - f82406c2322af3b1484e4357531c78896f28c75de4e45e7103119ed1732659ab

A GDS stream records when it was written, so its digest is taken by
``scripts/gds_digest.py`` with the time fields of its BGNLIB and BGNSTR
records set to zero (runs/base-1.1.rst). The digests are kept for the flow
in ``runs/base-1.4.sha256``, which ``scripts/base_check.py`` reads.

``scripts/base_check.py`` printed::

    base_check: sst_lane/final.def (plain) 2bd94653...12eb matches
    base_check: sst_lane/final.gds (gds) 271f29c1...3fda3 matches
    base_check: ullapool_sst/final.def (plain) 9c717856...1b9c matches
    base_check: ullapool_sst/final.gds (gds) f82406c2...659ab matches
    base_check: PASS, 4 digests equal the record
