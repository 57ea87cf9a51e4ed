#!/bin/bash
# tests/cases/control/run.sh [OUT]
# the bench runs must pass on the release 1.1 source and fail on every deliberate CONTROL fault
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/control_faults}
cases=tests/cases/control
config=eco/design.json

# fault and the bench run that must catch it
declare -A run_of=(
  [hold_ignored]=credits
  [hold_late]=credits
  [hold_early]=credits
  [quota_cancel_held]=credits
  [read_throttle]=ring
  [read_wide]=ring
  [read_refused]=ring
  [write_refused]=ring
  [no_core_reset]=resets
  [ring_reset_clears]=resets
)

for tool in verilator python3 patch timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool is not installed"
    exit 1
  fi
done
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "FAIL: no cell models at $cells"
  exit 1
fi

# every patch has a run, and every run a patch
status=0
for patch in $cases/*.patch; do
  name=$(basename $patch .patch)
  if [ -z "${run_of[$name]:-}" ]; then
    echo "FAIL $name: no bench run is named for it"
    status=1
  fi
  if ! head -1 $patch | grep -q "^# deliberate test bug: "; then
    echo "FAIL $name: its first line does not mark it as a deliberate test bug"
    status=1
  fi
done
for name in "${!run_of[@]}"; do
  if [ ! -f $cases/$name.patch ]; then
    echo "FAIL $name: $cases/$name.patch is missing"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1

# source lists and run arguments from the bench list
read_config() {
  python3 - "$config" "$1" "$2" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
what, source = sys.argv[2], sys.argv[3]
prefix = "build/eco1/source/"
def moved(path):
    if not path.startswith(prefix):
        sys.exit("unexpected path " + path)
    return source + "/" + path[len(prefix):]
if what == "files":
    rtl = [moved(f) for f in design["files"] if not f.endswith("/droop_sensor.sv")]
    models = [source + "/tb/models/fakeregfile_32x46.sv", source + "/tb/droop_sensor_pkg.sv",
              source + "/tb/droop_sensor_model.sv"]
    print("\n".join(rtl + models + [moved(f) for f in design["bench"]["files"]]))
elif what == "period":
    print(design["clocks"][0]["period_ns"])
else:
    runs = [p for p in design["bench"]["plusargs"] if p.split()[0] == "+test=" + what]
    if len(runs) != 1:
        sys.exit("no single run +test=" + what)
    print(runs[0])
PY
}

build() {
  local source=$1
  local files
  files=$(read_config files $source) || return 1
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module torun_iq_tb -v $cells $files -o torun_iq_tb --Mdir $source/obj > $source/build.log 2>&1
}

# passes only when the run ends in BENCH PASS with no error
bench_run() {
  local source=$1
  local test=$2
  local arguments
  local period
  arguments=$(read_config $test $source) || return 2
  period=$(read_config period $source) || return 2
  timeout 300 $source/obj/torun_iq_tb +verilator+seed+1 $arguments +period_ns=$period > $source/$test.log 2>&1
  local code=$?
  if [ $code -eq 124 ]; then
    return 2
  fi
  # the simulator prints its own report after the bench, in lines that begin with a dash
  if [ $code -eq 0 ] && [ "$(grep -v "^- " $source/$test.log | tail -1)" = "BENCH PASS" ] && \
     ! grep -q -e "%Error" -e "BENCH FAIL" $source/$test.log; then
    return 0
  fi
  return 1
}

# release 1.1 source
rm -rf $out
mkdir -p $out/clean
cp -r rtl tb $out/clean/
for patch in $(ls eco/*.patch | sort); do
  if ! patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $out/clean < $patch > $out/clean/patch.log 2>&1; then
    echo "FAIL clean: $patch does not apply, see $out/clean/patch.log"
    exit 1
  fi
done
mkdir -p $out/source
cp -r $out/clean/rtl $out/clean/tb $out/source/
if ! build $out/clean; then
  echo "FAIL clean: the bench does not build, see $out/clean/build.log"
  exit 1
fi
for test in $(printf "%s\n" "${run_of[@]}" | sort -u); do
  bench_run $out/clean $test
  code=$?
  if [ $code -ne 0 ]; then
    echo "FAIL clean: run $test does not pass (exit $code), see $out/clean/$test.log"
    exit 1
  fi
  echo "PASS clean: run $test passes"
done

# each fault on its own copy
for patch in $(ls $cases/*.patch | sort); do
  name=$(basename $patch .patch)
  test=${run_of[$name]}
  work=$out/$name
  mkdir -p $work
  cp -r $out/source/rtl $out/source/tb $work/
  if ! patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $work < $patch > $work/patch.log 2>&1; then
    echo "FAIL $name: the fault does not apply, see $work/patch.log"
    status=1
    continue
  fi
  if ! build $work; then
    echo "FAIL $name: the bench does not build, see $work/build.log"
    status=1
    continue
  fi
  bench_run $work $test
  code=$?
  if [ $code -eq 0 ]; then
    echo "FAIL $name: run $test passes with the fault"
    status=1
  elif [ $code -eq 2 ]; then
    echo "FAIL $name: run $test did not finish, see $work/$test.log"
    status=1
  else
    echo "PASS $name: run $test fails: $(grep -m1 -e "%Error" -e "BENCH FAIL" $work/$test.log | sed 's/^\[[0-9]*\] //' | cut -c1-200)"
  fi
  rm -rf $work/obj
done
exit $status
