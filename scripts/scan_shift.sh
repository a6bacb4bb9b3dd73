#!/bin/bash
set -euo pipefail
[ $# -ge 3 ] || { echo "usage: scan_shift.sh DATABASE|NETLIST_DIR CHAINS OUTPUT_DIR [CASE]"; exit 1; }
source=$1
chains=$2
out=$3
case_file=${4:-}
threads=${SCAN_THREADS:-2}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# NETLIST
# A folder holds the linked netlist that scripts/flat_netlist.sh wrote, with its macro pins.
mkdir -p "$out"
rm -rf "$out/netlist.v" "$out/netlist_case.v" "$out/macros.txt" "$out/sim.log" "$out/obj"
if [ -d "$source" ]; then
  for file in netlist.v macros.txt; do
    [ -f "$source/$file" ] || { echo "FAIL no $file in $source"; exit 1; }
  done
  netlist=$source/netlist.v
  macros=$source/macros.txt
  echo "SCAN netlist $netlist"
else
  [ -f "$source" ] || { echo "FAIL no database $source"; exit 1; }
  echo "SCAN database $source ($(date -r "$source" '+%F %T'))"
  SCAN_DB=$source SCAN_OUT=$out openroad -threads "$threads" -no_splash -no_init -exit scripts/scan_shift.tcl \
    > "$out/netlist.log" 2>&1 || { tail -n 5 "$out/netlist.log"; echo "FAIL netlist of $source not written"; exit 1; }
  netlist=$out/netlist.v
  macros=$out/macros.txt
fi
if [ -n "$case_file" ]; then
  python3 scripts/scan_shift.py swap --netlist "$netlist" --chains "$chains" --case "$case_file" \
    --output "$out/netlist_case.v"
  netlist=$out/netlist_case.v
fi

# MODELS, TRACE AND BENCH
python3 scripts/scan_shift.py prepare --netlist "$netlist" --macros "$macros" --kit "$kit" --chains "$chains" \
  --out "$out"

# SIMULATION
# The generated C++ is large and runs for seconds only, so it is compiled without optimization.
start=$SECONDS
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/10ps \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module scan_shift_tb -Mdir "$out/obj" \
  "$out/cells.v" "$netlist" "$out/scan_shift_tb.sv" > "$out/verilator.log" 2>&1 \
  || { tail -n 20 "$out/verilator.log"; echo "FAIL Verilator build in $out"; exit 1; }
built=$SECONDS
timeout 600 "$out/obj/Vscan_shift_tb" > "$out/sim.log" 2>&1 || { echo "FAIL simulation in $out did not finish"; exit 1; }
echo "SCAN build $((built - start)) s, simulation $((SECONDS - built)) s"

# CHAINS
python3 scripts/scan_shift.py judge --out "$out" --log "$out/sim.log"
