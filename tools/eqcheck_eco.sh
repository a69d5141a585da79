#!/usr/bin/env bash
# Equivalence of a changed netlist with its patched RTL
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
butterflies=$3
run_dir=$(realpath -m "$4")
source_dir=$(realpath "$5")
root=$(pwd)

# Prove from a folder that holds the patched RTL and the project's scripts
work=$(realpath -m "$run_dir/../equivalence_root")
rm -rf "$work"
mkdir -p "$work"
ln -s "$source_dir/rtl" "$work/rtl"
ln -s "$root/tools" "$work/tools"
echo "equivalence: $netlist against the RTL of $source_dir"
cd "$work"
exec tools/eqcheck.sh "$netlist" "$stages" "$butterflies" "$run_dir"
