# the final RTL drop (revision 2): the patches in eco/ applied to a copy of the tree, which the
# base's own Makefile and scripts build into the same outlines, macro places and pins. The copy's
# build folder is build/drop. The drop leaves the merge's RTL untouched, so the drop's top takes
# the base's routed merge, its views and its scan table, by links into the base's build
DROP = $(BUILD)/drop
DROP_TREE = $(DROP)/tree
DROP_PATCHES = eco/drop_rtl.patch eco/drop_bench.patch

# the copy is written through a staging folder and synchronized by content, so that an unchanged
# file keeps its date and the stock flow's date checks rebuild only what a change touches
.PHONY: drop-tree
drop-tree:
	@mkdir -p $(DROP_TREE) $(DROP)/abstracts $(DROP)/views
	staging=$$(mktemp -d $(DROP)/staging.XXXXXX) && \
	rsync -a --exclude /build --exclude /.git ./ $$staging/ && \
	for patch in $(DROP_PATCHES); do \
		patch -s -p1 --no-backup-if-mismatch -d $$staging < $$patch || exit 1; \
	done && \
	rsync -rlc --delete --exclude /build $$staging/ $(DROP_TREE)/ && \
	rm -rf $$staging
	ln -sfn .. $(DROP_TREE)/build
	ln -sfn $(BUILD)/ssa_merge $(DROP)/ssa_merge
	ln -sfn $(BUILD)/abstracts/ssa_merge $(DROP)/abstracts/ssa_merge
	ln -sfn $(BUILD)/views/ssa_merge $(DROP)/views/ssa_merge

# any target of the base's Makefile, on the drop: make drop-place-ssa_tile, drop-timing-ssa_top.
# The drop's top names only the tile as a partition to build
DROP_MAKE = $(MAKE) --no-print-directory -C $(DROP_TREE) PARTITIONS_BUILT=ssa_tile
drop-%: drop-tree
	$(DROP_MAKE) $*
