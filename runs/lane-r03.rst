lane-r03: timing at the trial route and the adopted lane
========================================================

With the adopted outline (runs/lane-r01.rst) and no setup margin, placement met
setup with 0.45 ns in hand, and the trial global route missed it by 0.58 ns.
The worst paths ran from the capture registers through the 12 x 12 products
to the product registers of the correlator::

    Startpoint: in_x_q[12]$_DFF_P_
    Endpoint: u_corr.xi_yq_q[18]$_DFF_P_
       2    0.09    1.12    0.98    4.64 ^ _11906_/Y (sg13g2_nor2b_1)
                                  -0.58   slack (VIOLATED)

Diagnosis
---------

The correlator's product registers stand in the spine and its capture
registers in the main region, so the product logic drives wires of several
hundred microns. The estimate at placement counts them shorter than the route
does, by about 0.6 ns on this path.

Fix
---

Setup repair at placement now keeps 0.7 ns in hand, and repair cuts no wire for
length below 1,000 um (400 um had added buffers that slowed these paths).

.. list-table::
   :header-rows: 1

   * - Setting
     - Setup at placement
     - Setup at trial route
     - Cells
     - Overflow
   * - no margin, wire limit 400 um
     - +0.452 ns
     - -0.567 ns
     - 11,777
     - 20
   * - margin 0.4 ns, wire limit 400 um
     - +0.500 ns
     - -0.316 ns
     - 11,969
     - 26
   * - margin 0.7 ns, wire limit 400 um
     - +0.701 ns
     - -0.137 ns
     - 12,082
     - 72
   * - margin 0.7 ns, wire limit 1,000 um
     - +0.631 ns
     - +0.163 ns
     - 11,555
     - 18

The rows were run again on the final constraints, which is why the first
differs a little from the path above.

Adopted lane
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis (macros aside)
     - 8,317, of them 1,494 registers
   * - Cells after placement (macros aside)
     - 11,555
   * - Cell area after placement
     - 186,245 um2
   * - Use of the area outside the macros
     - 38.1%
   * - Setup at placement, slow corner
     - WNS +0.631 ns, TNS 0
   * - Setup at trial route, slow corner
     - WNS +0.163 ns, TNS 0
   * - Hold at placement, fast corner
     - +0.10 ns (slow corner +0.22 ns)
   * - Trial route overflow
     - 18 tracks
   * - Scan chains
     - 373, 374, 373 and 374 flops

Clocks were ideal in all of these runs, and hold was repaired against them
with 0.1 ns in hand, mostly at the macros' data inputs. The clock tree, the
extracted wires and detailed routing come next and were not run. The gate and
the equivalence check passed, and the early sign-off run passed its lock, sdc,
constrained and exceptions checks with a configuration of the build folder that
gave the port budgets (the committed configuration lacks them).
