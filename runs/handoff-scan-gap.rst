handoff-scan-gap: the lanes' scan ports between the timing views and sign-off's timing
======================================================================================

On the layouts of release 1.0, a run by hand found that the timing views,
timed under the numbered constraints with their driving cells, gave the scan
ports of the lanes' chains (``scan_in[15:0]`` and ``scan_out[15:0]``) slacks
up to 163 ps away from those of the top timed under the sign-off
constraints. This run traces that gap on the release 1.1 build in
``build/sst_lane``, ``build/ullapool_sst`` and ``build/handoff``. The
layouts of release 1.0 were not at hand, so its 163 ps was not repeated.

Every timing ran in the layout tool's timer, at one corner per session, with
the flow's parasitics of that corner and the project's timing scripts
(``scripts/timing_view.tcl`` and ``scripts/handoff_timing.tcl``). Small
session scripts in ``build/scangap_trace`` call them and are not part of the
repository. Each port's worst setup and hold slack was taken in both modes at
the slow, typical and fast corners in these set-ups:

.. list-table::
   :header-rows: 1

   * - Name
     - Block
     - Constraints
   * - view
     - the timing view ``ullapool_sst_<corner>.lib`` in the check's wrapper
     - numbered, with their driving cells
   * - sign-off
     - the top's final netlist, the lanes by their own views in
       ``build/ullapool_sst/lane_abstract`` (``signoff_*.tsv`` of
       ``check-handoff``)
     - sign-off, with their driving cells
   * - flat
     - both levels' final netlists and parasitics, linked flat
     - numbered, with their driving cells

The numbered and the sign-off constraints give every port the same slack
within 0.1 ps when the top is timed with the lanes' views, so the columns
differ by the way the lanes are timed, not by the budgets.

Gap at the ports
----------------

Largest gap of the view's slack against each other timing (view less the
other), over setup and hold:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Lanes' chains, against sign-off
     - Lanes' chains, against flat
     - Top chains, against sign-off
     - Stream and AXI ports, against sign-off
   * - shift, slow
     - -129.1 ps (``scan_out[12]`` setup)
     - -6.8 ps
     - -7.0 ps
     - -6.7 ps
   * - shift, typ
     - +18.1 ps (``scan_in[5]`` hold)
     - -1.8 ps
     - -2.1 ps
     - -1.8 ps
   * - shift, fast
     - +71.6 ps (``scan_out[8]`` setup)
     - -1.0 ps
     - -0.5 ps
     - -1.3 ps
   * - func, slow
     - -125.6 ps (``scan_out[12]`` setup)
     - -3.1 ps
     - -6.4 ps
     - -3.0 ps
   * - func, typ
     - +17.9 ps (``scan_in[5]`` hold)
     - -1.9 ps
     - -2.3 ps
     - -1.9 ps
   * - func, fast
     - +71.4 ps (``scan_out[4]`` setup)
     - -1.2 ps
     - -0.8 ps
     - -1.2 ps

The view agrees with flat timing within 7 ps at every scan port, driving
cells included. The gap therefore lies between the flat lanes and the lanes'
own timing views, which the sign-off reads. It shows only at the lanes'
chains because no other port of the block has a path into a lane. Each chain
gives the same figures within 1 ps in all four lanes, since the lane is
hardened once.

Paths
-----

``report_checks -format full_clock_expanded`` with slews and caps was read
for ``scan_in[5]``, ``scan_in[12]``, ``scan_out[8]`` and ``scan_out[12]`` on
both sides. A third timing, flat with the lane's nominal parasitics
(``final.spef``) at the slow corner, splits the gap. In these traces the
top with the lanes' views ran under the numbered constraints, which give it
the sign-off slacks within 0.1 ps. Setup of ``scan_out[12]`` in shift at the
slow corner, from the lanes' tap buffer on::

    Fanout       Cap      Slew     Delay      Time   Description
    sign-off:
         1    0.1656    0.1457    0.2165    2.1855 ^ u_lane3_tap24011/X (sg13g2_buf_8)
         2    0.0479    0.1640    2.5972    4.7857 ^ u_lane3/scan_out[0] (sst_lane)
    flat:
         2    0.1834    0.1635    0.2097    2.1786 ^ u_lane3_tap24011/X (sg13g2_buf_8)
         3    0.0999    0.6341    0.7885    4.4667 ^ u_lane3/u_fifo.entry[0][12]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
         2    0.0481    0.1689    0.4290    4.9057 ^ u_lane3/port_buffer22554/X (sg13g2_buf_2)

.. list-table:: Setup of ``scan_out[12]``, shift, slow corner
   :header-rows: 1

   * - Part of the path
     - Flat
     - Flat, lane at nominal RC
     - Sign-off
   * - Tap buffer ``u_lane3_tap24011`` into the lane's ``clk``
     - 209.7 ps
     - 201.0 ps
     - 216.6 ps
   * - Tap output to the lane's ``scan_out[0]`` (lane tree, flop, port buffer)
     - 2,731.0 ps
     - 2,598.2 ps
     - 2,603.7 ps
   * - Top's hold buffer ``hold26700``
     - 162.6 ps
     - 162.0 ps
     - 160.6 ps
   * - Slack
     - 27.877 ns
     - 28.019 ns
     - 27.999 ns

