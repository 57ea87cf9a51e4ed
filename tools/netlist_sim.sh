#!/bin/bash
# tools/netlist_sim.sh WORK_DIR TOP [+PLUSARG ...], with cells.f and sources.f in WORK_DIR
set -eu
work=$1
top=$2
shift 2
threads=${SIM_THREADS:-4}

models=()
while read -r model; do
  models+=(-v "$model")
done < "$work/cells.f"

exec poppy sim --threads "$threads" --build-threads "$threads" --cache "$work/cache" -nospecify \
  "${models[@]}" -f "$work/sources.f" --top "$top" "$@"
