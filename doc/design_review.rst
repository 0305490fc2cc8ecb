Design review
=============

The plan of record was reviewed before design work by reviewers who had no
part in it and got only the requirements and the plan. They worked concrete
cases through it and reported only faults they could show. A second round of
cases, found by reading the plan and the requirements, followed later. The
table keeps each finding, its fix or the reason for none, and the bench run or
flow run that covers it. Bench runs are named by their ``+test=`` argument
(see the verification guide).

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - R1
     - After reset the lane gates close two cycles after the synchronized
       reset releases, because every lane is disabled. A lane then sees its
       reset at its next gated edge, which clears the first sample of the first
       interval, and that subband accumulates onto uninitialized memory. With
       enable registers that reset to 0 no gated register is ever reset.
     - The enable registers reset to 1, and every gate stays open during reset
       and for 4 cycles after it.
     - ``config`` (reset, enable at the first sync, subbands 0 and 511 of the
       first offload), the four-state simulation
   * - R2
     - A lane enabled at an interval start misses its first sample, because
       the gate lookahead samples ``fb_valid`` with the old enable.
     - The lookahead uses the active or the committed pending enable.
     - ``lanes`` (lanes enabled and disabled at boundaries, subbands 0 and 511)
   * - R3
     - The offload used the next interval's lane mask and header. The first
       configuration sends 32 packets of uninitialized memory, and a lane
       disabled at a boundary either sends zeros for its finished interval or
       hangs the merge because its gate closed.
     - The mask and header fields are latched at the interval start and used
       alone for the offload. An interval with no lane is not sent. A drain
       request flag in the top keeps the lane's gate open.
     - ``config`` (first configuration), ``lanes`` (lane disabled during an
       offload, header fields changed during an offload)
   * - R4
     - The RX port accepted 1 to 4 beats after the core side was in reset, and
       ``tx_axis_tvalid`` stayed high for 2 to 3 beats.
     - A reset first closes the ports and flushes the other side of each
       crossing, and reaches the logic behind the port at least 3 core cycles
       later. The minimum reset lengths allow for it.
     - ``core_reset``, ``net_reset``, ``resets_random`` (pin-level bounds on
       ``rx_axis_tready`` and ``tx_axis_tvalid``, an access in the first cycle
       after each reset), ``net_reset_tx`` (the transmit port closed within
       4 net_clk cycles of every net reset, also with the TX FIFO empty or
       just after a core reset, runs/reset-r01.rst)
   * - R5
     - A core reset in mid-packet left a frame open without ``tlast``, and a
       net reset let the packetizer finish a packet whose header was lost.
     - A core-side flush ends an open frame with one ``tlast`` beat. After a
       net-side flush the packetizer discards up to the next packet boundary.
       ``net_rst_n`` also resets the MAC's stream interface, which the
       integration notes state.
     - ``core_reset``, ``net_reset`` (every frame after a reset is whole, the
       short aborted frame is the only malformed one)
   * - R6
     - The RX FIFO read side was on a gated clock, so after reset with no lane
       enabled the block could never be configured.
     - The RX FIFO read side belongs to the parser on the ungated trunk.
     - the first configuration after reset in every bench run
   * - R7
     - ``tx_axis_tvalid`` dropped after the header of packet 0 for some
       positions of the idle slot, because the first payload word arrives 10
       to 14 cycles after the swap.
     - A 16-word TX FIFO, and the net side starts a frame only with the header
       and two payload words present.
     - ``phases`` (all five idle-slot positions), the ``tvalid`` monitor in
       every run
   * - R8
     - The lane spine was counted both as cell area and as the only vertical
       routing, which put the rows at 79%.
     - A spine of 100 to 130 um holds only macro-side logic and keeps about
       200 Metal4 tracks free. No region above 70%. Spine width and band
       heights come from the first global route.
     - the lane's first global route and its congestion map, and the
       floorplan check's density report

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - R9
     - ``bf_sync`` was unknown after reset.
     - S1 and S2 reset their sync bits too.
     - the four-state simulation, the latency monitor
   * - R10
     - Back-to-back one-beat frames fill the RX FIFO.
     - A frame that cannot be stored whole is dropped whole.
     - ``rx_traffic``
   * - R11
     - The readout muxes had no placement room in the bus channel.
     - A small placement region at each lane holds its readout mux.
     - the top floorplan and its check
   * - R12
     - ``READOUT_DEPTH`` cannot offset the cells that placement adds.
     - Cells are counted at synthesis and at the first placement, and the
       depth is set from the placed count.
     - the cell-count record of the trial netlist run
   * - R13
     - Hold into the memories was understated (1.02 to 1.16 ns at the slow
       corner).
     - Plan a 0.3 ns memory clock advance and about 1,100 hold cells.
     - hold at both corners in sign-off, the clock report's lane skew

