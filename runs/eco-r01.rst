eco-r01: stage, cone and spare clusters of the DSCP change
===========================================================

This record plans release 1.2's metal-only change before any patch script
was written. The statistics frames carry DSCP CS1 in byte 15 (0x20), and the
IPv4 checksum's fixed words then sum to 0x8A63. On release 1.1's top, the
base rebuilt from ``c4bfcc3`` (runs/base-1.1.rst), two registers must change:
the folded sum that feeds the checksum, and bit 61 of the packetizer's FIFO
word, which carries bit 5 of byte 15. Timing figures are release 1.1's final
parasitics at the slow corner, read by ``flow/eco/cone_probe.tcl``.

Register stage
--------------

Adding 0x20 to a one's-complement sum is an increment from bit 5 upward. The
sum passes three registers ahead of ``checksum_q``:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits to change
     - Setup slack of those bits
     - Drivers of their D pins
   * - ``base_sum_q``
     - none allowed: its fixed part stays 0x8A43
     - --
     - --
   * - ``base_fold_q`` (17 bits)
     - 5 to 16, 12 bits, no end-around carry
     - 5.23 to 7.23 ns
     - bits 5 to 14 at x 1626 to 1657 um, y 23 to 64 um; bits 15 and 16 at
       x 1516 um
   * - ``ident_sum_q`` (18 bits)
     - 5 to 17, 13 bits
     - 3.82 to 6.44 ns
     - x 1491 to 1573 um, y 3 to 49 um

``base_fold_q`` was chosen: it has the fewest bits, the most slack, and its
drivers lie 65 to 105 um below the spare cluster east_7. Its bit 16 needs no
XOR. The folded sum of a 19-bit first sum is at most 0x10006, so where bit 16
is set, bits 5 to 15 are clear, and the new bit 16 is the old bit 16 OR the
carry into it. That holds for every value of ``base_sum_q``, so a check that
compares the two registers' next states proves it. The RTL adds 0x20 at the
same register (``base_fold_q``), and keeps 0x8A43 in the first sum.

Bit 61 of ``fifo_wr_data`` is loaded from the header word or the payload when
``emit`` is set. The new term is ``emit`` AND ``word_q == 1``. The base
netlist already holds ``word_q == 1`` on eight nets, and
``u_packetizer._0959_`` lies nearest (an ``and2`` at 1435, 91 um). The D pin
has 3.02 ns of setup slack.

Cone
----

With ``u5`` to ``u16`` for the folded sum's bits as the base computes them
and ``o5`` to ``o16`` for the new ones:

- ``o5`` is ``u5`` inverted, and ``ok`` is ``uk`` XOR the AND of ``u5`` to
  ``u(k-1)``.
- The carries into bits 8 and 11 come from a lookahead in east_7, built from
  the base's drivers directly: ``carry8`` is ``u5.u6.u7``, and ``carry11`` is
  ``carry8`` AND ``u8.u9.u10``.
- Bits 8 to 10, 11 to 13 and 14 to 16 form three groups of three bits. Each
  sits in one cluster and ripples its carry inside that cluster only.
- The carry into bit 14 is formed in the cluster of bits 11 to 13, from
  ``carry11`` and ``u11.u12.u13``. It is the only carry that passes from one
  group's cluster to another's.
- XOR and XNOR come from XOR2, from OAI21 with NAND2, from AOI21 with NOR2,
  and from a MUX2 with one inverted input. A MUX2 with one input left on its
  tie serves as AND, and with one input tied high as OR.
- The DSCP bit takes an AOI21 and an inverter: D becomes the old D OR
  (``emit`` AND ``word_q == 1``).

The cone's function was checked for all 524,288 values of ``base_sum_q``
against ``(folded sum + 0x20)`` before the script was written, by a model of
the gates in Python. It gave no mismatch.

.. list-table:: Cells by type and cluster
   :header-rows: 1

   * - Cluster (x um)
     - Function
     - NAND2
     - NOR2
     - INV
     - XOR2
     - MUX2
     - OAI21
     - AOI21
     - Cells
   * - east_7 (1608)
     - lookahead, bit 6
     - 2
     - 2
     - 2
     - 1
     - 1
     - 0
     - 0
     - 8
   * - east_8 (1809)
     - bits 5, 7 to 10
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
     - 10
   * - east_5 (1230)
     - bits 11 to 13, carry into 14
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
     - 1
     - 9
   * - east_6 (1406)
     - bits 14 to 16, DSCP bit
     - 2
     - 1
     - 2
     - 1
     - 1
     - 1
     - 2
     - 9
   * - Total
     -
     - 8
     - 7
     - 7
     - 4
     - 4
     - 3
     - 3
     - 36

The checksum takes 34 cells, 10 of them XOR-type, and the DSCP bit takes 2.
The clusters were chosen by reach. The drivers of bits 5 to 14 lie between
east_7 and east_8, and those of bits 15 and 16 near east_6. east_5 is the
nearest cluster with room for a whole group, and the DSCP bit fits beside
group 14 to 16 in east_6. ``u5`` to ``u16`` lose the flops' D pins and drive
the clusters instead. Left in these four clusters: an INV and a BUF in
east_5, a NOR2 and a BUF in east_6, an AOI21, an OAI21 and a BUF in east_7,
a BUF in east_8, and all eight flops.

Estimate
--------

``scripts/cone_estimate.py`` timed the cone from the clusters' places in the
spare list and the base's arrivals, slews and required times, with NLDM tables
of the slow library:

- Wire length is each net's bounding box.
- Capacitance is 0.173 fF/um, the kit's routed-wire value, times 1.0253 for
  the fill. That factor is what the fill added to the top's capacitance in
  release 1.1.
- Each wire adds its Elmore delay at 2.07 ohm/um.
- The base's drivers were taken again at their new loads.

.. list-table::
   :header-rows: 1

   * - Output
     - Arrival (ns)
     - Required (ns)
     - Slack (ns)
     - Base slack (ns)
     - Slew (ns)
   * - DSCP bit
     - 10.558
     - 12.806
     - 2.248
     - 3.015
     - 0.303
   * - o13
     - 10.190
     - 12.787
     - 2.597
     - 5.903
     - 1.195
   * - o14
     - 10.267
     - 12.796
     - 2.529
     - 5.326
     - 0.789
   * - o15
     - 10.252
     - 12.751
     - 2.499
     - 5.233
     - 0.566
   * - o16
     - 10.325
     - 12.761
     - 2.436
     - 5.316
     - 0.245

The estimate's worst setup slack is +2.25 ns, on the DSCP bit. The
checksum's worst is +2.44 ns. The worst slew is 1.29 ns, on the 500 um wire of
``u13`` to east_5, against the library's 2.5 ns. No spare buffer is needed on
that estimate.

Not in the estimate:

- Hold. The cone only adds delay to the flops' inputs. The DSCP bit's new
  short path starts at ``word_q``, and its base hold slack is 0.38 ns.
- Derates and clock uncertainty, which the base's required times already hold.
- Coupling, the router's detours and the antenna rules.

Sign-off times the routed patch.
