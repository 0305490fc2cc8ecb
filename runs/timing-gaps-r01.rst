timing-gaps-r01: two timing gaps between the flow, the lanes' timing views and sign-off
=======================================================================================

The top ``ullapool_sst`` is timed three ways. The flow's final stage times it
with the kit's cell views and its own extraction, in which the metal fill is
grounded. Sign-off extracts the layout afresh without fill, reads the flow
platform's cell views and times the lanes by their timing views. Flat timing
links both levels' netlists and parasitics. This run traces two gaps between
them. Gap A is the reset synchronizer's path on release 1.2's all-layer
build. Gap B is the set of paths out of and into the lanes, on release 1.2 as
released and on the 62-row trial t06 of release 1.3, whose lane views are
written per corner on scaled parasitics.

Every timing ran in the layout tool's timer, one session per corner and
mode, with 4 threads. Session scripts and results are in
``build/gaps`` (``path_a.tcl``, ``extract_a.tcl``,
``lane_paths.tcl``, ``run_lanes.sh`` and the Python scripts beside them).
The sign-off command was not run. Its kept parasitics, reports and
written-back constraints (``effective.sdc``) were read instead.

Gap A: the reset synchronizer on the all-layer build
-----------------------------------------------------

The path runs from ``u_reset_sync.net_down_older[0]`` through five
``load_slew`` buffers, ``remap26733`` and three more buffers to
``remap26734`` (``sg13g2_nor3_2``) and on to ``u_reset_sync.net_flush``, on
net_clk (6.4 ns) at the slow corner. Six of the buffered nets were
measured, at 0.52 to 0.56 mm each. The last one, ``net20971`` from
``load_slew20971`` (``sg13g2_buf_8``) to ``remap26734/C``, is 1,694 um long
(1,518 um of Metal5, 168 um of Metal4) and runs from x = 1,183 um to
x = 2,708 um. It changes its
Metal5 track 38 times through short Metal4 jogs, so it holds 76 Via4 cuts.

The flow's final report (``reports/final_setup.rpt``) gives this path
+0.36 ns, not +0.19 ns. The +0.19 ns is net_clk's worst in that report, on
``u_tx_stream.beat_data[14]`` to the output ``tx_axis_tdata[14]``, which
sign-off gives +0.374 ns. The gap on the reset path is therefore 0.265 ns, from +0.359 ns to +0.094 ns. Both stages
around the long net, from the flow's report and from sign-off's::

    flow:      1    0.46    0.29    0.39    6.91 v load_slew20971/X (sg13g2_buf_8)
               1    0.01    0.17    0.43    7.34 ^ remap26734/Y (sg13g2_nor3_2)
    sign-off:  1  456.0070    0.1262    0.3287    6.8098 v load_slew20971/X (sg13g2_buf_8)
               1    4.7478    0.2331    0.7960    7.6058 ^ remap26734/Y (sg13g2_nor3_2)

The path was timed again in sessions of its own, on the flow's
``final_slow.spef``, on sign-off's kept ``parasitics/slow_1p08V_125C.spef``
and on three extractions of ``final.odb`` made for this run, with either
cell views. The flow's set-up gives +0.3592 ns, as its report does, and
sign-off's gives +0.0948 ns against sign-off's own +0.0944 ns.

.. list-table:: Stages of the path, slow corner (ns)
   :header-rows: 1

   * - Part of the path
     - Flow's final stage
     - Flow's extraction, cuts of the LEF
     - Sign-off's parasitics and cells
   * - Launch clock at ``net_down_older[0]/CLK``
     - 2.1413
     - 2.1666
     - 2.1156
   * - Cell delays, 13 stages
     - 5.1389
     - 5.0811
     - 4.9617
   * - Wire delays, 13 nets
     - 0.3418
     - 0.7890
     - 0.8008
   * - of which ``net20971``
     - 0.2088
     - 0.5219
     - 0.5227
   * - Slew at ``remap26734/C``
     - 0.485
     - 1.004
     - 1.005
   * - ``load_slew20971`` delay and output slew
     - 0.3745, 0.294
     - 0.3073, 0.131
     - 0.3018, 0.127
   * - ``remap26734`` delay
     - 0.2178
     - 0.2803
     - 0.2732
   * - Capture clock at ``net_flush/CLK``
     - 1.8982
     - 1.9193
     - 1.9276
   * - Clock reconvergence pessimism
     - 0.2132
     - 0.2133
     - 0.1731
   * - Setup time
     - 0.3300
     - 0.3299
     - 0.3281
   * - Slack
     - +0.3592
     - -0.0343
     - +0.0948

