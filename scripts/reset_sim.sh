#!/bin/bash
# scripts/reset_sim.sh [NETLIST] [WORK_DIR]
set -u
cd "$(dirname "$0")/.."
netlist=${1:-build/flow/results/asap7/torun_iq/base/3_place.v}
work=${2:-build/scan/reset}
simulate=${SIMULATE:-tools/netlist_sim.sh}
groups=33

if [ ! -f "$netlist" ]; then
  echo "FAIL reset simulation: no netlist $netlist"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# each reset from an all-X start in the four-state simulator
scripts/netlist_sim_files.sh "$netlist" "$work" tb/reset_sim_tb.sv || exit 1
timeout 300 "$simulate" "$work" reset_sim_tb > "$work/sim.log" 2>&1
simulated=$?

pattern="^(power-up|core reset|ring reset) +[a-z_0-9]+ +(PASS|FAIL) "
grep -E "$pattern" "$work/sim.log"
reported=$(grep -cE "$pattern" "$work/sim.log")
passed=$(grep -E "$pattern" "$work/sim.log" | grep -c " PASS ")
if [ $simulated -ne 0 ] || [ "$reported" -ne $groups ] || [ "$passed" -ne $groups ]; then
  [ "$reported" -ne $groups ] && tail -20 "$work/sim.log"
  echo "FAIL reset simulation: $passed of $groups output groups pass (simulation exit $simulated)"
  exit 1
fi
echo "PASS reset simulation: no output unknown after each reset on $netlist"
