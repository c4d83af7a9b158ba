#!/bin/bash
# Usage: scan_shift.sh [--trace-only] OUTPUT_DIR wcs_vrf|wcs_top NETLIST...
set -uo pipefail
cd "$(dirname "$0")/../.."

trace_only=0
if [ "${1:-}" = "--trace-only" ]; then
  trace_only=1
  shift
fi
if [ $# -lt 3 ]; then
  echo "usage: $0 [--trace-only] OUTPUT_DIR wcs_vrf|wcs_top NETLIST..."
  exit 2
fi
out=$1
design=$2
shift 2
netlists=("$@")

platform=${SCAN_PLATFORM:-/opt/orfs/flow/platforms/asap7}
timeout_seconds=${SCAN_TIMEOUT:-900}
fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

case $design in
  wcs_vrf) defines=() ;;
  wcs_top) defines=(-DSCAN_TOP) ;;
  *) fail "no bench for design $design" ;;
esac
for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "no netlist $netlist"
done
mkdir -p "$out"
rm -f "$out"/chains.txt "$out"/netlist_*.v "$out"/shift.vvp "$out"/*.log

# Chains from the netlist
start=$SECONDS
SCAN_PLATFORM=$platform SCAN_NETLISTS="${netlists[*]}" SCAN_DESIGN=$design SCAN_CHAINS=$out/chains.txt \
  timeout "$timeout_seconds" openroad -no_init -exit tb/scan/scan_trace.tcl > "$out/trace.log" 2>&1
status=$?
grep '^SCAN' "$out/trace.log"
if [ $status -ne 0 ] || ! grep -q '^SCAN TRACE PASS' "$out/trace.log"; then
  fail "trace (exit $status), see $out/trace.log"
fi
echo "SCAN trace took $((SECONDS - start)) s"
if [ $trace_only -eq 1 ]; then
  exit 0
fi

# Cell models and netlists
# Icarus refuses the ifnone path delays of DFFASRHQN, so the kit's sequential
# models are read without those lines. Every delay in them is zero anyway.
seq_models=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -s "$seq_models" ] || fail "no kit models $seq_models"
sed '/ifnone/d' "$seq_models" > "$out/kit_seq.v"
cell_models=()
for family in AO INVBUF OA SIMPLE; do
  cell_models+=("$platform/verilog/stdcell/asap7sc7p5t_${family}_RVT_TT_201020.v")
done
cell_models+=("$platform/verilog/stdcell/empty.v")
sources=()
for index in "${!netlists[@]}"; do
  sed -E -f tb/scan/scan_rvt.sed "${netlists[$index]}" > "$out/netlist_$index.v" || fail "sed on ${netlists[$index]}"
  sources+=("$out/netlist_$index.v")
done

start=$SECONDS
iverilog -g2012 "${defines[@]}" -s scan_shift_tb -o "$out/shift.vvp" \
  "${cell_models[@]}" "$out/kit_seq.v" tb/models/icg_asap7.v tb/models/fakeram_asap7.v \
  tb/scan/scan_cells.v "${sources[@]}" tb/scan/scan_shift_tb.sv > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v -i warning "$out/compile.log" | head -20
  fail "compile (exit $status), see $out/compile.log"
fi
echo "SCAN compile took $((SECONDS - start)) s"

# Shift
start=$SECONDS
timeout "$timeout_seconds" vvp -n "$out/shift.vvp" +chains="$out/chains.txt" > "$out/shift.log" 2>&1
status=$?
grep -E '^(SCAN|FATAL)' "$out/shift.log"
echo "SCAN shift took $((SECONDS - start)) s"
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$out/shift.log"; then
  fail "shift (exit $status), see $out/shift.log"
fi
