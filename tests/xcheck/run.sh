#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/xcheck}
shift || true
mkdir -p "$out"

# Kit models are read where the PDK installs them
cells=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$cells/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
design=${XCHECK_DESIGN:-design.json}
read -r -a sources < <(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")

iverilog -g2012 -o "$out/xcheck.vvp" -s huahine_sss_xcheck_tb "${models[@]}" "${sources[@]}" \
  tests/xcheck/huahine_sss_xcheck_tb.sv > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/xcheck.vvp" "$@" | tee "$out/run.log"
tail -n 3 "$out/run.log" | grep -q "^XCHECK PASS"