Changing one input at a time from the flow's set-up to sign-off's accounts
for the whole gap:

.. list-table:: Steps from the flow's slack to sign-off's
   :header-rows: 1

   * - Step
     - Slack
     - Change
   * - Flow's final stage (kit cells, cuts of 2 ohm, fill grounded)
     - +0.359 ns
     -
   * - Cut resistances of the technology LEF
     - -0.034 ns
     - -394 ps
   * - Fill left as fill, as at sign-off
     - -0.011 ns
     - +23 ps
   * - Flow platform's cell views, as at sign-off
     - +0.040 ns
     - +52 ps
   * - Sign-off's own extraction
     - +0.095 ns
     - +54 ps
   * - Sign-off's timer (its report)
     - +0.094 ns
     - -0.4 ps

Cause
~~~~~

The flow extracts with the cut resistances of the wire estimates.
``setRC.tcl`` of the platform sets ``set_layer_rc -via`` to 2 ohm for Via1
to Via4, 0.4 ohm for TopVia1 and 0.22 ohm for TopVia2, and that command
writes the value into the database's cut layers, where the technology LEF
has 20, 4 and 2.2 ohm. Every stage sources it before it extracts, and every
database of the flow keeps it (the final databases of release 1.2's lane
and top and of t06 all read 2.0 ohm on Via1). Sign-off reads the LEF
afresh. On ``net20971`` the 76 Via4 cuts carry 152 ohm in the flow's file
and 1,520 ohm in sign-off's, and the net's resistance is 910 against
2,435 ohm. The long wire then shields much of its 0.456 pF from the
``sg13g2_buf_8``, whose delay drops by 67 ps, while the far end's delay
rises by 313 ps and its slew doubles to 1.0 ns, which costs the
``sg13g2_nor3_2`` another 63 ps. The other nets of the chain add 134 ps of
wire delay on their cuts. A re-extraction of ``final.odb`` with the LEF's
cuts alone moves the slack to -0.034 ns, so the flow's own timing misses
setup on this path once its vias are counted as the LEF gives them.

Sign-off gets back 129 ps of that from three things that make it more
optimistic than the flow:

- It counts no fill. Grounded fill costs this path 23 ps.
- It reads the platform's copy of the cell views (revision 0.1.3), which
  gives each input pin one capacitance. The kit's views that the flow reads
  (revision 0.1.4) give ranges, and the timer takes the upper end on late
  paths and the lower end on early ones. The upper end is 12.8% above the
  platform's value at the median pin (up to 72%) and the lower end 11%
  below it. The delay tables agree within 0.5%. On this path the ranges
  cost 57 ps on the two clock paths and 32 ps on the data path, and give
  back 39 ps of pessimism credit, 52 ps in all.
- Its extractor (the OpenROAD of the sign-off command) finds 2.4% less
  capacitance than the layout tool's on the same DEF, rules and cuts. At the
  median net it finds 12% less under 5 fF and 1.1% less over 100 fF. That
  gives 54 ps here.

The timers agree within 0.4 ps on the slack. Sign-off's launch clock is
11 ps later at ``clock_net_root24645`` and its pessimism credit 11 ps larger.

Gap B: paths out of and into the lanes
--------------------------------------

