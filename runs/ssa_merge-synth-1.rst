ssa_merge-synth-1
=================

First synthesis of the merge RTL, with ABC free to map to LVT, RVT and SLVT
cells (``ASAP7_USE_VT = LVT RVT SLVT``, empty adder map, ``-noabc``). The
SLVT check after synthesis stopped the build::

   slvt_share: .../ssa_merge/base/1_2_yosys.v: 31474 cells, LVT 6002, RVT 12652, SLVT 12820 (40.7%, limit 35%)
   make: *** [Makefile:27: synth-ssa_merge] Error 1

ABC's delay script takes the fastest cell wherever it gains a little, so the
SLVT share follows the mapping and not the slack. The tile came out at 28.3%
from the same settings (``ssa_tile-place-1``), with no margin left for the
cells that repair adds later.

Synthesis now maps to LVT and RVT only (``*_ASAP7_75t_SL`` is added to the
don't-use list of the synthesis step alone), and SLVT enters through the
resizer's threshold-voltage swap on the paths that miss. The later stages
keep SLVT available.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - SLVT
     - Check
   * - ssa_merge-synth-1, SLVT in synthesis
     - 31,474
     - 40.7%
     - fails
   * - ssa_merge-place-2, synthesis without SLVT
     - 30,000
     - 0.0%
     - passes

The RTL changed between the two runs, so the cell counts differ by more than
the mapping. Timing was not compared on the merge, because the first run
stopped at synthesis. The tile, whose RTL did not change, gives that
comparison (``ssa_tile-place-2``).
