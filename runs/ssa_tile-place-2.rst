ssa_tile-place-2
================

The tile through detailed placement with synthesis limited to LVT and RVT,
against ``ssa_tile-place-1`` with the same RTL and SLVT allowed in
synthesis. Both are timed at the slow corner with 5% derates, ideal clocks
and placement parasitics, before any clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - ssa_tile-place-1
     - ssa_tile-place-2
   * - Cells after placement
     - 22,251
     - 22,287
   * - SLVT share
     - 26.5%
     - 0.0%
   * - Setup WNS, every path
     - +40.5 ps
     - +25.0 ps
   * - Setup WNS, register to register
     - at least +66.8 ps
     - +58.5 ps
   * - Utilization (cells, taps, macros)
     - 53.7%
     - 53.8%

The worst register-to-register path of the second run is the PE product
stage, the Booth partial products of one row into its product register::

   Startpoint: u_pe_array/g_row[1].skew[0][9]$_DFF_P_
   Endpoint: u_pe_array/g_row[1].g_column[2].u_pe/product[13]$_DFF_P_
                                 58.5   slack (MET)

So the multiply stage leaves 58 ps in LVT and RVT alone, against the 47 ps
goal, and SLVT is not needed for it yet. The setup uncertainty of 30 ps is
already in this figure, but the clock skew and the hold buffers of the tree
are not. The worst paths of both runs end at ``scan_out``, from the last flop
of a chain across the tile to the pin (``ssa_merge-place-2`` explains these).

Synthesis stays at LVT and RVT. Routing, the clock tree and hold repair were
not run.
