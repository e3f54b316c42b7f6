#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh  Unit testbenches in Verilator
# ----------------------------------------------------------------------------
#
#   tb/unit/run.sh                      lint, then every unit and count
#   tb/unit/run.sh UNIT [-GNAME=VALUE] [+PLUSARG]...

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}
seed=${SEED:-1}
failures=0
cd "$root" || exit 1
mkdir -p "$build"

# Builds and runs one unit; its log must end with UNIT PASS.
run_unit() {
  unit=$1
  shift
  parameters=""
  plusargs=""
  for word in "$@"; do
    case $word in
      -G*) parameters="$parameters $word" ;;
      *)   plusargs="$plusargs $word" ;;
    esac
  done
  out=$build/$unit$(echo "$parameters" | tr -c 'A-Za-z0-9\n' '_')
  name=$(basename "$out")$(echo "$plusargs" | tr -c 'A-Za-z0-9\n' '_')
  log=$build/$name.log

  if ! verilator --binary --timing -Wno-fatal --x-assign unique --x-initial unique -j 4 \
       --top-module "${unit}_tb" $parameters -f "tb/unit/$unit/files.f" \
       --Mdir "$out" -o sim > "$out.build.log" 2>&1; then
    echo "FAIL $name (build, see $out.build.log)"
    return 1
  fi
  "$out/sim" +verilator+seed+"$seed" +verilator+rand+reset+2 $plusargs > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "UNIT PASS" ]; then
    echo "FAIL $name (see $log)"
    return 1
  fi
  echo "PASS $name"
}

# The bank conflict check must stop a run that breaks the rule.
run_conflict() {
  if run_unit sce_fold_buffer +conflict > /dev/null; then
    echo "FAIL sce_fold_buffer_conflict (the run passed)"
    return 1
  fi
  if ! grep -q bank_conflict "$build/sce_fold_buffer__conflict.log"; then
    echo "FAIL sce_fold_buffer_conflict (no assertion in $build/sce_fold_buffer__conflict.log)"
    return 1
  fi
  echo "PASS sce_fold_buffer_conflict (failed as it should)"
}

# Package constants that one unit does not use are waived.
lint() {
  log=$build/lint_$1.log
  if ! verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$2" $3 > "$log" 2>&1; then
    echo "FAIL lint $1 (see $log)"
    return 1
  fi
  echo "PASS lint $1"
}

if [ $# -gt 0 ]; then
  run_unit "$@" || exit 1
  exit 0
fi

lint sce_field_mul sce_field_mul "rtl/sce_pkg.sv rtl/sce_field_mul.sv" || failures=$((failures + 1))
for count in 3 4 5 6; do
  lint "sce_mul_array_$count" sce_mul_array "-GMULTIPLIERS=$count rtl/sce_pkg.sv rtl/sce_field_mul.sv rtl/sce_mul_array.sv" \
    || failures=$((failures + 1))
done
lint sce_fold_buffer sce_fold_buffer "rtl/sce_sram_256x128.sv tb/models/fakeram_256x128.sv rtl/sce_fold_buffer.sv" \
  || failures=$((failures + 1))

run_unit sce_field_mul || failures=$((failures + 1))
for count in 3 4 5 6; do
  run_unit sce_mul_array -GMULTIPLIERS=$count || failures=$((failures + 1))
done
run_unit sce_fold_buffer || failures=$((failures + 1))
run_conflict || failures=$((failures + 1))

for unit in sce_cmd_handshake sce_apb_regs sce_load_unit sce_transcript sce_clock_reset; do
  run_unit $unit || failures=$((failures + 1))
done

if [ $failures -ne 0 ]; then
  echo "$failures unit checks failed"
  exit 1
fi
echo "all unit checks passed"