Not adopted
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Case
     - Claim
     - Reason
   * - N1
     - Choosing ``READOUT_DEPTH`` to reach the cell total is padding.
     - The requirements give the range 2 to 6 for trial synthesis to settle.
       Every depth in range serves the function, and no logic outside that
       parameter is added for size.
   * - N2
     - The net_clk insertion target of 2.7 ns cannot be spent on the AXI
       outputs.
     - Port budgets count from the mean clock arrival at the port registers,
       so insertion does not eat into the 3.5 ns output delay. The net tree is
       still kept compact, and the integration notes state the convention.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - S1
     - The parser accepted any IPv4 UDP packet to the configuration port, which
       all 24 chips share, so a packet for chip 7 flooded by a switch would
       reconfigure chip 3.
     - A configuration packet must match the block's own MAC and IPv4
       address. Their reset values follow the new ``chip_id`` strap inputs,
       so each chip can be addressed from the first packet.
     - ``config`` (packets for another MAC or IP dropped, a new own address
       answered once committed)
   * - S2
     - A drain counted as complete while the readout FIFOs still held the last
       words. An interval ending then replaced the latched mask, and a lane
       disabled in it lost its last four words and stayed four subbands late
       until reset.
     - An offload is complete only when the packetizer has taken the last
       word of packet 31 from every lane. Until then the overrun rule applies
       and the latched mask and header are kept.
     - ``stalls`` (stall near the end of packet 31 with lane 3 disabled in the
       next interval)
   * - S3
     - A frame aborted by a core reset after 335 accepted beats had the right
       length and could carry a wrong last beat.
     - The net side holds the word it serializes through the flush, so an
       abort beat that is beat 335 carries its true data.
     - ``core_reset`` (reset swept over the end of a frame)
   * - S4
     - An RX frame cut by a reset of one domain left the parser out of step:
       after a net reset the parser took the next frame as the rest of the
       old one, and after a core reset it read the rest of a frame as a new
       header.
     - A net-side flush returns the parser to the start of a frame. After a
       core reset the net side discards beats through the open frame's
       ``tlast``.
     - ``net_reset``, ``core_reset`` (configuration packet after a cut frame)
   * - S5
     - The RX port reopened while the parser was still in reset, because the
       release also reached the net side first.
     - Only the start of a reset is delayed toward the logic. At the end the
       parser and the FIFO read side leave reset first, and the release then
       passes the synchronizer to open the port.
     - ``core_reset`` (configuration packet offered in the first cycle that
       ``rx_axis_tready`` is high)

Review of the interface specification
-------------------------------------

