Ullapool-SST interface
======================

Ullapool-SST sits between the filterbank and the beamformer. It passes their
subband stream through at a fixed latency, integrates auto- and cross-power
statistics for four dual-polarized antennas, and sends them to the 10GbE MAC as
UDP packets. It is configured by UDP packets that arrive on the MAC's receive
stream. This document gives what you see at the ports and in the configuration
registers, fully enough to verify the block from. Numbers are decimal unless
written with ``0x``, and multi-byte packet fields are big-endian (network
order).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``core_clk``
     - 9.091 to 10.0 ns (110 to 100 MHz), signed off at both
     - sample stream, lanes, statistics memories, packetizer, configuration
   * - ``net_clk``
     - 6.4 ns
     - both AXI4-Stream interfaces
   * - ``scan_clk``
     - 40.0 ns
     - every register in scan shift

``core_clk`` and ``net_clk`` are asynchronous to each other. In functional mode
``test_mode`` and ``scan_en`` are 0. In scan shift ``test_mode`` and
``scan_en`` are 1 and every register is clocked by ``scan_clk``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``fb_valid``
     - in
     - 1
     - core
     - sample set valid
   * - ``fb_sync``
     - in
     - 1
     - core
     - first sample set (subband 0) of a spectrum, read only with ``fb_valid``
   * - ``fb_subband``
     - in
     - 9
     - core
     - subband index
   * - ``fb_data``
     - in
     - 192
     - core
     - eight complex samples, see `Sample format`_
   * - ``bf_valid``, ``bf_sync``, ``bf_subband``, ``bf_data``
     - out
     - 1, 1, 9, 192
     - core
     - the same stream, two cycles later
   * - ``tx_axis_tdata``, ``tx_axis_tkeep``
     - out
     - 32, 4
     - net
     - statistics packets to the MAC
   * - ``tx_axis_tvalid``, ``tx_axis_tlast``
     - out
     - 1 each
     - net
     -
   * - ``tx_axis_tready``
     - in
     - 1
     - net
     -
   * - ``rx_axis_tdata``, ``rx_axis_tkeep``
     - in
     - 32, 4
     - net
     - every frame that the MAC receives
   * - ``rx_axis_tvalid``, ``rx_axis_tlast``
     - in
     - 1 each
     - net
     -
   * - ``rx_axis_tready``
     - out
     - 1
     - net
     - high whenever neither domain is in reset
   * - ``core_clk``, ``net_clk``, ``scan_clk``
     - in
     - 1 each
     -
     - clocks
   * - ``core_rst_n``, ``net_rst_n``
     - in
     - 1 each
     - none
     - asynchronous active-low resets, see `Resets`_
   * - ``chip_id``
     - in
     - 5
     - static
     - chip identifier strap (0 to 31), tied at chip level, south edge
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 25 each
     - scan
     - scan chains, see `Scan`_

Sample format
~~~~~~~~~~~~~

Sample k (0 to 7) of ``fb_data`` is ``fb_data[24k+23:24k]``. Its I part is
bits ``[24k+23:24k+12]`` and its Q part bits ``[24k+11:24k]``, both 12-bit two's
complement. Sample 2a is the X polarization and sample 2a+1 the Y polarization
of antenna a, which lane a (0 to 3) integrates.

Pass-through
------------

Whatever is presented on ``fb_*`` in cycle t appears on ``bf_*`` in cycle t+2,
all 203 bits, whatever the lanes or the configuration do. The latency is
exactly 2 core_clk cycles and never changes. ``bf_valid`` and ``bf_sync`` are
0 from at most 12 cycles after ``core_rst_n`` falls through the second cycle
after it is sampled high. ``bf_data`` and ``bf_subband`` are not reset and, in
functional mode, follow the input with the same latency at all times, so they
can be unknown in the first two cycles after power-up.

