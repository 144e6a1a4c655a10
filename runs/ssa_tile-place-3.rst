ssa_tile-place-3
================

The tile RTL with the revised PE, synthesized in LVT and RVT, through
detailed placement. Timing is at the slow corner with 5% derates (10% on the
memories), ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core (utilization 50% at floorplan)
     - 99.4 x 69.4 um, 6,898 um2
   * - Outline with the 2 um inset
     - 103.5 x 73.6 um
   * - Cells, flops (all scan), macros
     - 20,112, 2,553, 3
   * - SLVT share
     - 0.0%
   * - Utilization (cells, taps, macros)
     - 53.7%
   * - Setup WNS, TNS
     - +89.8 ps, 0.0 ps
   * - Register to register WNS
     - +169.2 ps
   * - Hold WNS at the fast corner, before the tree
     - -11.5 ps
   * - Global route probe, M2 to M6
     - no overflow, M2 29%, M3 19%

The worst path is a tile output, from the output register to the east edge
against the 228 ps partition share. The worst register-to-register path is
still the PE product stage, now with 169 ps to spare::

   Startpoint: u_pe_array/g_row[3].skew[3][7]$_DFF_P_
   Endpoint: u_pe_array/g_row[3].g_column[2].u_pe/product[13]$_DFF_P_
   ...
        3    8.9  138.6   72.1  130.3 ^ u_pe_array/_646_/Y (INVx1_ASAP7_75t_R)
                                169.2   slack (MET)

Its first stage is an INVx1 behind the activation skew register, with
138 ps of slew into the four columns of the row. Repair after the clock tree
is expected to size it. The scan chains hold 638 or 639 flops each.

``signoff run --early`` on this database, with a configuration in the build
folder that names both SDCs, passed lock, placement (taps), sdc, constrained
and exceptions. It needs ``[[timing.port]]`` entries for the partition budgets
(input and output at most 10 ps for hold and at least 684 ps for setup, 456
ps for ``rst``, 7,477 ps in shift mode, driver ``BUFx4_ASAP7_75t_R``, 10 fF).
Clock tree synthesis, routing, hold repair and the full sign-off were not
run.