Release 1.2 is taken from the clean rebuild of ``0a938db`` in
``build/release-1.2/src/build`` with its release sign-off in
the build folder of its release run (runs/release-1.2.rst). That
sign-off's DEF equals the rebuild's final DEF byte for byte. Its lane views
were written from nominal parasitics at every corner, so their ``clk`` pin
has 0.1608 pF at the slow corner and 0.1627 pF at the fast one. Trial t06 is
``build/ullapool_sst_r13_t06`` with the sign-off run
``build/signoff/r13-t06-slack``. Its views give ``clk``
0.1786 and 0.1449 pF. That sign-off run read its DEF and views from
``build/ullapool_sst_r13``, which a later trial has overwritten since. Its
DEF equals t06's, and the replica below, run with t06's views, gives its
register paths within 1.4 ps, so the views are taken to be the same.

The t06 views were written from ``build/sst_lane/final.odb``, which has since
been rebuilt with the 80-bit readout. The lane of t06 is release 1.2's. Its
view LEF equals release 1.2's byte for byte, and the nominal extraction kept
beside the views has the same 13,705 nets with the same totals as release
1.2's ``sst_lane/final.spef``. Flat timing of both therefore links
``build/release-1.2/src/build/sst_lane``.

For each release, mode and corner, sign-off's ``sta.tsv`` gave each
endpoint's worst slack and its startpoint. A path out of a lane starts at a
lane pin (``u_laneN/...``), and a path into a lane ends at one. The 10 worst
of each kind were taken for setup and for hold, 320 paths in all. Each was
timed again from its start pin to its end pin, with the lane pin as a
through point in flat timing. Every session read the constraints that
sign-off held, as its timer wrote them back (``effective.sdc``), so the port
budgets count from sign-off's reference registers on both sides.

