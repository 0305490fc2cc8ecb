base-1.1: digests of release 1.1's final layouts
=================================================

Release 1.2 changes the top in metal and vias alone, on release 1.1's base
layers. No DEF or GDS is committed, so the flow rebuilds that base from
commit ``c4bfcc3`` and checks it against the digests below before it edits
anything. The base is the final database of each level, after the timing ECO
and the final stage, whose GDS went to the chip team.

The digests come from two builds of the same flow, and agree:

- ``make signoff`` in a clean clone of ``c4bfcc3`` (runs/release-1.1.rst),
  whose outputs were still on disk.
- ``make lane top`` in the working tree at ``f58e338``, whose flow and
  sources equal ``c4bfcc3``'s.

A ``make signoff`` in a clean clone of ``f58e338`` on another machine gave
the same two DEF digests.

.. list-table::
   :header-rows: 1

   * - File
     - Form
     - SHA-256
   * - sst_lane/final.def
     - plain
     - 5919ab95ff05b04076a6542d4fc2cbf57829ddfc4f78bf268d33642c938491d0
   * - sst_lane/final.gds
     - time stamps cleared
     - a4cf74655566a15bae6ee9f0cd1feef2480491a5d0dd5034eeba133fc8ef9add
   * - ullapool_sst/final.def
     - plain
     - 0a589626eb5af5b661d3a91ede7e21e165deaa9a3c967b9c0d7d7b06b5533d69
   * - ullapool_sst/final.gds
     - time stamps cleared
     - e65c52e9a968b9b3622e45d03c42b71341ad45a5999ddf64c4eb58634642393f

A GDS stream records when it was written, in the BGNLIB record and in every
BGNSTR record, so the plain digest of a rebuilt stream never matches. The
GDS digests are therefore taken by ``scripts/gds_digest.py``, which sets the
twelve time fields of those records to zero and digests every byte of the
stream otherwise, so that the layout, the cell names and the units remain.
The plain digests of the two lane streams above differed (7eb32600... and
16862a4b...), and their cleared digests were equal. The top streams had 267
stamped records and the lane streams 251.

The same digests are kept for the flow in ``runs/base-1.1.sha256``, which
``scripts/base_check.py`` reads.
