#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

netlist=$1
stages=$2
butterflies=$3
run_dir=$(realpath -m "$4")
kit=$PDK_ROOT/sky130A/libs.ref
cell_lib=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Start from an empty folder, with the inputs one level below it
# eqcheck refuses a path through a symbolic link and inputs in its working folder.
rm -rf "$run_dir"
mkdir -p "$run_dir/in"
cp -r "$(realpath "$stages")" "$run_dir/in/stages"

# Write the reference without scan_out, which the RTL ties low and stitching rewires
echo "equivalence: writing the reference from rtl/files.f"
mapfile -t rtl_files < <(grep -Ev '^[[:space:]]*(#|//|$)' rtl/files.f)
gatesyn ref --top demod --lib "$cell_lib" --lib "$sram_lib" -G "BUTTERFLIES=$butterflies" \
    --remove-port scan_out --findings "$run_dir/in/reference.found" \
    -o "$run_dir/in/reference.v" "${rtl_files[@]}"

# Let an x of the reference match any value where the findings name one
# The netlist may then give any value where the RTL reads past the end of an array.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$run_dir/in/reference.found"; then
    golden_x=dont_care
    echo "equivalence: the reference holds x, so the job takes golden_x: dont_care"
fi
grep -Ev '^(wire|file|module|memory|box) ' "$run_dir/in/reference.found" | sed 's/^/equivalence: finding: /' || true

# Copy the netlist with scan_out turned into a wire
echo "equivalence: taking scan_out off $netlist"
sed -E -e 's/^([[:space:]]*)output([[:space:]]+\[7:0\][[:space:]]+scan_out;)/\1wire\2/' \
    -e '/^module demod/,/\);/{s/([(,[:space:]])scan_out[[:space:]]*,/\1/;s/,[[:space:]]*scan_out([[:space:]]*\))/\1/}' \
    "$netlist" > "$run_dir/in/netlist.v"
if grep -Eq '^[[:space:]]*output[[:space:]]+\[7:0\][[:space:]]+scan_out' "$run_dir/in/netlist.v"; then
    echo "equivalence: scan_out is still an output of the netlist copy" >&2
    exit 1
fi

# Fill in the job and prove
sed -e "s|@CELL_LIB@|$cell_lib|" -e "s|@SRAM_LIB@|$sram_lib|" -e "s|@GOLDEN_X@|$golden_x|" tools/eqcheck.yaml > "$run_dir/job.yaml"
echo "equivalence: proving in $run_dir"
cd "$run_dir"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "equivalence: equivalent" ;;
    1) echo "equivalence: NOT equivalent, see $run_dir/report.json" ;;
    2) echo "equivalence: no answer within the budget" ;;
    *) echo "equivalence: refused or could not run (exit $status)" ;;
esac
exit "$status"
