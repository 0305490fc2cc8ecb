power-r01: standard-cell power by group, release 1.3 against release 1.4
=========================================================================

Release 1.4 recovers standard-cell power at full load. Every figure here is
the typical corner on the testbench's ``workload`` and ``idle`` runs, from the
gate-level activity of the final netlists of both levels
(``power-ratio``), split by ``power-breakdown`` (own checks guide, power
breakdown). Release 1.3's figures come from its saved power inputs, run again
through the breakdown with ``CHECK_POWER_SAVED``. Release 1.4's come from the
own checks run on its final layouts (lane-r13 and top-r12).

Release 1.3
-----------

.. list-table:: Workload run, mW
   :header-rows: 1

   * - Group
     - Cells
     - Power
   * - trunk
     - 128
     - 1.204
   * - tree buffers, top
     - 729
     - 4.860
   * - tree buffers, lanes
     - 1,028
     - 12.092
   * - clock gates
     - 13
     - 0.045
   * - register clock pins
     -
     - 20.406
   * - register data, with the flops' leakage
     - 11,013 flops
     - 12.987
   * - combinational logic, top (``u_passthru`` 6.236, ``u_tx_fifo`` 0.660,
       ``u_offload`` 0.410, others 0.609)
     - 17,761
     - 7.916
   * - combinational logic, lanes (``u_corr`` 13.091, ``u_fifo`` 3.897,
       ``u_acc`` 3.785, ``u_mem`` 2.013, own 0.580)
     - 44,260
     - 23.365
   * - hold delay cells, top and lanes
     - 1,857 and 1,332
     - 0.816 and 0.904
   * - spare cells
     - 816
     - 0.229
   * - standard cells
     -
     - 84.822
   * - macro read port, write port, leakage
     - 20
     - 79.960, 76.882, 0.013

Idle, the standard cells draw 9.838 mW, of which the top's clock network
draws 4.574 mW and the register clock pins 4.722 mW. The lanes draw nearly
nothing, since their regional gates are closed.

Held banks
----------

``make bank-duty`` counted each bank's load enable against the cycles its
clock ran, on release 1.3's RTL (workload run, 17,241 ``core_clk`` cycles).
The lane gates are open 99.8% of the cycles and the offload gate 40.1%.

.. list-table::
   :header-rows: 1

   * - Bank
     - Flops
     - Clock
     - Duty
   * - readout FIFO head, high and low half (each lane)
     - 80, 80
     - lane clock
     - 0.060, 0.030
   * - readout FIFO entries 1 to 4 (each lane)
     - 160 each
     - lane clock
     - 0.029 to 0.030
   * - TX FIFO rows 0 to 15
     - 65 each
     - offload clock
     - 0.049
   * - landing buffer entries 2 and 3
     - 80 each
     - offload clock
     - 0.107, 0.065
   * - packetizer ``current_q``
     - 128
     - offload clock
     - 0.296
   * - header ``index_q``, ``overrun_q``, ``active_*_q``
     - 32, 16, 216
     - core clock, free
     - 0.000
   * - TX stream ``next_word``, ``upper_data``
     - 65, 33
     - ``net_clk``
     - 0.199
   * - RX stream ``low_data``, ``word``
     - 36, 73
     - ``net_clk``
     - 0.000

These 50 banks (4,999 flops) are gated. Banks that load in a third of the
cycles or more keep their hold paths: the landing buffer's head entries
(0.403 and 0.486), the packetizer's ``fifo_wr_data`` (0.778), the TX stream's
``beat_data`` (0.399) and the header's offload copy (0.600). The RX FIFO rows
were gated already.

Estimate against measurement
----------------------------

The estimates below were made from release 1.3's breakdown and the duty
table. The breakdown script was written while the first layouts of release
1.4 ran, so the estimates were not written before the changes were made.
They follow fixed rules, and none was changed after the measurement:

- a gated bank saves its clock pins' power times one less its duty,
- the tree buffers behind it save their share by flop count, times one less
  its duty,
- the hold multiplexers of a shifting bank save half its combinational power,
  since the select between sources stays,
- held operands save a fifth of the correlator's power (the invalid cycles),
  less 0.5 mW for the new multiplexers,
