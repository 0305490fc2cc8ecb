power-r02: idle power with the filterbank's data changing
=========================================================

The requirements define idle as no valid samples and no offload pending, and
judge the standard cells' idle power against 15% of full load. Up to release
1.6 the testbench's ``idle`` run held ``fb_data`` and ``fb_subband`` at
constant values while ``fb_valid`` was low, whereas the workload run drives
random data, subband and sync on its invalid cycles. Neither the
requirements nor the interface specification say that the filterbank holds
its data while ``fb_valid`` is low. The idle run now drives random
``fb_sync``, ``fb_subband`` and ``fb_data`` on every cycle with ``fb_valid``
low, and ``power-ratio`` and ``power-breakdown`` were run on it at 9.091 ns
and 10.0 ns (``CHECK_POWER_PERIOD``), first on release 1.6's final layouts
rebuilt from commit ``ee96b55`` (their DEFs equal the recorded digests),
then on release 1.7's (runs/excerpts/power-r02_ratio.txt).

.. list-table:: Standard cells, typical corner, mW
   :header-rows: 1

   * - Layouts
     - Period
     - Full load
     - Idle, data held (release 1.6's run)
     - Idle, data changing
     - Ratio, data changing
   * - release 1.6
     - 9.091 ns
     - 73.26
     - 8.90 (12.1%)
     - 21.89
     - 29.9%
   * - release 1.6
     - 10.0 ns
     - 66.88
     - 12.4%
     - 20.09
     - 30.0%
   * - release 1.7
     - 9.091 ns
     - 73.44
     - not run
     - 22.13
     - 30.1%
   * - release 1.7
     - 10.0 ns
     - 67.04
     - not run
     - 20.30
     - 30.3%

The idle power is twice the target. The breakdown of release 1.7's idle
run at 9.091 ns shows the cause::

    trunk                                         175    0.6309    0.4860     0.078    1.1170   5.0%
    tree buffers, top                             819    1.2966    1.9193     0.591    3.2165  14.5%
    register clock pins                             -    3.7694    0.0000     0.000    3.7694  17.0%
    register data                               10374    1.4498    0.9791     6.939    2.4358  11.0%
    Combinational logic, top
      u_passthru                                 1758    0.6402    7.3771     0.226    8.0176  36.2%
    Combinational logic, lanes (four copies)
      (own logic)                                 944    0.1886    1.9194     0.153    2.1082   9.5%
    hold delay cells, top                        3268    0.6174    0.2498     0.484    0.8677   3.9%
    Standard cells                                                                        22.1250  99.9%

The pass-through switches with the filterbank's data whether a sample is
valid or not. Its S1 register stands at the west pins and S2 at the east
pins, so each of the 203 bits crosses the 3,270 um die through a chain of
buffers, and the requirements keep it ungated. Its buffers draw 8.02 mW and
the data of its 406 flops 1.89 mW, 9.91 mW together, which is 13.5% of full
load on its own. The S1 bus also reaches every lane's input pins, and the
lanes' input logic (the operand hold multiplexers and the input buffers,
whose registers are on the closed lane clocks) draws 2.11 mW more. The
delay cells on the filterbank inputs draw most of the top's 0.87 mW of hold
cells. The clock network and the register clock pins draw 8.14 mW, as with
the data held still. With the data held, the same layouts give 8.90 mW.

No change was made for it. The pass-through and its place in the floorplan
follow the interface specification and the plan of record, and its power is
the same at full load, so no change that keeps them can bring the ratio near
15%: the pass-through alone takes 13.5% and the clock network 11.1%.
Isolating the lanes' inputs from the S1 bus on invalid cycles would save at
most the lanes' 2.11 mW and would leave the ratio near 27%. The figure is
listed as a miss in the README's target table and in ``signoff/pending``,
and ``power-ratio`` fails on it.

Release 1.6's breakdown with the data changing gives the same split within
0.3 mW a group (pass-through 7.86 mW and 1.98 mW, the lanes' input logic
2.11 mW, idle 21.89 mW).
