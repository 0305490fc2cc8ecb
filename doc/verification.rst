Verification guide
==================

The top ``ullapool_sst`` is verified at its ports by one self-checking
testbench, ``tb_ullapool_sst``, against a reference model written from the
interface specification alone. The bench drives the filterbank stream, the
MAC's receive stream and both resets, plays the MAC on the transmit stream, and
judges every output in every cycle. Each run is chosen by a plusarg and ends
with ``BENCH PASS`` as its last line, or with ``BENCH FAIL`` and a count of the
errors it printed. When you run the bench through the make include, a second
module, ``sst_power_checks``, is bound into it and also judges the clock gate
enables and the memory enables inside the design in every cycle (see
`Power checks`_).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/sst_model_pkg.sv``
     - reference model, candidate histories, frame comparison, packet builder
   * - ``tb/tb_ullapool_sst.sv``
     - clocks, drivers, monitors and the thirteen runs
   * - ``tb/sst_power_checks.sv``
     - clock gate and memory enable checks, bound into the bench
   * - ``tools/sim.mk``
     - simulator command lines and the targets that run the bench

The bench reads no file at run time and writes none. Stimulus is generated in
code, so ``tests/cases/`` holds nothing for it.

Running the bench
-----------------

You run every run in Verilator with::

   make sim-verilator

and one run with ``make sim-run RUN=config``. The same
include has a target that runs all runs in the four-state simulator, and
``SIMULATOR=`` selects it for a single run. ``tools/README.rst`` lists the
simulators. Every target prints one line per run with its verdict and wall
time, keeps each log in ``build/bench/``, and fails if any run fails. Every
target compiles ``tb/sst_power_checks.sv`` with the bench.