The filterbank presents a sample set in four cycles of every five. A spectrum
is 512 sample sets (subbands 0 to 511 in order) and takes 640 cycles. The block
itself does not rely on the order of the subband indices, nor on the pattern of
valid cycles, except as stated in `Offload`_.

Statistics
----------

Correlation
~~~~~~~~~~~

For each valid sample set, lane a takes X = Xi + jXq (sample 2a) and
Y = Yi + jYq (sample 2a+1) and forms eight 12 x 12 signed products:
XiXi, XqXq, YiYi, YqYq, XiYi, XqYq, XqYi and XiYq. Each 24-bit product p is
rounded to 20 bits as r(p) = p / 16 rounded to the nearest integer, with ties
to the even integer. The four terms are:

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Width
   * - XX
     - r(XiXi) + r(XqXq)
     - 21 bits signed
   * - YY
     - r(YiYi) + r(YqYq)
     - 21 bits signed
   * - Re XY
     - r(XiYi) + r(XqYq)
     - 21 bits signed
   * - Im XY
     - r(XqYi) - r(XiYq)
     - 21 bits signed

Accumulation
~~~~~~~~~~~~

Each lane keeps, for each subband, four 40-bit two's complement sums in one
160-bit word, ``{XX[39:0], YY[39:0], Re[39:0], Im[39:0]}`` with XX in bits
159:120. A lane integrates a sample set only when it is enabled for the
current interval (see `Intervals`_) and an interval is running. A sample set
that carries the first-spectrum flag writes its sign-extended terms alone. Any
other sample set adds its terms to the stored sums of its subband. This holds
for sample sets of one subband in consecutive cycles too, so a subband that
repeats within the first spectrum keeps only its last term. Sums wrap modulo
2^40. With one sample set per subband and spectrum they cannot overflow in any
interval that the block accepts (Ullapool-SST specification, section Lane
pipeline).

A subband that receives no first-spectrum sample set in an interval reports
an unspecified value for that interval.

Intervals
~~~~~~~~~

The first ``fb_sync`` (with ``fb_valid``) after core reset starts interval 0.
A sync in the first 3 cycles after ``core_rst_n`` is sampled high may be
ignored, so the first sync should come later.
An interval is N spectra long, where N is taken at its start. The N-th sync
after the one that started it starts the next interval. The sample sets of the
first spectrum of every interval carry the first-spectrum flag. Sample sets
before the first sync after reset are passed through but not integrated.

A spectrum is 640 core_clk cycles at any clock. The longest interval that a
configuration packet can set, 171,875 spectra, is therefore 1.1 s at 100 MHz
and 1 s at a core clock of 110 MHz. The reset value of 156,250 spectra is 1 s
at 100 MHz. At 110 MHz you set a 1 s interval with a configuration packet
whose interval length is 171,875.

At each interval start the block looks at the mask of lanes that were enabled
during the interval that just ended:

1. If the mask is not zero and no offload is in progress, the block latches
   the mask and the header fields that were active during the ended interval
   (`Configuration registers`_), starts its offload and swaps the
   integrating bank. The offload uses only this latched copy.
2. If the mask is not zero and an offload is still in progress, the ended
   interval is lost (see `Overrun`_). Nothing is latched, and the offload in
   progress keeps its own copy.
3. If the mask is zero, nothing is sent.

In every case a pending configuration, if one was committed, then becomes
active for the new interval (see the configuration commit against the
interval start under `Where requests meet`_).

The interval index is a 32-bit count of interval starts since core reset,
from 0, that wraps. It increments at every start, whether the interval is
sent, lost or empty.

Offload
~~~~~~~

An offload sends 32 packets in order, p = 0 to 31. Packet p carries subbands
16p to 16p+15, and for each subband the 160-bit words of lanes 0 to 3 in that
order. A lane whose bit is clear in the latched mask is sent as 20 zero bytes
in each of its places.