.. list-table:: Set-ups, each timed in both modes at the slow and fast corners
   :header-rows: 1

   * - Name
     - Cell views
     - Top parasitics
     - Lanes
   * - sign-off
     - platform's
     - sign-off's
     - views (sign-off's own timer)
   * - replica
     - platform's
     - sign-off's
     - views
   * - sign-off RC
     - kit's
     - sign-off's
     - views
   * - LEF cuts, fill as fill
     - kit's
     - ``final.odb`` extracted with the LEF's cuts
     - views
   * - LEF cuts
     - kit's
     - the same with the fill grounded
     - views
   * - view
     - kit's
     - the flow's ``final_<corner>.spef``
     - views
   * - flat
     - kit's
     - the flow's ``final_<corner>.spef``
     - the lane's ``final.v`` and ``final_<corner>.spef``
   * - flat, nominal lane
     - kit's
     - the flow's ``final_<corner>.spef``
     - the lane's ``final.v`` and ``final.spef``

The gap of sign-off against flat timing splits into four parts. The timer's
part is sign-off less the replica, the cells' part the replica less sign-off
RC, the top's RC part sign-off RC less view (extractor, fill and cuts) and
the view's part view less flat. The full table of all 320 paths, with every
part, is ``lanes/table.tsv`` in the run folder. The func paths are listed
under `Paths`_.

Gap by kind and corner
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Largest gap, sign-off less flat, func mode (slacks in ns, parts in ps)
   :header-rows: 1

   * - Release and corner
     - Paths
     - Worst sign-off
     - Worst flat
     - Largest gap
     - On the path
     - Timer
     - Cells
     - Top RC
     - View
   * - Release 1.2, slow
     - Out of the lanes, setup
     - +0.512
     - +0.192
     - +338 ps
     - ``u_lane3/ro_valid`` to ``u_offload.drain_request[0]$_SDFFE_PP0P_/D``
     - 0
     - +119
     - +44
     - +176
   * - Release 1.2, slow
     - Out of the lanes, hold
     - +0.859
     - +0.744
     - +273 ps
     - ``u_lane1/scan_out[2]`` to ``scan_out[6]``
     - +285
     - +57
     - +6
     - -75
   * - Release 1.2, slow
     - Into the lanes, setup
     - +1.169
     - +1.188
     - +177 ps
     - ``u_passthru.s1_data[161]$_DFF_P_/Q`` to ``u_lane3/in_x[17]``
     - 0
     - +38
     - +57
     - +83
   * - Release 1.2, slow
     - Into the lanes, hold
     - +0.759
     - +0.658
     - +128 ps
     - ``scan_in[9]`` to ``u_lane2/scan_in[1]``
     - -2
     - +69
     - +11
     - +50
   * - Release 1.2, fast
     - Out of the lanes, setup
     - +5.083
     - +4.993
     - +108 ps
     - ``u_lane1/scan_out[3]`` to ``scan_out[7]``
     - +120
     - +30
     - +16
     - -57
   * - Release 1.2, fast
     - Out of the lanes, hold
     - +0.367
     - +0.183
     - +184 ps
     - ``u_lane0/scan_out[0]`` to ``scan_out[0]``
     - +120
     - +36
     - -33
     - +61
   * - Release 1.2, fast
     - Into the lanes, setup
     - +4.353
     - +4.322
     - +56 ps
     - ``scan_in[0]`` to ``u_lane0/scan_in[0]``
     - -1
     - +44
     - -19
     - +33
   * - Release 1.2, fast
     - Into the lanes, hold
     - +0.212
     - +0.196
     - +25 ps
     - ``scan_in[10]`` to ``u_lane2/scan_in[2]``
     - -2
     - +36
     - +24
     - -34
   * - Trial t06, slow
     - Out of the lanes, setup
     - +1.317
     - +1.234
     - +114 ps
     - ``u_lane3/ro_valid`` to ``u_offload.word_q[9]$_SDFFE_PP0P_/D``
     - 0
     - +145
     - -8
     - -23
   * - Trial t06, slow
     - Out of the lanes, hold
     - +1.038
     - +0.876
     - +347 ps
     - ``u_lane1/scan_out[3]`` to ``scan_out[7]``
     - +284
     - +50
     - -6
     - +19
   * - Trial t06, slow
     - Into the lanes, setup
     - +1.434
     - +1.314
     - +159 ps
     - ``u_passthru.s1_data[168]$_DFF_P_/Q`` to ``u_lane3/in_y[0]``
     - 0
     - +39
     - +101
     - +20
   * - Trial t06, slow
     - Into the lanes, hold
     - +0.655
     - +0.636
     - +47 ps
     - ``scan_in[4]`` to ``u_lane1/scan_in[0]``
     - -10
     - +59
     - +19
     - -21
   * - Trial t06, fast
     - Out of the lanes, setup
     - +5.035
     - +4.913
     - +123 ps
     - ``u_lane1/scan_out[3]`` to ``scan_out[7]``
     - +113
     - +19
     - +3
     - -13
   * - Trial t06, fast
     - Out of the lanes, hold
     - +0.371
     - +0.256
     - +145 ps
     - ``u_lane0/scan_out[3]`` to ``scan_out[3]``
     - +119
     - +21
     - -6
     - +11
   * - Trial t06, fast
     - Into the lanes, setup
     - +4.359
     - +4.343
     - +24 ps
     - ``scan_in[14]`` to ``u_lane3/scan_in[2]``
     - -3
     - +26
     - -10
     - +11
   * - Trial t06, fast
     - Into the lanes, hold
     - +0.209
     - +0.203
     - +25 ps
     - ``scan_in[7]`` to ``u_lane1/scan_in[3]``
     - -3
     - +27
     - +11
     - -9

.. list-table:: The view part, view less flat, func mode
   :header-rows: 1

   * - Corner
     - Paths
     - Release 1.2
     - Trial t06
   * - slow
     - Out of the lanes, setup
     - +174 to +176 ps
     - -23 ps
   * - slow
     - Out of the lanes, hold
     - -103 to -67 ps
     - +17 to +19 ps
   * - slow
     - Into the lanes, setup
     - -37 to +83 ps
     - +20 ps
   * - slow
     - Into the lanes, hold
     - +9 to +54 ps
     - -22 to -20 ps
   * - fast
     - Out of the lanes, setup
     - -72 to -56 ps
     - -13 to -12 ps
   * - fast
     - Out of the lanes, hold
     - +51 to +61 ps
     - +11 to +12 ps
   * - fast
     - Into the lanes, setup
     - +14 to +39 ps
     - +9 to +12 ps
   * - fast
     - Into the lanes, hold
     - -47 to -34 ps
     - -13 to -9 ps

The shift mode gives the same picture:

.. list-table:: Largest gap, sign-off less flat, shift mode (slacks in ns, parts in ps)
   :header-rows: 1

   * - Release and corner
     - Paths
     - Worst sign-off
     - Worst flat
     - Largest gap
     - On the path
     - Timer
     - Cells
     - Top RC
     - View
   * - Release 1.2, slow
     - Out of the lanes, setup
     - +28.229
     - +27.791
     - +448 ps
     - ``u_lane3/scan_out[0]`` to ``scan_out[12]``
     - +270
     - +47
     - +9
     - +122
   * - Release 1.2, slow
     - Out of the lanes, hold
     - +0.859
     - +0.763
     - +274 ps
     - ``u_lane1/scan_out[2]`` to ``scan_out[6]``
     - +283
     - +54
     - +12
     - -75
   * - Release 1.2, slow
     - Into the lanes, setup
     - +27.517
     - +27.510
     - +92 ps
     - ``scan_in[0]`` to ``u_lane0/scan_in[0]``
     - -2
     - +68
     - +52
     - -26
   * - Release 1.2, slow
     - Into the lanes, hold
     - +0.742
     - +0.650
     - +125 ps
     - ``scan_in[9]`` to ``u_lane2/scan_in[1]``
     - -2
     - +70
     - +7
     - +50
   * - Release 1.2, fast
     - Out of the lanes, setup
     - +29.047
     - +28.978
     - +87 ps
     - ``u_lane1/scan_out[3]`` to ``scan_out[7]``
     - +116
     - +27
     - +1
     - -57
   * - Release 1.2, fast
     - Out of the lanes, hold
     - +0.399
     - +0.202
     - +197 ps
     - ``u_lane0/scan_out[0]`` to ``scan_out[0]``
     - +117
     - +30
     - -11
     - +61
   * - Release 1.2, fast
     - Into the lanes, setup
     - +28.882
     - +28.831
     - +75 ps
     - ``scan_in[0]`` to ``u_lane0/scan_in[0]``
     - -1
     - +40
     - +3
     - +33
   * - Release 1.2, fast
     - Into the lanes, hold
     - +0.178
     - +0.172
     - -11 ps
     - ``scan_in[1]`` to ``u_lane0/scan_in[1]``
     - -2
     - +35
     - +1
     - -45
   * - Trial t06, slow
     - Out of the lanes, setup
     - +27.838
     - +27.577
     - +298 ps
     - ``u_lane3/scan_out[3]`` to ``scan_out[15]``
     - +282
     - +34
     - +4
     - -22
   * - Trial t06, slow
     - Out of the lanes, hold
     - +1.038
     - +0.897
     - +349 ps
     - ``u_lane1/scan_out[3]`` to ``scan_out[7]``
     - +282
     - +37
     - +11
     - +19
   * - Trial t06, slow
     - Into the lanes, setup
     - +27.540
     - +27.491
     - +73 ps
     - ``scan_in[14]`` to ``u_lane3/scan_in[2]``
     - -8
     - +47
     - +16
     - +19
   * - Trial t06, slow
     - Into the lanes, hold
     - +0.587
     - +0.577
     - +26 ps
     - ``scan_in[4]`` to ``u_lane1/scan_in[0]``
     - -9
     - +51
     - +5
     - -21
   * - Trial t06, fast
     - Out of the lanes, setup
     - +29.013
     - +28.898
     - +115 ps
     - ``u_lane1/scan_out[3]`` to ``scan_out[7]``
     - +111
     - +24
     - -7
     - -13
   * - Trial t06, fast
     - Out of the lanes, hold
     - +0.371
     - +0.258
     - +164 ps
     - ``u_lane0/scan_out[3]`` to ``scan_out[3]``
     - +117
     - +31
     - +5
     - +11
   * - Trial t06, fast
     - Into the lanes, setup
     - +28.863
     - +28.824
     - +47 ps
     - ``scan_in[14]`` to ``u_lane3/scan_in[2]``
     - -3
     - +37
     - +2
     - +11
   * - Trial t06, fast
     - Into the lanes, hold
     - +0.183
     - +0.171
     - +23 ps
     - ``scan_in[7]`` to ``u_lane1/scan_in[3]``
     - -3
     - +34
     - +2
     - -9

.. list-table:: The view part, view less flat, shift mode
   :header-rows: 1

   * - Corner
     - Paths
     - Release 1.2
     - Trial t06
   * - slow
     - Out of the lanes, setup
     - +80 to +122 ps
     - -23 to -21 ps
   * - slow
     - Out of the lanes, hold
     - -103 to -67 ps
     - +17 to +19 ps
   * - slow
     - Into the lanes, setup
     - -43 to +10 ps
     - +16 to +20 ps
   * - slow
     - Into the lanes, hold
     - +9 to +54 ps
     - -22 to -20 ps
   * - fast
     - Out of the lanes, setup
     - -72 to -56 ps
     - -13 to -12 ps
   * - fast
     - Out of the lanes, hold
     - +51 to +61 ps
     - +11 to +12 ps
   * - fast
     - Into the lanes, setup
     - +14 to +39 ps
     - +9 to +12 ps
   * - fast
     - Into the lanes, hold
     - -47 to -34 ps
     - -13 to -9 ps

With the views of release 1.2 the view's part reaches 176 ps, and with
t06's it stays within 23 ps at the slow corner and 13 ps at the fast one.
The gap of sign-off against flat timing did not shrink as much, because the
other parts belong to the top and to sign-off and did not change. Over all
320 paths the cells' part lies between +17 and +145 ps, the extractor's
between -33 and +124 ps, the fill's between -16 and +75 ps and the cuts'
between -185 and +30 ps. The timer's part is within 1.4 ps on the 56 paths
between registers and reaches +285 ps on paths to and from ports.

The view's part, release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views of release 1.2 time the lane's wires at nominal capacitance at
every corner. A third flat timing with the lane's nominal ``final.spef``
shows it. On ``u_lane3/ro_valid`` to ``u_offload.drain_request[0]`` at the
slow corner the view's arc from the tap buffer's output to the first top
cell (``load_slew20746/A``) takes 3,263.9 ps, the flat lane at nominal RC
3,259.0 ps and the flat lane at slow RC 3,435.6 ps. The arc runs through the
lane's clock tree, ``u_fifo.head_valid`` and the lane's port buffers, and
loses 172 ps to the missing factor of 1.12. The tap buffer
``u_lane3_tap20118`` takes 216.5 ps into the view's pin and 209.7 ps into
the flat net, so the view gives +175.5 ps in all. At the fast corner the
sign turns. On ``u_lane1/scan_out[3]`` to ``scan_out[7]`` the arc is 40.5 ps
slower at nominal RC than at fast RC, and the tap buffer 17.2 ps slower into
the view's pin, -57 ps in all with the slews. The setup and hold arcs into
the lane hold the lane's clock latency of about 1.5 ns and the wire from
each pin to its register, both at nominal RC, so paths into the lanes move by
-43 to +83 ps at the slow corner and by -47 to +39 ps at the fast one.

The view's part, trial t06
~~~~~~~~~~~~~~~~~~~~~~~~~~

With views written on scaled parasitics the lane's arcs agree with the flat
lane within 4 ps at the slow corner and 0.5 ps at the fast one. What is left
is the lane's ``clk`` pin, which a Liberty view gives as one capacitance.
The flat lane has a net of 0.166 pF at the slow corner with 336 ohm from the
pin to the register tree's first buffer ``clock_register_pad21712``, and the
tap buffer sees less of it through that resistance. Setup of
``u_lane3/ro_valid`` to ``u_offload.word_q[9]``, slow corner::

    view:    1  182.0677    0.1583    0.2288    1.9513 ^ u_lane3_tap20118/X (sg13g2_buf_8)
                            0.1583    0.0028    1.9541 ^ u_lane3/clk (sst_lane)
             2  265.5935    0.8578    3.3344    5.2885 ^ u_lane3/ro_valid (sst_lane)
    flat:    2  182.0679    0.1625    0.2108    1.9332 ^ u_lane3_tap20118/X (sg13g2_buf_8)
                            0.1736    0.0346    1.9679 ^ u_lane3/clock_register_pad21712/A (sg13g2_buf_4)

The tap buffer is 18.0 ps slower into the view, the view's arc 3.9 ps
slower and the next buffer 1.0 ps slower on the steeper slew, -23.1 ps in
all. On the paths read, the tap buffer is 16 to 18 ps slower into the view
at the slow corner and 11 to 13 ps at the fast one. A slower tap launches
later out of a lane and captures later into it, so setup out of the lanes
and hold into them lose 20 to 23 ps at the slow corner, and hold out of the
lanes and setup into them gain 16 to 20 ps. The view is pessimistic on the
first two and optimistic on the others.

The top's parts
~~~~~~~~~~~~~~~

The cells', extractor's, fill's and cuts' parts arise as in Gap A. The
paths out of the lanes cross the band from the lanes to ``u_offload`` and
``u_clock_ctrl`` through chains of ``load_slew`` buffers on long wires, and
the paths into the lanes run from ``u_passthru`` on the lanes' input buses.
Sign-off's cell views without capacitance ranges give these paths 17 to
145 ps more slack than the kit's (``u_lane3/ro_valid`` to
``u_offload.word_q[9]``, t06, slow: +145 ps, of which ``u_offload._1729_``
``sg13g2_nor2_1`` 22 ps and ``_1711_``, ``_1712_`` and ``_1713_`` 15 to 17
ps each). The input buses from ``u_passthru`` feel the top's parasitics
most. On ``u_passthru.s1_subband[8]`` to ``u_lane3/in_subband[8]`` of release
1.2 at the slow corner sign-off's extractor gives 124 ps more slack and the
missing fill 75 ps more, and on ``in_subband[7]`` the LEF's cuts take
185 ps back.

