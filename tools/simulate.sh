#!/bin/bash
# Simulation with Poppy
set -eu

# Take the mode first: rtl, or gate for a netlist with the kit's cell models
mode=$1
file_list=$2
top=$3
seed=$4
shift 4

options=(sim -f "$file_list" --top "$top" --seed "$seed" --threads 4 --build-threads 4)
if [ "$mode" = gate ]; then
  options+=(-nospecify)
fi

exec poppy "${options[@]}" "$@"