Sign-off runs the bench from the file list in ``designs/*.json``, which leaves
the power checks out. Sign-off accepts only a bench that stays at the ports,
and its gate-level runs replace one level with a flattened netlist, in which
the probed names do not exist. Its bench, coverage and mutant checks therefore
see the port checks alone, and the power checks run only through the make
targets above.

The runs take these plusargs:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Use
   * - ``+test=NAME``
     - selects the run (default ``workload``)
   * - ``+period_ns=10``
     - core_clk period, appended by sign-off
   * - ``+seed=N``
     - seeds the stimulus and the phase of net_clk against core_clk
   * - ``+verilator+rand+reset+2``
     - random start state in Verilator, used by ``resets_random``

In the four-state simulator ``resets_random`` starts the design from a random
two-state image instead. The make include passes the right option to each
simulator.

The memories use the PDK's models ``RM_IHPSG13_2P_1024x32_c2_bm_bist.v`` and
``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v`` with ``FUNCTIONAL`` defined.
The clock gate and clock mux cells come from the PDK's ``sg13g2_stdcell.v``
and ``sg13g2_udp.v``, which both simulators take, so the bench keeps no cell
models of its own. All of them are read from ``$PDK_ROOT`` when the bench is
built.

Clocks and drive
----------------

core_clk takes its period from ``+period_ns`` and net_clk runs at 6.4 ns.
Sign-off appends the design file's period: 9.091 ns under the main
configurations and 10.0 ns under the 100 MHz ones. The ``bypass`` run
waits for a frame that waits for data while the spectrum valid in every
cycle that it asks for takes the read port, and whether a frame is in flight
then depends on the period. With a readout FIFO of 5 words the spectrum began
just after the lanes had read a whole packet from about 9.02 to 9.11 ns, so
no frame was in flight to starve and the run failed there, while it passed at
9.0, 9.2 and 10.0 ns (runs/grade-r02.rst). With release 1.6's 4 words every
run passes at 9.091 and 10.0 ns; swept from 8.5 to 13.0 ns in steps of
2 ps, ``bypass`` fails from 9.234 to 9.312 ns alone (runs/grade-r05.rst).
``scan_en`` and ``scan_in`` stay 0, and so do scan_clk and ``test_mode`` except
in the scan capture of the ``config`` run. net_clk starts at an odd multiple of 0.1 ns, so
its edges never meet a core_clk edge and both sides sample cleanly. The bench
drives every input on the falling edge of its clock and samples every output
there too.

Both resets are low from time 0. At power-up the bench judges outputs only
once both resets have been low for their minimum length, because the state
before that is unknown. After power-up every reset is applied at an exact
number of edges, so a reset of the minimum length is sampled low by exactly 20
core_clk or 32 net_clk edges.

The scan capture checks that the memories are never written while
``test_mode`` is 1 (interface specification, section Scan). The stream first
pauses for 8 cycles, so that every lane pipeline is empty. ``test_mode`` then
rises at a moment when core_clk, net_clk and scan_clk are all low, so that no
clock root sees a cut pulse. With ``scan_en`` still 0, scan_clk runs at 40 ns
for 24 sample sets (subbands 170, 341 and 510, eight in a row each) and six
idle cycles, and ``test_mode`` falls again with every clock low. The model is
not given these sample sets, so the offload that follows must show the sums
without them. Each one carries full-scale samples whose Re XY has the opposite
sign to the sum that the model holds for that lane and subband. A write in
test mode would therefore carry the stored sum across zero and change its top
bits. The pass-through is not judged while ``test_mode`` is 1 and for 4 cycles
after it.

The filterbank stream has three modes. Before the first sync and after a core
reset it carries random sample sets in about four cycles of five, without a
sync. In normal use it sends spectra of 640 cycles, each with 512 sample sets
and an idle cycle in every five. The idle position (0 to 4) counts from the
first cycle of the 640-cycle slot, and with position 0 the sync falls on the
second cycle. The ``bypass`` run also sends spectra that are valid in every
cycle, and spectra whose subband index repeats. ``fb_sync`` is random in idle
cycles, so a block that reads it without ``fb_valid`` fails.

Two variations serve the runs that look for pipeline hazards. A spectrum can
have an idle cycle in every four instead of every five. Its slot is then 684
cycles, which would hold 513 sample sets, so the last valid cycle of the slot
stays idle. A spectrum can also present its subbands in another order, always
with subband 0 first:

.. list-table::
   :header-rows: 1

   * - Order
     - Subband at position k
     - Purpose
   * - ascending
     - k
     - the default
   * - Gray
     - k xor (k / 2)
     - consecutive subbands differ in exactly one bit
   * - paired
     - Gray code of k / 2, plus 256 for odd k
     - subbands two positions apart differ in one bit
   * - descending
     - 0, then 511 down to 1
     - the spectrum ends on the low subbands

A spectrum valid in every cycle has 128 slots beyond its 512 subbands. They
carry random subbands, or, with the low tail, subbands 2, 1 and 0 in turn, so
that the last sample set of the spectrum adds to subband 0.

chip_id is fixed for each run. ``resets_random`` draws it from the seed.

Reference model
---------------

The model follows the specification, section Statistics, sample set by sample
set. It rounds each product to nearest with ties to even, forms the four
terms, and keeps two banks of 40-bit sums for each lane. A sample set with
the first-spectrum flag writes its terms, and any other adds them. The model
starts intervals at the syncs, swaps banks, counts overruns and interval
indices, and builds the 32 frames of an offload when the offload starts, with
the Ethernet, IPv4, UDP and statistics headers and the IPv4 checksum. A
subband that had no first-spectrum sample set in the interval is marked
unspecified, and its 20 bytes are not compared.

Configuration packets are checked as the specification, section
Configuration packets, lists. The model keeps the committed, active and
latched copies of every field, with the reset values of ``own_mac`` and
``own_ip`` taken from chip_id.

Where the specification allows two outcomes, the model follows both. It keeps
a list of candidate histories, and a frame that one history does not expect
removes that history. A run fails when a frame matches no history, or when
none is left with an empty queue at the end. The model keeps both outcomes in
these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcomes
     - Specification section
   * - configuration packet taken within 64 core_clk cycles of a starting sync
     - applies whole at this start or at the next one
     - Configuration commit against the interval start
   * - interval that ends with 1 to 48 beats of packet 31 still to be accepted
     - offload complete (new offload starts) or in progress (interval lost)
     - Offload
   * - configuration packet that follows a frame of fewer than 4 beats by less
       than 64 net_clk cycles, with fewer than 32 cycles without beats before it
     - committed or dropped at a full FIFO
     - Receive stream

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
     - Specification section
   * - latency
     - ``bf_data`` and ``bf_subband`` equal ``fb_*`` of two cycles before in
       every cycle, and ``bf_valid`` and ``bf_sync`` too whenever the sample
       set was presented four or more cycles after core reset
     - Pass-through
   * - latency in reset
     - ``bf_valid`` and ``bf_sync`` are 0 from 12 cycles after
       ``core_rst_n`` falls until it rises, and are 0 or the input of two
       cycles before around that window
     - Pass-through
   * - transmit frames
     - 336 beats, ``tx_axis_tkeep`` 0xF, ``tx_axis_tlast`` on beat 335 only,
       every byte as the model expects, and no frame the model does not expect
     - Frame layout, Transmit stream
   * - frame header
     - byte 15 of every frame is 0x20 (DSCP CS1, ECN 0) and its bytes 14 to
       33 have the one's-complement sum 0xFFFF, judged from the frame's own
       bytes before it is compared with the model
     - Frame layout
   * - transmit stream rules
     - a beat and ``tx_axis_tvalid`` hold until taken, ``tx_axis_tvalid``
       stays high within a frame, ``tx_axis_tlast`` is 0 while
       ``tx_axis_tvalid`` is 0
     - Transmit stream
   * - receive port
     - ``rx_axis_tready`` is low from 60 ns after ``core_rst_n`` falls and
       from 4 net_clk cycles after ``net_rst_n`` falls until the reset ends,
       and high again 8 net_clk cycles after the later reset ends, where a
       core reset ends 8 net_clk cycles after the core_clk edge that samples
       ``core_rst_n`` high
     - Resets
   * - transmit port in net reset
     - ``tx_axis_tvalid`` low from 4 net_clk cycles after ``net_rst_n`` falls
       until it rises
     - Resets
   * - unknown values
     - ``bf_valid``, ``bf_sync``, ``tx_axis_tvalid``, ``tx_axis_tlast`` and
       ``rx_axis_tready`` are never X after power-up reset, and an accepted
       transmit beat has no X in ``tx_axis_tdata`` or ``tx_axis_tkeep``
     - Pass-through, Transmit stream
   * - offload time
     - 8,000 core_clk cycles at most, counted from the cycle of the ending
       sync, which counts as one, to the core_clk edge after the last beat of
       packet 31 is taken, printed as
       ``FIGURE offload_cycles N``, in the runs where ``tx_axis_tready`` stays
       high and an idle cycle comes in every five
     - Offload
   * - watchdog
     - the run fails after 1.5 ms of simulated time
     -

The X checks matter only in the four-state simulator, which is why every run
also runs there.

The frame header check repeats two fields of the frame compare on its own, so
that its error names the field, the frame's number in the run, its packet
number and its interval index. A frame cut short by a core reset is judged
only when bytes 0 to 53 come before its last beat. Every run prints how many
headers it judged, next to its count of frames.

A frame cut short by a core reset is checked against the frame it replaces,
except for its last beat, whose data the specification leaves open. Only one
such frame may follow each core reset, and no frame may start after it until
the receive port has opened again. After a net reset the bench, acting as the
MAC, drops the frame it was taking. The next whole frame must be one that the
model expects, and the frames before it in the queue are counted as lost. In
the ``bypass`` run, once five valid sample sets come in a row during an
offload, ``tx_axis_tvalid`` may fall within the frames of that offload, as the
specification, section Offload, allows. This includes a frame of that offload
cut short by a core reset. Every other run fails if its stream ever does that.

Frame header check on release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's design sends byte 15 as 0x00. Its RTL, copied unchanged from
commit c4bfcc3 into a build folder, was run with a changed file list::

   make sim-run RUN=workload SIM_BUILD=build/bench_dscp/release_1v1 \
     DESIGN_LISTS="build/bench_dscp/release_1v1/sst_lane.f build/bench_dscp/release_1v1/ullapool_sst.f"

The run fails, and its log begins and ends with these lines::

   ERROR 105987.5 ns: statistics frame 0 of the run (packet 0 of interval 0): byte 15 (DSCP, ECN) is 00, expected 20 (DSCP CS1, ECN 0)
   ERROR 105987.5 ns: frame differs from packet 0 of offload 1 at byte 15: got 00 expected 20
   ...
   172705.0 ns: 32 frame headers checked for DSCP CS1 and the IPv4 checksum
   64 errors
   BENCH FAIL

The same copy, and three others, were run through every run in both
simulators:

.. list-table::
   :header-rows: 1

   * - Copy of the RTL
     - Runs that fail
     - First error
   * - release 1.1
     - all but ``idle``, which sends no frame
     - ``byte 15 (DSCP, ECN) is 00, expected 20 (DSCP CS1, ECN 0)``
   * - release 1.1 with byte 15 set to 0x20 and the checksum logic left as
       it was
     - all but ``idle``
     - ``IPv4 header checksum is e8f1, bytes 14 to 33 sum to 0020, not ffff
       (e8d1 would be right)``
   * - release 1.1 with byte 15 set to 0x20 and 0x20 added at the folded
       header sum
     - none
     -
   * - the one above, with a parser that also requires byte 15 of a
       configuration packet to be 0x00
     - ``config``
     - ``frame differs from packet 0 of offload 1 at byte 4: got 0b expected
       0c``, because the marked packet that moves the address was dropped

The last two copies stand in for the changed RTL, which had not been
committed when these runs were made.

Runs
----

Every run applies both resets and then configures the block over the receive
stream, which design review R6 asks for, and every run but ``idle`` checks the
offload that follows. In the four-state simulator every run also checks that
no control output is unknown after reset (R1, R9).

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 12

   * - Run
     - Drives and checks
     - Specification section
     - Design review
   * - ``workload``
     - One interval of 16 spectra with all four lanes enabled and random
       samples, then its offload with ``tx_axis_tready`` high, while the next
       interval keeps every lane busy. All 32 packets are compared byte for
       byte, and ``FIGURE offload_cycles`` is printed. The configuration is
       committed before the first sync, so subbands 0 and 511 of the first
       offload show a clean first interval. This run gives the full-load
       activity for power.
     - Statistics, Offload, Packets
     - R1, R6
   * - ``idle``
     - Reset, a configuration that enables all lanes, then 2,500 cycles with
       ``fb_valid`` low and no receive traffic, while ``fb_sync``,
       ``fb_subband`` and ``fb_data`` take new random values in every cycle,
       as in the invalid cycles of a spectrum. Checks the pass-through and
       that no frame is sent. This run gives the idle activity for power.
     - Pass-through
     - R6
   * - ``config``
     - Packets with a wrong MAC, a wrong IP, both for another chip, a wrong
       port, a bad checksum, 77 bytes, a wrong marker or version, interval
       lengths 15, 171,876 and 0x1000010, a wrong EtherType, IHL or protocol,
       a tkeep hole and a cut frame, all dropped. Each carries a new own
       address, so a wrong acceptance also drops every later packet. A packet
       that moves the address is followed at once by one to the new address,
       which is taken, and by one to the old address, which is dropped. The
       packet that moves the address carries byte 15 as 0x20, which the
       block must ignore. Two
       packets commit before the first start and the second, padded to 101
       bytes, applies. A last packet lands inside the commit window of the
       first sync and must apply whole at that start or at the next one. All
       lanes are enabled at the first sync. In the fifth spectrum of the
       interval a scan capture with ``test_mode`` high presents 24 sample
       sets, which must leave the sums unchanged. A packet then commits an
       interval of exactly 171,875 spectra with every lane on. Interval 0
       must still end and offload at 16 spectra, and interval 1, which takes
       the new length at its start, must pass its 16th spectrum (the 32nd of
       the run) without an offload.
     - Configuration packets, Configuration registers, Configuration commit
       against the interval start, Intervals, Scan
     - R1, R3, G1
   * - ``lanes``
     - Interval 0 runs with no lane and sends nothing. Lanes 0 and 1 are
       enabled at the next start and checked in subbands 0 to 511. At the
       following start lanes 0 and 1 are disabled while their interval is
       drained, lanes 2 and 3 are enabled, and every header field changes.
       Another set of header fields, with all lanes, is committed during that
       offload, so an offload without lane 0 is followed by one with every
       lane. Every configuration packet is longer than 78 bytes (1,514, 81,
       96 and 157 bytes), so fields are taken from packets that end in
       different words.
     - Intervals, Offload, Configuration packets
     - R2, R3
   * - ``bypass``
     - Interval 0 repeats subbands: runs of one subband in every cycle,
       repeats one, two and three sample sets back, within the first spectrum
       and after it, alternating spectra with an idle cycle and spectra valid
       in every cycle. The order of new subbands steps through Gray, paired,
       descending and ascending every two spectra, so repeats meet subbands
       that differ in one address bit. The first spectrum of the offload has
       no idle cycle, so the offload waits and completes once idle cycles
       return. Every sum is compared. Interval 1 ends with a spectrum valid
       in every cycle whose last sample sets add to subbands 2, 1 and 0, and
       the next idle cycle comes three cycles after the ending sync, so the
       drain reads subband 0 as early as it may. A spectrum valid in every
       cycle then starves a frame of that offload, and a core reset falls
       into the gap.
     - Accumulation, Where requests meet, Offload, Resets
     - 
   * - ``stalls``
     - Short random stalls of ``tx_axis_tready`` throughout. Lane 3 is
       disabled for interval 1, and the MAC stalls with 40 beats of packet 31
       taken until interval 1 ends, so interval 1 is lost while the readout
       FIFOs still hold words. The offload then completes with lane 3's data.
       Lane 3 is enabled again for interval 2, whose offload carries overrun
       count 1 and must be aligned.
     - Overrun, Offload
     - 
   * - ``overrun``
     - Short random stalls, and a long stall at beat 200 of packet 8, so
       interval 1 ends during the drain and is lost. Header fields change for
       interval 2. Later interval 3 ends with 36 beats of packet 31 still to
       go, where either outcome is allowed, and the next offload shows which
       one the design took.
     - Overrun, Offload
     - 
   * - ``phases``
     - Five offloads with ``tx_axis_tready`` high, one for each idle
       position, stepped down from 4 to 0 so that no change of position makes
       five valid cycles in a row. Prints ``FIGURE offload_cycles`` for each
       and checks that ``tx_axis_tvalid`` stays high within every frame. Two
       more offloads run beside spectra with an idle cycle in every four,
       three and then two cycles after the sync, so the idle read slots of
       the drain fall on odd and then on even cycles. Their times are printed
       but not judged, because the limit is stated for one idle cycle in five.
     - Offload, Transmit stream
     - R7
   * - ``rx_traffic``
     - Beamlet frames at full rate, some to the block's own address on
       another port, then a packet that moves the address and must be taken.
       64 runt frames back to back and a packet straight after them that may
       be dropped. Short, cut and malformed frames, 256 more runts, a long
       frame with idle cycles that meets a full FIFO, and a packet after 32
       cycles without beats that must be taken. Eight runt bursts, each
       followed by a frame that arrives at the full FIFO and pauses after its
       first word until the FIFO has drained. The rest of that frame is a
       configuration packet to the block, which must not be taken. 100
       one-beat frames back to back with a packet straight after them that
       may be dropped, then 100 more and a packet after 32 cycles without
       beats that moves the address and must be taken. Five sweeps of 30
       bursts of three-beat frames, which fill the eight-word FIFO between
       the two words of a frame (see `Receive FIFO sweeps`_). Each burst ends
       in a configuration packet cut into a three-beat frame and a second
       frame, and neither may be taken. A packet straight after the last
       burst may be dropped, and one after 32 cycles without beats must be
       taken. Random traffic continues through the interval and its
       offload.
     - Receive stream, Configuration packets
     - R10
   * - ``core_reset``
     - A core reset of 20 cycles in mid-stream and in the middle of a receive
       frame, whose rest is a configuration packet to a new address that must
       be discarded. A packet after it must be taken. A core reset at beat
       100 of packet 1, with a packet offered during it that must be taken in
       the first cycle of ``rx_axis_tready``. Then a sweep over the end and
       the start of a frame, with a new interval and offload after each
       reset: the MAC holds beat 335 of packet 2, so the frame ends whole,
       the reset falls freely at beats 331 and 333, and the MAC holds beat 1
       and beat 5. The last offload must be complete. The first sample set
       allowed after each reset passes through.
     - Resets
     - R4, R5
   * - ``net_reset``
     - A net reset of 32 cycles in the middle of a receive frame, then a
       packet offered as the port opens, which must be taken and applies to
       the next interval. Six net resets during one offload: with beat 0,
       beat 100, 335 and 334 beats of a frame taken, right after a frame and
       after its first beat. Every frame after each reset must be whole and
       expected, and the next offload must be complete.
     - Resets
     - R4, R5
   * - ``resets_random``
     - Starts from a random state with both resets at their minimum length.
       Both resets together in mid-packet. Core resets while the MAC holds a
       frame with 333, 334 and 0 beats taken, which end the frame one beat
       short, whole, and after its first beat. A configuration after each
       reset must be taken, and the last offload must be complete.
     - Resets
     - R4, R5, R9
   * - ``net_reset_tx``
     - 16 net resets of 32 cycles, each judged on its own: from the fourth
       net_clk edge after ``net_rst_n`` falls until the reset ends,
       ``tx_axis_tvalid`` and ``rx_axis_tready`` must be low, so no beat is
       presented. An error names the case, the edge and the beat seen, and
       the run ends with a verdict line for each reset. Seven core resets
       while a frame is open, each followed 18 to 27 ns later by a net reset
       while the frame is being ended for the core reset, at offsets near
       18.5, 20.5, 22.5, 24.5 and 26.5 ns with ``tx_axis_tready`` high, and
       near 21 and 24 ns with ``tx_axis_tready`` low from the net reset on;
       a configuration and a new offload follow each. Then, in each of three
       offloads, two net resets while a frame waits for data under spectra
       valid in every cycle, with ``tx_axis_tready`` low from the net reset
       on and then high throughout, and one while beat 329, 330 or 331 of
       packet 31 is presented, when the frame is lost and the offload is
       complete. Every frame after each reset must be whole and expected,
       and the last offload must be complete. The project's simulations and
       ``make ci`` run it; sign-off's bench takes the other twelve runs,
       because it takes twelve at most.
     - Resets, Transmit stream, Offload
     - R4, R5

The two ``config`` cases at the interval bound were seen to fail in Verilator
on copies of the RTL that differ only in the parser's upper bound, built with
the make include and a changed file list (``DESIGN_LISTS=``). The RTL as
committed passes the run.

.. list-table::
   :header-rows: 1

   * - Bound of the copy
     - Step that fails
     - First error
   * - 156,250, the previous parser
     - the interval of 171,875
     - ``frame sent while the model expects none``
   * - 171,876
     - the fault ``interval 171876``
     - ``offload incomplete: 32 frames still expected``

Power checks
------------

``sst_power_checks`` is bound into ``tb_ullapool_sst`` and reads registers of
the design by their hierarchical names. It samples them on the falling edge of
core_clk, where all of them are settled, and reports through the bench's own
error count, so a failure ends the run with ``BENCH FAIL``. It arms once the
core logic has been held in reset for six cycles after power-up, and pauses
while ``test_mode`` is 1 and for 8 cycles after it, because the roots then run
on scan_clk. Its first line in every log is ``power checks armed``.

Clock gates
~~~~~~~~~~~

Each of the five regional gates is driven by an enable register in the clock
control. The register takes the gate's conditions of cycle t at the edge that
ends it, and the gate passes the edge after that. The check therefore compares
each enable register in cycle t+1 with the conditions of cycle t, in both
directions: a closed gate while a condition holds and an open gate while none
holds are both errors. The conditions are those of the interface
specification, section Clock gating, read from these signals:

.. list-table::
   :header-rows: 1

   * - Gate
     - Condition
     - Signal
   * - lane a
     - core logic in reset or out of it for less than 4 cycles
     - lane pin ``rst_n`` low in any of cycles t-3 to t+1 (the pin is the
       core reset one register later)
   * - lane a
     - lane enabled or pending enable, and a valid sample set one cycle away
     - active or pending-and-committed ``lane_enable`` bit a, and ``fb_valid``
   * - lane a
     - valid sample set still in the lane pipeline
     - lane pin ``in_valid`` in cycle t, t-1 or t-2, which covers edges L0 to
       L3
   * - lane a
     - drain request, ``drain_busy`` or ``ro_valid``
     - lane pins ``drain_start``, ``drain_busy`` and ``ro_valid``
   * - packetizer
     - reset and 4 cycles after it
     - the packetizer's reset in any of cycles t-4 to t
   * - packetizer
     - offload pending or in progress
     - the interval logic's offload flag, set at the starting sync and
       cleared when the last word of packet 31 has been taken
   * - packetizer
     - a readout FIFO holds a word
     - any lane pin ``ro_valid``
   * - packetizer
     - transmit FIFO not empty
     - the FIFO's write pointer differs from the read pointer that the core
       side had synchronized by the edge before, unless that edge flushed the
       FIFO, or a write to the FIFO is under way
   * - packetizer
     - its side of the transmit FIFO being flushed
     - the write side's flush

The transmit FIFO is taken as not empty until the core side can know that it
has been read, because the read pointer reaches the core side through its
synchronizer only. In every run the enable registers of the design follow
these conditions exactly. The top's own drain flag, which the clock control
uses in place of the lane's ``drain_start``, never holds a gate open beyond
``drain_start``, ``drain_busy`` and ``ro_valid``.

Memory enables
~~~~~~~~~~~~~~

Every lane has five macros, and each macro has a read port (A) and a write
port (B). The check follows every lane in its own clock edges, from its pins,
as the interface specification, sections Lane pipeline and Drain and readout,
describes it. A sample set enters at the edge after the lane pin ``in_valid``
was high (L0), unless the lane's registered reset was low. A drain starts at
the edge that registers a rising ``drain_start`` and reads 512 words. In every
cycle, each port's enable (``A_MEN`` and ``B_MEN`` at the macro) may be high
only for an access that the lane needs at the next edge:

.. list-table::
   :header-rows: 1

   * - Port
     - Access
     - Rule
   * - read
     - sample read
     - a sample set was registered at L0 at the last edge, so the read is
       latched at L1
   * - read
     - drain read
     - no sample set at L0, a drain is running with fewer than 512 words
       read, the read is latched no earlier than the fourth edge after the
       edge that registered ``drain_start``, and the words read and not yet
       popped at the lane pin ``ro_pop`` are fewer than ``READOUT_DEPTH``
   * - write
     - accumulated word
     - a sample set is at L2, so the write lands at L3
   * - either
     - every access
     - the lane clock passes the next edge

An enable that is unknown after reset is an error too. The check does not ask
for an access that the lane leaves out, because a missing read or write
changes the sums, which the offload checks catch. From release 1.4 the lane
leaves out the read of a first-spectrum sample, whose read word the sum does
not use, and the check passes as before: on the workload run the macros
take 13,205 reads against release 1.3's 14,229, 1,024 fewer, one for each
first-spectrum sample, while every drain still reads its 512 words (counted
by a bind file on both RTLs, not kept).

Showing the checks fail
~~~~~~~~~~~~~~~~~~~~~~~

Each check was seen to fail on a copy of the RTL with one fault, built with
the make include and a changed file list (``DESIGN_LISTS=``). The copies are
not kept in the repository. Every copy below fails in both simulators, and the
unchanged RTL passes every run in both. The copies before the last were run
when the bench had twelve runs, without ``net_reset_tx``.

.. list-table::
   :header-rows: 1

   * - Fault in the copy
     - Runs that fail
     - First error
   * - packetizer's gate enable register held at 1
     - all 12
     - ``clock gate of the packetizer open although none holds, conditions
       of the cycle before: none``
   * - bit 2 of the transmit FIFO count held at 1 in the gate's term
     - all 12
     - the same
   * - bit 2 of the transmit FIFO's write-side count held at 1
     - all 12
     - the same
   * - write enable of macro 4 held at 1 in every lane
     - all 12
     - ``lane 0 write port enabled (macros 10000) with no sample set at L2``
   * - pipeline stage L2 left out of the lane gate
     - ``config``, ``lanes``, ``stalls``, ``net_reset``
     - ``clock gate of lane 0 closed although a condition holds, conditions
       of the cycle before: sample_in_pipeline``
   * - drain wait counter held at 0 in every lane
     - all but ``workload``, ``idle``, ``config`` and ``bypass``
     - ``lane 0 drain read latched at edge 3 after the registered drain_start
       rose, before edge 4``
   * - transmit stream dropping ``tx_axis_tvalid`` on a close only while
       the TX FIFO holds words (release 1.6's RTL)
     - ``net_reset_tx``, 13 of its 16 resets
     - ``net reset case 2 (net_rst_n 20.0 ns after core_rst_n, frame open
       after 27 beats, tx_axis_tready high throughout): tx_axis_tvalid high
       after edge 4``

Receive FIFO sweeps
~~~~~~~~~~~~~~~~~~~

The receive FIFO holds 8 words, and a word carries two beats. One-beat frames
give it a word in every net_clk cycle and fill it at once. Three-beat frames
give it two words in three cycles, about 104 million words a second against
the 100 million that the core side reads, so it fills slowly, and always
between the two words of a frame. Longer frames never fill it.

Each burst of ``rx_traffic`` starts after 64 cycles without beats, when the
FIFO is empty, and ends in a configuration packet to the block that moves its
address. The packet is cut after byte 11: its first 12 bytes are a
three-beat frame, and bytes 8 on follow as a frame of their own two cycles
later. A block that kept the first word of the short frame after losing its
second would read that word and the next frame as one whole packet, and every
later packet to the old address would then be dropped. In the specification
the short frame is dropped whole, so neither frame is taken. The burst before
the cut packet grows by one frame from one burst to the next. Within a sweep,
every burst starts at the same phase of core_clk, which repeats every 25
net_clk cycles, so the FIFO fills at the same frame of every burst and exactly
one cut packet meets it full at its second word. The five sweeps take five
phases, 2 ns apart.

A copy of the RTL that sets no end marker for a lost last word passes the
other eleven runs and fails ``rx_traffic`` in both simulators with ``frame
differs from packet 0 of offload 1 at byte 5``, the first byte of the moved
address. A trace of the unchanged RTL shows one cut packet per sweep losing
its second word, and 84 such losses in the three-beat bursts in all.

Mutants
-------

Sign-off draws mutants of the RTL and runs the sign-off bench on each, that is
the port checks without the power checks. The rows below are the results on
release 1.7's RTL in each level's sign-off under its main configuration
(runs/release-1.7.rst). In the lane's draws four mutants of the whole draw and
one of the control draw were proved equivalent, and one and two set aside by
rule. In the top's whole draw one was set aside, and in its control draw one
was proved equivalent and one set aside. A mutant's number names a draw of one
run, so the same number can name another change in another release.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Caught
     - Survivors
   * - ``ullapool_sst``
     - all
     - 27 of 30
     - 10, 25, 27
   * - ``ullapool_sst``
     - control
     - 19 of 20
     - 111
   * - ``sst_lane``
     - all
     - 30 of 30
     -
   * - ``sst_lane``
     - control
     - 18 of 20
     - 97, 105

Four survivors break a rule of the interface specification that no port
shows. The power checks catch the top's three on copies of the RTL with the
same fault (see `Showing the checks fail`_). Those copies were made before the
readout was narrowed, in files that the change left as they were.

- Top 10 holds bit 2 of the transmit FIFO count at 1 in the packetizer gate's
  term, and top 25 holds it at 1 in the FIFO's write-side count. Both keep the
  packetizer's gate open when nothing is pending (section Clock gating).
  Top 25 also fills the FIFO less deep, which costs an offload time but keeps
  it within its limit.
- Top 27 inverts lane 0's reset in the drain wait, so the counter stays at its
  reset value and the first drain read is latched at the third edge after the
  registered ``drain_start`` instead of the fourth (section Drain and
  readout). The read still follows the last write, so the sums are right.
- Lane 105 lets the drained-bank register follow ``drain_bank`` during the
  whole drain, although ``drain_bank`` need only be stable while
  ``drain_start`` is high. The top holds ``drain_bank`` for the whole drain,
  so the lane reads the same bank, and only a bench of the lane alone could
  tell.

One breaks no rule that the specification states:

- Lane 97 makes the readout FIFO's last entry (entry 3) load on every push.
  That entry holds a word only when the FIFO is full, and a push is then
  taken only together with the shift, when it writes that entry anyway, so
  no output can change.

One breaks a rule that no run of this bench can reach:

- Top 111 holds bit 23 of the interval index at 0. It shows only after 2^23
  interval starts, and the index cannot be set from the ports.

Limits of the bench
-------------------

The bench sees only the ports, so it cannot tell which internal event set an
outcome that the specification leaves open. Where two outcomes are allowed the
run passes with either.

The idle position is counted within the 640-cycle slot. Relative to the sync,
positions 0 and 4 give the same steady pattern, so the five offloads of
``phases`` cover four distinct patterns after the sync and differ only where
the position changes.

Frames lost to a net reset are not counted against a limit. A design that
drops more frames than it must after a net reset still passes, as long as the
frames that follow are whole and expected.

The bench does not exercise scan shift or the 32-bit wrap of the interval
index, and it completes intervals of 16 spectra only, so the upper bits of the
40-bit sums are always the sign. The interval of 171,875 spectra in ``config``
is never completed, and no statistics header is seen with an interval length
of 171,875. The reset value of ``interval_length`` is not observable either,
because every run configures the block before its first sync. ``test_mode``
is 1 only in the scan capture of ``config``, and ``scan_en`` is never 1. A
memory that is enabled in scan shift but neither read nor written changes no
port, so the bench cannot check that the memories are disabled in shift.

Faults that change only speed pass as long as the ports stay within the
specification. A drain that keeps fewer reads in flight or a transmit FIFO
that is filled less deep is invisible while every offload completes within
8,000 cycles and every frame is sent without gaps. A clock gate that stays
open, a memory enable without an access and a drain read before the fourth
edge are caught by the power checks, and so only through the make targets.

Three lane port rules are only exercised as far as the top uses them. The top
keeps ``drain_bank`` stable for the whole drain, not only while
``drain_start`` is high. It reads ``ro_data`` only in the two cycles after its
own ``ro_pop``, and it pops one lane at most once in eight cycles, where the
rule allows once in three. A lane that relied on any of them would still
pass.

A receive frame word that is not the last of its frame has not been seen to
meet a full FIFO. The FIFO fills only under one-beat and three-beat frames,
and between two three-beat frames it always gains a place in the cycle
without a write. A block that mishandles only that case still passes.
