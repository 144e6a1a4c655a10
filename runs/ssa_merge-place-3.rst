ssa_merge-place-3
=================

The merge RTL through detailed placement, with the scan ports false in
functional mode (``ssa_merge-place-2``). Timing is at the slow corner with 5%
derates (10% on the register files), ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core (utilization 46% at floorplan)
     - 77.6 x 162.8 um, 12,634 um2
   * - Outline with the 2 um inset
     - 81.7 x 167.2 um
   * - Cells, flops (all scan), macros
     - 28,796, 3,680, 8
   * - SLVT share
     - 0.0%
   * - Utilization (cells, taps, macros)
     - 49.5%
   * - Setup WNS, TNS
     - +27.7 ps, 0.0 ps
   * - Register to register WNS
     - +65.4 ps
   * - Hold WNS at the fast corner, before the tree
     - -11.8 ps
   * - Global route probe, M2 to M6
     - no overflow, M3 40%, M2 31%

The worst path is a drain output, from the drain data register to the east
edge against the 228 ps partition share::

   Startpoint: u_drain/drain_data[126]$_DFF_P_
   Endpoint: drain_data[126] (output port clocked by core_clk)
                                 27.7   slack (MET)

The worst register-to-register path is the lane match into the four-input
lane adder (``match_psum[140]`` to ``lane_path[9].u_adder/lane_sum[20]``,
+65.4 ps). The hold misses at the fast corner are on the register files'
write data, as expected for their pins before hold repair.

The merge is larger than the first floorplan assumed. At 46% its core is
12,634 um2 against 9,090 um2 planned, and at the planned aspect ratio of 2.1
it is 163 um tall, not 138 um. The global placer's own estimate showed some
crowding (2.7% of its tiles over capacity, top 0.5% at 1.30), but the global
route probe found no overflow. ``signoff run --early`` with the configuration
of ``ssa_tile-place-3`` passed lock, placement (taps), sdc, constrained and
exceptions. Clock tree synthesis, routing, hold repair and the full sign-off
were not run.
