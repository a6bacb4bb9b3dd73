#!/bin/bash
set -euo pipefail
[ $# -ge 1 ] || { echo "usage: xcheck.sh OUTPUT_DIR [PATCH]"; exit 1; }
out=$1
patch_file=${2:-}
mkdir -p "$out"
rm -f "$out/sim.log"

# SOURCES
# The sensor's model takes the place of its empty RTL view. A patch applies to copies in the output folder.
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

# SENSOR MODEL
# Icarus 13 cannot call a method of a queue named through its package, so the model reads the package
# through an import in a copy.
sed -e 's/veq_tb_pkg:://g' -e '/^ *timeprecision/a\  import veq_tb_pkg::*;' tb/droop_sensor_model.sv > "$out/droop_sensor_model.sv"
if grep -q "veq_tb_pkg::[a-z]" "$out/droop_sensor_model.sv" || [ "$(grep -c "import veq_tb_pkg" "$out/droop_sensor_model.sv")" != 1 ]; then
  echo "FAIL copy of the sensor model for Icarus"
  exit 1
fi

# SIMULATION
iverilog -g2012 -gno-assertions -s xcheck_tb -o "$out/xcheck.vvp" models/*.v tb/veq_tb_pkg.sv "$out/droop_sensor_model.sv" \
  "${sources[@]}" tests/xcheck_tb.sv > "$out/iverilog.log" 2>&1 \
  || { tail -n 20 "$out/iverilog.log"; echo "FAIL Icarus build in $out"; exit 1; }
timeout 300 vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1 || { tail -n 5 "$out/sim.log"; echo "FAIL simulation in $out"; exit 1; }
grep "^XCHECK" "$out/sim.log"
[ "$(grep -c '^XCHECK PASS' "$out/sim.log")" = 1 ] && ! grep -q "^XCHECK FAIL" "$out/sim.log"