The timer's part
~~~~~~~~~~~~~~~~

On ports the two timers read the same ``-reference_pin`` budgets differently.
Sign-off's timer takes the reference register's arrival on the side that
favours the check, late for setup and early for hold, with no pessimism
credit. In the all-layer sign-off report the output check of
``tx_axis_tdata[14]`` shows ``net_clk_port_buffer24618`` at 0.1497 ns on the
launch path and on the reference path alike, and 0.0000 ns of pessimism
credit. The layout tool's timer times the reference as a capture clock,
early for setup and late for hold, with the credit. For output hold at the scan ports at the slow corner this gives
sign-off 0.27 to 0.28 ns more slack than the replica. On ``scan_out[13]``
of t06 that is the 10% derate spread on the 3.45 ns latency of the
reference register ``u_config.cfg_dst_mac[12]`` (0.328 ns) less the
replica's credit of 0.044 ns. For output setup sign-off gains 111 to 120 ps
at the fast corner and 270 to 282 ps at the slow one (shift), and on the
scan inputs it loses 1 to 10 ps. The same reading is a likely part of the
difference on the all-layer build's output ``tx_axis_tdata[14]``, +0.374 ns
at sign-off against +0.19 ns in the flow's report, which was not split.

Cuts inside the lanes
~~~~~~~~~~~~~~~~~~~~~

