lane-r12: the lane with the readout narrowed to 80 bits
======================================================

Release 1.3 narrows the lane's ``ro_data`` from 160 to 80 bits: a word that
the top pops leaves as two beats on consecutive cycles (interface
specification, drain and readout). The lane was laid out again from its
RTL with the flow of lane-r11, at 8 threads.

First attempt: half entries
---------------------------

The first RTL held the readout FIFO as ten 80-bit half entries and shifted
them one half a cycle. Its bench passed, but each half entry could now take
either half of the drained word, and the placer spread the FIFO's inputs.
The global route stopped beside macros 0 and 1::

    [WARNING GRT-1285] 473 nets must cross the edge of the area from (0.0, 0.0) to (779.5, 864.0) um,
    but at these settings the router counts 305 tracks across it, so the route can't finish.

The spine count on the placed lane showed the FIFO's words and the read data
beside macro 1 at 184 and 93 nets, against 109 and 55 in lane-r11.

Second attempt: word entries with a half step at the head
---------------------------------------------------------

The FIFO keeps its five 160-bit word entries as before. With the pop, the
head's low half moves up into its high half, which drives ``ro_data``, and
in the next cycle the words move down. Only the head's high half gains an
input, so the push data reaches the entries as in lane-r11. The ports behave
exactly as with half entries, and the bench passed with 6,907 cycles an
offload. The FIFO needs one flop more than lane-r11, the flag of the second
beat.

The lane then routed with no router violation. With the vias at the
technology LEF's resistance (runs/timing-gaps-r01.rst), placement's repair
reached its setup margin of 0.7 ns for the first time, added 308 cells and
placed the lane at 53.23% of its room, outside the floorplan check's window
of 52% within one row. With a margin of 0.55 ns it places at 52.49%:

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-r11
     - lane-r12
   * - Readout pins
     - 160 (x 394.08 to 623.04 um)
     - 80 (x 394.08 to 507.84 um)
   * - Spine crossings beside macro 1 (FIFO words, read data)
     - 109, 55
     - 120, 52
   * - Use at placement (floorplan check)
     - 52.09%
     - 52.49%
   * - Cells besides the macros and fill
     - 13,596
     - 13,481
   * - Flow setup and hold (slow, fast)
     - +0.153 ns, +0.097 ns
     - +0.146 ns, +0.112 ns
   * - Sign-off setup and hold
     - +0.387 ns, +0.104 ns
     - +0.492 ns, +0.124 ns (SIGNOFF PASS)
   * - Skew at the slow corner (flow), macro advance
     - 0.315 ns, 0.221 ns
     - 0.475 ns, 0.322 ns

The lane's skew rose with its macro advance and stands 25 ps under the
specification's 0.5 ns.
