Ullapool-SST specification
==========================

Ullapool-SST is the subband statistics and offload block of the station
beamformer chip, built in IHP SG13G2. Each chip serves four dual-polarized
antennas, so a station of 96 antennas uses 24 chips. The block passes the
filterbank's subband stream to the beamformer at a fixed latency of two
cycles. For each antenna it integrates XX*, YY* and the complex XY* of every
subband over a programmable interval of 16 to 171,875 spectra, which reaches
1 s at a core clock of 100 MHz and of 110 MHz, and sends the result to the
10GbE MAC as 32 UDP packets. Configuration arrives as UDP packets on the MAC's
receive stream.

The block is one top level, ``ullapool_sst``, that holds four copies of one
hardened lane, ``sst_lane``. What you see at the ports, the packet formats,
the configuration registers and the reset behaviour are given in the
interface specification. This document gives the structure behind them, the
clocking, the floorplan and the budgets.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Work
   * - ``sst_passthru``
     - top
     - S1 at the west pins, S2 at the east pins
   * - ``sst_interval``
     - top
     - spectrum count, interval start, bank and first-spectrum flags, active
       interval length and lane enables, offload start
   * - ``sst_header``
     - top
     - active header fields, interval and overrun counts, offload copy of
       the header and lane mask, Ethernet, IPv4, UDP and statistics header
       words, IPv4 checksum
   * - ``sst_lane``
     - lane
     - capture, correlator, accumulator with forwarding, bank memory of five
       macros, drain engine, readout FIFO
   * - ``sst_offload``
     - top
     - drain requests, lane merge, landing buffer, zero fill of disabled
       lanes
   * - ``sst_packetizer``
     - top
     - word and packet counts, payload words, FIFO room, discard after a
       flush
   * - ``sst_async_fifo``
     - top
     - TX FIFO (16 words of 64 bits) and RX FIFO (8 words)
   * - ``sst_tx_stream``, ``sst_rx_stream``
     - top
     - 64-to-32 and 32-to-64 bit conversion on net_clk
   * - ``sst_config``
     - top
     - configuration parser and committed registers
   * - ``sst_clock_ctrl``, ``sst_reset_sync``
     - top
     - clock muxes, regional gates and their enables, reset sequencing

A sample set on ``fb_*`` is registered in S1 at the west pins. The sync logic
sees ``fb_valid`` and ``fb_sync`` at the pins and registers, at the same
edge, each lane's valid bit, the bank bit and the first-spectrum flag. Each
lane captures its X and Y samples from the S1 bus where the bus passes it.
S2 at the east pins drives ``bf_*`` one cycle after S1, so the stream leaves
two cycles after it arrived.

Lane pipeline
~~~~~~~~~~~~~

Each lane keeps its two banks in one memory of 1024 words of 160 bits, built
from five two-port macros ``RM_IHPSG13_2P_1024x32_c2_bm_bist``. The address is
``{bank, subband}``. Port A only reads and port B only writes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Work
   * - L0
     - capture registers at the lane inputs
   * - L1
     - port A latches the read address; eight products registered, each as
       p/16 rounded down and a round-up bit
   * - L2
     - read data registered at the macro pins (rd_q); four terms registered,
       which completes the rounding
   * - L3
     - port B writes the sum of rd_q (or a forwarded sum) and the term
       (the term alone on the first spectrum)

The read of sample n+1 is latched before the write of sample n, and the read
of sample n+2 coincides with it. The macro has no conflict handling, so the
lane keeps the last two writes and forwards them when bank and subband match.
The drain engine reads the other bank in idle slots (no valid sample at L0)
into the readout FIFO of ``READOUT_DEPTH`` words.

The 40-bit sums cannot overflow in an interval of fewer than 2^18 spectra.
A product rounded to 20 bits has a magnitude of at most 2^18, the full-scale
square 2^22 divided by 16. A term is the sum or difference of two such
products, so its magnitude is at most 2^19. With one sample set per subband
and spectrum, an interval of N spectra adds N terms into each sum, which then
stays within N x 2^19, below 2^37 for N under 2^18. A 40-bit two's complement
sum holds any magnitude below 2^39, four times that bound. The interval length
register and the spectrum counter are 18 bits wide, so every interval that the
parser accepts is shorter than 2^18 spectra. At the longest, 171,875 spectra,
a sum stays within 171,875 x 2^19 (90,112,000,000), about a sixth of 2^39.

