#!/bin/bash
# Usage: scripts/signoff.sh; run from the project root (make signoff) on a routed build/fme.
# SIGNOFF_CORES (7 unless set) is the thread count of each sign-off run; the
# flow's own NUM_CORES stays pinned, since its results repeat only at a fixed
# count.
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

openroad_check() {
  local level=$1
  DB=build/$level/final.odb SPEF=build/$level/final.spef BUILD_DIR=build/$level NUM_CORES=${NUM_CORES:-4} \
    openroad -no_init -no_splash -exit "$2" 2>&1 | tee "build/$level/reports/$(basename "$2" .tcl).txt"
}

# ORDER
# At most two sign-off runs go side by side, and a level's build runs
# beside one run at most: two runs and an ECO's routes side by side ran
# out of memory on 47 GB. Most of a run's last hour is the deck's extra
# rules on one core, so the next level's run starts while that ends. The
# two steppings are judged first and their metal revisions after them, so
# that a run cut short leaves the steppings judged. Each run records its
# figures in runs/signoff.csv, which is committed only from a run that
# passes.
signoff_run() {
  signoff run "signoff/$1.toml" --record --out "build/signoff/$1" -j "${SIGNOFF_CORES:-7}" >"build/$1/reports/signoff.txt" 2>&1
}

signoff_verdict() {
  if [[ -z $2 ]]; then
    echo "no sign-off run for $1"
    return 1
  fi
  wait "$2"
  cat "build/$1/reports/signoff.txt"
  tail -1 "build/$1/reports/signoff.txt" | grep -q '^SIGNOFF PASS'
}

# The Liberty and LEF views are built ahead of each level's run, which
# compares them with the committed ones ([[rebuilt]]).
timing_views() {
  "${MAKE:-make}" --no-print-directory -j3 "build/$1/views/fme_slow.lib" "build/$1/views/fme_typ.lib" \
    "build/$1/views/fme_fast.lib"
}

level_build() {
  "${MAKE:-make}" --no-print-directory "build/$1/final.gds" && timing_views "$1"
}

start_run() {
  if [[ -f build/$1/views/fme_fast.lib ]]; then
    signoff_run "$1" &
    runs[$1]=$!
  fi
}

declare -A runs

# BASE
step "timing views" timing_views fme
start_run fme
step "automotive stepping build" level_build fme_eco
start_run fme_eco
step "scan flush" scripts/scan_flush.sh build/fme/final.odb
step "scan capture" scripts/scan_capture.sh build/fme/final.odb
step "four-state reset" scripts/reset_x.sh
step "floorplan targets" openroad -no_init -no_splash -db build/fme/final.odb -exit scripts/check_floorplan.tcl
step "clock tree" openroad_check fme scripts/clock_tree.tcl
step "hold buffers" openroad_check fme scripts/hold_buffers.tcl
step "automotive ECO estimate" openroad_check fme scripts/eco_estimate.tcl
step "signoff fme" signoff_verdict fme "${runs[fme]:-}"

# AUTOMOTIVE STEPPING AND METAL REVISION 1
step "metal revision build" level_build fme_m1
start_run fme_m1
step "hold buffers, automotive stepping" openroad_check fme_eco scripts/hold_buffers.tcl
step "clock tree, automotive stepping" openroad_check fme_eco scripts/clock_tree.tcl
step "scan flush, automotive stepping" scripts/scan_flush.sh build/fme_eco/final.odb
step "scan capture, automotive stepping" scripts/scan_capture.sh build/fme_eco/final.odb
step "signoff fme_eco" signoff_verdict fme_eco "${runs[fme_eco]:-}"

# STEPPING'S METAL REVISION
step "stepping's metal revision build" level_build fme_eco_m1
start_run fme_eco_m1
step "clock tree, metal revision" openroad_check fme_m1 scripts/clock_tree.tcl
step "scan flush, metal revision" scripts/scan_flush.sh build/fme_m1/final.odb
step "scan capture, metal revision" scripts/scan_capture.sh build/fme_m1/final.odb
step "signoff fme_m1" signoff_verdict fme_m1 "${runs[fme_m1]:-}"
step "clock tree, stepping's metal revision" openroad_check fme_eco_m1 scripts/clock_tree.tcl
step "scan flush, stepping's metal revision" scripts/scan_flush.sh build/fme_eco_m1/final.odb
step "scan capture, stepping's metal revision" scripts/scan_capture.sh build/fme_eco_m1/final.odb
step "signoff fme_eco_m1" signoff_verdict fme_eco_m1 "${runs[fme_eco_m1]:-}"

if ((failed)); then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "signoff: $passed passed, $failed failed"
((failed == 0))
