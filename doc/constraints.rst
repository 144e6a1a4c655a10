Constraints
===========

Each partition is timed in two modes, each from its own SDC. Times are in
ps and capacitances in fF, the units of the ASAP7 libraries. The
implementation flow reads the functional SDC and releases the case analysis
on ``scan_en``, so that the shift paths from one scan flop to the next are
also repaired for hold.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Use
   * - ``constraints/LEVEL/func.sdc``
     - Functional mode: ``core_clk`` at 943 ps, ``scan_en`` held at 0.
   * - ``constraints/LEVEL/shift.sdc``
     - Scan shift: ``core_clk`` at 10 ns, ``scan_en`` held at 1.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Mode
     - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - func
     - ``core_clk``
     - 943
     - 30
     - 8
   * - shift
     - ``core_clk``
     - 10,000
     - 30
     - 8

Cells and nets are derated by 5% early and late. The memory macros
(``fakeram7_256x32`` and ``fakeram7_64x28`` in the tile,
``fakeregfile_128x64`` in the merge) have a typical view only, so their cell
delays are derated by 10%.

Every input, the clock included, is driven by ``BUFx4_ASAP7_75t_R``, and
every output carries 10 fF. Both match the top's ports, and the load stands
for the first repeater of the channel.

Port budgets
------------

Every partition pin is driven from a register and captured in a register at
the other end, in the top or in another partition. A path through a pin
therefore runs from a register in one level, through the channel in the top,
to a register in the next level. After the setup uncertainty it has
943 - 30 = 913 ps, which is shared as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part of the path
     - Share
     - Budget
   * - Driving level, clock to pin
     - 25%
     - 228 ps
   * - Channel in the top
     - 50%
     - 457 ps
   * - Receiving level, pin to register
     - 25%
     - 228 ps

The delay outside a partition is the channel and the other end, so every
input and output delay is 913 - 228 = 685 ps. The channel share covers the
longest route of the quad, from the east edge of tile0 or tile2 along the
centre channel to the west edge of the merge (about 150 um), with room for
repeaters.

``rst`` and ``scan_en`` are not registered at the partition. They fan out to
every control flop, or to every scan flop, through a buffer tree, so the
partition takes half of the path and the input delay is 457 ps. The top must
then drive them from a register near the partition pin.

For hold, a driving level keeps its output stable for at least 10 ps after
its mean clock arrival (output delay ``-min -10``), and a receiving level
counts on exactly that (input delay ``-min 10``). The hold uncertainty is
then applied at both ends, which leaves margin for the channel.

In shift mode the same shares apply to 10 ns, which gives 7,478 ps outside
the partition for every pin.

The budgets count from the mean clock arrival at the partition's registers
(``at_mean_arrival`` of the sign-off library). Before clock tree synthesis
this is the ideal clock edge. Once the tree is built, the delays are given
against the register whose clock arrival is nearest to the mean at every
corner, so the partition's own insertion delay is not charged to its pins.
The top balances the partitions' insertion delays against each other.

Modes
-----

In functional mode ``scan_en`` is held low by case analysis, so the scan
multiplexers are timed on their data inputs only. No register then captures
``scan_in`` and nothing reads ``scan_out``, so both carry a false path. The
chains are stitched by location and can end far from their pins, and these
paths would otherwise be held to the functional budget.

In shift mode ``scan_en`` is held high, and the chains from ``scan_in`` to
``scan_out`` are timed at 10 ns. The functional ports keep their budgets in
shift mode so that no endpoint is unconstrained.

The partitions contain no other exception.
