#!/bin/bash
# Usage: scripts/ci.sh; run from the project root (make ci).
set -uo pipefail

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

cases_unchanged() {
  python3 tests/gen_cases.py >/dev/null &&
    git diff --exit-code --stat -- tests/cases &&
    test -z "$(git status --porcelain -- tests/cases)"
}

# Metal revision 1 is a patched copy of the released sources. Its cases are
# generated there by the patched model, which must give the released files
# again beside the half-only results.
half_only_copy() {
  local file
  make half-only &&
    (cd build/half_only && python3 tests/gen_cases.py >/dev/null) || return 1
  for file in tests/cases/*/*.hex; do
    cmp -s "$file" "build/half_only/$file" || { echo "$file differs in the copy"; return 1; }
  done
}

# The picture script counts one change of each kind in the hand-written
# lists, and stops on a list with a line it can't read.
picture_counts() {
  local out=build/ci-picture
  mkdir -p "$out"
  "${PYTHON_EXE:-python3}" scripts/eco_picture.py tests/cases/eco_picture/base.txt \
    tests/cases/eco_picture/eco.txt "$out/changes.png" "$out/changes.txt" &&
    test -s "$out/changes.png" &&
    for kind in added resized moved removed; do
      grep -qx "$kind: 1" "$out/changes.txt" || { echo "expected one $kind"; return 1; }
    done
}
picture_rejects_bad_list() {
  local out=build/ci-picture
  mkdir -p "$out"
  ! "${PYTHON_EXE:-python3}" scripts/eco_picture.py tests/cases/eco_picture/bad.txt \
    tests/cases/eco_picture/eco.txt "$out/bad.png" "$out/bad.txt"
}

# The spare picture counts the used spares of a hand-written list, and
# stops on a used spare whose master differs from the instance list.
spare_picture_counts() {
  local cases=tests/cases/spare_picture out=build/ci-spares
  mkdir -p "$out"
  "${PYTHON_EXE:-python3}" scripts/spare_picture.py "$cases/instances.txt" "$cases/used.txt" \
    "$out/spares.png" "$out/spares.txt" &&
    test -s "$out/spares.png" &&
    grep -qx "used: 2" "$out/spares.txt" &&
    grep -qx "sg13g2_nand2_1: 1 used of 2" "$out/spares.txt"
}
spare_picture_rejects_bad_list() {
  local cases=tests/cases/spare_picture out=build/ci-spares
  mkdir -p "$out"
  ! "${PYTHON_EXE:-python3}" scripts/spare_picture.py "$cases/instances.txt" "$cases/bad_used.txt" \
    "$out/bad.png" "$out/bad.txt"
}

# The excerpt script reads a folder of reports written here in the shape
# of flow/reports.tcl's and the IR reports, and stops once an IR report
# lacks its last summary line.
excerpt_reports() {
  local dir=$1 mode corner check rail
  mkdir -p "$dir"
  for mode in func shift; do
    for corner in slow fast; do
      for check in setup hold; do
        printf '%s\n' "$check, $mode mode, $corner corner, worst 20 paths" "worst slack max 0.100" \
          "tns max 0.000" "Startpoint: a (input port clocked by core_clk)" "Endpoint: b_reg" \
          "          (rising edge-triggered flip-flop clocked by core_clk)" "Path Group: core_clk" \
          "                              0.100   slack (MET)" >"$dir/timing_${mode}_${corner}_${check}.rpt"
      done
    done
  done
  for rail in VDD VSS; do
    printf '%s\n' "Supply voltage   : 1.20e+00 V" "Worstcase voltage: 1.20e+00 V" "Average voltage  : 1.20e+00 V" \
      "Average IR drop  : 4.84e-04 V" "Worstcase IR drop: 1.76e-03 V" "Percentage drop  : 0.15 %" >"$dir/ir_$rail.rpt"
  done
}
excerpts_read_reports() {
  excerpt_reports build/ci-excerpts/good &&
    python3 scripts/handoff_excerpts.py build/ci-excerpts/good Title Intro >build/ci-excerpts/good.rst &&
    test "$(grep -c 'code-block' build/ci-excerpts/good.rst)" -eq 10
}
excerpts_reject_short_report() {
  excerpt_reports build/ci-excerpts/bad &&
    sed -i '/^Percentage drop/d' build/ci-excerpts/bad/ir_VSS.rpt &&
    ! python3 scripts/handoff_excerpts.py build/ci-excerpts/bad Title Intro >/dev/null
}

# The power breakdown splits a hand-made power table by kind and unit and
# reads the clock gate's open share, and stops on a table line cut short.
power_breakdown_tables() {
  local cases=tests/cases/power_breakdown out=build/ci-power
  mkdir -p "$out"
  python3 scripts/power_breakdown.py "$cases/instances.tsv" "$cases/netlist.v" "$out/good.rst" \
    --activity "$cases/activity.tcl" &&
    grep -Eq '^Clock network +4 +0\.127 +28\.2 %$' "$out/good.rst" &&
    grep -Eq '^u_core\.u_clock_gate\.u_cell +140\.00 +35\.00 +25\.0 %' "$out/good.rst"
}
power_breakdown_rejects_bad_table() {
  local cases=tests/cases/power_breakdown out=build/ci-power
  mkdir -p "$out"
  ! python3 scripts/power_breakdown.py "$cases/bad_instances.tsv" "$cases/netlist.v" "$out/bad.rst" \
    --activity "$cases/activity.tcl" 2>"$out/bad.err" &&
    grep -q 'bad_instances.tsv:11: 5 fields' "$out/bad.err"
}

# The tree power report stops on a database that has no clock tree yet.
tree_power_rejects_placement() {
  DB=build/fme/placed.odb openroad -no_init -no_splash -exit scripts/tree_power.tcl >build/ci-tree-power.log 2>&1
  local status=$?
  grep -q 'TREE_POWER FAIL no clock tree cells' build/ci-tree-power.log && ((status != 0))
}

jobs=${NUM_CORES:-4}

step "model self-tests" python3 tests/test_model.py
step "generated cases match the model" cases_unchanged
step "signoff function" signoff run signoff/fme.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci-function -j "$jobs"
step "half-only copy" half_only_copy
step "signoff function, metal revision 1" signoff run signoff/fme_m1.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci-function-m1 -j "$jobs"
step "automotive stepping configuration" signoff validate signoff/fme_eco.toml
step "metal revision configuration" signoff validate signoff/fme_m1.toml
step "stepping's metal revision configuration" signoff validate signoff/fme_eco_m1.toml
step "four-state reset" scripts/reset_x.sh
step "change picture counts" picture_counts
step "change picture rejects a bad list" picture_rejects_bad_list
step "report excerpts" excerpts_read_reports
step "report excerpts reject a short report" excerpts_reject_short_report
step "spare picture counts" spare_picture_counts
step "spare picture rejects a bad list" spare_picture_rejects_bad_list
step "power breakdown" power_breakdown_tables
step "power breakdown rejects a bad table" power_breakdown_rejects_bad_table
step "flow through placement" make flow-ci
step "tree power refuses a database without a tree" tree_power_rejects_placement
step "signoff early" signoff run signoff/fme.toml --early build/fme/placed.odb \
  --out build/signoff/ci-early -j "$jobs"

if ((failed)); then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