The lane's final parasitics and its views are extracted with the same 2 ohm
cuts. Flat timing of release 1.2 and of t06 with the lane re-extracted with
the LEF's cuts (``extract_b/lane_lef_cuts_fill.spef``, fill grounded) gives
a func setup WNS of -0.026 ns at the slow corner, inside every lane on
``in_x_q[14]`` to ``u_corr.xi_yq_q[18]``, where the flow's parasitics give
+0.153 ns on ``in_y_q[1]`` to ``u_corr.xq_yq_q[19]``. With the top's cuts
corrected too the figure stays at -0.026 ns. Hold at the fast corner stays
positive, at +0.068 ns on ``scan_in[6]`` into ``u_lane1`` for release 1.2.

Cause and fix
-------------

Gap A comes from the cut resistances. The flow's extractions count each via
at a tenth of the technology LEF's resistance, because ``setRC.tcl`` writes
its estimate values into the database's cut layers and the stages extract
after sourcing it. Restoring the LEF's values before ``extract_parasitics``
in the final and ECO stages of both levels and in ``flow/lane_abstract.tcl``
would make the flow's parasitics agree with sign-off's on vias. The
all-layer reset path would then read -0.034 ns and the lanes' own worst path
-0.026 ns at the slow corner, so the lane would need repair before it could
pass so. Nothing was changed here.

