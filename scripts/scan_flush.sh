#!/bin/bash
# Usage: scripts/scan_flush.sh [database.odb]; run from the project root. SCAN_FLUSH_BREAK=N ties scan_in[N] low in the netlist.
set -euo pipefail

db=${1:-build/fme/final.odb}
out=build/scan_flush
mkdir -p "$out"
rm -f "$out/chains.txt" "$out/fme.v"

fail() {
  echo "SCAN_FLUSH FAIL $*"
  exit 1
}

[ -f "$db" ] || fail "no database $db"

# CHAINS AND NETLIST
SCAN_FLUSH_DB=$db SCAN_FLUSH_OUT=$out timeout 900 openroad -no_init -no_splash -exit scripts/scan_flush.tcl \
  >"$out/trace.log" 2>&1 || {
  tail -25 "$out/trace.log"
  grep -q '^SCAN_FLUSH FAIL' "$out/trace.log" && exit 1
  fail "chain trace of $db did not finish"
}
grep -E '^(chain|clock domain) ' "$out/trace.log" || fail "no chains in $out/trace.log"
[ "$(wc -l <"$out/chains.txt")" -eq 8 ] || fail "chain list incomplete"
lengths=$(awk '{ printf "+length%d=%d ", $1, $2 }' "$out/chains.txt")

# The fault goes into the written netlist only, so the trace above still passes.
if [ -n "${SCAN_FLUSH_BREAK:-}" ]; then
  grep -q "(scan_in\[$SCAN_FLUSH_BREAK\])" "$out/fme.v" || fail "scan_in[$SCAN_FLUSH_BREAK] not in the netlist"
  sed -i "s/(scan_in\[$SCAN_FLUSH_BREAK\])/(1'b0)/" "$out/fme.v"
  echo "scan_in[$SCAN_FLUSH_BREAK] tied low in $out/fme.v"
fi

# CELL MODELS
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
TMPDIR=/tmp timeout 300 yosys -q -l "$out/cells.log" -p "
  read_liberty -ignore_miss_func $lib/sg13g2_stdcell_typ_1p20V_25C.lib
  write_verilog -noattr $out/cells.v
  design -reset
  read_liberty -lib $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $sram/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
  write_verilog -noattr -blackboxes $out/sram.v" >/dev/null 2>&1 || fail "cell models, see $out/cells.log"

# BUILD
timeout 1800 verilator --binary --timing -j 4 --top-module fme_scan_tb --timescale 1ns/1ps \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  -Mdir "$out/obj" -o fme_scan_tb \
  tb/fme_scan_tb.sv "$out/cells.v" "$out/sram.v" "$out/fme.v" >"$out/compile.log" 2>&1 || {
  tail -20 "$out/compile.log"
  fail "netlist build, see $out/compile.log"
}

# SHIFT
# Every flop starts from a random value, so nothing passes by reset state.
status=0
timeout 1200 "$out/obj/fme_scan_tb" +verilator+rand+reset+2 +verilator+seed+7 $lengths >"$out/run.log" 2>&1 || status=$?
grep -E '^(chain|SCAN_FLUSH) ' "$out/run.log" || true
grep -qx 'SCAN_FLUSH PASS' "$out/run.log" && [ "$status" -eq 0 ] && exit 0
grep -q '^SCAN_FLUSH FAIL' "$out/run.log" || fail "simulation ended with status $status, see $out/run.log"
exit 1