Timing of the lane is set by the macro. At the slow corner its read data
arrives 7.4 to 7.55 ns after the clock, 7.93 ns with the 5% derate, which
leaves about 1.5 ns for the wire to rd_q, setup, uncertainty and skew. So
rd_q is placed at the macro pins and has nothing in front of it. The
accumulate path (rd_q, forwarding mux, 40-bit add, macro data setup) takes
about 4.5 ns. The macros' hold requirement is 1.02 to 1.16 ns at the slow
corner, so their clock pins are planned about 0.3 ns early and about 1,100
memory inputs get hold cells.

Offload
~~~~~~~

At an interval start the sync logic swaps the banks, and the offload copy in
``sst_header`` keeps the lane mask and header fields of the finished
interval. The copy stands beside the packetizer, and only the interval
length, the lane enables, the bank and the count events come from the sync
logic. The header unit also builds the frame header from the copy and
computes its IPv4 checksum. The packetizer sends it the word and packet
counts and takes back the one 64-bit header word that they select, so 72
nets cross between the two in place of the 286 bits of the copy. The
checksum registers run on the packetizer's clock, and the packetizer waits
three cycles at an offload start for them to settle. The offload raises a
drain request for each lane of the mask. The drains deliver one 160-bit word
a lane every five cycles, 128 bits a cycle for four lanes.

A lane sends each popped word on its 80-bit ``ro_data`` as two beats in
consecutive cycles, high half first. Each lane's readout passes a stage at the
lane that takes either that lane's beat or the bus from its outer neighbour.
Lanes 0 and 1 feed a bus that flows east and lanes 3 and 2 one that flows
west, and an OR joins the two at the merge register in the middle of the band.
The merge register passes one beat a cycle into a landing buffer of two
160-bit words in front of the packetizer. The offload pops the lanes in turn,
one word every second cycle while the landing buffer has room for every word
in flight. The readout therefore moves 80 bits a cycle, and a stalled
transmit stream loses no beat.

The packetizer takes 64 bits a cycle into the asynchronous TX FIFO, and the
net side reads 64 bits every 2 net_clk cycles (12.8 ns, 5 Gb/s) and sends
them as 32-bit beats. An interval is 10,752 beats at full MAC rate, 68.8 us or
6,881 core_clk cycles at 100 MHz and 7,569 at 110 MHz. That leaves 1,119
cycles at 100 MHz and 431 at 110 MHz of the 8,000-cycle target for start-up
and gaps, so packets leave back to back. In simulation the first
payload word is written to the TX FIFO 17 to 20 cycles after the edge that
swaps the banks, depending on the phase of the idle slot. The net side starts
a frame only when the header and two payload words are in the FIFO.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Tree
   * - ``core_clk``
     - 9.091 ns (10.0 ns in the requirements)
     - chip clock generator, middle of the south edge
     - trunk to a root cluster of five regional gates
   * - ``net_clk``
     - 6.4 ns
     - 10GbE MAC, east edge
     - compact tree in the net region, under 2 ns
   * - ``scan_clk``
     - 40.0 ns
     - south edge
     - both trees in scan shift

The modes are ``func`` and ``shift``. A clock mux at each root
(``sst_clock_mux``) selects ``scan_clk`` when ``test_mode`` is 1.
``core_clk`` and ``net_clk`` are asynchronous. Only Gray-coded FIFO pointers
and two-flop synchronizers (``sst_sync``) cross between them.

Regional gating
~~~~~~~~~~~~~~~

The core trunk runs from the south pin to a root cluster at the middle of
the south edge. There, five latch-based gates with a test enable
(``sst_clock_gate``, around ``sg13g2_slgcp_1``) feed one branch to each
lane's ``clk`` pin and one into the offload region. Their test enable is
``scan_en``, so every gate is open in shift. The pass-through, the
configuration parser with the RX FIFO read side, the sync logic, the reset
logic, the gate-enable registers and every synchronizer stay on the ungated
trunk, because the beamformer needs the stream whenever the chip runs.

Each enable is computed in the top and registered in a flop beside its gate,
with nothing after it. The enable registers reset to 1, so every gate is open
during reset and for 4 cycles after it, which every synchronous reset needs
to reach the lanes. The lookahead for a lane is ``fb_valid`` at the pin,
sampled at the same edge as S1. Because an enable is launched at a leaf and
ends at a gate near the root, its path loses most of the insertion delay.
It is budgeted at 9.091 - 3 - 0.3 ns and its logic is kept to one or two
levels.