Sign-off is more optimistic than the flow in three ways that no project file
controls. It counts no fill, it reads cell views without capacitance ranges
(17 to 145 ps on the lane paths, 52 ps on the reset path), and its extractor
finds 2.4 to 2.9% less capacitance. On ports its timer also credits the
derate spread on the reference register's latency. A sign-off margin is
therefore no bound on the flow's own timing, and the flow's reports and flat
timing are the stricter of the two.

For Gap B the per-corner views of release 1.3 remove what the views did
wrong. Their part fell from up to 176 ps to at most 23 ps, which is the
lane's ``clk`` pin as one capacitance, as the run record handoff-scan-gap
found for the scan ports. The remaining gap of sign-off against flat timing,
up to 159 ps between registers and 349 ps at ports on t06, lies in the top's
parasitics, the cell views and the timer, and not in the lanes' views.

Not checked
-----------

- The sign-off command and its OpenROAD were not run. Sign-off's own
  extraction was read from its kept SPEF files, and its timing was
  reproduced in the layout tool's timer with its cell views (the replica).
  The replica differs from sign-off on ports by the timer's part above.
- Why sign-off's extractor finds less capacitance than the layout tool's was
  not traced.
- The typical corner was not timed. The shift mode was timed on its own
  path lists, taken from sign-off's shift reports.
- The paths picked are each endpoint's worst at sign-off. A lane pin whose
  worst path ends at a top register that another path reaches more tightly
  does not show. None of the paths is a recovery or removal check.
- The lane's own sign-off with the LEF's cuts, and any repair of the paths
  that fail with them, were not run.
- The t06 lane is inferred to be release 1.2's from its LEF and its nominal
  parasitics, because the lane folder has been rebuilt since.
- The project's flat-timing script was run once per release at the slow
  corner in func mode (``flatcheck/``), to see that no driver with a load
  lacks parasitics. Both passed that check, with WNS +0.153 ns (release 1.2)
  and +0.111 ns (t06) under the repository's own constraints.

Fix that followed
-----------------

``flow/common/via_rc.tcl`` now sets every cut layer's resistance to the
technology LEF's right after the platform's RC file, in every stage of both
levels, in the lane views and in the estimate of the own checks. With it the
narrowed lane of release 1.3 closed at +0.158 ns setup and +0.114 ns hold in
its flow, and the top at +0.67 ns on core_clk and +0.07 ns on net_clk. The
per-path tables of this run stay in ``build/gaps``.
