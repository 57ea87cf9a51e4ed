#!/bin/bash
# each check of the release 1.1 ECO on a damaged copy; needs the layouts of make eco1-gds
set -u
cd "$(dirname "$0")/../../.."
out=${OUT:-build/eco1_faults}
release10=build/flow/results/asap7/torun_iq/eco
release11=build/flow/results/asap7/torun_iq/eco1
rm -rf "$out"
mkdir -p "$out"
failures=0

expect() {
  name=$1
  says=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then
    echo "FAIL $name: passed"
    failures=$((failures + 1))
  elif grep -q "$says" "$out/$name.log"; then
    echo "PASS $name: fails with '$says'"
  else
    echo "FAIL $name: failed without '$says'"
    tail -5 "$out/$name.log"
    failures=$((failures + 1))
  fi
}

for file in $release10/6_final.v $release10/6_final.odb $release11/6_final.v; do
  if [ ! -f "$file" ]; then
    echo "FAIL eco1 cases: no $file"
    exit 1
  fi
done

# the gate that computes read_first in release 1.0 with its A2 and B2 inputs swapped
python3 scripts/eco1_points.py $release10/6_final.v "$out/points10.tcl" > "$out/points10.log" 2>&1 \
  || { echo "FAIL points: release 1.0 gives no points"; exit 1; }
driver=$(sed -n 's/^read_first: [^,]*, driven by \([^ ]*\) .*/\1/p' "$out/points10.log")
[ -n "$driver" ] || { echo "FAIL points: no driver of read_first"; exit 1; }
python3 - "$driver" $release10/6_final.v "$out/swapped.v" <<'SWAP'
import re, sys
driver, source, target = sys.argv[1:4]
text = open(source).read()
start = text.index(f" {driver} (")
end = text.index(");", start)
cell = text[start:end]
first, second = re.search(r"\.A2\(([^)]*)\)", cell).group(1), re.search(r"\.B2\(([^)]*)\)", cell).group(1)
cell = cell.replace(f".A2({first})", ".A2(@)").replace(f".B2({second})", f".B2({first})").replace(".A2(@)", f".A2({second})")
open(target, "w").write(text[:start] + cell + text[end:])
SWAP
expect points "read_first: 0 nets compute it at the root" python3 scripts/eco1_points.py "$out/swapped.v" "$out/points.tcl"

# a copy of the script, run as a variant of its own
run_copy() {
  name=$1
  make --no-print-directory build/flow/results/asap7/torun_iq/eco1_$name/6_0_eco1.odb \
    ECO1_VARIANT=eco1_$name ECO1_SCRIPT="$out/$name.tcl"
}

# CONTROL beside a flop on a gated clock
sed 's/register {u_regs.interval\[4\]}/register {u_dispatch.g_lane[0].bank_q[0]}/' flow/eco1.tcl > "$out/gated.tcl"
expect gated "the clock of CONTROL passes ICG" run_copy gated

# a cell of release 1.0 moved by the legalization
sed 's/^# no cell of release 1.0 moves$/set inst [$block findInst {u_regs.interval\\[4\\]$_SDFFE_PP0P_}]\n$inst setLocation [expr {[lindex [$inst getLocation] 0] + 54}] [lindex [$inst getLocation] 1]\n&/' \
  flow/eco1.tcl > "$out/moved.tcl"
expect moved "cells of release 1.0 moved" run_copy moved

# a touched net left without wires after routing
sed 's/^set route_faults 0$/set route_faults 0\nodb::dbWire_destroy [[net eco1_read_first_out] getWire]/' \
  flow/eco1.tcl > "$out/unrouted.tcl"
expect unrouted "unrouted nets" run_copy unrouted

for name in gated moved unrouted; do
  cmp -s flow/eco1.tcl "$out/$name.tcl" && { echo "FAIL $name: the copy is not damaged"; failures=$((failures + 1)); }
  rm -rf build/flow/results/asap7/torun_iq/eco1_$name build/flow/logs/asap7/torun_iq/eco1_$name \
    build/flow/reports/asap7/torun_iq/eco1_$name build/flow/objects/asap7/torun_iq/eco1_$name
done

echo "$failures failed"
[ "$failures" -eq 0 ]