- the first-spectrum read saves one read in 16 at the workload's interval.

.. list-table:: Workload run, mW saved
   :header-rows: 1

   * - Change
     - Estimate
     - Measured
     - Measured from
   * - lane readout FIFO gates: clock pins
     - 6.58
     - 6.59
     - ``u_fifo`` clock pins 6.852 to 0.266
   * - lane FIFO gates: tree buffers
     - 5.64
     - 4.40
     - lanes' tree buffers 12.092 to 7.691
   * - lane FIFO gates: hold multiplexers
     - 1.95
     - 0.96
     - ``u_fifo`` logic 3.897 to 2.933
   * - TX FIFO row gates: clock pins and logic
     - 0.91 and 0.33
     - 0.85 and 0.16
     - ``u_tx_fifo`` 0.999 to 0.154, and 0.660 to 0.502
   * - top bank gates: clock pins
     - 1.40
     - 1.39
     - header, landing buffer, packetizer and both streams
   * - top gates: tree buffers and trunk
     - 1.79
     - 1.04
     - top tree buffers 4.860 to 3.551, trunk 1.204 to 1.478
   * - operands held on invalid cycles
     - 2.94
     - 1.66
     - ``u_corr`` 13.091 to 9.430 and data 4.117 to 3.519, lanes' own
       logic 0.580 to 3.008
   * - hold delay cells, both levels
     - none
     - 0.20
     - 1.720 to 1.517
   * - clock gates added
     - none
     - -0.08
     - 0.045 to 0.130
   * - standard cells in all
     - 21.5
     - 17.28
     - 84.822 to 67.542
   * - first-spectrum reads (macros, not counted)
     - 5.00
     - 5.69
     - read port 79.960 to 74.268

The clock pins came out as estimated. The trees saved less than their flop
share, because the upper levels of each tree still run for the free
registers and the per-gate pads and row drivers add cells. The held operands
saved less because the 192 new multiplexers see the random operands of the
testbench's invalid cycles at their inputs and draw 2.4 mW. The header unit
also took over the checksum registers (70 flops) from the packetizer, which
moves 0.15 mW of clock pins between the two units.

.. list-table:: Standard cells
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
     - Target
   * - full load
     - 84.822 mW
     - 67.542 mW (-20.4%)
     - at most 76.3 mW
   * - idle
     - 9.838 mW
     - 8.269 mW
     - at most 9.84 mW
   * - idle to full
     - 11.6%
     - 12.2%
     - at most 15%

Idle falls by 1.57 mW, mostly in the register clock pins of the header and
the streams on the free clocks (4.722 to 3.465 mW).

Macro reads
-----------

The read port stays off for a first-spectrum sample. At the workload's
interval of 16 spectra the read port falls from 79.960 to 74.268 mW, by
5.69 mW, which counts toward no part of the standard cells' target. At 1 s an
interval holds 156,250 spectra (640 cycles a spectrum at 100 MHz), so the same
rule saves one read in 156,250: 5.69 x 16 / 156,250, about 0.6 uW. That figure
is worked out from the measured one, not simulated.

Hold cells
----------

``hold delay cells`` counts ``sg13g2_dlygate*`` and the repair's ``hold``
cells. In a lane the repair left 201 delay cells on the paths into the macro
inputs (release 1.3: 229) and 551 elsewhere (104), counted by following each
cell's output to a macro pin or a flop on the final database. The lanes' hold
cells draw 0.786 mW (0.904 mW). In the four lanes together the macro
inputs' 804 delay cells draw 0.637 mW at full load and the other 2,204 draw
0.150 mW (release 1.3: 916 cells of 0.705 mW and 416 of 0.199 mW), summed
from the breakdown's instance tables. No saving was estimated for the macro
inputs. The top's grew from 1,857 to 2,609 cells,
most of them on paths into banks that now have gates of their own or come
from them (ending in the header 712 cells, in the landing buffer and the
packetizer 559, against 183 and 140 in release 1.3), and draw 0.731 mW
(0.816 mW). The filterbank inputs carry 320 delay
cells of 4,155 um2 (release 1.3: 557 cells of 6,022 um2, same count).