The interface specification adds the ``chip_id`` straps, the address match,
the ``drain_start`` handshake, the completion rule and the reset bounds to the
plan. It was reviewed the same way, by a reviewer who got only the
requirements, the plan and the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - V1
     - 15 valid cycles and one idle cycle, repeated during an offload, deliver
       4 Gb/s against the MAC's 5 Gb/s, so a started frame runs out of data.
     - The specification states the filterbank's rule (an idle cycle in every
       five) and that longer runs can open gaps within a frame, with its
       content unchanged.
     - ``bypass`` (valid in every cycle during an offload, content checked,
       gaps allowed only there)
   * - V2
     - Whether an interval is sent or lost at an overrun depended on an
       internal event.
     - The rule is restated at the ports with a 48-beat window in which
       either outcome is allowed, and the TX FIFO depth is given.
     - ``stalls``
   * - V3
     - Latching at every interval start overwrote the copy of an offload in
       progress at an overrun.
     - The mask and header are latched only when an offload starts.
     - ``stalls`` (overrun during an offload)
   * - V4
     - The commit window and "dropped whole" depended on an unstated RX FIFO
       depth.
     - The RX FIFO depth (16 words) is given, and a frame after 32 idle
       cycles is always stored.
     - ``rx_traffic``
   * - V5
     - The net port close bound of 3 cycles was too tight for a synchronized
       reset, and other bounds were missing.
     - 4 cycles, a bound for ``bf_valid`` at reset entry, the first usable
       sync, and the edge a net reset is counted from.
     - ``net_reset``, ``core_reset``
   * - V6
     - A core reset while beat 335 was presented would add a one-beat frame.
       The data of an abort beat depended on internal state.
     - No extra beat after a last beat. The abort beat's data is not
       specified unless it is beat 335. ``tx_axis_tlast`` is 0 whenever
       ``tx_axis_tvalid`` is 0.
     - ``core_reset`` (reset swept over the end of a frame)
   * - V7
     - A core reset alone from a random power-up state leaves the net side in
       an unknown state.
     - Both resets must be applied after power-up. Either alone is defined
       from then on.
     - ``resets_random``
   * - V8
     - A flush of one cycle could read a Gray pointer in transit and repeat a
       committed configuration.
     - A flushed side stays flushed until the other side has left reset and
       its pointer has crossed at zero.
     - ``net_reset`` (configuration kept across a net reset)
   * - V9
     - The interval index width and the overflow of the sums were unstated.
     - 32-bit index and 40-bit sums, both wrapping.
     - the reference model
   * - V10
     - ``chip_id`` had no edge, and the lane gate stays open for a disabled
       lane that still drains.
     - ``chip_id`` is on the south edge. The gate rule is deliberate, because
       a disabled lane must still drain its finished interval.
     - the pin order check, ``lanes``
   * - V11
     - ``bf_data`` cannot follow the input in scan shift.
     - The rule holds in functional mode.
     - the latency monitor

Changes after the first placement
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - C1
     - The top holds 4,657 flops (3,185 on core_clk and 1,472 on net_clk), of
       which the two 16-word asynchronous FIFOs hold about 2,200. Four top
       chains of at most 650 flops, one of them for net_clk, hold at most
       1,950 and 650.
     - The top gets 9 chains (6 core, 3 net), so the block has 25 scan ports
       each way. The limit of 650 flops a chain stays.
     - the scan stitch stage's own check, the scan shift simulation
   * - C2
     - A top band of 200 um cannot hold the three islands at 58% (they need
       about 3,840 um of a 3,381 um band at 52 rows), and trial routes
       overflowed up to 124,299 tracks.
     - The band is 120 rows (453.6 um) with an 8-row gap under the lanes,
       which makes the die 3,390.72 by 2,755.62 um (1.23 to 1).
     - the top's trial global routes (top-r01)
   * - C3
     - The lanes synthesize to about 8,300 cells at ``READOUT_DEPTH`` 4,
       half the estimate, so a lane outline set by its macro column and spine
       leaves the rows at 38%.
     - ``READOUT_DEPTH`` is set from the placed count. Once the routing
       adjustments were lowered, the spine was narrowed to 100 um and the
       main region to 28 rows, which places the lane at 48.2%. Narrower
       spines and shorter regions overflowed the trial route. The die
       becomes 3,310.08 by 2,740.50 um (1.21 to 1).
     - the floorplan check, the cell-count record, the trial routes
       (lane-r03, top-r03, lane-r07)

