#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/reset_abort}
mkdir -p "$out"

# The project's sources unless another design file is named
design=${ABORT_DESIGN:-design.json}
if [ ! -f "$design" ]; then
  echo "ABORT FAIL missing $design"
  exit 1
fi
read -r -a sources < <(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")

# Kit SRAM models are read where the PDK installs them
if [ -z "${PDK_ROOT:-}" ]; then
  echo "ABORT FAIL PDK_ROOT is not set"
  exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=(
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tests/scan/sg13g2_slgcp_1.sv
  "${sources[@]}"
  tests/reset_abort/reset_abort_tb.sv
)
for name in "${files[@]}"; do
  if [ ! -f "$name" ]; then
    echo "ABORT FAIL missing $name"
    exit 1
  fi
done

# Two build jobs at most, so that a long run elsewhere on the machine keeps its cores
rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 2 \
  --Mdir "$out/obj" --top-module reset_abort_tb -o reset_abort "${files[@]}" > "$out/build.log" 2>&1 || {
  tail -n 20 "$out/build.log"
  echo "ABORT FAIL build"
  exit 1
}

# One run per compute clock period, release 1.4's first
periods=${ABORT_PERIODS:-7.69 8.51}
cases="isolated_access before_request request_raised request_seen access_done acknowledge_raised after_response"
failed=""
for period in $periods; do
  log=$out/run-$period.log
  status=0
  timeout 600 "$out/obj/reset_abort" "+period_ns=$period" > "$log" 2>&1 || status=$?
  cat "$log"

  # RESULT
  # Every line must be one the testbench writes, the run must be at the period asked for, every case must pass
  # and the last result line must be the pass line.
  verdict=""
  unknown=$(grep -cvE '^(reset_abort: |NOTE |MISS |CASE |ABORT |- .*: Verilog \$finish|- S i m u l a t i o n|- Verilator: )' \
    "$log" || true)
  if [ "$status" -ne 0 ]; then
    verdict="simulator exit $status"
  elif [ "$unknown" -ne 0 ]; then
    verdict="$unknown unparsed lines in $log"
  elif ! grep -qx "reset_abort: clk $(printf '%.2f' "$period") ns, apb_clk 20.00 ns" "$log"; then
    verdict="the run is not at $period ns"
  elif grep -qE '^(MISS |CASE .* FAIL)' "$log"; then
    verdict="misses in $log"
  elif ! grep -E '^ABORT ' "$log" | tail -n 1 | grep -qE '^ABORT PASS [0-9]+ trials$'; then
    verdict="no pass line in $log"
  fi
  for name in $cases; do
    if [ -z "$verdict" ] && ! grep -qx "CASE $name PASS" "$log"; then
      verdict="case $name did not pass"
    fi
  done
  if [ -n "$verdict" ]; then
    echo "ABORT FAIL at $period ns: $verdict"
    failed="$failed $period"
  fi
done

if [ -n "$failed" ]; then
  echo "ABORT FAIL at$failed ns"
  exit 1
fi
echo "ABORT PASS at $periods ns"
