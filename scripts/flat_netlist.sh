#!/bin/bash
set -euo pipefail
[ $# -ge 4 ] || { echo "usage: flat_netlist.sh TOP BANK RING OUTPUT_DIR [CASE]"; exit 1; }
out=$4
case_file=${5:-}
threads=${SCAN_THREADS:-2}
mkdir -p "$out"
rm -f "$out/netlist.v" "$out/macros.txt" "$out/link.ys" "$out/yosys.log"

# LEVEL NETLISTS
# Each level comes from its database, or from a folder in which an earlier run wrote netlist.v and macros.txt.
declare -A folders
for pair in "veq_top=$1" "veq_bank=$2" "veq_ring=$3"; do
  level=${pair%%=*}
  source=${pair#*=}
  if [ -d "$source" ]; then
    for file in netlist.v macros.txt; do
      [ -f "$source/$file" ] || { echo "FAIL no $file in $source"; exit 1; }
    done
    folders[$level]=$source
    echo "FLAT $level netlist $source/netlist.v"
    continue
  fi
  [ -f "$source" ] || { echo "FAIL no database $source for $level"; exit 1; }
  echo "FLAT $level database $source ($(date -r "$source" '+%F %T'))"
  folders[$level]=$out/$level
  mkdir -p "$out/$level"
  SCAN_DB=$source SCAN_OUT=$out/$level openroad -threads "$threads" -no_splash -no_init -exit scripts/scan_shift.tcl \
    > "$out/$level/netlist.log" 2>&1 || { tail -n 5 "$out/$level/netlist.log"; echo "FAIL netlist of $source not written"; exit 1; }
  grep -q "^SCAN netlist of $level:" "$out/$level/netlist.log" \
    || { echo "FAIL $source does not hold $level"; exit 1; }
done

# PORTS
# Yosys pads or drops a port that the two sides disagree on, so the partitions' ports are held to the top's
# views of them first.
status=0
for level in veq_bank veq_ring; do
  python3 scripts/scan_shift.py ports --partition $level --netlist "${folders[$level]}/netlist.v" \
    --macros "${folders[veq_top]}/macros.txt" || status=1
done
[ $status = 0 ] || { echo "FAIL the partitions do not match the top netlist, which must be rebuilt on their views"; exit 1; }

# LINK
# A case is a Yosys script that changes the top before it is flattened.
{
  echo "read_verilog ${folders[veq_bank]}/netlist.v ${folders[veq_ring]}/netlist.v ${folders[veq_top]}/netlist.v"
  echo "hierarchy -top veq_top"
  echo "select -assert-count 4 veq_top/t:veq_bank"
  echo "select -assert-count 1 veq_top/t:veq_ring"
  [ -z "$case_file" ] || cat "$case_file"
  echo "flatten"
  echo "select -assert-none t:veq_bank t:veq_ring"
  echo "write_verilog -noattr $out/netlist.v"
} > "$out/link.ys"
yosys -q -l "$out/yosys.log" "$out/link.ys" > /dev/null 2>&1 \
  || { grep -E "ERROR|Assertion" "$out/yosys.log" | head -n 5; echo "FAIL Yosys link in $out"; exit 1; }
if grep -q "^Warning" "$out/yosys.log"; then
  grep "^Warning" "$out/yosys.log" | head -n 5
  echo "FAIL Yosys warned while linking in $out"
  exit 1
fi

# MACRO PINS
cat "${folders[veq_top]}/macros.txt" "${folders[veq_bank]}/macros.txt" "${folders[veq_ring]}/macros.txt" \
  | grep -v -E "^(veq_bank|veq_ring) " | sort -u > "$out/macros.txt"
echo "FLAT veq_top linked with four veq_bank and one veq_ring: $out/netlist.v"