Local gating
~~~~~~~~~~~~

A register bank of 16 flops or more whose load enable is high in under a
third of the cycles that its clock runs, on the workload run, has a gate of
its own in place of a hold path. The pass-through registers, the
configuration parser and the sync logic get no local gate. The local gates
use the same wrapper and cell as the regional gates, with ``scan_en`` as test
enable, so every bank shifts with its chain. A gated bank has no load enable.
Its flops take their next value at every edge of the gated clock, and the
gate opens only in a cycle that loads the bank.

In each lane the readout FIFO holds ``READOUT_DEPTH`` (4) entries of 160 bits,
which load only while a bank drains. Each entry is one bank, except the head,
which is split into two banks of 80 bits because its high half also loads on
the first step of a pop. A pop leaves in two steps. The first moves the head's
low half into its high half, and the second (the shift, ``low_half_q``) moves
every entry down by one word. The FIFO's count and flags load every cycle and
stay on the lane clock. You find the five gates of a lane as the
``sg13g2_slgcp_1`` cells under ``u_fifo``.

.. list-table::
   :header-rows: 1

   * - Bank
     - Gate
     - Flops
     - Enable
   * - readout FIFO head, bits 159:80
     - ``u_fifo.g_entry[0].g_head.u_gate_high``
     - 80
     - push into entry 0, first step of a pop or shift
   * - readout FIFO head, bits 79:0
     - ``u_fifo.g_entry[0].g_head.u_gate_low``
     - 80
     - push into entry 0 or shift
   * - readout FIFO entries 1 and 2
     - ``u_fifo.g_entry[n].g_shift.u_gate``
     - 160 each
     - push into the entry or shift
   * - readout FIFO entry 3
     - ``u_fifo.g_entry[3].g_last.u_gate``
     - 160
     - push into the entry
   * - TX FIFO rows 0 to 15
     - ``u_tx_fifo.g_row[n].g_gated.u_gate``
     - 65 each
     - write of the row
   * - RX FIFO rows 0 to 7
     - ``u_rx_fifo.g_row[n].g_gated.u_gate``
     - 74 each
     - write of the row
   * - landing buffer entries 2 and 3
     - ``u_offload.g_landing[n].g_last.u_gate``
     - 80 each
     - beat landing in the entry
   * - packetizer ``current_q``
     - ``u_packetizer.u_gate_current``
     - 128
     - ``merge_take``
   * - header ``index_q``
     - ``u_header.u_gate_index``
     - 32
     - ``advance_index`` or reset
   * - header ``overrun_q``
     - ``u_header.u_gate_overrun``
     - 16
     - ``count_overrun`` or reset
   * - header ``active_*_q``
     - ``u_header.u_gate_active``
     - 216
     - ``cfg_apply`` or reset
   * - TX stream ``next_word``
     - ``u_tx_stream.u_gate_next``
     - 65
     - FIFO read (``rd_en``)
   * - TX stream ``upper_data``, ``upper_last``
     - ``u_tx_stream.u_gate_upper``
     - 33
     - ``take_next``
   * - RX stream ``low_data``, ``low_keep``
     - ``u_rx_stream.u_gate_low``
     - 36
     - first beat of a pair
   * - RX stream ``word``
     - ``u_rx_stream.u_gate_word``
     - 73
     - ``emit``

The four lanes hold 20 local gates in front of 2,560 flops. The TX FIFO rows
take their clock from the offload branch, so a row's clock passes the
regional gate and then its own. The RX FIFO rows hang on the ``net_clk``
root.

The top's own banks add ten gates in front of 759 flops. Each gate takes the
clock that its bank had before: the offload branch for the landing buffer and
``current_q``, the ``core_clk`` root for the header, and the ``net_clk`` root
for the two streams. The header's banks have a synchronous reset, so their
gates also open while ``core_rst`` is asserted. ``u_gate_upper`` is the one
local gate whose enable starts at a port (``tx_axis_tready``). The head
entries of the landing buffer, the header's offload copy, the packetizer's
``fifo_wr_data`` and the TX stream's ``beat_data`` load in a third of the
cycles or more and keep their hold paths.

