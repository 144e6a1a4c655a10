# Final RTL drop

The final RTL drop (revision 2) is kept as two patches against the base, which `make drop-tree`
applies, in this order, to a copy of the tree in `build/drop/tree` (`flow/drop.mk`):

| Patch | Contents |
|---|---|
| `drop_rtl.patch` | The drop's RTL: the activation setting registers, the tile register and the row input add, the 9-bit activation of the PEs, revision 2 in `ID` |
| `drop_bench.patch` | The drop's testbench and its cases, which `model/make_drop_cases.py` writes |

The base's RTL, scripts and databases stay as they are. `make drop-TARGET` runs any target of
the Makefile on the copy, so the drop is built by the base's scripts into the same outlines,
macro places and pins, and its sign-off configurations are `signoff/*_drop.toml`. The merge's
RTL is not changed, and its base build serves both revisions.

To change the drop, edit the files in `build/drop/tree` and write the patch again with
`scripts/drop_patch.sh rtl` or `scripts/drop_patch.sh bench`. The next `make drop-tree`
overwrites any edit in the copy that is not in a patch.
