#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  Integration checks, each step logged and counted
# ----------------------------------------------------------------------------

set -u

cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

# Runs one named step; its log stays in build/ci for reading.
step() {
  name=$1
  shift
  start=$(date +%s)
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-22s %5d s\n' "$name" $(( $(date +%s) - start ))
  else
    failed=$((failed + 1))
    failures="$failures $name"
    printf 'FAIL  %-22s %5d s  (build/ci/%s.log)\n' "$name" $(( $(date +%s) - start )) "$name"
    tail -n 30 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

# A sign-off run passes on PASS, OPEN or PARTIAL, and fails on anything else.
signoff_step() {
  signoff run signoff/moguer_sce.toml "$@"
  status=$?
  [ $status -eq 0 ] || return $status
}

# Function checks of the RTL run beside the layout chain.
step signoff_function signoff_step --only lock,design,bench,coverage,mutants &
function_job=$!

# The unit benches build in Verilator beside the layout's first steps.
unit_chain() {
  step unit_benches  tb/unit/run.sh
}
unit_chain > "$log_dir/unit_chain.out" 2>&1 &
unit_job=$!

# The wide-memory derivative's function needs no layout: revision 2's bench
# on it, the new buffer's unit bench, and the lockstep run against revision
# 2 on RTL, the last two also on a planted fault.
wide_rtl_chain() {
  step wide_bench          make VARIANT=wide bench
  step wide_unit           make unit-wide test-unit-wide
  step wide_lockstep       make lockstep test-lockstep
}
wide_rtl_chain > "$log_dir/wide_rtl_chain.out" 2>&1 &
wide_rtl_job=$!

# The low-power derivative's function likewise: revision 2's bench on it,
# the gated wrappers' unit bench and the lockstep run on RTL, the last two
# also on their planted faults.
lowpower_rtl_chain() {
  step lowpower_bench      make VARIANT=lowpower bench
  step lowpower_unit       make unit-lowpower test-unit-lowpower
  step lowpower_lockstep   make VARIANT=lowpower lockstep test-lockstep
}
lowpower_rtl_chain > "$log_dir/lowpower_rtl_chain.out" 2>&1 &
lowpower_rtl_job=$!

step model_self_test python3 model/sce_model.py --self-test
step model_cases     python3 model/sce_model.py --check tests/cases
step views_synth     make views synth

# The 1.2 GHz grade runs beside the default's layout steps, once the cell
# views stand: its design description, synthesis and placement in
# build/1g2, and its sign-off configuration's early checks. Its steps
# count in their own shell, so their results are read from its output.
grade_chain() {
  step grade_design  make check-grade-design test-grade-design
  step grade_place   make GRADE=1g2 synth place
  step grade_early   signoff run signoff/moguer_sce_1g2.toml --early build/1g2/flow/6_detail_place.def
}
grade_chain > "$log_dir/grade_chain.out" 2>&1 &
grade_job=$!

# Revision 2's design descriptions and bench runs, in the simulator: its
# bench passes on its patched RTL and fails in every run on the released
# RTL.
eco_chain() {
  step eco_design          make check-eco-design test-eco-design
  step eco_bench           make ECO=rev2 bench
  step eco_bench_released  make ECO=rev2 bench-released
}
eco_chain > "$log_dir/eco_chain.out" 2>&1 &
eco_job=$!

# Revision 3's bench likewise: it passes on revision 3's RTL and fails in
# every run on revision 2's.
rev3_chain() {
  step rev3_bench          make ECO=rev3 bench
  step rev3_bench_released make ECO=rev3 bench-released
}
rev3_chain > "$log_dir/rev3_chain.out" 2>&1 &
rev3_job=$!

# The compact derivative, laid out anew from revision 2's RTL: synthesis,
# placement, the floorplan check with its own targets and its bad cases,
# and its sign-off configuration's early checks, in build/compact.
compact_chain() {
  step compact_place       make VARIANT=compact synth place
  step compact_floorplan   make VARIANT=compact check-floorplan check-floorplan-bad
  step compact_early       signoff run signoff/moguer_sce_compact.toml --early build/compact/flow/6_detail_place.def
}
compact_chain > "$log_dir/compact_chain.out" 2>&1 &
compact_job=$!

# The wide-memory derivative's layout: synthesis, placement, the floorplan
# check with its own targets and bad cases, the abstract pin comparison's
# test and the early sign-off checks.
wide_chain() {
  step wide_place          make VARIANT=wide synth place
  step wide_floorplan      make VARIANT=wide check-floorplan check-floorplan-bad test-lef-pins
  step wide_early          signoff run signoff/moguer_sce_wide.toml --early build/wide/flow/6_detail_place.def
}
wide_chain > "$log_dir/wide_chain.out" 2>&1 &
wide_job=$!

# The low-power derivative's layout: synthesis, placement with the gates
# fixed beside their macros, the floorplan check with its bad cases and the
# early sign-off checks.
lowpower_chain() {
  step lowpower_place      make VARIANT=lowpower synth place
  step lowpower_floorplan  make VARIANT=lowpower check-floorplan check-floorplan-bad
  step lowpower_early      signoff run signoff/moguer_sce_lowpower.toml --early build/lowpower/flow/6_detail_place.def
}
lowpower_chain > "$log_dir/lowpower_chain.out" 2>&1 &
lowpower_job=$!

step cell_list_fails make test-cell-list
step flow_place      make flow-ci
step cell_list_place make check-list NETLIST=build/flow/6_detail_place.v
step equivalence     make eq EQ_NETLIST=build/flow/6_detail_place.v
step scan_shift      make check-scan-shift SCAN_NETLIST=build/flow/6_detail_place.v
step scan_shift_fails make test-scan-shift
step reset_x         make check-reset-x
step reset_x_fails   make test-reset-x
step views_fail      make test-check-views
step signoff_early   signoff_step --early build/flow/6_detail_place.def

wait $grade_job
cat "$log_dir/grade_chain.out"
for name in grade_design grade_place grade_early; do
  if grep -q "^PASS  $name " "$log_dir/grade_chain.out"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done

wait $eco_job
cat "$log_dir/eco_chain.out"
for name in eco_design eco_bench eco_bench_released; do
  if grep -q "^PASS  $name " "$log_dir/eco_chain.out"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done

wait $rev3_job
cat "$log_dir/rev3_chain.out"
for name in rev3_bench rev3_bench_released; do
  if grep -q "^PASS  $name " "$log_dir/rev3_chain.out"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done

wait $compact_job
cat "$log_dir/compact_chain.out"
for name in compact_place compact_floorplan compact_early; do
  if grep -q "^PASS  $name " "$log_dir/compact_chain.out"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done

wait $unit_job
cat "$log_dir/unit_chain.out"
if grep -q "^PASS  unit_benches " "$log_dir/unit_chain.out"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  failures="$failures unit_benches"
fi

wait $wide_job $wide_rtl_job
cat "$log_dir/wide_chain.out" "$log_dir/wide_rtl_chain.out"
for name in wide_place wide_floorplan wide_early wide_bench wide_unit wide_lockstep; do
  if grep -q "^PASS  $name " "$log_dir/wide_chain.out" "$log_dir/wide_rtl_chain.out"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done

wait $lowpower_job $lowpower_rtl_job
cat "$log_dir/lowpower_chain.out" "$log_dir/lowpower_rtl_chain.out"
for name in lowpower_place lowpower_floorplan lowpower_early lowpower_bench lowpower_unit lowpower_lockstep; do
  if grep -q "^PASS  $name " "$log_dir/lowpower_chain.out" "$log_dir/lowpower_rtl_chain.out"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done

wait $function_job
grep -h '^SIGNOFF' build/ci/signoff_function.log build/ci/signoff_early.log build/ci/grade_early.log build/ci/compact_early.log build/ci/wide_early.log build/ci/lowpower_early.log 2>/dev/null

# The background step counted in its own shell, so count it from its log.
if grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' build/ci/signoff_function.log; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  failures="$failures signoff_function"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
