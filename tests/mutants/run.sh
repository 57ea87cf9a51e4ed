#!/bin/bash
# tests/mutants/run.sh [OUT] [SOURCE]
# the derivative's surviving mutants must be proved equal to its RTL, and every case that breaks a proof must fail.
# SOURCE is the derivative's source (release 2.0's by default, or release 2.2's patched copy).
# REGS_ENGINE is the engine of survivor 8's proof: pdr by default, and "scorr; pdr" on release 2.2's copy,
# where pdr alone did not decide within 1,800 s and scorr first merges the registers that both copies share.
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/iq64/mutants}
source=${2:-build/iq64/source}
regs_engine=${REGS_ENGINE:-pdr}
cases=tests/mutants

for tool in yosys yosys-abc patch timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool is not installed"
    exit 1
  fi
done
if [ ! -f $source/rtl/iq_credit.sv ]; then
  echo "FAIL: no derivative source in $source (make iq64-source)"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# run_case NAME PATCH SCRIPT ENGINE EXPECT [YOSYS COMMANDS]
# EXPECT is proved or counterexample. With no commands the whole script runs.
status=0
run_case() {
  local name=$1 patch=$2 script=$3 engine=$4 expect=$5
  local commands=${6:-"script $script"}
  local work=$out/$name
  mkdir -p $work/gold/tb
  cp -r $source/rtl $work/gold/
  cp -r $source/tb/models $work/gold/tb/
  cp -r $work/gold $work/gate
  cp $cases/*.sv $cases/*.ys $work/
  if [ "$patch" != none ] && ! patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $work/gate < $cases/$patch > $work/patch.log 2>&1; then
    echo "FAIL $name: $patch does not apply to the derivative's source"
    status=1
    return
  fi

  if ! (cd $work && timeout 900 yosys -q -l build.log -p "$commands" > /dev/null 2>&1) || [ ! -s $work/check.aig ]; then
    echo "FAIL $name: no model was built (see $work/build.log)"
    status=1
    return
  fi

  local start=$SECONDS
  (cd $work && timeout 1800 yosys-abc -c "read_aiger check.aig; print_stats; fold; orpos; strash; $engine" > check.log 2>&1)
  local abc_status=$?
  local seconds=$((SECONDS - start))
  local latches=$(grep -m1 -o 'lat = *[0-9]*' $work/check.log | grep -o '[0-9]*$')
  local outcome=unknown
  if grep -q 'was asserted in frame' $work/check.log; then
    outcome=counterexample
  elif [ $abc_status -eq 0 ] && grep -q 'Property proved\|Networks are equivalent' $work/check.log \
    && ! grep -qi 'undecided\|not equivalent' $work/check.log; then
    outcome=proved
  fi
  local detail="$engine, $latches latches, $seconds s"
  if [ $outcome = counterexample ]; then
    detail="$(grep -m1 -o 'asserted in frame [0-9]*' $work/check.log), $detail"
  fi
  if [ $outcome = $expect ]; then
    echo "PASS $name: $outcome ($detail)"
  else
    echo "FAIL $name: $outcome where $expect was required ($detail; see $work/check.log)"
    status=1
  fi
}

# survivor 1 and the same inversion in round 1
run_case credit_visit credit_visit.patch credit_visit.ys dprove proved
run_case credit_visit_round1 credit_visit_round1.patch credit_visit.ys "bmc3 -F 100" counterexample

# survivor 6, and the same with scan_en left free
run_case payload_read_enable payload_read_enable.patch payload_read.ys dprove proved
run_case payload_read_enable_scan payload_read_enable.patch payload_read.ys "bmc3 -F 100" counterexample \
  "script payload_read.ys miter; script payload_read.ys aiger"

# the ring node's handshake rules, and the same with packets seven ring cycles apart
run_case ring_node none ring_node.ys pdr proved
run_case ring_node_packets7 none ring_node.ys "bmc3 -F 100" counterexample \
  "script ring_node.ys check; chparam -set PACKET_SPACING 7 ring_node_check; script ring_node.ys aiger"

# survivor 8 under those rules, and the same with a request that may rise one ring cycle sooner
run_case regs_read_access regs_read_access.patch ring_handshake.ys "$regs_engine" proved
run_case regs_read_access_rise3 regs_read_access.patch ring_handshake.ys "bmc3 -F 100" counterexample \
  "script ring_handshake.ys :aiger; chparam -set RISE_SPACING 3 ring_environment; script ring_handshake.ys aiger:"

exit $status
