#!/bin/sh
# the design's RTL with the memory models, packages ahead of the modules that import them
design=$(ls rtl/common/*.sv rtl/tile/*.sv rtl/merge/*.sv rtl/top/*.sv)
packages=$(echo "$design" | grep '_pkg\.sv$' | grep -v '^rtl/common/ssa_pkg\.sv$' || true)
modules=$(echo "$design" | grep -v '_pkg\.sv$')
echo rtl/common/ssa_pkg.sv $packages $modules $(ls tb/models/*.sv)
