PE budget
=========

The product stage of ``ssa_pe`` is the tightest stage of the tile, and it is
budgeted here for both revisions before the tile outline is frozen. The
weight reaches the PE as four radix-4 Booth digits, so the stage selects four
partial products of the activation, adds them with the negation bits and
registers a 16-bit product (17 bits in the drop). The partial sum adder
follows in a stage of its own.

Trial
-----

``flow/trials/pe_trial.sh`` synthesizes ``ssa_pe`` for the base and the drop,
and ``ssa_tile`` for the base, once with the RVT cells and once with the LVT
cells of the slow corner. Yosys runs without the platform's adder map and
without its own ABC pass, with the flow's Kogge-Stone carry map, and ABC then
maps with the flow's speed script. The dont_use list is the platform's plus
DFFHQx4. The drop is the same PE with ``ACT_WIDTH`` set to 9 in a copy of the
package. The fakeram macros are black boxes in the tile.

OpenSTA times the netlists with the SS NLDM libraries (0.63 V, 100 C) at
943 ps with 30 ps of setup uncertainty. The clock is ideal and there are no
wires, so every figure below is a pre-placement estimate. Slack is that of the
worst register-to-register path into the product registers and into the
partial sum registers. In the PE alone the activation is a port, so its
product path starts at the weight digit registers. In the tile the path can
also start at a row's activation register, which feeds the four PEs of the
row.

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Flavour
     - Product stage slack (ps)
     - Partial sum stage slack (ps)
     - Cells
     - Flops
   * - ``ssa_pe`` base
     - RVT
     - 215.8
     - 247.8
     - 532
     - 60
   * - ``ssa_pe`` base
     - LVT
     - 399.7
     - 423.1
     - 532
     - 60
   * - ``ssa_pe`` drop
     - RVT
     - 213.9
     - 242.9
     - 533
     - 61
   * - ``ssa_pe`` drop
     - LVT
     - 403.7
     - 422.2
     - 533
     - 61
   * - ``ssa_tile`` base
     - RVT
     - -2.3
     - 34.2
     - 16,221
     - 2,513
   * - ``ssa_tile`` base
     - LVT
     - 236.5
     - 269.7
     - 16,224
     - 2,513

The tile counts include its 19 clock gates and 3 macros. One PE takes
71.4 um2 of cells in the base and 72.3 um2 in the drop, and the base tile
2,293 um2 without the macros. The tile is well below the plan's estimate of
23,000 cells.

The ninth activation bit moves the PE's slack by no more than 4 ps, which is
within the scatter of ABC's mapping. An earlier run of the tile, whose RTL
differed from this one only in statement order and in assertion code that
synthesis drops, gave 276.7 ps in LVT and 48.9 ps in RVT, so a single figure
carries about 40 to 50 ps of that scatter.

The same stage is 160 to 220 ps slower in the tile than in the PE alone. In
RVT the worst path starts at a row's activation register, which ABC buffers in
three stages to reach the four PEs:

.. code-block:: text

     7    3.6   68.5   92.5   92.5 ^ u_pe_array.g_row[4].g_column[0].u_pe.act[1]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_R)
    10    4.9   41.6   56.2  148.7 ^ _15185_/Y (BUFx2_ASAP7_75t_R)
    10    5.4   44.2   50.9  199.7 ^ _15202_/Y (BUFx2_ASAP7_75t_R)
    10    6.0   48.5   53.7  253.3 ^ _15203_/Y (BUFx2_ASAP7_75t_R)
                                 886.9   data arrival time
                                  -2.3   slack (VIOLATED)

In LVT the worst path starts at a weight digit register
(``u_pe_array.g_row[7].g_column[1].u_pe.g_partial[2].two``) and arrives at
669.0 ps, against 504.9 ps in the PE alone, because the flat mapping of the
tile builds a deeper carry path.

Decision
--------

The PE array is built in LVT. The product stage keeps 236.5 ps in the tile
and about 400 ps in the PE alone in both revisions, far above the 50 ps below
which the product would stay in carry-save form. The product is therefore
resolved in its own stage and registered once, and the RTL does not use the
17 flops a PE (544 in the tile) that the plan holds for the carry-save form.
That area can be released once the placed tile shows the stage with at least
50 ps. RVT cannot carry the stage even before placement, so it can only
replace LVT cells off these paths to recover leakage.

Not run
-------

Placement, wires, the clock tree, hold, the scan flop swap and a mix of
flavours were not part of this trial. The drop's tile was not synthesized,
because its zero-point subtract at the row inputs is not in the RTL yet. Its
cell count and the timing of its row inputs remain to be measured.
