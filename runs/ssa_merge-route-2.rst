ssa_merge-route-2
=================

The merge with the changes of ``ssa_tile-route-2``: hold checks kept on the
scan ports, buffers on the scan ports after the tree, and a slew margin of
20% at global route. After the tree and at global route the flow inserted
1,737 and 203 hold buffers, and global routing had no overflow.

The run was stopped 41 minutes into detailed routing (11,103 markers after
the first iteration). The sign-off of ``ssa_tile-route-2`` had shown by then
that the slew margin leaves the scan enable slew fault in place, and the
sign-off of ``ssa_merge-route-1`` showed the same fault on the merge (17
pins at 331 ps in ``u_accumulator/bank_port[4]``). The fix of
``ssa_tile-route-3`` follows in ``ssa_merge-route-3``. Nothing after global
routing was measured.
