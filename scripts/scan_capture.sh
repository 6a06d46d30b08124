#!/bin/bash
# Usage: scripts/scan_capture.sh [database.odb]; run from the project root. SCAN_CAPTURE_PATTERNS sets the pattern count (60), SCAN_CAPTURE_BREAK=instance/PIN=0|1 ties that pin in the netlist.
set -euo pipefail

db=${1:-build/fme/final.odb}
out=build/scan_capture
patterns=${SCAN_CAPTURE_PATTERNS:-60}
mkdir -p "$out"
rm -f "$out/scan_cells.txt" "$out/fme.v" "$out/scan_probes.svh" "$out/unshown.txt"

fail() {
  echo "SCAN_CAPTURE FAIL $*"
  exit 1
}

[ -f "$db" ] || fail "no database $db"
[[ $patterns =~ ^[1-9][0-9]*$ ]] || fail "pattern count '$patterns'"

# CHAINS, SCAN CELLS AND NETLIST
# The chain trace of the scan flush also writes the scan cell table.
SCAN_FLUSH_DB=$db SCAN_FLUSH_OUT=$out timeout 900 openroad -no_init -no_splash -exit scripts/scan_flush.tcl \
  >"$out/trace.log" 2>&1 || {
  tail -25 "$out/trace.log"
  fail "chain trace of $db did not finish or failed, see $out/trace.log"
}
cells=$out/scan_cells.txt
[ -f "$cells" ] && [ -f "$out/fme.v" ] || fail "no scan cell table or netlist in $out"
read -r chains flops gates macros unknown listed < <(awk '
  $1 == "chain" { chains++; listed += $3 }
  $1 == "flop" { flops++; if ($5 == "?") unknown++ }
  $1 == "gate" { gates++ }
  $1 == "macro" { macros++ }
  END { print chains + 0, flops + 0, gates + 0, macros + 0, unknown + 0, listed + 0 }' "$cells")
[ "$chains" -eq 8 ] || fail "$chains chains in $cells"
[ "$flops" -eq "$listed" ] || fail "$flops flops in $cells, $listed on chains"
[ "$gates" -eq 29 ] || fail "$gates clock gates in $cells, 29 expected"
[ "$unknown" -eq 0 ] || fail "$unknown flops whose clock path the trace cannot follow"
echo "scan cells: $flops flops on $chains chains, $gates clock gates, $macros macros"

# The fault goes into the written netlist only, so the trace above still passes.
if [ -n "${SCAN_CAPTURE_BREAK:-}" ]; then
  [[ $SCAN_CAPTURE_BREAK =~ ^([^/]+)/([A-Z_]+)=([01])$ ]] || fail "SCAN_CAPTURE_BREAK '$SCAN_CAPTURE_BREAK'"
  instance=${BASH_REMATCH[1]} pin=${BASH_REMATCH[2]} value=${BASH_REMATCH[3]}
  instance=$instance pin=$pin tie="1'b$value" awk '
    $1 ~ /^sg13g2_/ && ($2 == "\\" ENVIRON["instance"] || $2 == ENVIRON["instance"]) { inside = 1 }
    inside && sub("\\." ENVIRON["pin"] "\\([^)]*\\)", "." ENVIRON["pin"] "(" ENVIRON["tie"] ")") { tied++ }
    inside && /\);/ { inside = 0 }
    { print }
    END { exit tied == 1 ? 0 : 1 }' "$out/fme.v" >"$out/fme_broken.v" || fail "no pin $pin on $instance in $out/fme.v"
  mv "$out/fme_broken.v" "$out/fme.v"
  echo "$instance/$pin tied to $value in $out/fme.v"
fi

# PROBES
# Hierarchical references to every scan flop's D pin, every gate's enable
# and every macro's held output, in the order of the scan cell table.
awk '
  $1 == "flop" { flop[flops++] = $6 }
  $1 == "gate" { gate[gates++] = $3 }
  $1 == "macro" { macro[macros++] = $3 }
  END {
    print "function automatic void sample_pins(int step);"
    for (i = 0; i < flops; i++) printf "  d_sample[step][%d] = dut.\\%s .D;\n", i, flop[i]
    for (i = 0; i < gates; i++) printf "  gate_sample[step][%d] = dut.\\%s .GATE;\n", i, gate[i]
    print "endfunction"
    print ""
    print "function automatic void drive_macros(bit invert);"
    for (i = 0; i < macros; i++) printf "  dut.\\%s .held = macro_data[%d] ^ {64{invert}};\n", macro[i], i
    print "endfunction"
  }' "$cells" >"$out/scan_probes.svh"

# CELL MODELS
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
TMPDIR=/tmp timeout 300 yosys -q -l "$out/cells.log" -p "
  read_liberty -ignore_miss_func $lib/sg13g2_stdcell_typ_1p20V_25C.lib
  write_verilog -noattr $out/cells.v" >/dev/null 2>&1 || fail "cell models, see $out/cells.log"

# BUILD
timeout 1800 verilator --binary --timing -j 4 --top-module fme_scan_capture_tb --timescale 1ns/1ps \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  -GFLOPS="$flops" -GGATES="$gates" -GMACROS="$macros" +incdir+"$out" \
  -Mdir "$out/obj" -o fme_scan_capture_tb \
  tb/fme_scan_capture_tb.sv "$out/cells.v" "$out/fme.v" >"$out/compile.log" 2>&1 || {
  tail -20 "$out/compile.log"
  fail "netlist build, see $out/compile.log"
}

# SHIFT, CAPTURE, SHIFT
status=0
timeout 1200 "$out/obj/fme_scan_capture_tb" +verilator+rand+reset+2 +verilator+seed+7 \
  +cells="$cells" +patterns="$patterns" +unshown="$out/unshown.txt" >"$out/run.log" 2>&1 || status=$?
grep -E '^(gate |mismatch: |chain |flops: |ungated: |SCAN_CAPTURE )' "$out/run.log" || true
grep -qx 'SCAN_CAPTURE PASS' "$out/run.log" && [ "$status" -eq 0 ] && exit 0
grep -q '^SCAN_CAPTURE FAIL' "$out/run.log" || fail "simulation ended with status $status, see $out/run.log"
exit 1
