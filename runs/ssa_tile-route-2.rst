ssa_tile-route-2
================

The tile again from its placed database, with three changes after the sign-off
findings of ``ssa_tile-route-1``. The flow keeps the hold checks of the scan
ports, whose setup checks alone it drops, so that the paths from ``scan_in``
and to ``scan_out`` get hold repair with the budgets that shift mode times.
Each scan port that meets a flop directly gets a buffer after the tree. At
global route, repair worked to a slew margin of 20%.

.. image:: ssa_tile-route-2.png

::

   func slow: setup wns 35.6 ps, tns 0.0 ps, hold wns 14.9 ps, tns 0.0 ps
   func slow: insertion to 2553 flops 212.3 to 238.8 ps, mean 223.6 ps, skew 26.5 ps
   func fast: setup wns 135.8 ps, tns 0.0 ps, hold wns 4.6 ps, tns 0.0 ps
   func fast: insertion to 2553 flops 128.6 to 146.8 ps, mean 136.8 ps, skew 18.2 ps
   shift slow: setup wns 2140.6 ps, tns 0.0 ps, hold wns 14.9 ps, tns 0.0 ps
   shift fast: setup wns 2297.9 ps, tns 0.0 ps, hold wns 4.6 ps, tns 0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - ssa_tile-route-1
     - ssa_tile-route-2
   * - Hold WNS in shift mode, SS
     - -33.2 ps
     - +14.9 ps
   * - Hold buffers, after the tree and at global route
     - 1,121 and 106
     - 1,124 and 107
   * - Router DRC markers by iteration
     - 4,460, 427, 202, 0
     - 4,654, 479, 218, 3, 0
   * - Detailed routing time
     - 46 minutes
     - 42 minutes
   * - Area (cells, taps, macros)
     - 3,883 um2
     - 3,884 um2, 52% of the core
   * - Cells, SLVT share
     - 21,557, 39 SLVT (0.2%)
     - 21,567, 38 SLVT (0.2%)

``signoff run --only timing,layout`` now passes slack in both modes at every
corner (setup +35.6 ps, hold +4.6 ps) and the port buffers. It still fails
the slew at the scan enable pins, now on 31 pins at SS and 49 at FF, and the
IR drop, which is unchanged at 2.31% and 2.37%::

   fail slew/func/SS: 31 pins over; worst u_pe_array/g_row[2].g_column[2].u_pe/active_digits[7]$_DFF_P_/SE 0.339 ns (at most 0.32)

The slew margin did not help, because no estimate sees the fault. The
placement's repair left the scan enable net ``net997`` with 69 flops of
row 2, 83 fF, driven by a ``BUFx12f_ASAP7_75t_SL`` up to 22 um east of its
loads. On the extracted wires its far pins see 110 ps of wire delay and a
slew of 330 ps at SS, while the estimates after the tree and at global route
stayed under the limit. The next run limits fanout to 24 in the flow, so
that repair splits such nets, and drops the slew margin again. DRC and LVS
were not run.
