timing-gaps-r02: lane paths of release 1.4, sign-off against flat timing
=========================================================================

The top ``ullapool_sst`` holds four ``sst_lane`` instances. Sign-off times
them by the lane's timing views, and flat timing links the lane's own
netlist and parasitics into the top. This run repeats Gap B of
runs/timing-gaps-r01.rst on release 1.4's final layout, ``build/ullapool_sst``
with the lane ``build/sst_lane``, and on its sign-off run
``build/signoff/top14b``. That sign-off passed, with a worst func slack of
+0.454 ns for setup and +0.369 ns for hold at the slow corner. The SHA-256
sums that it lists for the top's ``final.def`` and for the views in
``lane_abstract`` equal those of the files timed here.

The views were written from the lane's ``final.odb`` on parasitics scaled
per corner (1.12 at the slow corner, 0.88 at the fast one), as on trial t06.
Their scaled parasitics hold the same 13,352 nets with the same totals as
the lane's ``final_slow.spef`` and ``final_fast.spef`` (260.44 and
204.63 pF), so the views and flat timing describe one lane. The views give
the ``clk`` pin 0.1342 pF at the slow corner and 0.1135 pF at the fast one.
Both final databases hold the technology LEF's cut resistances (20 ohm on
Via1 to Via4, 4.0 and 2.2 ohm on TopVia1 and TopVia2), the same values that
sign-off's extraction sets, so r01's set-ups on re-extractions with the
LEF's cuts were skipped. Sign-off's parasitics still hold 3.6% less net
capacitance than the flow's, which count the fill as grounded (543.9
against 564.2 pF before the corner factor). Their total resistance agrees
within 0.4%.

How the paths were timed
------------------------

Sign-off's per-endpoint table (``sta.tsv``) of each mode and corner gave
every endpoint's worst slack and its startpoint. The 10 worst paths of each
kind were taken, out of the lanes and into them, for setup and for hold.
That gives 40 paths per mode and corner and 160 in all, because r01's 320
covered two layouts. Each path was timed again from its start pin to its
end pin in the layout tool's timer, with the lane pin as a through point in
flat timing. There were 16 sessions, one per mode, corner and set-up, each
with 4 threads and never more than two at a time. Every session read the
constraints that sign-off held, as its timer wrote them back
(``effective.sdc``).