The macros' read port is not enabled for a sample of the first spectrum of an
interval, because that sample's sum starts from its term alone and the read
word would be discarded. The sample still holds port A for its cycle, and the
drain reads only in slots without a valid sample. At an interval of N spectra
this removes one sample read in N.

The lane's operand registers ahead of the multipliers (``in_x_q`` and
``in_y_q``, 48 flops) load only while ``in_valid`` is high, so the multipliers
see no new operands on an invalid cycle. They load on about four cycles in
five and keep a hold path. The pass-through's registers are unchanged.

Resets
~~~~~~

``core_rst_n`` and ``net_rst_n`` are synchronized in their own domains by
``sst_reset_sync``, and the logic uses them synchronously. A reset of one
domain first closes the ports and flushes the other side of each crossing.
Only then, at least 3 core cycles later, does it reach the logic behind the
port. At its end the logic leaves reset first and the port reopens after the
release has crossed. Each lane's ``rst_n`` comes from a register of the top.

Partitions
----------

Every lane input is registered at the lane boundary and every lane output
comes from a register, so each path between the top and a lane is one cycle
of wire. Its budget is split in the two SDC files (see the flow guide). The
lane's ports are all on its south edge, facing the top band.

Floorplan
---------

The die is a rectangle of about 1.35 to 1, 3,269.76 by 2,422.98 um. A top band
of 56 rows runs along the whole south edge, and the four lanes stand above it
side by side, lane 0 in the west, each 779.52 by 2,177.28 um, with plain
channels of 40.32 um between them and a halo of 4 rows over the band.

In each lane the five macros form one column with orientations N and FS
only, their pin edges facing logic. From south to north: the main logic
region next to the band, macro 0 (N), macro 1 (FS), logic band 1, macro 2
(N), macro 3 (FS), logic band 2, macro 4 (N). A spine of 90 um on one side
links the bands, because Metal1 to Metal4 are blocked over the macros. Each
macro's read registers, select, adders and history registers are placed in
the region that its pins face, so the spine carries the products, addresses,
controls, carries and drained words, about 290 nets beside macros 0 and 1.
Utilization is 52% of the lane outside the macro footprints, and no region
is placed above 70% but band 2's rows between macros 3 and 4, at 74.3%,
which stands open in ``signoff/pending``.

The top band holds seven regions that fill it without channels, ordered by
the buses between them: the S1 stage at the west pins, the root logic, the
parser, the header copies and words, the offload and packetizer over the clock cluster
at the middle of the south edge, the TX FIFO, and the net region at the east
pins (S2, the stream modules, the RX FIFO and the net-side registers). The
band carries the 203-bit pass-through bus, the two 80-bit readout buses that
flow in from both ends to the merge register, the RX FIFO's read data to the
parser and the buses between neighbouring regions.

Routing uses Metal1 to Metal5 and TopMetal1. TopMetal2 belongs to the chip
grid and stays empty. A lane routes on Metal1 to Metal5 with Metal5 straps
across its macros. The top's TopMetal1 straps cross the whole die, join the
lanes' Metal5 straps and are the block's supply pins. The static IR drop of
3% per rail is split as 2.0% in a lane and 1.0% in the top.

Outline
~~~~~~~

The outline was derived from the first synthesis and placement and frozen
with the RTL, and derived again after the outline revision, which moved the
offload beside the packetizer and placed each macro's slice in its own region.
The flow guides give every size in detail.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Lane
     - 779.52 x 2,177.28 um (1,697,233 um2)
     - macro width 685.49 um, 5 um halos, a 90 um spine and 1.92 um edges
       across; five macro slots of 102 rows, one row between each
       back-to-back pair, 18 rows of main region, 27 of band 1 and 17 of
       band 2, in rows of 3.78 um
   * - Top band
     - 56 rows (211.68 um)
     - the cut budget on the synthesized netlist and the window of 58%: 56
       rows route and hold the placed cells at 57.9%
   * - Die
     - 3,269.76 x 2,422.98 um (7,922,563 um2, 1.35 to 1)
     - four lanes at a pitch of 819.84 um (40.32 um channels) and 15.36 um
       edges across; band, a 4-row halo under the lanes, the lane and a
       15 um margin up

The goals for the outline follow from the utilization targets. The lane's
placed cells (207,800 um2) at 52% beside its five macros (1,320,836 um2) and
its edge ring (14,535 um2) give at most 1,740,000 um2. Four lanes at that
goal, the top's placed cells (456,500 um2 when the goal was set) at 58% in a
band across the die, the 40 um channels, an 8-row halo and the edges give
about 3,310 by 2,491 um, at most 8,250,000 um2. Both outlines meet their
goals (runs/lane-r10.rst, runs/top-r10.rst).

