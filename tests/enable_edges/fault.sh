#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/enable_edges-fault}
source=build/eco-1.2/source
if [ ! -f "$source/design.json" ]; then
  make --no-print-directory eco12-source -o eco > /dev/null
fi

rm -rf "$out"
mkdir -p "$out"
cp -r "$source/rtl" "$out/rtl"

# PLANTED FAULT
# Ready no longer waits for a written change of the pairs to be in force, so it can be high
# between steps and in S + 1.
sed -i 's/((line_enable_written == enable_seen_q) | step_active)/1'"'"'b1/' "$out/rtl/hss_ring.sv"
if cmp -s "$source/rtl/hss_ring.sv" "$out/rtl/hss_ring.sv"; then
  echo "EDGES FAULT not planted"
  exit 1
fi
python3 - "$source/design.json" "$out" <<'EOF'
import json
import sys
from pathlib import Path

design = json.loads(Path(sys.argv[1]).read_text())
design["files"] = [str(Path(sys.argv[2]) / "rtl" / Path(name).name) for name in design["files"]]
(Path(sys.argv[2]) / "design.json").write_text(json.dumps(design, indent=2) + "\n")
EOF

# The check must fail, and through its own misses rather than a build or run error
if EDGES_DESIGN="$out/design.json" tests/enable_edges/run.sh "$out/run" > "$out/fault.log" 2>&1; then
  echo "EDGES FAULT not detected"
  exit 1
fi
grep -E '^(MISS|CASE .* FAIL)' "$out/fault.log" || true
if ! grep -q '^MISS ' "$out/fault.log"; then
  tail -n 5 "$out/fault.log"
  echo "EDGES FAULT run failed without a miss"
  exit 1
fi
echo "EDGES FAULT DETECTED"
