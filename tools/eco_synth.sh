#!/usr/bin/env bash
# Synthesis of a patched copy
set -euo pipefail

source_dir=$(realpath "$1")
out_dir=$(realpath -m "$2")
butterflies=$3
root=$(pwd)

# Run the project's script from a folder that holds the patched RTL and the project's constraints
# The copy's constraints are taken where it has its own.
constraints=$root/constraints
if [ -d "$source_dir/constraints" ]; then
    constraints=$source_dir/constraints
fi
rm -rf "$out_dir"
mkdir -p "$out_dir/root"
ln -s "$source_dir/rtl" "$out_dir/root/rtl"
ln -s "$constraints" "$out_dir/root/constraints"

echo "eco synthesis: $source_dir into $out_dir"
cd "$out_dir/root"
gatesyn "$root/tools/synth.tcl" "$butterflies" "$out_dir" 2>&1 | tee "$out_dir/synth.log"
grep -h 'FLOW-040' "$out_dir/synth.log" || { echo "eco synthesis: no estimate in the log" >&2; exit 1; }
