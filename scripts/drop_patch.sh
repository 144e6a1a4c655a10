#!/bin/sh
# writes a patch of eco/ from the drop's copy of the tree, after an edit there:
#   scripts/drop_patch.sh rtl          eco/drop_rtl.patch from build/drop/tree/rtl and its
#                                      file list, design.json
#   scripts/drop_patch.sh bench        eco/drop_bench.patch from build/drop/tree/tb and tests
# the bench patch applies after the RTL patch, and neither holds a date, so that it is the same
# each time it is written
set -e
cd "$(dirname "$0")/.."

tree=build/drop/tree
case $1 in
  rtl) folders="rtl"; files="design.json"; patch=eco/drop_rtl.patch ;;
  bench) folders="tb tests"; files=""; patch=eco/drop_bench.patch ;;
  *) echo "usage: scripts/drop_patch.sh rtl|bench"; exit 2 ;;
esac

# the bench's patch is taken against the base with the RTL patch applied
base=$(mktemp -d)
trap 'rm -rf "$base"' EXIT
for folder in $folders $files; do
  cp -a "$folder" "$base/"
done
if [ "$1" = bench ]; then
  cp -a rtl "$base/"
  patch -s -p1 -d "$base" < eco/drop_rtl.patch
fi

: > "$patch.new"
for folder in $folders; do
  (cd "$base" && diff -ruN "$folder" "$OLDPWD/$tree/$folder") | sed \
    -e "s|^diff -ruN $folder/\(.*\) $PWD/$tree/$folder/.*\$|diff -ruN a/$folder/\1 b/$folder/\1|" \
    -e "s|^--- \($folder/[^\t]*\).*\$|--- a/\1|" \
    -e "s|^+++ $PWD/$tree/\([^\t]*\).*\$|+++ b/\1|" >> "$patch.new" || true
done
for file in $files; do
  (cd "$base" && diff -uN "$file" "$OLDPWD/$tree/$file") | sed \
    -e "s|^--- \($file\)\t.*\$|diff -ruN a/\1 b/\1\n--- a/\1|" \
    -e "s|^+++ $PWD/$tree/\([^\t]*\).*\$|+++ b/\1|" >> "$patch.new" || true
done
mv "$patch.new" "$patch"
echo "$patch: $(grep -c '^diff ' "$patch") files"