Of the -122.5 ps between flat and sign-off on this path, -142.2 ps come
from the lane's parasitics. The view itself adds -6.6 ps to make the
-129.1 ps of the table above. The lane's clock tree from the tap to the flop
gains 77 ps with capacitance times 1.12, the flop's clock-to-output into
0.10 pF (0.63 ns slew) 45.8 ps, and the lane's port buffer 16.9 ps. The other
+19.7 ps lie in the view of the lane. Its ``clk`` pin is one capacitance of
0.161 pF, where the flat lane has a net of 0.148 pF and 336 ohm in all from
the pin to the register tree's first buffer ``clock_register_pad21712``,
placed about 670 um away. The tap buffer is therefore 15.6 ps slower with the view, and the
view's arc and the slews after it add 4.1 ps. On ``scan_in[5]`` the lane's
parasitics give +61.1 ps of setup and -69.6 ps of hold, mostly on the
capture clock inside the lane, and the view's ``clk`` pin gives -17.9 ps and
+19.7 ps. At the fast corner the lane's part changes sign, and at the
typical corner only the pin's part is left.

Cause
-----

``flow/lane_abstract.tcl`` writes the lane's views at all three corners from
one extraction with the kit's rules, which are nominal only. The lane's final
stage, flat timing, the hand-off views and the sign-off take capacitance
times 1.12 at the slow corner and times 0.88 at the fast one
(``flow/common/rc_corners.tcl``). The ``clk`` pin of the lane's views shows
it, with 0.1608, 0.1617 and 0.1627 pF at the slow, typical and fast corner.
The lane's views thus time the lane's wires too fast at the slow corner and
too slow at the fast one. A smaller part, 12 to 18 ps, comes from the lane's
long clock input wire, which a Liberty view can only show as a pin
capacitance.

These suspects were ruled out. The driving cells are the same on both sides,
and the view with them agrees with flat timing with them. A top input buffer
stands at every scan pin, so the driving cell sees only 3.0 to 4.3 fF on the
ports read. The budgets are
equal, with the same external delays on both sides. Both kinds of view are
written without the driving cells, so no clock port's driving cell enters
their arcs. Each view reads the cell library of its own corner. The lane's
views are written in the functional mode with the scan enable free, and with
scaled parasitics their part of each path agrees with flat timing within
5.5 ps (see below), so that mode does not matter here.

Trial of scaled lane views
--------------------------

A copy of ``flow/lane_abstract.tcl`` in ``build/scangap_trace`` wrote the
lane's slow and fast views into ``build/scangap_trace/lane_abstract`` from
``build/sst_lane/final.odb``. After the extraction it writes the SPEF, scales
it with ``scripts/spef_corner.py`` by the factors of ``rc_corners.tcl`` and
reads it back. The ``clk`` pin then has 0.1786 pF at the slow corner and
0.1449 pF at the fast one. The top was timed again with these views:

.. list-table:: Largest gap of the lanes' chains, view against the top with the lanes' views
   :header-rows: 1

   * - Corner
     - Views of release 1.1
     - Trial views
   * - slow, shift / func
     - -129.1 / -125.6 ps
     - +21.7 / +21.3 ps
   * - typ, shift / func
     - +18.1 / +17.9 ps
     - unchanged, no scaling
   * - fast, shift / func
     - +71.6 / +71.4 ps
     - +13.2 / +13.0 ps

What is left with the trial views is the ``clk`` pin's part. The tap buffer
is 16 to 18 ps slower at the slow corner and 11 to 13 ps at the fast one,
and the rest of the lane agrees within 5.5 ps.

The same lane views time the top's functional paths into and out of the
lanes. Worst slack through the lanes' pins in the functional mode, under the
numbered constraints of each corner with their driving cells:

.. list-table::
   :header-rows: 1

   * - Paths
     - Flat
     - Views of release 1.1
     - Trial views
   * - Out of the lanes, setup, slow
     - +0.191 ns
     - +0.367 ns
     - +0.168 ns
   * - Into the lanes, setup, slow
     - +1.189 ns
     - +1.179 ns
     - +1.208 ns
   * - Out of the lanes, hold, fast
     - +0.177 ns
     - +0.236 ns
     - +0.188 ns
   * - Into the lanes, hold, fast
     - +0.202 ns
     - +0.168 ns
     - +0.190 ns

The worst path out of the lanes runs from ``u_lane3/u_fifo.head_valid`` by
``ro_valid`` to ``u_offload.ro_pop[3]``. The lanes' views of release 1.1
give it 175 ps more setup slack than flat timing. By the project's timer this
path does not set the top's sign-off setup of +0.319 ns, and flat timing,
which passes at +0.153 ns, covers it.

Result
------

The hand-off views were not changed, since they agree with flat timing at
every scan port. The fix belongs in the lane's views. It was not made,
because the top's synthesis and layout stages read those views and their
stamp covers ``flow/lane_abstract.tcl``, so the change rebuilds the top and
needs a new sign-off of it. Until then, the top's sign-off times its paths
through the lanes' pins with the lane's nominal parasitics.

Not checked
-----------

- The sign-off command was not run. Its own parasitics count no fill, and
  the sign-off figures here come from the project's timer on the flow's
  parasitics.
- The top was not timed in full with the trial views, so the effect of the
  fix on the top's worst slack is known only for paths through the lanes'
  pins. ``check-handoff`` was not run with them.
- The lane's long clock input wire and the weak flop at the end of each
  chain were not looked into further.
- In passing, the views gave ``core_rst_n`` and ``net_rst_n`` a slack under
  their 5.0 ns bound about 3 ns larger than flat timing (5.18 against
  2.22 ns for ``core_rst_n`` at the slow corner). That bound ignores clock
  latency, which the view's setup arc holds. This was not traced.
