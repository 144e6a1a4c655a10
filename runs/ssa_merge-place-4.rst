ssa_merge-place-4
=================

The merge through detailed placement with the core sized for 46% after scan
insertion and taps (the netlist at 43%), against 49.5% in
``ssa_merge-place-3``. Timing is at the slow corner with 5% derates (10% on
the register files), ideal clocks and placement parasitics.

.. image:: ssa_merge-place-4.png

.. list-table::
   :header-rows: 1

   * - Figure
     - ssa_merge-place-3
     - ssa_merge-place-4
   * - Core
     - 77.6 x 162.8 um, 12,634 um2
     - 80.3 x 168.5 um, 13,529 um2
   * - Outline with the 2 um inset
     - 81.7 x 167.2 um
     - 84.4 x 172.8 um
   * - Utilization (cells, taps, macros)
     - 49.5%
     - 46.2%
   * - Cells, flops (all scan), macros
     - 28,796, 3,680, 8
     - 28,795, 3,680, 8
   * - SLVT share
     - 0.0%
     - 0.0%
   * - Setup WNS, TNS
     - +27.7 ps, 0.0 ps
     - +37.0 ps, 0.0 ps
   * - Register to register WNS
     - +65.4 ps
     - +82.3 ps
   * - Hold WNS at the fast corner, before the tree
     - -11.8 ps
     - -11.8 ps
   * - Global route probe, M2 to M6
     - no overflow
     - no overflow, M3 38%, M2 29%

The worst path is a drain output against the 228 ps partition share::

   Startpoint: u_drain/drain_data[102]$_DFF_P_
   Endpoint: drain_data[102] (output port clocked by core_clk)
                                 37.0   slack (MET)

The worst register-to-register path runs from the input registers to the
slot conflict flag (``u_input/column_lane[17]`` to ``err_slot``, +82.3 ps).
The lane match into the lane adders follows closely. The hold misses before
the tree are on the register files' write data.

The eight banks stand in two rows at the north and south edges against the
east edge, each row as two pairs that face each other across an 8 um
channel. The band between the rows holds the lane match and the adders, and
the west edge takes the 464 tile bits. The chains hold 920 flops each.

The merge is larger than the first floorplan assumed: 13,529 um2 of core
against 9,090 um2, and 168 um tall at the planned aspect ratio of 2.1
against 138 um. The RTL has 27,700 cells after synthesis against the 19,000
estimated. Of its 3,590 um2 of logic, the sixteen lane adders take 1,200 um2,
the accumulator 650 um2 and the drain 620 um2. ``signoff run
--early`` passed lock, placement (taps), sdc, constrained and exceptions.
A second build from an empty build folder, with the same RTL, gave the
same figures to the last digit. Clock tree synthesis, routing, hold repair
and the full sign-off were not run.
