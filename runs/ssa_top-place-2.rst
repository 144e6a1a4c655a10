ssa_top-place-2
===============

The top rebuilt by ``make route-probe-ssa_top`` with the fixes of ``ssa_top-place-1``
(M7 open over the partitions in global routing, chain 23 against
``cfg_clk``, three views a partition), through placement and the trial
global route. The block sequencer RTL had changed since the first run, which
gave 59 more cells. Timing is at the slow corner with 5% derates (10% on the
activation banks), ideal clocks and global route parasitics, the partitions
by their placed Liberty views. Two more builds from synthesis onwards gave
the same figures to the last digit.

.. image:: ssa_top-place-2.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 366.8 x 188.9 um, 362.7 x 184.7 um
   * - Top's own cells, flops (all scan but the six reset synchronizer stages), macros
     - 11,524, 2,952, 4 activation banks and 5 partitions
   * - Top's own area: cells, taps, banks
     - 1,805 + 165 + 1,124 = 3,093 um2
   * - SLVT share of the top's cells
     - 0.0%
   * - West band utilization (cells and taps over its rows; with the banks over the band)
     - 33.4%; 44.5%
   * - Scan chains 20 to 23
     - 970, 970, 970 flops on ``core_clk``, 36 on ``cfg_clk``
   * - Setup WNS after placement (flow SDC, placement parasitics)
     - -65.2 ps
   * - Functional setup WNS, TNS at global route
     - -88.9 ps, -833.0 ps
   * - Hold WNS at the fast corner, before the tree
     - -9.5 ps
   * - Global route overflow, M2 to M7
     - 0 gcells on every layer, 248,774 um of wire

Congestion
----------

.. image:: ssa_top-place-2-congestion.png

The picture shows, for each gcell, the busier direction's share of the
tracks that blockages, the power grid and the 25% adjustment leave free:
yellow from 50%, orange from 70%, red from 85%, purple from 100%. Over a
partition only M7 counts. The table gives the same share for each layer and
region.

.. list-table::
   :header-rows: 1

   * - Region
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - West band
     - 25.3%
     - 41.1%
     - 8.8%
     - 21.2%
     - 3.6%
     - 2.5%
   * - North strip
     - 34.7%
     - 2.0%
     - 27.9%
     - 1.8%
     - 33.9%
     - 0.3%
   * - South strip
     - 40.9%
     - 3.8%
     - 36.7%
     - 2.4%
     - 45.1%
     - 0.8%
   * - Centre channel
     - 21.0%
     - 0.5%
     - 22.9%
     - 0.5%
     - 22.5%
     - 0.9%
   * - Column channel
     - 3.8%
     - 11.7%
     - 7.2%
     - 7.9%
     - 3.5%
     - 2.6%
   * - Channel between quad and merge
     - 2.2%
     - 9.2%
     - 12.2%
     - 21.6%
     - 4.7%
     - 7.9%
   * - Drain band
     - 8.4%
     - 13.5%
     - 1.6%
     - 0.1%
     - 0.0%
     - 0.0%

The busiest channel is the south strip (M6 at 45.1%), which carries the
inputs of tile2 and tile3 and the merge's control, reset and scan pins from
the west band. No gcell is over capacity. A cut across the centre channel
below ``u_tile1`` finds 182 nets, 161 of them tile0 and tile2 outputs and none
from tile1 or tile3, as review finding R6 requires. The other 71 outputs of
tile0 and tile2 leave their tiles near the outer ends of the east edges and
run along the strips (35 north, 36 south), so all 232 reach the merge. The
other 21 nets in the centre channel are the clock, reset, scan and control
nets of the merge.

Timing
------

Forty endpoints fail, all in one family. It starts at the core reset
synchronizer at the southwest corner (or at ``dr_ready`` on the east edge),
reaches the drain port in the east band, and comes back combinationally to
the block sequencer in the west band::

   Startpoint: u_reset_control/u_core_sync/stage2_n$_DFF_PN0_
   Endpoint: u_block_sequencer/drain_delivered$_SDFFE_PP0P_
     117.7  117.7 v u_reset_control/u_core_sync/stage2_n$_DFF_PN0_/QN
     ...
     128.8  494.5 v u_drain_port/_2767_/Y (OR4x1_ASAP7_75t_L)
      73.2  567.6 ^ u_drain_port/_2768_/Y (INVx1_ASAP7_75t_R)
     ...
                 973.4   data arrival time
                 -88.9   slack (VIOLATED)

``ssa_drain_port`` masks ``dr_valid`` with ``core_reset`` and forms
``last_taken`` from ``dr_valid``, ``dr_ready`` and ``dr_last`` without a
register, and the sequencer takes it in the same cycle. The path crosses the
die twice, about 660 um, in one cycle. The other 39 endpoints are bits of
``dr_data`` (worst -28.5 ps), where the same reset reaches the output
register's enable, and ``dr_valid`` itself passes with only 0.4 ps. No
floorplan fixes this. A register on ``last_taken`` in the drain port and a
local registered copy of the reset for its internal handshake would, while
the mask on the ``dr_valid`` port stays, so that it is low from the
assertion of ``core_rst_n``. The RTL was not changed here.

Every path that does not start at the core reset synchronizer passes with
at least 186 ps (``u_merge/rst``), and the top's register-to-register paths
with at least 199 ps. The channel paths from the tile outputs to the merge
have 681 ps or more, so the 457 ps channel share of the partition budgets
does not bind at this size. The partitions' inside paths are not in these
figures.

Checks
------

``signoff run --early`` on this database, with a scratch configuration that
adds ``[[macro]]`` entries for ``ssa_tile`` and ``ssa_merge`` (LEF and the
three views from the abstract target) and a shift-mode ``[[timing.port]]``
entry of [0, 5.0] ns, passed lock, placement (taps), sdc, constrained and
exceptions. With the committed sign-off configuration it cannot run: the
partitions have no ``[[macro]]`` entry there, and the locked limits give no
port budget in shift mode. The top grid reached every shape of VDD and VSS
(``check_power_grid``). Clock tree synthesis, routing, hold repair, IR drop,
flat timing across the levels and the full sign-off were not run.
