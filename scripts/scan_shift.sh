#!/bin/bash
set -euo pipefail
[ $# -ge 3 ] || { echo "usage: scan_shift.sh DATABASE CHAINS OUTPUT_DIR [CASE]"; exit 1; }
database=$1
chains=$2
out=$3
case_file=${4:-}
threads=${SCAN_THREADS:-2}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# NETLIST
mkdir -p "$out"
rm -f "$out/netlist.v" "$out/macros.txt" "$out/sim.log"
[ -f "$database" ] || { echo "FAIL no database $database"; exit 1; }
SCAN_DB=$database SCAN_OUT=$out openroad -no_splash -no_init -exit scripts/scan_shift.tcl > "$out/netlist.log" 2>&1 \
  || { tail -n 5 "$out/netlist.log"; echo "FAIL netlist of $database not written"; exit 1; }
netlist=$out/netlist.v
if [ -n "$case_file" ]; then
  python3 scripts/scan_shift.py swap --netlist "$netlist" --chains "$chains" --case "$case_file" \
    --output "$out/netlist_case.v"
  netlist=$out/netlist_case.v
fi

# MODELS, TRACE AND BENCH
python3 scripts/scan_shift.py prepare --netlist "$netlist" --macros "$out/macros.txt" --kit "$kit" \
  --chains "$chains" --out "$out"

# SIMULATION
# The generated C++ is large and runs for seconds only, so it is compiled without optimization.
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/10ps \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module scan_shift_tb -Mdir "$out/obj" \
  "$out/cells.v" "$netlist" "$out/scan_shift_tb.sv" > "$out/verilator.log" 2>&1 \
  || { tail -n 20 "$out/verilator.log"; echo "FAIL Verilator build in $out"; exit 1; }
timeout 600 "$out/obj/Vscan_shift_tb" > "$out/sim.log" 2>&1 || { echo "FAIL simulation in $out did not finish"; exit 1; }

# CHAINS
python3 scripts/scan_shift.py judge --out "$out" --log "$out/sim.log"
