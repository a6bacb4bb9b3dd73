#!/bin/bash
set -euo pipefail
usage="usage: xcheck.sh OUTPUT_DIR [PATCH] | xcheck.sh --netlist NETLIST_DIR OUTPUT_DIR"
netlist_dir=
if [ "${1:-}" = --netlist ]; then
  [ $# -eq 3 ] || { echo "$usage"; exit 1; }
  netlist_dir=$2
  shift 2
fi
[ $# -ge 1 ] || { echo "$usage"; exit 1; }
out=$1
patch_file=${2:-}
mkdir -p "$out"
rm -f "$out/sim.log" "$out/xcheck.vvp"

# SENSOR MODEL
# Icarus 13 cannot call a method of a queue named through its package, so the model reads the package
# through an import in a copy.
sed -e 's/veq_tb_pkg:://g' -e '/^ *timeprecision/a\  import veq_tb_pkg::*;' tb/droop_sensor_model.sv > "$out/droop_sensor_model.sv"
if grep -q "veq_tb_pkg::[a-z]" "$out/droop_sensor_model.sv" || [ "$(grep -c "import veq_tb_pkg" "$out/droop_sensor_model.sv")" != 1 ]; then
  echo "FAIL copy of the sensor model for Icarus"
  exit 1
fi

# RTL SOURCES
# The sensor's model takes the place of its empty RTL view. A patch applies to copies in the output folder.
if [ -z "$netlist_dir" ]; then
  mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/veq_top.json"))["files"]))')
  [ "${#files[@]}" -gt 0 ] || { echo "FAIL no RTL files in designs/veq_top.json"; exit 1; }
  sources=()
  for file in "${files[@]}"; do
    [ "$file" = rtl/top/droop_sensor.sv ] || sources+=("$file")
  done
  if [ -n "$patch_file" ]; then
    rm -rf "$out/rtl"
    mkdir -p "$out/rtl"
    for index in "${!sources[@]}"; do
      mkdir -p "$out/$(dirname "${sources[$index]}")"
      cp "${sources[$index]}" "$out/${sources[$index]}"
      sources[$index]=$out/${sources[$index]}
    done
    patch -d "$out" -p1 --no-backup-if-mismatch < "$patch_file" > "$out/patch.log" \
      || { cat "$out/patch.log"; echo "FAIL $patch_file does not apply"; exit 1; }
  fi
  sources=(models/*.v tb/veq_tb_pkg.sv "$out/droop_sensor_model.sv" "${sources[@]}")
fi

# NETLIST SOURCES
# The linked gate netlist runs on the kit's cell models, the SRAM models and the sensor model. The package is
# read for the bench's types only.
if [ -n "$netlist_dir" ]; then
  for file in netlist.v macros.txt; do
    [ -f "$netlist_dir/$file" ] || { echo "FAIL no $file in $netlist_dir"; exit 1; }
  done
  echo "XCHECK netlist $netlist_dir/netlist.v"
  python3 scripts/scan_shift.py four-state --netlist "$netlist_dir/netlist.v" \
    --kit "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell" --output "$out/cells.v"
  sources=(rtl/veq_pkg.sv tb/veq_tb_pkg.sv "$out/droop_sensor_model.sv")
  for macro in $(cut -d' ' -f1 "$netlist_dir/macros.txt" | sort -u); do
    [ "$macro" = droop_sensor ] && continue
    [ -f "models/$macro.v" ] || { echo "FAIL no simulation model of macro $macro in models"; exit 1; }
    sources+=("models/$macro.v")
  done
  sources+=("$out/cells.v" "$netlist_dir/netlist.v")
fi

# SIMULATION
# On the netlist Icarus may only say that it cannot use the edge-sensitive ifnone paths of the kit's specify
# blocks, which do not matter because no delay is simulated.
start=$SECONDS
iverilog -g2012 -gno-assertions -s xcheck_tb -o "$out/xcheck.vvp" "${sources[@]}" tests/xcheck_tb.sv \
  > "$out/iverilog.log" 2>&1 || { tail -n 20 "$out/iverilog.log"; echo "FAIL Icarus build in $out"; exit 1; }
if [ -n "$netlist_dir" ] && grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$out/iverilog.log" | grep -q .; then
  grep -v "sorry: ifnone" "$out/iverilog.log" | head -n 10
  echo "FAIL Icarus reported more than the kit's ifnone paths in $out/iverilog.log"
  exit 1
fi
built=$SECONDS
timeout 1200 vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1 || { tail -n 5 "$out/sim.log"; echo "FAIL simulation in $out"; exit 1; }
echo "XCHECK build $((built - start)) s, simulation $((SECONDS - built)) s"
grep "^XCHECK" "$out/sim.log"
[ "$(grep -c '^XCHECK PASS' "$out/sim.log")" = 1 ] && ! grep -q "^XCHECK FAIL" "$out/sim.log"
