#!/bin/bash
# Unit tests of the demodulator
set -u
cd "$(dirname "$0")/.."

work=build/tb/unit
mkdir -p "$work"
flags=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-MODDUP -j 4)
design=($(cat rtl/files.f) tests/unit/sdlclkp_model.sv tb/models/sram_2kbyte_model.sv)
passed=0
failed=0

# Build one bench with Verilator
build() {
  local name=$1 top=$2
  shift 2
  echo "building $name"
  if ! verilator "${flags[@]}" --Mdir "$work/$name" --top-module "$top" -o bench -Irtl "$@" > "$work/$name.build.log" 2>&1; then
    grep -m 3 "%Error" "$work/$name.build.log"
    return 1
  fi
}

# Run one bench and judge its last line
run() {
  local name=$1
  shift
  echo "running $name"
  "$work/$@" > "$work/$name.log" 2>&1
  grep -v "^- " "$work/$name.log" | sed "s/^/  /"
  if grep -v "^- " "$work/$name.log" | grep -v "^FIGURE" | tail -n 1 | grep -qx "BENCH PASS"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name"
    failed=$((failed + 1))
  fi
}

# Count a bench that does not build as failed
built_or_failed() {
  if ! build "$@"; then
    echo "FAIL $1 (build)"
    failed=$((failed + 1))
    return 1
  fi
}

if built_or_failed bank_map bank_map_tb rtl/demod_pkg.sv tests/unit/bank_map_tb.sv; then
  run bank_map bank_map/bench
fi

if built_or_failed butterfly_latency butterfly_latency_tb "${design[@]}" tests/unit/butterfly_latency_tb.sv; then
  run butterfly_latency butterfly_latency/bench
fi

if built_or_failed demod_tb demod_tb "${design[@]}" tb/demod_tb.sv; then
  run amplitude_bin2 demod_tb/bench +test=amplitude +case=amplitude_bin2 +period_ns=11.198
  run amplitude_bin5 demod_tb/bench +test=amplitude +case=amplitude_bin5 +period_ns=11.198
fi

# SYMBOLS across bit 21, which a top-level run never reaches
if built_or_failed symbol_count symbol_count_tb "${design[@]}" tests/unit/symbol_count_tb.sv; then
  run symbol_count symbol_count/bench
fi

# Reset from registers that start at one and at random values, which the top-level bench never has
if built_or_failed reset_state reset_state_tb --x-initial unique "${design[@]}" tests/unit/reset_state_tb.sv; then
  run reset_state_ones reset_state/bench +verilator+rand+reset+1
  run reset_state_random reset_state/bench +verilator+rand+reset+2 +verilator+seed+7
fi

# Core reset entry on clk with samples and beats flowing, against a twin reset later
if built_or_failed reset_entry reset_entry_tb "${design[@]}" tests/unit/reset_entry_tb.sv; then
  run reset_entry reset_entry/bench
fi

# Port flops against the core reset delayed by a modelled reset tree, which the RTL's tree lacks
if built_or_failed port_close port_close_tb "${design[@]}" tests/unit/port_close_tb.sv; then
  run port_close port_close/bench
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