Each lane reads its finished bank only in idle read slots: cycles in which no
valid sample set of that lane uses the memory read port. With the filterbank's
four valid cycles in five, this gives one read a lane every five cycles, so
the lanes deliver the 16 subbands of a packet in 80 cycles, and the readout
moves its 64 words in 128 cycles, while the MAC takes about 215 cycles to send
it. When
``tx_axis_tready`` stays high, the last beat of packet 31 is accepted within
8,000 core_clk cycles of the cycle in which the sync that ended the interval
was on ``fb_sync``, whichever of the four positions the idle cycle takes
relative to the sync. This holds for any pattern in which ``fb_valid`` is low
at least once in every five cycles. If ``fb_valid`` is high in every cycle, no
read slot of an enabled lane is idle and the offload waits until one is.

The filterbank leaves ``fb_valid`` low at least once in every five cycles.
Only then are frames sent without gaps. Under longer runs of valid sample sets
during an offload, ``tx_axis_tvalid`` can fall within a frame. The frame's
content is unchanged.

An offload is complete when the packetizer has taken the last word of
packet 31 from every lane in the mask. Until then the latched mask and header
fields are kept. The TX FIFO holds 16 words of 8 bytes, so completion comes
shortly before the last beat of packet 31 leaves. Seen at the ports, an
interval that ends after the last beat of packet 31 was accepted finds the
offload complete, and one that ends while more than 48 beats of packet 31 are
still to be accepted finds it in progress. In between, either can happen.

Overrun
~~~~~~~

If an interval with a non-zero mask ends while an offload is still not
complete, that interval is lost. Its bank is not swapped, so the next interval
integrates into the same bank, starting from its first-spectrum flag. The
offload in progress continues undisturbed with its own mask and header. The
overrun count (16 bits, wrapping) increments and is carried in the header of
every later offload.

Packets
-------

Frame layout
~~~~~~~~~~~~

