#!/bin/bash
# Usage: scripts/signoff.sh; run from the project root (make signoff) on a routed build/fme.
# SIGNOFF_CORES (10 unless set) is the thread count of the sign-off run; the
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
  DB=build/fme/final.odb SPEF=build/fme/final.spef BUILD_DIR=build/fme NUM_CORES=${NUM_CORES:-4} \
    openroad -no_init -no_splash -exit "$1" 2>&1 | tee "build/fme/reports/$(basename "$1" .tcl).txt"
}

signoff_verdict() {
  signoff run signoff/fme.toml --out build/signoff/fme -j "${SIGNOFF_CORES:-10}" 2>&1 | tee build/fme/reports/signoff.txt
  tail -1 build/fme/reports/signoff.txt | grep -q '^SIGNOFF PASS'
}

step "signoff" signoff_verdict
step "scan flush" scripts/scan_flush.sh build/fme/final.odb
step "four-state reset" scripts/reset_x.sh
step "floorplan targets" openroad -no_init -no_splash -db build/fme/final.odb -exit scripts/check_floorplan.tcl
step "clock tree" openroad_check scripts/clock_tree.tcl
step "hold buffers" openroad_check scripts/hold_buffers.tcl
step "automotive ECO estimate" openroad_check scripts/eco_estimate.tcl

if ((failed)); then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "signoff: $passed passed, $failed failed"
((failed == 0))