Revision after RTL freeze: closing the outline
----------------------------------------------

The outline revision moves the offload's header copies and counts, the
offload sequencer and the packetizer beside the parser and the TX FIFO,
merges the readout in a chain flowing east, shrinks the RX FIFO to 8 words and
derives the band and the lane's spine again. Its first draft was reviewed once
by a reviewer who got only the requirements and the revised plan. Nothing was
built beyond the revision as reviewed, so no further review was held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - O1
     - A chain of 160-bit register stages into a landing buffer that issues a
       subband only when it has room for four words gives one subband every
       16 cycles, 40 bits a cycle against the net side's 50. The TX FIFO runs
       dry inside frames and 512 subbands take about 8,200 cycles.
     - No chain stages and no landing buffer. Each lane's mux passes its head
       or the bus from the west, and the packetizer pops each lane as before.
       Release 1.3 adds a landing buffer of two words for the narrowed
       readout (interface specification, section Drain and readout).
     - ``workload`` (``offload_cycles`` 6,906, frame checks), ``stalls``
   * - O2
     - A TX FIFO of 8 words never starts a frame, because the net side waits
       for nine words (eight of header and one of payload) and prefetches a
       tenth, and the Gray pointers need a power-of-two depth.
     - The TX FIFO stays at 16 words. Only the RX FIFO shrinks, to 8.
     - ``workload``, ``stalls``, and the receive runs with back-to-back
       one-beat and three-beat frames (see the verification guide)
   * - O3
     - With the packetizer east and the header at the root, about 238
       configuration bits cross from the parser to the root and 287 header
       bits back, about 910 wires against 992 free tracks in a 238 um band.
     - ``sst_header`` holds the header copies, the counts and the offload
       copy beside the packetizer. Only the interval length, the lane
       enables, the bank and the count events cross to or from the root.
     - the count of nets that cross each cut of the placed band and the trial
       global routes (top-r09)
   * - O4
     - A band of 63 rows gives about 781,000 um2 of rows, and 456,500 um2 of
       cells at 58% need 787,000. The draft's chain and landing buffer would
       have added about 157,000 um2.
     - No registers are added, the RX FIFO saves about 600 flops, the halo
       shrinks, and the islands fill the band without channels. A band that
       misses the goal after three attempts is listed with its figure.
     - the trial global routes of top-r09 and top-r10, sign-off's goals check
   * - O5
     - The draft's chain stages and buffer would have added 1,600 to 1,900
       flops to chains 16 to 21, which hold 3,203 of 3,900 possible.
     - No registers are added. The chains are stitched again from the new
       netlist.
     - the scan stitch stage's own check, the scan shift simulation

After release 1.0: spare cells, fill and hand-off constraints
-------------------------------------------------------------