Each statistics packet is one Ethernet II frame of 1,344 bytes without
preamble and FCS, which the MAC adds. Byte offsets are within the frame.

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
     - Value
   * - 0
     - 6
     - destination MAC
     - latched ``dst_mac``
   * - 6
     - 6
     - source MAC
     - latched ``own_mac``
   * - 12
     - 2
     - EtherType
     - 0x0800
   * - 14
     - 1
     - version, IHL
     - 0x45
   * - 15
     - 1
     - DSCP, ECN
     - 0x20 (DSCP CS1, ECN 0)
   * - 16
     - 2
     - total length
     - 1330
   * - 18
     - 2
     - identification
     - ``{interval index[10:0], p[4:0]}``
   * - 20
     - 2
     - flags, fragment offset
     - 0x4000 (don't fragment)
   * - 22
     - 1
     - TTL
     - latched ``ttl``
   * - 23
     - 1
     - protocol
     - 17 (UDP)
   * - 24
     - 2
     - header checksum
     - IPv4 header checksum of bytes 14 to 33
   * - 26
     - 4
     - source IP
     - latched ``own_ip``
   * - 30
     - 4
     - destination IP
     - latched ``dst_ip``
   * - 34
     - 2
     - UDP source port
     - latched ``src_port``
   * - 36
     - 2
     - UDP destination port
     - latched ``dst_port``
   * - 38
     - 2
     - UDP length
     - 1310
   * - 40
     - 2
     - UDP checksum
     - 0 (not computed)
   * - 42
     - 22
     - statistics header
     - see below
   * - 64
     - 1,280
     - payload
     - 64 words of 20 bytes

Byte 15 marks every statistics packet for the scavenger class, DSCP CS1, so
that a switch queues it behind the beamlet frames that share the MAC's link.

The header checksum is the one's complement of the one's-complement sum of the
ten 16-bit words in bytes 14 to 33, taken with the checksum field at 0. The
words of a header as sent therefore sum to 0xFFFF. The fixed part of the header
(the words 0x4520, 0x0532 and 0x4000, and the protocol as 0x0011) sums to
0x8A63, and the TTL, the identification and the two IP addresses add the rest.

Statistics header, at frame offset 42:

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 1
     - marker 0x53
   * - 1
     - 1
     - format version 0x01
   * - 2
     - 2
     - latched ``station_id``
   * - 4
     - 1
     - ``chip_id`` strap, bits 7:5 zero
   * - 5
     - 1
     - latched lane mask in bits 3:0, bits 7:4 zero
   * - 6
     - 1
     - packet number p (0 to 31)
   * - 7
     - 1
     - subbands in the packet, 16
   * - 8
     - 4
     - interval index of the reported interval
   * - 12
     - 4
     - interval length N of the reported interval
   * - 16
     - 2
     - first subband, 16p
   * - 18
     - 2
     - overrun count at the start of the offload
   * - 20
     - 2
     - reserved, 0

Payload word w (0 to 63) starts at frame offset 64 + 20w and belongs to
subband 16p + w/4 (integer division) and lane w mod 4. It holds XX, YY, Re XY
and Im XY in that order, each as 5 bytes, most significant byte first.

Transmit stream
~~~~~~~~~~~~~~~

A frame is 336 beats. Beat b carries frame bytes 4b to 4b+3, byte 4b in
``tx_axis_tdata[7:0]``. ``tx_axis_tkeep`` is 0xF on every beat and
``tx_axis_tlast`` is high on beat 335 only, and 0 whenever
``tx_axis_tvalid`` is 0. Once a frame has started,
``tx_axis_tvalid`` stays high until its last beat has been accepted, except
when a core reset aborts it (see `Resets`_). Between frames it may be low.
The AXI4-Stream rules hold: once ``tx_axis_tvalid`` is high, it and the beat
stay unchanged until ``tx_axis_tready`` is high.

Configuration
-------------

Receive stream
~~~~~~~~~~~~~~

The receive stream also carries beamlet traffic and is never stalled:
``rx_axis_tready`` is high whenever neither domain is in reset. Frames may be
of any length from one beat. Every beat but the last of a frame must have
``rx_axis_tkeep`` 0xF. The last beat's ``rx_axis_tkeep`` has its set bits in
the low byte lanes. A frame's bytes are numbered as in the transmit stream.

The receive FIFO holds 8 words of 8 bytes. Back-to-back short frames can
arrive faster than the core side reads them. A frame that cannot be stored
whole is dropped whole. Frames that arrive while the end marker of such a
dropped frame is still waiting for space are dropped too. A frame that
follows at least 32 net_clk cycles without beats is always stored.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A frame is a configuration packet, and is committed when its last beat has
been taken, if all of these hold:

1. It was stored whole, and no beat but the last has ``tkeep`` other than 0xF.
2. It is at least 78 bytes long.
3. The destination MAC (bytes 0 to 5) equals the committed ``own_mac``.
4. The EtherType (bytes 12, 13) is 0x0800 and byte 14 is 0x45.
5. The protocol (byte 23) is 17.
6. The IPv4 header checksum over bytes 14 to 33 is correct (their
   one's-complement sum is 0xFFFF).
7. The destination IP (bytes 30 to 33) equals the committed ``own_ip``.
8. The UDP destination port (bytes 36, 37) is 0x5353 (21331).
9. The payload marker (byte 42) is 0x43 and its version (byte 43) is 0x01.
10. The interval length (bytes 46 to 49) lies from 16 to 171,875.

Every other frame is dropped without effect. A packet whose interval length
is out of range is dropped whole, and its lane enables and header fields are
not taken either. Bytes past 77 are ignored, and so are the IPv4 total length,
the fragment fields and the UDP length and checksum. Byte 15 (DSCP and ECN) is
not checked either, so a configuration packet can carry any marking, 0x20 as
the statistics packets do or 0x00. Its word still counts in the header
checksum of rule 6. Because the addresses must match the block's own, a packet
for another chip of the station is dropped even if a switch floods it.

Configuration payload, at frame offset 42:

.. list-table::
   :header-rows: 1

   * - Offset
     - Size
     - Field
   * - 0
     - 1
     - marker 0x43
   * - 1
     - 1
     - version 0x01
   * - 2
     - 2
     - ignored
   * - 4
     - 4
     - ``interval_length``
   * - 8
     - 1
     - ``lane_enable`` in bits 3:0 (bits 7:4 ignored)
   * - 9
     - 1
     - ``ttl``
   * - 10
     - 2
     - ``station_id``
   * - 12
     - 6
     - ``dst_mac``
   * - 18
     - 6
     - ``own_mac``
   * - 24
     - 4
     - ``dst_ip``
   * - 28
     - 4
     - ``own_ip``
   * - 32
     - 2
     - ``src_port``
   * - 34
     - 2
     - ``dst_port``

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

Each field exists three times: the committed value (written by a configuration
packet), the active value (taken from the committed one at an interval start),
and the value latched for the offload at the end of each interval. Only the
committed ``own_mac`` and ``own_ip`` are used for matching configuration
packets, so a new address is answered as soon as it is committed.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Reset value
     - Use
   * - ``interval_length``
     - 18
     - 156,250
     - spectra per interval (N)
   * - ``lane_enable``
     - 4
     - 0
     - lanes that integrate
   * - ``ttl``
     - 8
     - 64
     - IPv4 TTL
   * - ``station_id``
     - 16
     - 0
     - statistics header
   * - ``dst_mac``
     - 48
     - ff:ff:ff:ff:ff:ff
     - destination of statistics packets
   * - ``own_mac``
     - 48
     - 02:53:53:54:00:(``chip_id``)
     - source of statistics packets, and configuration address
   * - ``dst_ip``
     - 32
     - 255.255.255.255
     - destination of statistics packets
   * - ``own_ip``
     - 32
     - 10.83.84.(32 + ``chip_id``)
     - source of statistics packets, and configuration address
   * - ``src_port``
     - 16
     - 0x5354
     - UDP source port
   * - ``dst_port``
     - 16
     - 0x5354
     - UDP destination port

After core reset every lane is disabled, so nothing is sent before the block
is configured. The reset values of ``own_mac`` and ``own_ip`` follow
``chip_id``, so the 24 chips of a station can be addressed apart from the
first packet on.

Where requests meet
-------------------

Same subband in consecutive cycles
  The memory has no conflict handling, so the lane forwards the sums of the
  previous one or two sample sets of the same bank and subband. The result is
  exactly as if each sample set had been added in order.

Drain read against sample read
  A valid sample set always takes the memory read port. The drain only uses
  idle slots, so it never delays or disturbs integration.

Drain against the last writes of an interval
  The first drain read of a bank comes after the last write of the ended
  interval has landed, so the drain reads final sums.

Configuration commit against the interval start
  A configuration packet whose last beat is accepted at least 64 core_clk
  cycles before a starting sync is on ``fb_sync`` applies at that start. One
  whose last beat is accepted after the core_clk edge that samples that sync
  applies at the next start. In between, the packet applies whole at one of
  the two, which one is not specified. Of several packets committed before one
  start, the last one applies.

Overrun
  See `Overrun`_. The offload in progress wins, and the ended interval is lost.

Configuration and beamlet traffic
  Frames are taken in order. Beamlet frames never delay the stream, and any
  frame that does not match is dropped without effect.

Resets
------

``core_rst_n`` and ``net_rst_n`` are asynchronous at the pins and each is
synchronized in its own domain. Both clocks must run during either reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 20 core_clk cycles
   * - ``net_rst_n``
     - 32 net_clk cycles

A reset of one domain first closes the ports and flushes the other domain's
side of each crossing, and only then reaches the logic behind the ports. At
its end the logic behind each port leaves reset before the port opens. No
port accepts a transfer while the logic behind it is in reset.

Core reset
  Sets every configuration register to its reset value, disables every lane,
  forgets the interval state, the interval index and the overrun count, and
  drops any offload in progress. ``rx_axis_tready`` falls, and the net side
  drops the rest of a receive frame that was open, through its ``tlast``,
  once ``rx_axis_tready`` is high again. If a transmit frame is open, the net
  side first completes the beat that it presents. If that beat was not the
  frame's last, it then sends one more beat with ``tx_axis_tlast`` high, and
  then holds ``tx_axis_tvalid`` low. If that extra beat is the frame's beat
  335, it carries its true data and the frame is complete and correct.
  Otherwise its data is not specified, and the frame is shorter than its IPv4
  length, so receivers drop it. From 60 ns after ``core_rst_n`` falls the net
  side sends at most the beat that it presents and one beat with
  ``tx_axis_tlast``, and starts no frame. Sample sets on ``fb_*`` from the
  fourth cycle after ``core_rst_n`` is sampled high are passed through and,
  once the block is configured, integrated.

Net reset
  Closes both AXI4-Stream ports at once (``rx_axis_tready`` and
  ``tx_axis_tvalid`` low). ``net_rst_n`` is taken to reset the MAC's stream
  interface too, so a frame open at a net reset is abandoned by both. The core
  side drops a configuration frame that was open. A configuration packet whose
  last beat is accepted less than 4 net_clk cycles before ``net_rst_n`` falls
  may be lost. While the net side is in reset the packetizer discards every
  packet that it makes, and after it up to the next packet boundary, so every
  frame sent after the reset is whole. The offload continues, the lanes'
  drains complete, and the configuration is kept.

The ports close within these bounds, and the logic behind them enters reset
only later:

.. list-table::
   :header-rows: 1

   * - Event
     - Port closed
   * - ``core_rst_n`` falls
     - ``rx_axis_tready`` low within 60 ns
   * - ``net_rst_n`` falls
     - ``rx_axis_tready`` and ``tx_axis_tvalid`` low within 4 net_clk cycles

``rx_axis_tready`` is high again within 8 net_clk cycles after the later of
the two resets ends. A net reset ends at the net_clk edge that samples
``net_rst_n`` high. A core reset ends at the core_clk edge that samples
``core_rst_n`` high, and counts 8 net_clk cycles later. Cycles after
``core_rst_n`` is sampled high count from the cycle that begins at the sampling
edge, which is the first. A beat offered in the first cycle that
``rx_axis_tready`` is high is taken.

A side of a crossing that is flushed stays flushed until the other side has
left reset and its pointer has crossed at zero, so a flush never reads a
pointer in transit.

After power-up the state is unknown, so both resets must be applied, together
or one after the other, before the block is used. From then on either can be
applied alone at any time.

Scan
----

The block has full scan and synchronous resets. ``scan_in[4a+3:4a]`` and
``scan_out[4a+3:4a]`` are the four chains of lane a. ``scan_in[24:16]`` and
``scan_out[24:16]`` are the top's own chains. Chains 16 to 21 hold the top's
core_clk registers and chains 22 to 24 its net_clk registers. No chain holds
more than 650 registers or mixes the two clock trees. In scan shift every clock gate is open, every register is
clocked by ``scan_clk``, and the statistics memories are disabled. While
``test_mode`` is 1 the memories are never written.

Lane partition
--------------

Each lane is a hardened block, ``sst_lane``. Its ports are all on its south
edge. Every lane input is registered at the lane boundary and every lane
output comes straight from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - the lane's regional gated core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous active-low reset from a register of the top, registered
       like the other inputs, so the lane ignores its inputs in the first
       cycle with ``rst_n`` high. It is low for at least 16 cycles.
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains
   * - ``in_valid``
     - in
     - 1
     - sample set for this lane (enabled, interval running)
   * - ``in_subband``
     - in
     - 9
     - subband index
   * - ``in_x``, ``in_y``
     - in
     - 24 each
     - X and Y samples, I in bits 23:12, Q in bits 11:0
   * - ``in_bank``
     - in
     - 1
     - bank that integrates this sample set
   * - ``in_first``
     - in
     - 1
     - first-spectrum flag
   * - ``drain_start``
     - in
     - 1
     - drain request, held by the top until it sees ``drain_busy``
   * - ``drain_bank``
     - in
     - 1
     - bank to drain, stable while ``drain_start`` is high
   * - ``drain_busy``
     - out
     - 1
     - drain engine active
   * - ``ro_valid``
     - out
     - 1
     - readout FIFO holds a word that can be popped
   * - ``ro_data``
     - out
     - 80
     - half of the readout FIFO head, high half first
   * - ``ro_pop``
     - in
     - 1
     - take the head (one cycle per word)

Lane pipeline
~~~~~~~~~~~~~

Edges are counted from the edge that registers a sample set at the lane
inputs (L0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Work
   * - L0
     - capture X, Y, valid, subband, bank and first-spectrum flag
   * - L1
     - memory read port latches ``{bank, subband}``; eight products registered
       as p/16 rounded down with a round-up bit
   * - L2
     - read data registered at the memory pins; four terms registered, with
       the rounding completed
   * - L3
     - memory write port writes the stored sum (or a forwarded one) plus the
       term, or the term alone on the first spectrum

A read slot is idle at L1 when no valid sample set is at L0.

Drain and readout
~~~~~~~~~~~~~~~~~

A drain starts when the registered ``drain_start`` rises. ``drain_busy`` is
high from the next edge until the last of the 512 words of the bank has
entered the readout FIFO. The drain reads subbands 0 to 511 of ``drain_bank``
in order, in idle slots only, and issues a read only when the FIFO has room for
it and for the reads already in flight. Its first read is latched no earlier
than the fourth edge after the edge that registered ``drain_start``.

The readout FIFO holds ``READOUT_DEPTH`` words (2 to 6), each as two 80-bit
halves. ``ro_data`` shows the half at its head, and ``ro_valid`` is high while
the FIFO holds a whole word that has not started to leave. If the top holds
``ro_pop`` high in cycle t, the lane registers it at the end of that cycle and
sends the head word in the two cycles that follow:

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``ro_data``
     - ``ro_valid``
   * - t+1
     - bits 159:80 (XX and YY)
     - high, not yet showing the pop
   * - t+2
     - bits 79:0 (Re and Im)
     - high only if a further word can be popped

The top raises ``ro_pop`` only for a word it has seen with ``ro_valid`` high,
and pops at most one word every three cycles from one lane. The drain can
refill the popped word's place with a read latched at the end of cycle t+2 or
later.

At the top, the merge register takes one beat from the lanes' readout buses in
every cycle and passes it to a landing buffer of two 160-bit words in front of
the packetizer. The top pops a word only when the landing buffer has room for
it beside every word popped earlier and not yet taken by the packetizer, so a
stalled transmit stream holds the pops back and no beat is lost. Words are
popped from the lanes in turn, and a pop never follows another in the next
cycle. With room in the buffer a word is popped every second cycle, so the
readout moves 80 bits a cycle.

Clock gating
~~~~~~~~~~~~

Each lane's clock is closed when the lane has no work, and so is the clock of
the packetizer. The gate of lane a is open when the core logic is in reset or
left it less than 4 cycles ago, or when lane a is enabled or pending enable
and a valid sample set is one cycle away or still in its pipeline, or while
the top's drain request for lane a is set, ``drain_busy`` is high or
``ro_valid`` is high. The packetizer's gate is open in reset and for 4 cycles
after it, while an offload is pending or in progress, while any readout FIFO
holds a word, while the transmit FIFO is not empty, and while its side of the
transmit FIFO is being flushed. Gating changes no result at the ports.
