grade-r02: the bench at 110 MHz
===============================

The bench is release 1.5's, locked, and takes core_clk's period from
``+period_ns``. At 9.091 ns eleven of its twelve runs pass, in Verilator and
in the four-state simulator alike. The run ``test=bypass`` fails in both, on
release 1.5's RTL, with the same message at the same time::

    ERROR 203750.7 ns: bench: the frame in flight never waited for data

The run passes at 10.0 ns. The workload run measures the offload at
7,591 core_clk cycles at 9.091 ns (``bench_offload_cycles`` in sign-off's
bench check), against 8,000.

Cause
-----

Near its end the run asks for spectra that are valid in every cycle and then
waits up to 2,560 net_clk cycles for a frame whose ``tx_axis_tvalid`` falls
inside it. Such spectra take the read port from the drain, so the offload
stops for their length, 640 cycles (5,818 ns, about 909 beats at 9.091 ns),
while all the buffering downstream of the lanes holds about 131 beats. A
frame starves only if its data is not all read when the spectrum begins.

A probe bound into a copy of the bench from outside, with no project file
changed, traced the run at 9.091 ns. The first all-valid spectrum starts at
193,168.6 ns. By then every lane has read subband 47, the last subband of
packet 2, and none of packet 3. The readout FIFOs hold 5, 5, 5 and 4 words
and the TX FIFO 12 of 16. Frame 34 is at beat 205 of 336, and its other 131
beats are already buffered, so it ends at 194,013.1 ns without a gap. The
packetizer has written packet 3's 8 header words and waits for payload. The
net side starts a frame only with the header and two payload words at hand
(the interface specification, section on the transmit stream), so frame 35
never starts and ``tx_axis_tvalid`` stays low outside any frame until the run
gives up.

The spectrum starts a fixed number of core_clk cycles after the request,
while the wire runs on net_clk, so the point where the offload stops moves by
about 96 beats for each nanosecond of period. The run fails only where that
point falls between lane 3's read of the last subband of a packet and
lane 0's read of the next one.

.. list-table:: test=bypass against the period, Verilator, release 1.5's RTL
   :header-rows: 1

   * - Period (ns)
     - Result
     - Frame waits after
   * - 8.5 to 9.02
     - pass
     - 280 to 330 beats
   * - 9.022 to 9.108
     - fail, but for 9.024, 9.028, 9.102 and 9.106
     -
   * - 9.11 to 9.5
     - pass
     - 20 to 56 beats
   * - 10.0
     - pass
     - 106 beats
   * - 12.655 to 12.67
     - fail
     -

The design keeps the rules of the interface specification here: the drain
takes idle slots only, the offload waits through valid spectra, and a frame
starts with the header and two payload words. Lowering the start threshold
would bring back the ``tvalid`` gaps after packet 0's header that this rule
removed. A readout FIFO depth of 4 or 6 passes all twelve runs at 9.091 and
10.0 ns in a scratch copy of the RTL, but it only moves the failing band
(depth 4 fails at 9.3 ns, depth 6 at 8.84 ns) and changes the layout, so it
was not taken. The run's expectation is the bench's, and the bench is
locked.

What stands
-----------

The run stays in, and is listed for both levels in ``signoff/pending``
(``ullapool_sst:bench:run/test=bypass`` and ``sst_lane:bench:run/test=bypass``)
with this cause. Sign-off keeps one list of open items and refused a
``tb/pending`` beside ``signoff/pending``, so the rows stand in the latter.
Under the main configurations sign-off's bench check is therefore open at
9.091 ns, and every configuration that takes its bench at 9.091 ns is at
best SIGNOFF OPEN. The 10.0 ns configurations run the bench at 10.0 ns, where
it passes whole.