The plan's section on spare cells, metal fill and hand-off constraints that
stand alone was reviewed once, with concrete cases worked against the
released layout's figures. Each finding below is covered by a check or a run
on the design as built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - P1
     - The stitch takes every cell with a scan data pin. A spare scan flop
       left out of the chains, with its scan enable tied low, would load its
       tied data in shift and break its chain, and skipping it fails the lane
       floorplan check, which counts every scan flop into a chain.
     - The spare flops hang on the clock of their region from the start and
       take ``scan_en``, so the stitch puts them into the chains of their
       domain. Lane chains grow from 414 to 418 flops and the top's longest
       from 534 to 539.
     - ``scan-shift`` at both levels, the lane floorplan check
   * - P2
     - The lane's tie-splitting repair gives every tied pin its own tie cell.
       Eight clusters would then add about 3,600 um2 against 3,537 um2 left
       under the lane check's upper bound.
     - Each cluster shares its tie cells, at most eight pins each, and the
       tie cells and nets are fixed and marked do-not-touch, which the repair
       leaves whole. The ECO stage of each level stops the flow if a spare
       cell or tie net was changed.
     - the lane floorplan check (52.09%), sign-off's electrical check, the
       spare check of each level's ECO stage
   * - P3
     - One mean arrival a clock and corner misstates the port budgets by up
       to 0.16 ns at the slow corner, against the top's margins, and the old
       hand-off check compared the view with flat timing under the same
       constraints, so a wrong number passed.
     - The numbered constraints move each budget by the reference
       register's own arrivals at the corner. An input takes the late
       arrival for ``-max`` and the early one for ``-min``. An output is
       captured at the reference register, so it takes the early arrival for
       ``-max`` and the late one for ``-min``, less the credit on the clock
       path shared with its launching register.
     - ``check-handoff`` (every port under both constraint sets, within
       10 ps) and its damaged twin (slow numbers in the fast files, budgets
       at the mean)
   * - P4
     - Fill added later inside the outline would be missing from the block's
       parasitics, sign-off and views. The released lane had Metal1 at
       34.2% and Metal5 at 19.5% against a minimum of 35%, and no TopMetal1.
     - Each level fills by the kit's filler rules ahead of the ECO, Metal1
       to Metal5 in a lane and Metal1 to TopMetal1 at the top, and its
       extractions count the fill as grounded. Only TopMetal2 is left to the
       chip. Sign-off extracts afresh and counts no fill, which stands open
       in signoff/pending.
     - the density runs of both levels (runs/density-r02.rst), ``check-fill``
       and its damaged twin, ``flat-timing`` on the filled parasitics, and
       sign-off's routing, DRC and LVS on the filled layouts

Release 1.2: a metal-only change of the statistics frames' DSCP
----------------------------------------------------------------

The plan's section on the metal-only DSCP change was reviewed once before
any script was written, with cases worked against release 1.1's layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - E1
     - No digest of release 1.1's final DEF or GDS was recorded, and neither
       is committed. A frozen check against a rebuilt base would then compare
       the change with a copy of its own start. A drift of a tool or script
       would pass every check and give base masks that differ from those
       made. The released layout is the final database, after the timing ECO,
       not the filled route.
     - ``runs/base-1.1.sha256`` records the SHA-256 of both levels' final DEF
       and of their GDS with the time stamps cleared. The ECO flow rebuilds
       the base from ``c4bfcc3`` and checks all four digests before it edits.
       A changed base stops it.
     - ``scripts/base_check.py`` in the patch stage. ``eco-check-bad`` sees a
       changed byte in the DEF and in the GDS stop the patch, and a GDS whose
       time stamps alone differ pass. The rebuilt base matched in this
       session and on another machine (runs/base-1.1.rst).
   * - E2
     - The RTL would add the fixed words in the first sum, but the patch
       would put the increment at a later stage chosen by distance. Sign-off
       compares register by register, so its equivalence and RTL checks would
       fail although every frame is right.
     - The stage was chosen first (``base_fold_q``, runs/eco-r01.rst). The
       RTL adds 0x20 at that register and keeps 0x8A43 in the first sum.
     - the equivalence check of the patched netlist against the changed RTL
       before routing (``eco_equivalence``), and sign-off's equiv and rtl on
       the ECO layout
   * - E3
     - A ``[frozen]`` section in the top's main configuration fails the
       all-layer build, which places every cell anew, and the two records
       clash.
     - Each level has a release configuration. It includes the main one
       with the limits, names itself ``NAME-release`` for its own record, and
       adds ``[frozen]``. The main configuration judges the all-layer build
       (``make signoff-all-layer``).
     - sign-off of the ECO layout under the release configurations and of
       the all-layer build under the main one (runs/release-1.2.rst). The
       sign-off command refuses a frozen start that equals the final layout,
       which release 1.1's lane DEF does byte for byte. The lane's frozen
       check therefore starts from release 1.1's netlist (ports, netlist,
       clock tree, logic), and ``eco-check`` compares the lane's DEF and GDS
       with release 1.1's digests.
   * - E4
     - Spares are counted by island but used by reach, and every spare has
       drive 1. Twelve XOR-type cells from XOR2 and MUX2 alone would span six
       clusters and about 880 um, with slews near 2 ns and a ripple carry
       across the same span.
     - The cone takes XOR from AOI21 with NOR2, OAI21 with NAND2, and MUX2,
       in four clusters within about 400 um. A lookahead in east_7 feeds the
       groups of three bits, and two spare buffers split long wires. The cone
       and its estimate were written down first (runs/eco-r01.rst). The
       routed loads came out 1.5 to 1.7 times the estimate, and the cone was
       then rearranged, by cluster and buffer alone (runs/eco-r02.rst).
     - sign-off's slack and electrical checks on the ECO layout, and the
       patched flops' slack in runs/eco-r02.rst (worst setup +1.66 ns,
       worst slew 1.78 ns)

