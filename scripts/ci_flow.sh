#!/bin/sh
# Runs a partition through global placement and fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply.
set -eu
design=${1:-veq_bank}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
build=$root/build/flow
results=$build/results/asap7/$design/base
logs=$build/logs/asap7/$design/base
out=$build/$design
mkdir -p "$out"

make --no-print-directory "$design-gplace"
cp "$results/3_3_place_gp.odb" "$out/placed.odb"

# ORFS works out the library lists, so they are read back from it.
orfs_var() {
  make --no-print-directory -s -C "$flow_home" DESIGN_CONFIG="$root/flow/$design/config.mk" WORK_HOME="$build" \
    VEQ_ROOT="$root" --eval "veq-print-$1: ; @echo \$($1)" "veq-print-$1"
}
export SLOW_LIB_FILES="$(orfs_var SLOW_LIB_FILES)"
export FAST_LIB_FILES="$(orfs_var FAST_LIB_FILES)"
export PLATFORM_DIR="$flow_home/platforms/asap7"
export VEQ_ODB="$out/placed.odb"

status=0
for mode in func shift; do
  log=$out/ci_$mode.log
  VEQ_SDC="$root/constraints/${design}_$mode.sdc" openroad -no_init -exit "$root/flow/common/ci_checks.tcl" >"$log" 2>&1 || {
    echo "ci-flow: checks crashed in mode $mode, see $log"; status=1; continue; }
  grep -q "^CHECKS DONE" "$log" || { echo "ci-flow: checks did not finish in mode $mode"; status=1; }
  if grep "^CHECK FAIL" "$log"; then status=1; fi
  if sed -n '/^CONSTRAINTS BEGIN/,/^CONSTRAINTS END/p' "$log" | grep -E "STA-[0-9]+\] .*'[^']*' not found|empty collection"; then
    echo "ci-flow: $mode constraints name something that does not exist"; status=1
  fi
  unconstrained=$(sed -n '/^CHECK SETUP BEGIN/,/^CHECK SETUP END/p' "$log" | grep -v "^CHECK SETUP" || true)
  if [ -n "$unconstrained" ]; then
    echo "$unconstrained"; echo "ci-flow: check_setup reports problems in mode $mode"; status=1
  fi
done

# The flow's own reading of the constraints must be clean too.
if grep -hE "STA-[0-9]+\] .*'[^']*' not found" "$logs"/1_*.log "$logs"/2_*.log "$logs"/3_*.log; then
  echo "ci-flow: the flow's constraints name something that does not exist"; status=1
fi

[ $status -eq 0 ] && echo "ci-flow: $design passed" || echo "ci-flow: $design FAILED"
exit $status
