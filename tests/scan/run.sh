#!/bin/bash
# Scan shift check of the stitched netlist
set -u
cd "$(dirname "$0")/../.."

layout=build/flow/results/sky130hd/demod/base/6_final.v
netlist=${1:-$layout}
report=build/flow/logs/sky130hd/demod/base/3_3_place_gp.log
work=build/checks/scan
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
chains=8
status=1
passed=0
failed=0
mkdir -p "$work"
rm -f "$work/chains.args" "$work/shift.log"

# Count one result
result() {
  if [ "$1" = pass ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

# Trace the chains through the netlist
# The layout flow logs each chain's length as it stitches, so the layout's own netlist is held to that log too.
echo "tracing the chains of $netlist"
traced=fail
if [ ! -s "$netlist" ]; then
  echo "  no netlist at $netlist"
else
  compare=()
  if [ "$netlist" = "$layout" ] && [ -f "$report" ]; then
    compare=(--report "$report")
  fi
  if "${PYTHON_EXE:-python3}" tests/scan/chains.py "$netlist" "${compare[@]}" --plusargs "$work/chains.args" > "$work/chains.log" 2>&1; then
    traced=pass
  fi
  sed "s/^/  /" "$work/chains.log"
fi
result "$traced" "trace of $chains chains"

# Shift random bits through every chain
if [ "$traced" = pass ] && [ -f "$cells/sky130_fd_sc_hd.v" ]; then
  printf '%s\n' +define+FUNCTIONAL "+define+UNIT_DELAY=#0" --timescale 1ns/1ps \
    "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" tb/models/sram_2kbyte_model.sv \
    "$netlist" tests/scan/scan_tb.sv > "$work/netlist.f"
  echo "running the shift simulation"
  start=$SECONDS
  tools/simulate.sh gate "$work/netlist.f" scan_tb 1 $(cat "$work/chains.args") > "$work/shift.log" 2>&1
  status=$?
  echo "  shift simulation took $((SECONDS - start)) s, exit $status"
  grep -E "^scan:|^ERROR|^FATAL|[Ee]rror:" "$work/shift.log" | grep -v "^scan: chain" | sed "s/^/  /"
  if [ "$status" -ne 0 ] && ! grep -q "^scan:" "$work/shift.log"; then
    tail -n 3 "$work/shift.log" | sed "s/^/  /"
  fi
elif [ ! -f "$cells/sky130_fd_sc_hd.v" ]; then
  echo "no cell models under $cells"
else
  echo "no shift simulation without a trace"
fi

# Judge every chain, counting one that did not run as failed
for chain in $(seq 0 $((chains - 1))); do
  line=$(grep -E "scan: chain $chain (passed|failed)" "$work/shift.log" 2>/dev/null | head -n 1 | sed -E "s/.*scan: //")
  if [ -n "$line" ]; then
    echo "  $line"
  fi
  if [ "$traced" = pass ] && grep -q "scan: chain $chain passed" "$work/shift.log"; then
    result pass "chain $chain"
  else
    result fail "chain $chain"
  fi
done

# Fail a simulation that stopped with an error beyond the chains
if [ "$traced" = pass ] && [ "$status" -ne 0 ] && ! grep -q "scan: chain [0-9]* failed" "$work/shift.log"; then
  result fail "shift simulation, exit $status"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