.. list-table:: Set-ups, each timed in func and shift at the slow and fast corners
   :header-rows: 1

   * - Name
     - Cell views
     - Top parasitics
     - Lanes
   * - sign-off
     - platform's
     - sign-off's
     - views (sign-off's own numbers, not rerun)
   * - replica
     - platform's
     - sign-off's
     - views
   * - sign-off RC
     - kit's
     - sign-off's
     - views
   * - view
     - kit's
     - the flow's ``final_<corner>.spef``
     - views
   * - flat
     - kit's
     - the flow's ``final_<corner>.spef``
     - the lane's ``final.v`` and ``final_<corner>.spef``

The gap of sign-off against flat timing splits into four parts. The timer's
part is sign-off less the replica, the cells' part the replica less sign-off
RC, the top's RC part sign-off RC less view, and the view's part view less
flat. Because the flow now extracts with the LEF's cuts, the top's RC part
holds only the two extractors' difference and the grounded fill, which were
not split. The run folder is ``build/gaps14``, with r01's session scripts
(``run_lanes.sh``, ``lane_paths.tcl`` and the Python scripts beside them)
adapted to this layout. Its ``lanes/table.tsv`` holds all 160 paths with
every set-up and part, and ``lanes/paths.rst`` lists them per mode.

Gap by kind and corner
----------------------

The worst flat slack in each row is the worst of the 10 paths that
sign-off picked, not flat timing's own worst of that kind.

.. list-table:: Largest gap, sign-off less flat, func mode (slacks in ns, parts in ps)
   :header-rows: 1

   * - Corner
     - Paths
     - Worst sign-off
     - Worst flat
     - Largest gap
     - On the path
     - Timer
     - Cells
     - Top RC
     - View
   * - slow
     - Out of the lanes, setup
     - +0.930
     - +0.785
     - +317 ps
     - ``u_lane3/scan_out[3]`` to ``scan_out[15]``
     - +272
     - +48
     - +18
     - -20
   * - slow
     - Out of the lanes, hold
     - +1.015
     - +0.670
     - +372 ps
     - ``u_lane2/scan_out[1]`` to ``scan_out[9]``
     - +270
     - +53
     - +36
     - +14
   * - slow
     - Into the lanes, setup
     - +1.239
     - +1.095
     - +143 ps
     - ``u_passthru.s1_data[164]$_DFF_P_/Q`` to ``u_lane3/in_x[20]``
     - -1
     - +38
     - +89
     - +18
   * - slow
     - Into the lanes, hold
     - +0.881
     - +0.847
     - +67 ps
     - ``scan_in[12]`` to ``u_lane3/scan_in[0]``
     - -5
     - +68
     - +20
     - -16
   * - fast
     - Out of the lanes, setup
     - +5.023
     - +4.901
     - +133 ps
     - ``u_lane3/scan_out[3]`` to ``scan_out[15]``
     - +112
     - +24
     - +5
     - -8
   * - fast
     - Out of the lanes, hold
     - +0.367
     - +0.217
     - +157 ps
     - ``u_lane2/scan_out[1]`` to ``scan_out[9]``
     - +112
     - +25
     - +12
     - +8
   * - fast
     - Into the lanes, setup
     - +4.322
     - +4.288
     - +46 ps
     - ``scan_in[11]`` to ``u_lane2/scan_in[3]``
     - -2
     - +34
     - +11
     - +2
   * - fast
     - Into the lanes, hold
     - +0.254
     - +0.235
     - +26 ps
     - ``scan_in[13]`` to ``u_lane3/scan_in[1]``
     - -2
     - +35
     - +2
     - -9

.. list-table:: Largest gap, sign-off less flat, shift mode (slacks in ns, parts in ps)
   :header-rows: 1

   * - Corner
     - Paths
     - Worst sign-off
     - Worst flat
     - Largest gap
     - On the path
     - Timer
     - Cells
     - Top RC
     - View
   * - slow
     - Out of the lanes, setup
     - +27.896
     - +27.633
     - +301 ps
     - ``u_lane3/scan_out[3]`` to ``scan_out[15]``
     - +266
     - +32
     - +24
     - -20
   * - slow
     - Out of the lanes, hold
     - +1.056
     - +0.756
     - +342 ps
     - ``u_lane2/scan_out[1]`` to ``scan_out[9]``
     - +265
     - +35
     - +28
     - +14
   * - slow
     - Into the lanes, setup
     - +27.426
     - +27.379
     - +84 ps
     - ``scan_in[11]`` to ``u_lane2/scan_in[3]``
     - -4
     - +54
     - +29
     - +5
   * - slow
     - Into the lanes, hold
     - +0.792
     - +0.762
     - +63 ps
     - ``scan_in[12]`` to ``u_lane3/scan_in[0]``
     - -4
     - +54
     - +28
     - -16
   * - fast
     - Out of the lanes, setup
     - +28.977
     - +28.856
     - +132 ps
     - ``u_lane3/scan_out[3]`` to ``scan_out[15]``
     - +107
     - +26
     - +7
     - -8
   * - fast
     - Out of the lanes, hold
     - +0.404
     - +0.261
     - +155 ps
     - ``u_lane2/scan_out[1]`` to ``scan_out[9]``
     - +108
     - +30
     - +10
     - +8
   * - fast
     - Into the lanes, setup
     - +28.858
     - +28.818
     - +51 ps
     - ``scan_in[11]`` to ``u_lane2/scan_in[3]``
     - -2
     - +40
     - +10
     - +2
   * - fast
     - Into the lanes, hold
     - +0.202
     - +0.176
     - +32 ps
     - ``scan_in[13]`` to ``u_lane3/scan_in[1]``
     - -2
     - +38
     - +4
     - -9

Over all 160 paths the parts span these ranges:

.. list-table:: Parts of the gap over all paths, both modes
   :header-rows: 1

   * - Part
     - Paths
     - Range
   * - Timer
     - 22 paths between registers
     - -2 to +4 ps
   * - Timer
     - 32 paths to scan outputs, slow
     - +263 to +272 ps
   * - Timer
     - 36 paths to scan outputs, fast
     - +107 to +112 ps
   * - Timer
     - 70 paths from scan inputs
     - -6 to -2 ps
   * - Cells
     - 80 paths, slow
     - +32 to +70 ps
   * - Cells
     - 80 paths, fast
     - +24 to +40 ps
   * - Top RC
     - 80 paths, slow
     - -33 to +120 ps
   * - Top RC
     - 80 paths, fast
     - -10 to +12 ps
   * - View
     - 80 paths, slow
     - -20 to +18 ps
   * - View
     - 80 paths, fast
     - -10 to +9 ps

A gap over 20 ps remains
------------------------

A gap over 20 ps remains on 157 of the 160 paths. The three below it are
func hold at the fast corner from ``scan_in[8]`` to ``scan_in[10]`` into
``u_lane2``, at +18 to +19 ps. Where the gap falls depends on the kind of
path:

.. list-table:: Gap by kind of path, both modes and corners
   :header-rows: 1

   * - Paths
     - Count
     - Gap, slow
     - Gap, fast
     - Largest part
   * - From a lane pin to a scan output
     - 68
     - +258 to +372 ps
     - +116 to +157 ps
     - timer, on every path
   * - From a scan input to a lane pin
     - 70
     - +23 to +84 ps
     - +18 to +51 ps
     - cells, on every path
   * - Between registers
     - 22
     - +73 to +145 ps
     - +42 to +45 ps
     - top RC on 12, cells on 10

The view's part is the largest on no path. It lies between -20.5 and
+17.7 ps at the slow corner and between -10.1 and +9.2 ps at the fast one,
against 23 and 13 ps on t06. What is left is the ``clk`` pin, which the
view gives as one capacitance, as r01 found. Setup of ``u_lane3/drain_busy``
to ``u_clock_ctrl.lane_gate_enable_q[3]``, func, slow corner::

    view:    1  137.8336    0.1260    0.1943    1.9206 ^ u_lane3_tap19328/X (sg13g2_buf_8)
                            0.1271    0.0099    1.9305 ^ u_lane3/clk (sst_lane)
             2   44.3660    0.2855    2.5792    4.5097 ^ u_lane3/drain_busy (sst_lane)
    flat:    4  137.8330    0.1281    0.1783    1.9046 ^ u_lane3_tap19328/X (sg13g2_buf_8)
                            0.1463    0.0386    1.9432 ^ u_lane3/clock_register_pad9763/A (sg13g2_buf_4)

The tap buffer is 16.0 ps slower into the view's pin and the view's arc
5.6 ps slower than the flat lane, -20.5 ps in all with the rest of the
path. Setup out of the lanes and hold into them lose 14 to 21 ps at the
slow corner, and hold out of the lanes and setup into them gain 1 to 18 ps.

The timer's part lies within -2 to +4 ps between registers. On the ports
the two timers read the ``-reference_pin`` budgets differently, as r01
describes, so sign-off gains +107 to +112 ps at the scan outputs at the fast
corner and +263 to +272 ps at the slow one, and loses 2 to 6 ps at the scan
inputs. The figures fit that reading. On output hold of ``scan_out[9]`` at
the slow corner the replica takes the reference register
``u_tx_fifo.g_row[10].row_q[56]`` late, at 3.4437 ns, with 0.0578 ns of
pessimism credit. The derate spread of 0.10 on its nominal latency of
3.28 ns is 0.328 ns, which less the credit is the 270 ps seen.

The cells' part comes from sign-off's cell views, which give each input pin
one capacitance where the kit's give ranges. It adds +24 to +70 ps on every
path, most on hold from the scan inputs in func at the slow corner (+68 to
+70 ps).

The top's RC part reaches +120 ps at the slow corner, on the long band wires
that chains of ``sg13g2_buf_1`` buffers drive at slews near 1 ns. On
``u_lane3/drain_busy`` to ``u_clock_ctrl.lane_gate_enable_q[3]`` (+120 ps)
the flow's parasitics make the launch clock through
``u_clock_ctrl.u_gate_lane3`` and the lane's trunk buffers 65 ps later and
the data path 74 ps longer. Five ``load_slew`` buffers there drive 140 to
178 fF each in the flow's parasitics. The capture clock arrives 19 ps later.
On the input bus from ``u_passthru.s1_data[164]`` to ``u_lane3/in_x[20]``
(+89 ps) the data path is 82 ps longer, of which ``load_slew15930`` takes
33 ps. The launch and capture clocks move by 58 and 59 ps there. At the fast
corner the part stays within 12 ps.

Between registers the gap, up to 145 ps, lies mostly in sign-off's
extraction of the top and in its cell views, and not in the lanes' views.
Flat timing gives less slack than sign-off on every one of the 160 paths, so
the flow's figures remain the stricter ones. Nothing was changed.

Not checked
-----------

- The sign-off command and its OpenROAD were not run. Sign-off's slacks
  were read from its ``sta.tsv``, and its extraction from its kept SPEF
  files.
- The re-extractions of ``final.odb`` with the LEF's cuts, with and
  without fill, were not made, and their two set-ups and the flat timing
  with a nominal lane were not timed. The top's RC part was therefore not
  split into extractor and fill.
- The typical corner was not timed. None of the paths is a recovery or
  removal check. A lane pin whose worst path ends at a register that
  another path reaches more tightly does not show.
- The flat sessions find 1,303 drivers without parasitics (247 in the other
  set-ups). They are the spare cells of both levels and the SRAMs' unused
  ``B_DOUT`` outputs, and a probe of the flat link found none of them with
  a load. The project's own flat-timing script was not run. The flat
  sessions' whole-design worst is +0.166 ns setup in func at the slow
  corner, inside ``u_lane3`` (``in_x_q[7]`` to ``u_corr.xq_yi_q[17]``).
