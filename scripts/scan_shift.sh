#!/bin/bash
# [DESIGN=torun_iq64] [SCAN_RELEASE=1.0|2.0] [SCAN_NOTES=doc/integration.rst] scripts/scan_shift.sh [NETLIST] [WORK_DIR] [RELEASE]
set -u
cd "$(dirname "$0")/.."
design=${DESIGN:-torun_iq}
notes=${SCAN_NOTES:-doc/integration.rst}
simulate=${SIMULATE:-tools/netlist_sim.sh}

# each design with its own table, bench and limits, and its release by number
case $design in
  torun_iq)
    netlist=${1:-build/flow/results/asap7/torun_iq/base/3_place.v}
    work=${2:-build/scan/shift}
    release=${3:-${SCAN_RELEASE:-1.0}}
    chains=9
    bench=tb/scan_shift_tb.sv
    selection=(--release "$release")
    label="release $release"
    ;;
  torun_iq64)
    netlist=${1:-build/iq64/flow/results/asap7/torun_iq64/base/3_place.v}
    work=${2:-build/iq64_checks/shift}
    release=${3:-${SCAN_RELEASE:-2.0}}
    chains=12
    bench=build/iq64/source/tb/scan_shift_tb.sv
    selection=(--design torun_iq64 --release "$release")
    label="torun_iq64 release $release"
    ;;
  *)
    echo "FAIL scan shift: no design $design"
    exit 1
    ;;
esac

if [ ! -f "$netlist" ]; then
  echo "FAIL scan shift: no netlist $netlist"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# chains as the integration notes state them, held to the netlist's own trace
python3 scripts/scan_chains.py "$netlist" "$work/chains.txt" --notes "$notes" "${selection[@]}" > "$work/trace.log" 2>&1
traced=$?
cat "$work/trace.log"
if [ ! -s "$work/chains.txt" ]; then
  echo "FAIL scan shift: no chain lengths for $label in $notes"
  exit 1
fi
plusargs=()
while read -r index length inverted; do
  plusargs+=("+chain_length_$index=$length" "+chain_invert_$index=$inverted")
done < "$work/chains.txt"

# shift a pattern through every chain in the simulator, with the notes' lengths and polarities
if [ ! -f "$bench" ]; then
  echo "FAIL scan shift: no bench $bench"
  exit 1
fi
scripts/netlist_sim_files.sh "$netlist" "$work" "$bench" || exit 1
timeout 300 "$simulate" "$work" scan_shift_tb "${plusargs[@]}" > "$work/sim.log" 2>&1
simulated=$?

grep -E "^chain [0-9]+ length " "$work/sim.log"
reported=$(grep -cE "^chain [0-9]+ length .* (PASS|FAIL)" "$work/sim.log")
passed=$(grep -cE "^chain [0-9]+ length [0-9]+ PASS$" "$work/sim.log")
if [ $traced -ne 0 ] || [ $simulated -ne 0 ] || [ "$reported" -ne $chains ] || [ "$passed" -ne $chains ]; then
  [ "$reported" -ne $chains ] && tail -20 "$work/sim.log"
  differ=$(grep -c "^FAIL " "$work/trace.log")
  echo "FAIL scan shift: trace against the notes for $label, $differ failed; simulation, $passed of $chains chains shift as the notes state (exits $traced and $simulated)"
  exit 1
fi
echo "PASS scan shift: $chains chains on $netlist, as the notes for $label state"
