#!/bin/bash
# Four-state check of the control outputs after reset
set -u
cd "$(dirname "$0")/../.."

netlist=${1:-build/synth/demod.v}
work=build/checks/xstate
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
passed=0
failed=0
mkdir -p "$work"

# Count a run as passed only on exit 0 and the pass line
judge() {
  local name=$1 status=$2 log=$3
  grep -E "^xstate:|^ERROR|^FATAL|[Ee]rror:" "$log" | sed "s/^/  /"
  if [ "$status" -eq 0 ] && grep -qx "XSTATE PASS" "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    tail -n 3 "$log" | sed "s/^/  /"
    echo "FAIL $name (exit $status, log $log)"
    failed=$((failed + 1))
  fi
}

# Fail a run whose inputs are missing
missing() {
  echo "FAIL $1 ($2)"
  failed=$((failed + 1))
}

# Run one file list
run() {
  local name=$1 mode=$2 list=$3 start=$SECONDS status
  echo "running $name"
  tools/simulate.sh "$mode" "$list" xstate_tb 1 > "$work/$name.log" 2>&1
  status=$?
  echo "  $name took $((SECONDS - start)) s"
  judge "$name" "$status" "$work/$name.log"
}

# Write the file lists
# The RTL instantiates the clock gate cell, so both lists take the kit's cell models.
if [ ! -f "$cells/sky130_fd_sc_hd.v" ]; then
  missing rtl "no cell models under $cells"
  missing netlist "no cell models under $cells"
else
  common=(+define+FUNCTIONAL "+define+UNIT_DELAY=#0" --timescale 1ns/1ps
    "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" tb/models/sram_2kbyte_model.sv)
  printf '%s\n' "${common[@]}" $(grep -Ev '^[[:space:]]*(#|//|$)' rtl/files.f) tests/xstate/xstate_tb.sv > "$work/rtl.f"
  run rtl rtl "$work/rtl.f"

  if [ ! -s "$netlist" ]; then
    missing netlist "no netlist at $netlist"
  else
    printf '%s\n' "${common[@]}" "$netlist" tests/xstate/xstate_tb.sv > "$work/netlist.f"
    run netlist gate "$work/netlist.f"
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
