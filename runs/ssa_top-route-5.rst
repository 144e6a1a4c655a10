ssa_top-route-5
===============

The top's clock tree with regional roots, and a west band of 31.5 um (commits
7ac594d and ae85a79), built from its floorplan through detailed routing and
the change stage, outside ``make signoff``, on the partition views of commit
911f40d and the partitions of ``ssa_top-route-4``. Four threads up to global
routing, twelve for both detailed routings. The floorplan check passed on
the changed top, but hold at the fast corner and the clock check across the
hierarchy failed, so the flow went back to that of ``ssa_top-route-4``
(commit 76101a8) in the commit that adds this record. Sign-off was not run
on this top.

Why the west band was full
--------------------------

``scripts/check_floorplan.tcl`` failed the top of ``ssa_top-route-4`` on its
west band: 53.3% of 5,543 um2 against 45% planned, 49% at most. An own
breakdown of what stands in the band (cell centres west of the quad) on the
routed top of that run read, in um2:

.. list-table::
   :header-rows: 1

   * - Cells
     - Area
   * - Four activation banks
     - 1,123.6 (20.3 points)
   * - Registers
     - 758.2
   * - Logic
     - 413.3
   * - Hold buffers (``hold*`` at any level of the hierarchy)
     - 385.8 (7.0 points; 5,292 of the top's 8,060)
   * - Other buffers, clock buffers, inverters, taps and clock gates
     - 474.0

Without its hold buffers the band would have stood at 46.3%. The earlier
count of 2,471 hold buffers in the band (run ``ssa_top-route-4``) had only
counted those at the top of the hierarchy.

The hold buffers come from the clock tree's structure more than from skew.
Both were measured with OpenSTA on databases of ``ssa_top-route-4``:

- At the fast corner the top's registers were clocked from 325 to 385 ps
  (latest arrival, extracted parasitics), 60 ps apart. Leaves had been
  balanced into a window of 40 ps below 565 ps at the slow corner, on
  placement estimates that the routed tree missed by -37 to +16 ps.
- A tighter window does not help. With a window of 16 ps and leaf buffers
  sized into it, the placement estimates put every leaf between 549 and
  569 ps, and the tree stage still inserted 5,666 hold buffers, against 5,826
  with the window of 40 ps, while its trim buffers raised the band from 52.2%
  to 52.6%.
- The derates decide. On the tree stage's database of ``ssa_top-route-4``
  with its 5,826 hold buffers taken out, 2,277 register and memory inputs had
  less than 10 ps of hold slack at the fast corner with the 5% derates of the
  constraints, and 977 without them. One tree served every register of the
  top. Its root stood in the middle of the quad, so two registers of the west
  band shared only the clock pin's trunk and the tree's first levels, and
  about 350 ps of each clock path at the slow corner was derated apart. On
  one hold path between two load unpacker registers of the routed top, the
  capture clock arrived 85 ps after the launch clock at the fast corner (late
  against early arrival, derates included); the capture leaf was fed over 60
  to 130 um of wire from a branch buffer at the quad's centre channel.

The change
----------

``flow/scripts/top_clock_setup.tcl`` and ``flow/scripts/top_clock_balance.tcl``:

- Before the tree, each clock gate moves to the middle of the registers that
  it clocks. The placer sees no clock net: the drain port's three gates stood
  about 75 um south of their registers, and two of the load unpacker's
  43 and 52 um from theirs.
- The registers of the west band and of the drain band (``CLOCK_REGIONS``)
  hang from a root buffer of their own, placed at their centre. Each region's
  tree is built under a clock of its own on that root, so that the tree
  builder does not balance the regions against one another. With the roots
  on the core clock alone, it had delayed every region's root to the latest
  subtree, and the top's registers came out at up to 660 ps on the estimate
  (target 565).
- After the tree the regions' clocks are removed. Each root is fed like a
  partition, from the tree of the clock pin, for the mean latency of its
  registers (306 ps for the west band, 322 ps for the drain band). The delay
  rounds then put the region's delay ahead of its root, where all its
  registers share it. The strips' registers stay on the clock pin's tree,
  from which the partitions and the roots are fed.
- The banks are fed inside the west band's region once its delay is in. Fed
  before, a bank that was not early held every net above it, and the delay
  went into 265 buffers in the region's branches in place of a chain at its
  root.

``flow/ssa_top/config.mk``: ``CLOCK_REGIONS``, ``CLOCK_REGION_BUFFER``, and
``CTS_ARGS`` with ``-delay_buffer_derate 0``. This option did not stop the
tree builder's own latency balancing (CTS-0036 still reported 40 delay
buffers with it and without it); the separate clocks do that.

