#!/bin/bash
# [DESIGN=torun_iq64] scripts/reset_sim.sh [NETLIST] [WORK_DIR]
set -u
cd "$(dirname "$0")/.."
simulate=${SIMULATE:-tools/netlist_sim.sh}
groups=33

# the derivative runs its own copy of the bench, which instantiates torun_iq64
case ${DESIGN:-torun_iq} in
  torun_iq)
    netlist=${1:-build/flow/results/asap7/torun_iq/base/3_place.v}
    work=${2:-build/scan/reset}
    bench=tb/reset_sim_tb.sv
    ;;
  torun_iq64)
    netlist=${1:-build/iq64/flow/results/asap7/torun_iq64/base/3_place.v}
    work=${2:-build/iq64_checks/reset}
    bench=build/iq64/source/tb/reset_sim_tb.sv
    ;;
  *)
    echo "FAIL reset simulation: no design $DESIGN"
    exit 1
    ;;
esac

if [ ! -f "$netlist" ]; then
  echo "FAIL reset simulation: no netlist $netlist"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# each reset from an all-X start in the four-state simulator
if [ ! -f "$bench" ]; then
  echo "FAIL reset simulation: no bench $bench"
  exit 1
fi
scripts/netlist_sim_files.sh "$netlist" "$work" "$bench" || exit 1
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
