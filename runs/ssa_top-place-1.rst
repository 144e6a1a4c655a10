ssa_top-place-1
===============

The first top run: synthesis of the top's own RTL with ``ssa_tile`` and
``ssa_merge`` as black boxes, the floorplan, placement and a trial global
route, on abstracts written from the partitions' placed databases
(``ssa_tile-place-5`` and ``ssa_merge-place-4``). Timing is at the slow
corner with 5% derates (10% on the activation banks), ideal clocks and the
partitions by their placed Liberty views.

Outline
-------

The partitions came out larger than the first floorplan assumed, so the
outline was sized from their placed outlines. The strips, channels and the
drain band keep their planned widths.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - Tile outline, from its placed database
     - 107.174
     - 76.222
   * - Merge outline, from its placed database
     - 84.366
     - 172.769
   * - West band
     - 30
     - full height
   * - North and south strips
     - quad width
     - 10 each
   * - Channels (column, centre, quad to merge)
     - 12
     - 12
   * - Drain band
     - 10
     - full height
   * - Core, snapped to the site grid (684 rows)
     - 2.052 to 364.770
     - 2.160 to 186.840
   * - Die
     - 366.8
     - 188.9

The width is 2 + 30 + 2 x 107.174 + 2 x 12 + 84.366 + 10 + 2 = 366.7 um and
the height 2 + 10 + 2 x 76.222 + 12 + 10 + 2 = 188.4 um, rounded up to whole
rows. The outline is 1.94:1, against 332 x 164 um in the plan. The merge is
taller than the quad (172.8 against 164.4 um), so it is centred on the centre
channel, which its clock pin faces, and reaches 4.2 um into the height of each
strip.

What was run
------------

The views were written one corner a session (slow, typical and fast) from
each partition's functional SDC without the driving cell on the clock, with
the scan paths kept. Synthesis gave 10,518 cells, 2,952 flops and no SLVT
cell. The placed top had 11,478 cells at -18.4 ps with placement parasitics.

Findings
--------

The global route with M2 to M7 reported no overflow, but M7 carried almost
nothing. Its resources covered only the area outside the partitions::

   Layer     Direction    Resources     Resources    Reduction (%)
   M7         Vertical       550068        371666          32.43%

Every gcell over a partition read 9 of 9 M7 tracks used, while only seven
M7 guides crossed ``u_tile1``. With M7 as its highest routing layer, the
global router counts that layer as full over the partitions, whose
obstructions reach M6, so M7, the only signal layer that they leave free,
could not cross them. With M2 to M8 given to the router and M8 (power only)
adjusted to no capacity, M7 stays open over the partitions and M8 takes no
signal. The setting is now the top's
``FASTROUTE_TCL`` (``top_fastroute.tcl``), so placement, the probe and the
flow's later global route share it.

.. list-table::
   :header-rows: 1

   * - Probe on the same placement
     - M2 to M7
     - M2 to M8, M8 at no capacity
   * - M7 resources (all gcells)
     - 550,068
     - 1,029,996
   * - M7 demand
     - 6,303
     - 13,350
   * - Overflow, every layer
     - 0
     - 0
   * - Functional setup WNS, TNS
     - -36.3 ps, -36.5 ps
     - -51.7 ps, -969.0 ps
   * - Hold WNS at the fast corner
     - -8.3 ps
     - -8.0 ps

The routes changed with M7 open, and the worst path moved from ``dr_ready``
to the core reset. Both end at ``u_block_sequencer/drain_delivered`` through
the drain port, which ``ssa_top-place-2`` analyses.

``signoff run --early`` on this database, with the partitions' views added
in a scratch configuration, failed one item of constrained::

   fail crossings/func: core_clk to cfg_clk: no bound on the paths to u_cfg_bridge/cfg_rdata[3]$_DFFE_PP_/SI

Chain 23 is stitched through ``cfg_clk`` flops, but its ``scan_in`` had its
input delay against ``core_clk``, so the scan false path cut a crossing. The
functional SDC now times ``scan_in[23]`` and ``scan_out[23]`` against
``cfg_clk``, as the shift SDC does. The same run refused the views for lack of
a typical corner, so the abstract target now writes three views a partition.

Clock tree synthesis, routing, hold repair and the full sign-off were not
run.