``flow/ssa_top/macros.tcl`` and ``flow/scripts/top_pdn.tcl``: with the regional
roots the band still held 49.7% at global route (below), over the 49% of the
check. The band is widened to 31.5 um and the drain band narrowed from 10.1
to 8.6 um, in the same outline; the drain band holds only the drain port's
526 registers and their buffers. The M7 straps' offset moves with the
partitions (2.7 to 4.2 um), so that the straps keep their place over the
merge, for which the offset had been chosen.

Figures
-------

Hold buffers are every instance named ``hold*`` or ``eco_port_hold*``. "In
the band" counts those whose centre lies within 30 um of the core's west
edge, for the builds with the 31.5 um band too; the band's utilization is the
floorplan check's, over the band's own width.

.. list-table::
   :header-rows: 1

   * - Database
     - Hold buffers
     - In the band
     - West band
     - Setup, hold after repair (flow's figures)
   * - ``ssa_top-route-4``, tree stage
     - 5,826 (424.7 um2)
     - 4,501 (328.1 um2)
     - 52.2% (30 um)
     - +2.7 ps, +10.0 ps
   * - ``ssa_top-route-4``, global route
     - 7,797 (568.4 um2)
     - 5,039 (367.3 um2)
     - 53.0% (30 um)
     - +0.6 ps, +10.0 ps
   * - Regional roots on the placement of ``ssa_top-route-4``, tree stage
     - 3,041 (221.7 um2)
     - 2,413 (175.9 um2)
     - 49.5% (30 um)
     - +2.0 ps, +10.0 ps
   * - the same, global route
     - 3,869 (282.1 um2)
     - 2,536 (184.9 um2)
     - 49.7% (30 um)
     - +0.1 ps, +10.0 ps
   * - Regional roots and a 31.5 um band, placed again, tree stage
     - 2,987 (217.8 um2)
     - 2,347 (171.1 um2)
     - 47.0% (31.5 um)
     - +12.0 ps, -11.2 ps
   * - the same, global route
     - 3,785 (275.9 um2)
     - 2,482 (180.9 um2)
     - 47.3% (31.5 um)
     - +0.4 ps, -18.3 ps

Global routing of the last build ended with no overflow after extra
iterations (6.5 minutes of routing; 256,069 um of wire against 260,190 um in
``ssa_top-route-4``). The floorplan check passed all its 91 items on it.
The east channel of the merge is 8.612 um. The placement estimates put the
top's register leaves at 440 to 549 ps at the slow corner without derates,
against 500 to 529 ps in ``ssa_top-route-4``; the 595 ps limit of the clock
check is judged only on a routed top.

Scan enable pins at global route
--------------------------------

On the new placement, hold repair at the tree stage and at global route
stopped short on the scan enable pins of a few strip feed registers
(``read_data[223]``, -18.3 ps, -80 ps in all; RSZ-0064); on the placement of
``ssa_top-route-4`` the same tree met the margin of 10 ps everywhere. The
flow leaves ``scan_en`` free so that shift paths get hold repair. On
placement estimates the path ran from ``scan_en``, whose input delay is
referred to a register clocked at 302 ps at the fast corner, to a register of
the west band's region clocked at 353 ps. The sign-off modes hold
``scan_en`` by case analysis, so these pins are not timed at sign-off; the
difference between the regions' clocks at the fast corner was the first sign
of the failure below.

Routed and changed
------------------

Detailed routing ended with no marker (3,913 after the first pass, against
4,443 in ``ssa_top-route-4``; 2,922 s). The change stage
(``flow/scripts/top_eco.tcl``) then read the clock sinks at 437.1 to 577.6 ps
and added 198 balancing buffers (5 in ``ssa_top-route-4``) for 473.3 to
551.2 ps planned, added 92 slew buffers, 77 hold buffers and 94 port hold
buffers on 89 ports (none left under 28 ps; ``dr_ready`` had kept 27.3 ps in
``ssa_top-route-4``), and routed 874 nets again with no marker.

.. list-table::
   :header-rows: 1

   * - Check
     - ``ssa_top-route-5``
     - ``ssa_top-route-4``
   * - Floorplan check
     - pass, all items; west band 48.2% (31.5 um), drain band 8.612 um
     - FAIL, west band 53.3% (30 um)
   * - Hold buffers (all, within 30 um of the west edge)
     - 3,956 (288.4 um2), 2,620 (191.0 um2)
     - 8,060 (587.6 um2), 5,292 (385.8 um2)
   * - Cells, SLVT share
     - 16,807, 0.6%
     - 20,694, 0.4%
   * - Flow's drop analysis
     - 1.43% and 1.26%
     - not compared
   * - Flat timing, func slow
     - pass: setup +3.9 ps, hold +6.2 ps
     - pass: setup +3.9 ps, hold +6.8 ps
   * - Flat timing, func fast
     - FAIL: hold -24.4 ps, TNS -682.5 ps
     - pass: hold +4.3 ps
   * - Clock check, slow corner
     - FAIL: insertion up to 601.7 ps (595 allowed), skew 146.0 ps (455.7
       to 601.7; 100 allowed)
     - pass: 500.2 to 559.9 ps, skew 59.7 ps
   * - Clock check, fast corner
     - pass: 301.8 to 394.4 ps, skew 92.6 ps
     - pass: skew 60.2 ps
   * - Scan shift through the 24 chains
     - pass
     - pass

The shift sessions of flat timing had not ended when the run was judged, and
were not read.

Why timing failed
~~~~~~~~~~~~~~~~~

- The worst hold path is a scan link that enters the drain band, from
  ``u_block_sequencer/drain_start`` in the west band's region (clocked at
  279.4 ps at the fast corner) to ``u_reset_control/u_drain_sync/stage1_n``
  in the drain band's region (394.4 ps): -24.4 ps with three hold buffers on
  it. The merge's drain outputs into the drain port registers miss by up to
  -8.4 ps. The two regions were balanced at the slow corner only, where the
  drain band came out latest (570 to 578 ps with derates before the change
  stage), and their trees are of different depth and wire, so at the fast
  corner the drain band trails the west band by over 100 ps.
- At the slow corner the top's registers reach 601.7 ps, while the merge's
  begin at 455.7 ps. The drain band's root was fed late: the balance warned
  (FLW-0938) that no tree net reached it early enough, at 0.6 ps a micron.
  The change stage can only remove balancing buffers above a late group, and
  there were none above the drain band's root.

Next steps, not tried: give the drain band's root its own trunk from the
clock pin, or keep the drain band on the pin's tree and split off the west
band alone; balance the regions at both corners; and keep scan links from
crossing between regions, as the stitch already keeps them from crossing the
merge.

.. image:: ssa_top-route-5.png
   :alt: routed top with the 31.5 um west band

The routed and changed top (signal wires by layer; partitions blank), drawn by
``flow/scripts/final_image.py``.

.. image:: ssa_top-route-5-place.png
   :alt: placed top with the 31.5 um west band

The placed top (cells grey, partitions and banks outlined), drawn by
``flow/scripts/top_image.py`` from its placed database.