The ECO flow and its checks (``eco-check``, ``eco-check-bad``, the release
configurations) stay with release 1.2's commit, where ``make
release-1.2-signoff`` runs them. The main line no longer holds them.

Release 1.3: area recovery of the top's band
--------------------------------------------

The plan's section on the band's area recovery was reviewed once before any
run, by a reviewer who read the requirements, that section and release 1.2's
records of the band and worked cases with numbers.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - A1
     - A two-beat readout under the old pop rules (no pops in consecutive
       cycles, one lane at most once in three, one merge transfer every
       second cycle) drains 32 bits a cycle, so 32 packets take about 10,400
       cycles against 8,000, and a beat without a pop of its own can find the
       TX FIFO full in a MAC stall and be lost.
     - One ``ro_pop`` per 160-bit word. The lane sends both halves on
       consecutive cycles from its head register, the top selects the lane's
       merge stage for those two cycles, and a two-word landing buffer takes
       a beat every cycle. A word is taken only when the buffer has room for
       every beat in flight. The interface specification states the rule.
     - the workload's ``FIGURE offload_cycles`` (6,907 against 8,000), the
       ``stalls`` and ``overrun`` runs at intervals of 16 spectra with the
       frame checks on every packet, all passing on the locked bench
       (sign-off's bench check, runs/release-1.3.rst)
   * - A2
     - The merged readout and the configuration turn back across the band. A
       west-to-east order counts them once too few, and a cut in the TX FIFO's
       region carries about 820 wires against about 800 tracks at 58 rows.
     - ``scripts/cut_budget.py`` counts each bus along its chain, twice where
       it turns back, and orders the regions by the nets between them. The
       parser stands beside the header copies. The merge flows from both ends
       to the middle, and the readout is 80 bits wide.
     - the budget's check against release 1.2's band and its comparison of
       six arrangements, the placed counts beside the prediction at the
       three busiest cuts, and the trial global routes from 58 rows up
       (runs/band-r01.rst)

Release 1.4: power recovery at full load
----------------------------------------

The plan's section on power recovery was reviewed once before any run, by a
reviewer who read the requirements, that section and release 1.3's records,
and worked cases with numbers.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - W1
     - A lane skew cap below release 1.3's 0.481 ns, with its register spread
       of 0.159 ns, leaves the macro advance too little room, and each of
       about 1,100 macro inputs would then need more hold delay.
     - The lane's skew stays within 0.5 ns and no higher than 0.481 ns, and
       no saving is predicted from the macro inputs.
     - the lane's clock check (0.403 ns slow in the flow, 0.402 ns in the
       clock report), the breakdown's hold-cell line and the macro inputs'
       delay cells, 201 a lane against 229 (runs/power-r01.rst)
   * - W2
     - Gates left to the tree builder become sinks, so their banks arrive a
       gate and a tree late, and padding the free registers instead lifts
       the lane's insertion past its 1.8 ns share.
     - The gated branches are built by script at both levels, each gate at
       its bank and padded on its own, and the 5.1 ns split stays, since the
       lane's insertion is 1.724 ns.
     - the lane's clock check (insertion 1.724 ns), the clock report with
       every local gate's enable slack at both corners and the five regional
       gates by name, sign-off's timing at both levels (runs/lane-r13.rst,
       runs/top-r12.rst)
   * - W3
     - A list of held banks from the RTL alone counts savings that cannot
       occur: the RX FIFO rows are gated already, the TX FIFO storage is
       clocked only while the offload gate is open, and the header's offload
       copy loads on most cycles.
     - Banks are counted from the workload's enable duty and gate-open share
       before any estimate (``make bank-duty``), and the readout FIFOs carry
       most of the saving.
     - the duty table and the estimate beside the measured saving of each
       change (runs/power-r01.rst)
   * - W4
     - The first-spectrum read saving is macro power and vanishes at long
       intervals.
     - It counts toward no part of the 10%, and is reported at both
       interval lengths.
     - the read port's power at 16 spectra, 79.96 to 74.27 mW, and the
       figure worked out for 1 s, about 0.6 uW (runs/power-r01.rst)
   * - W5
     - A band lowered to the window alone may not route, since it loses
       about 15.5 tracks a row.
     - The band's height is chosen from the cut budget on the new netlist
       and the window before the outline is fixed, and the nets per cut are
       reduced first where no height meets both.
     - the budget at 56 rows before and after the header words moved into
       the header unit (877 and 829 nets against 852 tracks), the placed
       counts beside the prediction, and the global route of every trial
       (runs/top-r12.rst)

