#!/bin/bash
# Sequential equivalence of one RTL module with the same module of an earlier commit.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=$1
module=$2
reference=$3
source=${4:-rtl/$module.sv}
tie=${5:-}        # input=value held on the new module, as name=0 or name=1
added=${6:-}      # outputs that only the new module has, held at 0 on the reference
mkdir -p "$out"

# REFERENCE COPY
# The reference modules are renamed, so that both designs can be read into one session.
old=(hss_clock_gate hss_sram_512x64 "$module")
for name in "${old[@]}"; do
  if ! git show "$reference:rtl/$name.sv" > "$out/reference_$name.sv"; then
    echo "EQUIV FAIL $module: no rtl/$name.sv at $reference"
    exit 1
  fi
done
rename=(-e 's/\bhss_clock_gate\b/reference_hss_clock_gate/g' -e 's/\bhss_sram_512x64\b/reference_hss_sram_512x64/g'
  -e "s/\\b$module\\b/reference_$module/g" -e 's/\bsg13g2_slgcp_1\b/reference_sg13g2_slgcp_1/g'
  -e 's/\bRM_IHPSG13_1P_512x64_c2_bm_bist\b/reference_RM_IHPSG13_1P_512x64_c2_bm_bist/g')
for name in "${old[@]}"; do
  sed -i "${rename[@]}" "$out/reference_$name.sv"
done
sed "${rename[@]}" tests/scan/sg13g2_slgcp_1.sv > "$out/reference_sg13g2_slgcp_1.sv"
sed "${rename[@]}" tests/equiv/sram_stand_in.sv > "$out/reference_sram_stand_in.sv"

# HELD INPUTS
# An input held on the new module leaves its port and is driven by the constant. The added outputs of the new module
# must then equal 0, which the reference drives on ports of the same names.
gate_hold=""
if [ -n "$tie" ]; then
  name=${tie%%=*}
  value=${tie#*=}
  gate_hold="delete -port $module/$name
cd $module
connect -set $name 1'$value
cd .."
fi
gold_outputs=""
for name in $added; do
  gold_outputs="$gold_outputs
add -output $name 1
connect -set $name 1'0"
done
if [ -n "$gold_outputs" ]; then
  gold_outputs="cd reference_$module$gold_outputs
cd .."
fi

# PROOF
# Registers are matched by name, so a proof holds only where both sides keep the same registers.
cat > "$out/equiv.ys" <<SCRIPT
read_slang tests/equiv/sram_stand_in.sv tests/scan/sg13g2_slgcp_1.sv rtl/hss_clock_gate.sv rtl/hss_sram_512x64.sv $source --top $module
proc; flatten; opt_clean; async2sync
$gate_hold
rename $module gate
design -stash gate
read_slang $out/reference_sram_stand_in.sv $out/reference_sg13g2_slgcp_1.sv $out/reference_hss_clock_gate.sv $out/reference_hss_sram_512x64.sv $out/reference_$module.sv --top reference_$module
proc; flatten; opt_clean; async2sync
$gold_outputs
rename reference_$module gold
design -stash gold
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
SCRIPT
if timeout 1200 yosys -q -l "$out/equiv.log" "$out/equiv.ys" > /dev/null 2>&1 \
    && grep -q "Equivalence successfully proven" "$out/equiv.log"; then
  echo "EQUIV PASS $module${tie:+ with $tie} equals $reference: $(grep -m1 -o 'Of those cells [0-9]* are proven' "$out/equiv.log")"
else
  grep -E "unproven|ERROR" "$out/equiv.log" | head -n 5 || true
  echo "EQUIV FAIL $module differs from $reference or the proof did not finish"
  exit 1
fi
