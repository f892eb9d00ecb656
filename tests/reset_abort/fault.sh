#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/reset_abort-fault}
source=.
rm -rf "$out"
mkdir -p "$out"

# Apply one patch to a copy of rtl/, and require misses from the named cases at each period
plant() {
  local name=$1 cases=$2
  local folder=$out/$name
  local patch_file=tests/reset_abort/$name.patch
  mkdir -p "$folder"
  cp -r "$source/rtl" "$folder/rtl"
  if [ ! -f "$patch_file" ] || ! patch -p1 -s -d "$folder" < "$patch_file" > "$folder/patch.log" 2>&1; then
    cat "$folder/patch.log" 2>/dev/null || true
    echo "ABORT FAULT $name not planted"
    exit 1
  fi
  if diff -rq "$source/rtl" "$folder/rtl" > /dev/null; then
    echo "ABORT FAULT $name not planted"
    exit 1
  fi
  python3 - "$source/design.json" "$folder" <<'EOF'
import json
import sys
from pathlib import Path

design = json.loads(Path(sys.argv[1]).read_text())
design["files"] = [str(Path(sys.argv[2]) / "rtl" / Path(name).name) for name in design["files"]]
(Path(sys.argv[2]) / "design.json").write_text(json.dumps(design, indent=2) + "\n")
EOF

  # The check must fail through its own misses at every period, not through a build or run error
  if ABORT_DESIGN="$folder/design.json" tests/reset_abort/run.sh "$folder/run" > "$folder/fault.log" 2>&1; then
    echo "ABORT FAULT $name not detected"
    exit 1
  fi
  for period in ${ABORT_PERIODS:-7.69 8.51}; do
    log=$folder/run/run-$period.log
    if [ ! -f "$log" ] || ! grep -qE '^ABORT FAIL [0-9]+$' "$log"; then
      tail -n 5 "$folder/fault.log"
      echo "ABORT FAULT $name did not complete at $period ns"
      exit 1
    fi
    grep -E '^CASE .* FAIL' "$log" | sed "s/^/$name $period ns: /" || true
    for case_name in $cases; do
      if ! grep -qE "^MISS ${case_name}:" "$log"; then
        echo "ABORT FAULT $name gave no miss in $case_name at $period ns"
        exit 1
      fi
    done
  done
}

# PLANTED FAULTS
# The acknowledge flop keeps following its logic through a compute reset, so an acknowledge raised at the reset edge
# stays up after the refusal and holds off the next access by one apb_clk cycle.
plant acknowledge_not_reset "access_done"

echo "ABORT FAULT DETECTED"
