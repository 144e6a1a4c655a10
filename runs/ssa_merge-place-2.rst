ssa_merge-place-2
=================

The merge through detailed placement, synthesized without SLVT. The worst
paths ran from the last flop of a scan chain to its ``scan_out`` pin::

   Startpoint: u_accumulator/bank_port[2].write_data[36]$_DFF_P_
   Endpoint: scan_out[2] (output port clocked by core_clk)
                                -22.6   slack (VIOLATED)
   Startpoint: u_accumulator/bank_port[0].read$_SDFF_PP0_
   Endpoint: scan_out[3] (output port clocked by core_clk)
                                -16.9   slack (VIOLATED)

The chains are stitched by location after global placement, so a chain can
end in the accumulator banks at the north edge while its pin is on the south
edge, 150 um away. The functional SDC gave ``scan_out`` the 228 ps of a
partition output, which that wire alone nearly uses up. In functional mode
``scan_en`` is low, so no register captures ``scan_in`` and nothing reads
``scan_out``. The paths exist only in timing.

The functional SDCs of both levels now declare false paths from
``scan_in`` and to ``scan_out``, with that reason, and the shift SDCs time
the chain ends at 10 ns. The register-to-register paths were not affected.

.. list-table::
   :header-rows: 1

   * - Figure
     - ssa_merge-place-2
     - ssa_merge-place-3
   * - Setup WNS
     - -22.6 ps (``scan_out[2]``)
     - +27.7 ps (``drain_data[126]``)
   * - Setup TNS
     - -39.4 ps
     - 0.0 ps
   * - Register to register WNS
     - +65.8 ps
     - +65.4 ps
   * - Cells
     - 30,904
     - 28,796

The merge RTL changed between the two runs (accumulator, drain and sample
pairing), which accounts for the cell counts. The worst internal path is the
same stage in both, the lane match into the lane adder.
