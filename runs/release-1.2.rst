release-1.2: make signoff and the release runs on a clean checkout
===================================================================

Release 1.2 was made from commit ``0a938db``, cloned into a folder where the
sign-off command finds the specification's locked limits, with an empty build
folder and the default thread counts. It marks the statistics frames DSCP
CS1 by a metal-only change of release 1.1's top (runs/eco-r01.rst,
runs/eco-r02.rst).

make signoff
------------

``make signoff`` did the following, in 2,496 s (41 min 36 s):

- Built the lane from the sources to GDS.
- Rebuilt release 1.1 from ``c4bfcc3`` in ``build/base`` and checked its
  four digests.
- Judged the lane under its release configuration.
- Patched, proved and routed the top on that base.
- Judged the top under its release configuration.
- Ran the own checks, the ECO's checks and their damaged twins, the hand-off
  views and the hand-off check.

The record checks of both release configurations passed against
runs/signoff.csv::

    base_check: PASS, 4 digests equal the record
    SIGNOFF PASS sst_lane-release: 31 passed; not applicable: rebuilt, levels, faults
    patch: 39 spare cells used, 67 nets touched, 13 of them tie nets
    equivalence-top: PASS, build/ullapool_sst/eco_patch.v is proved equal to the RTL by both proofs
    route: 0 router violations
    layout_diff: cells added 0, removed 0, resized 0, moved 0
    layout_diff: 7 layers changed: Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
    SIGNOFF PASS ullapool_sst-release: 32 passed; not applicable: rebuilt, faults
    own-checks: PASS, all checks and their damaged twins behave
    eco-check: PASS, the base and the lane match release 1.1's digests, the used spares are whole and no cell moved
    eco-check-bad: a changed DEF or GDS stops the patch, stamps alone do not, and a moved cell fails, as they must
    check-spares-bad: every damaged copy fails with its own faults and the used spares pass, as they must
    check-handoff: PASS, abstract, GDS and timing views agree with the layout, and the numbered constraints with sign-off, within 10 ps
    signoff: every step passed

The first attempt, on a clean clone of ``8c01762``, failed one step:
``check-spares-bad`` (runs/excerpts/release-1.2_first_attempt.txt). Its
damaged copies of the ECO top listed only their own used spares, not the
patch's 39, so the case that must pass found those 39 unlisted. The damaged
copies now start from the patch's list, and the second attempt, on
``0a938db``, passed every step. Every other step of the first attempt gave
the same verdicts.

Release runs
------------

``signoff run --release`` then ran with each release configuration on the
same clone::

    SIGNOFF PASS sst_lane-release: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ullapool_sst-release: 32 passed; not applicable: rebuilt, faults

The verdict lines are in runs/excerpts/release-1.2_*.txt.

Layouts
-------

The layouts of the clone equal, byte for byte, those in the working tree on
which the density rules ran (runs/density-r03.rst). The lane is release
1.1's:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (GDS with time stamps cleared)
   * - ullapool_sst/final.def
     - 8bb2dfdf060368a309753f1af3011b8dd09df1a8f7b8f7856a6a967806c17b1b
   * - ullapool_sst/final.gds
     - a093669a13d9c551abc2cc58de1a70ad405c6495e17345d0ba860a870fea9e2e
   * - sst_lane/final.def
     - 5919ab95ff05b04076a6542d4fc2cbf57829ddfc4f78bf268d33642c938491d0,
       release 1.1's
   * - sst_lane/final.gds
     - a4cf74655566a15bae6ee9f0cd1feef2480491a5d0dd5034eeba133fc8ef9add,
       release 1.1's

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Lane sign-off setup / hold (fast)
     - +0.387 / +0.104 ns
     - +0.387 / +0.104 ns
   * - Top sign-off setup / hold (fast)
     - +0.319 / +0.113 ns
     - +0.316 / +0.113 ns
   * - Flat func setup, hold (fast)
     - +0.153, +0.101 ns
     - +0.153, +0.101 ns
   * - Flat shift setup
     - +2.201 ns
     - +2.201 ns
   * - core_clk insertion, slow and fast
     - 3.630, 1.502 ns
     - 3.631, 1.502 ns
   * - Skew in a lane, across the block (slow)
     - 0.310, 0.399 ns
     - 0.310, 0.401 ns
   * - net_clk insertion and skew (slow)
     - 1.977, 0.117 ns
     - 1.977, 0.117 ns
   * - Gate enables, worst setup and hold
     - +6.190, +1.185 ns
     - +6.185, +1.186 ns
   * - Idle to full power
     - 12.0% (10.03 of 83.97 mW)
     - 12.0% (10.04 of 83.98 mW)
   * - Static IR drop, lane and top
     - 0.078%, 0.269%
     - 0.078%, 0.269%
   * - Fill's share of the top's capacitance
     - +2.53%
     - +2.51%
   * - Cells: lane, top, all
     - 13,596, 25,266, 79,650
     - 13,596, 25,266, 79,650
   * - Spares used at the top
     - 0 of 234
     - 39 of 234
   * - Offload of 32 packets
     - 6,906 cycles
     - 6,906 cycles
   * - Mutants caught, top and lane
     - 26/30 and 19/20, 30/30 and 17/20
     - the same draws and survivors

The clock tree is unchanged, and its figures moved by at most 5 ps: the
extraction now sees the ECO's wires beside the clock nets. The views' gap to
flat timing stayed at 6.6 ps, and the numbered constraints at 0.1 ps from
sign-off's.