Releases 1.5 and 1.6: a 110 MHz core clock
------------------------------------------

These findings concern a core clock of 110 MHz. G1 is fixed in release 1.5,
and G2 and G3 in release 1.6, which runs core_clk at 9.091 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - G1
     - A 1 s interval cannot be set at 110 MHz. There 1 s is 171,875
       spectra, and the parser dropped every interval above 156,250, so the
       longest was 0.909 s against the required 16 spectra to 1 s.
     - The bound rises to 171,875 spectra, which is under 2^18 and fits the
       18-bit field, and the model and the bench cases move with it. Release
       1.5 makes the change as a metal-only change of release 1.4's top.
     - ``config`` (intervals of 171,875 and 171,876 spectra), release 1.5's
       sign-off (runs/release-1.5.rst)
   * - G2
     - The fallback pipeline stage for 110 MHz fits neither the area nor the
       power. A carry-save product register stage costs about 350 scan flops
       and 22,000 um2 a lane (estimate), against about 8,400 um2 of cells
       left under the lane's outline goal, and about 7 mW against 2.0 mW of
       power headroom.
     - No stage is added. Booth forms came out slower than the plain product
       in synthesis, so synthesis is given a 7.0 ns bound on the products
       alone, and the Im cross products are built apart so that no logic
       crosses between the bands.
     - the trial table of release 1.5 at 9.091 ns (runs/grade-r01.rst), the
       multiplier forms measured and each fix's predicted and measured slack
       (runs/grade-r03.rst): operand to product -0.744 to +0.293 ns flat,
       lane cells 13,241 to 13,679, standard cells 73.18 mW at 110 MHz; on
       the final layouts with the readout depth of 4 (runs/grade-r05.rst)
       +0.272 ns flat, 12,487 cells a lane, 73.26 mW
   * - G3
     - Removing the operand hold multiplexer would spend the power headroom,
       because it saves 1.66 mW at 100 MHz.
     - The multiplexer stays, and the split of each top-to-lane cycle is
       derived from flat figures at 9.091 ns: 6.1 ns for the top and
       2.991 ns for the lane.
     - the split in the lane's constraints and configuration (flat +0.188 ns
       into the lanes before, +0.390 ns after), and the power breakdown at
       110 MHz (73.18 mW, idle 12.3%, runs/grade-r03.rst; on the final
       layouts +0.437 ns flat into the lanes, 73.26 mW, idle 12.1%,
       runs/grade-r05.rst)