The lane places at 51.57% of its rows outside the macros. The spine's width is
set by the signals between the regions: with each slice in its own region
about 290 nets cross beside macros 0 and 1, and spines of 85 to 88 um
overflowed the global route. Release 1.3 ordered the band's regions by the
nets between them and narrowed the merged readout to 80 bits (runs/band-r01.rst).
Release 1.4's local gates took the held banks' multiplexers out, the lane lost
three band rows and the band four rows, and the header words moved into the
header unit so that 56 rows route (runs/lane-r13.rst, runs/top-r12.rst). With
release 1.6's readout depth of 4 the lane holds 12,487 placed cells against
the estimated 16,000, while the top holds 22,866 against 10,000; the block's
72,814 lie nearer the planned 74,000 than depth 5's 77,329 (runs/grade-r05.rst).

Spare cells and metal fill
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane holds eight spare clusters, one in each logic band and one in the
spine beside each macro, and the top holds one about every 200 um along the
band in each region. A cluster holds two NAND2, two NOR2, two inverters, an
AOI21, an OAI21, a MUX2, an XOR2, a buffer and two scan flops with reset,
beside shared tie cells. The spare flops are clocked from the tree of their
region from the start (the lane's clock, the ungated core_clk taps, or
net_clk in the net island) and sit in the scan chains of their domain.

The clusters enter in the layout flow, right after the floorplan, and not in
the RTL. Synthesis removes logic whose outputs are open, so spares in the RTL
would have to be kit cells instantiated and kept there, and the testbench,
coverage and mutants would read them. Added after synthesis, they lie outside
what equivalence compares with the RTL: the spare flops feed only the scan
path, which equivalence holds off with ``scan_en`` at 0, and sign-off's
equivalence and structure checks passed with them and no entry of their own.
The ECO stage of each level checks that no repair has changed a spare cell
or its ties.

Each level carries its own metal fill, Metal1 to Metal5 in a lane and Metal1
to TopMetal1 at the top, made before the ECO and the final extraction so that
the parasitics count it. TopMetal2 is left to the chip.

Release 1.5 is a metal-only change of release 1.4's top, which raises the
parser's interval bound to 171,875 spectra. The lanes are release 1.4's
layouts unchanged. The top's change is made on spare cells and touches Metal1
to Metal4 and Via1 to Via3 only.

Test
----

The block has full scan with synchronous resets. Flops are swapped for scan
flops after the floorplan and stitched by location after the first global
placement. Each lane has 4 chains and the top 9, of which 6 hold core_clk
registers and 3 net_clk registers, 25 in all. Each has at most 650 flops,
none mixes the core and net trees, and none ends on a synchronizer's first
stage. The top holds about 4,400 flops, 1,600 of them in the two
asynchronous FIFOs, so it needs more chains than the 4 first planned.

Targets
-------

Timing is judged at the slow corner (1.08 V, 125 C) with 5% OCV, and hold
also at the fast corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Setup uncertainty
     - 0.3 ns core_clk and scan_clk, 0.2 ns net_clk
   * - Hold uncertainty
     - 50 ps
   * - core_clk insertion delay
     - at most 5.1 ns to every flop and macro clock pin
   * - core_clk skew
     - 0.5 ns within a lane, and no higher than release 1.3's 0.481 ns; 0.8 ns
       across the block
   * - net_clk insertion delay and skew
     - 2.7 ns and 0.5 ns
   * - Gate-enable slack
     - not negative at both corners
   * - Standard-cell power at full load, typical corner, workload run
     - at most 76.3 mW, 10% below release 1.3's 84.82 mW
   * - Idle standard-cell power
     - at most 9.84 mW and at most 15% of full load
   * - Sign-off's power figure
     - below release 1.3's at both levels (56.84 mW a lane, 256.99 mW the
       block)
   * - Stream latency
     - constant, at most 5 cycles (2 as built)
   * - Offload
     - 32 packets within 8,000 core_clk cycles of the sync
   * - Cells
     - about 16,000 a lane and 10,000 in the top (estimates)
   * - Static IR drop
     - 2.0% in a lane, 1.0% in the top
