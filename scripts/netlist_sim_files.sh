#!/bin/bash
# scripts/netlist_sim_files.sh NETLIST WORK_DIR BENCH
set -eu
netlist=$1
work=$2
bench=$3
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# the kit models its RVT cells alone, so the other thresholds are simulated as their RVT twins
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v"

ls "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  "$cells"/empty.v > "$work/cells.f"

cat > "$work/sources.f" <<LIST
tb/models/fakeregfile_32x46.sv
tb/droop_sensor_pkg.sv
tb/droop_sensor_model.sv
$work/netlist.v
$bench
LIST
