ssa_tile_drop-route-1
=====================

The final RTL drop's tile, built by ``make drop-place-ssa_tile
drop-timing-ssa_tile drop-views-ssa_tile`` into the base's outline, macro
places and pins, with the base's scripts and four threads. Three versions of
the row input were built. The first had the whole zero-point subtract ahead
of the row input register, as the specification first planned it, and was
judged at placement. The second split the add by that register after two
levels of its carry tree, and was routed. The third, which the drop keeps,
registers the byte in rows 1 to 7 and adds in their first skew stage, and
splits row 0's add after one level. Placement timing is at the slow corner
with 5% derates, ideal clocks and placement parasitics, as for the base's
``ssa_tile-place-5``; routed timing is on the extracted parasitics, one
session for each mode and corner.

The first placement missed setup on every ``act_data`` input into a row
input register:

.. code-block:: text

   Startpoint: act_data[18] (input port clocked by core_clk)
   Endpoint: u_pe_array/g_row[2].skew[0][8]$_DFF_P_
      684.8  684.8 ^ input external delay
       39.6  726.4 ^ input267/Y (BUFx2_ASAP7_75t_L)
       ...   (INVx11, AO221x1, OA211x2, MAJx2, MAJx2, AO21x2, OA211x2, OR3x1, all SLVT)
             949.9   data arrival time
             889.9   data required time
             -60.0   slack (VIOLATED)

The port budget leaves 228 ps inside the tile, and the subtract with its two
mode multiplexers took 223.5 ps after the input buffer, even with the repair's
SLVT cells, against the review's estimate of about 150 ps. Every register to
register path, the product stage among them, had at least 123.2 ps to spare.
The add was therefore split by the row input register
(``rtl/tile/ssa_row_input.sv`` in the drop's patch). The tile forms a 9-bit
addend from its register, zero in INT8 mode and minus the zero point in
UINT8 mode, and the byte is added to it. In the second version the bit terms
and two levels of a Sklansky carry tree lay ahead of the register, and the
last level and the sum bits in the product stage. It placed with 63.1 ps but
routed with −4.4 ps on one endpoint:

.. code-block:: text

   Startpoint: act_data[17] (input port clocked by core_clk)
   Endpoint: u_pe_array/g_row[2].u_row_input/generate_held[3]$_DFF_P_
      225.7  225.7   clock network delay (propagated)
      684.8  910.4 v input external delay
       29.8  941.7 v hold1741/Y (BUFx2_ASAP7_75t_R)
       21.4  963.1 v input266/Y (BUFx2_ASAP7_75t_L)
       31.8  995.0 v u_pe_array/g_row[2].u_row_input/hold2499/Y (BUFx2_ASAP7_75t_R)
       27.2 1022.2 v u_pe_array/g_row[2].u_row_input/_66_/Y (AO31x2_ASAP7_75t_L)
       34.8 1057.0 v u_pe_array/g_row[2].u_row_input/_73_/Y (AO32x1_ASAP7_75t_L)
       34.1 1091.1 v u_pe_array/g_row[2].u_row_input/_74_/Y (OR3x1_ASAP7_75t_L)
      191.9 1134.9   clock network delay (propagated)
             -4.4   slack (VIOLATED)

Hold repair had put two buffers (61.6 ps) on the pin's net, which also feeds
the one-gate half-sum path, and the capture register's clock came 34 ps
before the mean arrival that the port budget counts from, after the early
derate. The routed product stage had 39.8 ps, and only in row 0, since in
rows 1 to 7 the sum bits feed a skew register with 685 ps to spare. The kept
version uses that slack. Rows 1 to 7 register the byte at the pins, as the
base does, and add in their first skew stage. Row 0 alone splits its add,
after the bit terms and one carry level, and takes the other two levels and
the sum bits into its product stage. The module was compared with a minus
the zero point (mode 1) and with the sign-extended byte (mode 0) for all
131,072 inputs at every split from 0 to 3 levels in a scratch Icarus run,
with no difference, and the same run on a copy with bit 8 taken from the
wrong carry gave 16,384 differences. The drop's bench passes all its runs on
it.

.. list-table::
   :header-rows: 1

   * - Figure
     - base, ssa_tile-place-5 and ssa_tile-route-3
     - drop, whole subtract ahead
     - drop, split after two levels
     - drop, kept
   * - Synthesized cells (without macros), area with macros
     - 19,773, 3,438 um2
     - 20,021, 3,463 um2
     - 19,967, 3,485 um2
     - 20,026, 3,472 um2
   * - Placed cells, flops (all scan), macros
     - 20,104, 2,553, 3
     - 20,326, 2,630, 3
     - 20,222, 2,726, 3
     - 20,242, 2,637, 3
   * - Utilization placed (cells, taps, macros)
     - 50.1%
     - 50.5%
     - 50.8%
     - 50.5%
   * - Setup WNS placed
     - +71.6 ps
     - −60.0 ps (TNS −2,239.3 ps)
     - +63.1 ps
     - +71.4 ps
   * - Setup WNS routed, SS, func
     - +38.1 ps
     - not routed
     - −4.4 ps (``act_data`` to a row 2 input register)
     - +18.6 ps (``act_data[2]`` to row 0's input register); product stage +31.5 ps
   * - Routed cells, SLVT share
     - 21,704, 0.3%
     - not routed
     - not counted
     - 21,926, 0.3% (56 cells)
   * - Hold WNS routed, FF
     - +5.3 ps
     - not routed
     - +4.5 ps
     - +5.4 ps
   * - Insertion to the flops, SS and FF, skew
     - 
     - 
     - 210.2 to 235.7 ps, 128.2 to 150.2 ps
     - 212.0 to 235.8 ps (skew 23.8 ps), 129.2 to 150.5 ps (skew 21.3 ps)

.. figure:: ssa_tile_drop-route-1.png

   The kept drop tile after routing (build of the ``make signoff`` run of
   commit 21fc8bc).

The kept version's column is its build after the drop's tile control got
its reset-held guard for its assertions (commit 21fc8bc), made again by the
``make signoff`` run of that commit on this machine: the guard is simulation
code, but the synthesized netlist's generated names changed, and with them
the layout. Its first build gave +24.8 ps setup, +6.8 ps hold, 20,235 placed
and 21,834 routed cells; the committed views and the figures elsewhere are
those of the build in the column. The route's marker report is empty.

The kept drop adds 1.3% to the synthesized cells and 1.0% to their area, not
the 8% that the requirements estimate, because the PE's multiplier grows by
one partial-product bit only. The routed product stage kept 31.5 ps in row 0
and more in the other rows. Under the 50 ps at which the plan would turn to
faster cells, it meets setup without them (SLVT 0.0% placed, 0.3% routed
from the repair's own choice), so none were given. The kept tile's abstract LEF (``make drop-views-ssa_tile``) is
identical byte for byte to the base's committed LEF. The base's own
placement, rebuilt by the drop's make targets with no patch, was identical
byte for byte to the base's ``3_place.odb``.
