ssa_tile-place-5
================

The tile through detailed placement with the core sized for 50% after scan
insertion and taps. ``ssa_tile-place-3`` sized the core at 50% of the
synthesized netlist, and the swap to scan flops and the taps then took it to
53.7%, where the drop would no longer fit at 54%. The netlist is now sized
to 46.5%. Timing is at the slow corner with 5% derates (10% on the
memories), ideal clocks and placement parasitics.

.. image:: ssa_tile-place-5.png

.. list-table::
   :header-rows: 1

   * - Figure
     - ssa_tile-place-3
     - ssa_tile-place-5
   * - Core
     - 99.4 x 69.4 um, 6,898 um2
     - 103.1 x 71.8 um, 7,404 um2
   * - Outline with the 2 um inset
     - 103.5 x 73.6 um
     - 107.2 x 76.2 um
   * - Utilization (cells, taps, macros)
     - 53.7%
     - 50.1%
   * - Cells, flops (all scan), macros
     - 20,112, 2,553, 3
     - 20,104, 2,553, 3
   * - Clock gates
     - 19 ``ICGx1_ASAP7_75t_R``
     - 19 ``ICGx1_ASAP7_75t_R``
   * - SLVT share
     - 0.0%
     - 0.0%
   * - Setup WNS, TNS
     - +89.8 ps, 0.0 ps
     - +71.6 ps, 0.0 ps
   * - Register to register WNS
     - +169.2 ps
     - +149.3 ps
   * - Hold WNS at the fast corner, before the tree
     - -11.5 ps
     - -9.4 ps
   * - Global route probe, M2 to M6
     - no overflow
     - no overflow, M2 26%, M3 18%

The worst path now runs from ``scan_en`` to the test enable of a clock gate
(``u_pe_array/g_row[6].u_active_gate/u_icg``, +71.6 ps). Only the flow times
it, since both sign-off modes hold ``scan_en`` constant. The worst functional
path is a tile output (``out_valid[1]``, +77.6 ps), and the worst
register-to-register path is still the PE product stage::

   Startpoint: u_pe_array/g_row[0].skew[0][0]$_DFF_P_
   Endpoint: u_pe_array/g_row[0].g_column[0].u_pe/product[13]$_DFF_P_
                                149.3   slack (MET)

The weight buffers face each other across their 8 um channel at the west
edge, under the write bus, and the column map sits beside them at the north
edge. The chains hold 638 or 639 flops, and every port, cell and macro is
connected (no cell drives nothing).

``signoff run --early`` on this database passed lock, placement (taps),
sdc, constrained and exceptions, with the configuration of
``ssa_tile-place-3``. A second build from an empty build folder, with the
same RTL, gave the same figures to the last digit. Clock tree synthesis,
routing, hold repair and the full sign-off were not run. The drop's PE was
not placed, so the 54% of the drop in this outline is an estimate (about 8%
more logic).
