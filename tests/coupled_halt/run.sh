#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/coupled_halt}
mkdir -p "$out"

# The project's RTL unless another rtl/ folder is named
rtl=${COUPLED_RTL:-rtl}
if [ ! -f design.json ]; then
  echo "COUPLED FAIL missing design.json"
  exit 1
fi
read -r -a names < <(python3 -c '
import json, os
print(" ".join(os.path.basename(name) for name in json.load(open("design.json"))["files"]))')
sources=()
for name in "${names[@]}"; do
  sources+=("$rtl/$name")
done

# Kit SRAM models are read where the PDK installs them
if [ -z "${PDK_ROOT:-}" ]; then
  echo "COUPLED FAIL PDK_ROOT is not set"
  exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=(
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tests/scan/sg13g2_slgcp_1.sv
  "${sources[@]}"
  tests/coupled_halt/coupled_halt_tb.sv
)
for name in "${files[@]}" tests/coupled_halt/expected.py model/hss_model.py; do
  if [ ! -f "$name" ]; then
    echo "COUPLED FAIL missing $name"
    exit 1
  fi
done

# Two build jobs at most, so that a long run elsewhere on the machine keeps its cores
rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 2 \
  --Mdir "$out/obj" --top-module coupled_halt_tb -o coupled_halt "${files[@]}" > "$out/build.log" 2>&1 || {
  tail -n 20 "$out/build.log"
  echo "COUPLED FAIL build"
  exit 1
}

# Expected results from the model, made fresh for every run
rm -rf "$out/expected"
if ! python3 tests/coupled_halt/expected.py --out "$out/expected" > "$out/expected.log" 2>&1; then
  cat "$out/expected.log"
  echo "COUPLED FAIL expected results"
  exit 1
fi

# One run per compute clock period, release 1.4's first
periods=${COUPLED_PERIODS:-7.69 8.51}
cases="delay1_apart delay1_early delay2_apart back_to_back"
failed=""
for period in $periods; do
  log=$out/run-$period.log
  status=0
  timeout 300 "$out/obj/coupled_halt" "+period_ns=$period" "+tables=$out/expected" > "$log" 2>&1 || status=$?
  cat "$log"

  # RESULT
  # Every line must be one the testbench writes, the run must be at the period asked for, every case must pass
  # and the last result line must be the pass line.
  verdict=""
  unknown=$(grep -cvE '^(coupled_halt: |NOTE |MISS |CASE |COUPLED |- .*: Verilog \$finish|- S i m u l a t i o n|- Verilator: )' \
    "$log" || true)
  if [ "$status" -eq 124 ]; then
    verdict="time-out"
  elif [ "$status" -ne 0 ]; then
    verdict="simulator exit $status"
  elif [ "$unknown" -ne 0 ]; then
    verdict="$unknown unparsed lines in $log"
  elif ! grep -qx "coupled_halt: clk $(printf '%.2f' "$period") ns, apb_clk 20.00 ns" "$log"; then
    verdict="the run is not at $period ns"
  elif grep -qE '^(MISS |CASE .* FAIL)' "$log"; then
    verdict="misses in $log"
  elif ! grep -E '^COUPLED ' "$log" | tail -n 1 | grep -qE '^COUPLED PASS [0-9]+ attempts$'; then
    verdict="no pass line in $log"
  fi
  for name in $cases; do
    if [ -z "$verdict" ] && ! grep -qx "CASE $name PASS" "$log"; then
      verdict="case $name did not pass"
    fi
  done
  if [ -n "$verdict" ]; then
    echo "COUPLED FAIL at $period ns: $verdict"
    failed="$failed $period"
  fi
done

if [ -n "$failed" ]; then
  echo "COUPLED FAIL at$failed ns"
  exit 1
fi
echo "COUPLED PASS at $periods ns"
