#!/bin/bash
# scripts/scan_shift.sh [NETLIST] [WORK_DIR]
set -u
cd "$(dirname "$0")/.."
netlist=${1:-build/flow/results/asap7/torun_iq/base/3_place.v}
work=${2:-build/scan/shift}
simulate=${SIMULATE:-tools/netlist_sim.sh}
chains=9

if [ ! -f "$netlist" ]; then
  echo "FAIL scan shift: no netlist $netlist"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# chain lengths from the netlist itself
python3 scripts/scan_chains.py "$netlist" "$work/chains.txt" > "$work/trace.log" 2>&1
traced=$?
grep -E "error|^[A-Z]|Error" "$work/trace.log"
if [ ! -f "$work/chains.txt" ]; then
  echo "FAIL scan shift: the chains of $netlist were not traced"
  exit 1
fi
plusargs=()
while read -r index length inverted state; do
  [ "$index" = unchained ] && continue
  [ "$state" = ok ] || length=0
  plusargs+=("+chain_length_$index=$length" "+chain_invert_$index=$inverted")
done < "$work/chains.txt"

# shift a pattern through every chain in the simulator
scripts/netlist_sim_files.sh "$netlist" "$work" tb/scan_shift_tb.sv || exit 1
timeout 300 "$simulate" "$work" scan_shift_tb "${plusargs[@]}" > "$work/sim.log" 2>&1
simulated=$?

grep -E "^chain [0-9]+ length " "$work/sim.log"
reported=$(grep -cE "^chain [0-9]+ length .* (PASS|FAIL)" "$work/sim.log")
passed=$(grep -cE "^chain [0-9]+ length [0-9]+ PASS$" "$work/sim.log")
if [ $traced -ne 0 ] || [ $simulated -ne 0 ] || [ "$reported" -ne $chains ] || [ "$passed" -ne $chains ]; then
  [ "$reported" -ne $chains ] && tail -20 "$work/sim.log"
  echo "FAIL scan shift: $passed of $chains chains pass (trace exit $traced, simulation exit $simulated)"
  exit 1
fi
echo "PASS scan shift: $chains chains on $netlist"
