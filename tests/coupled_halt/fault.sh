#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/coupled_halt-fault}
release=445a64b
rm -rf "$out"
mkdir -p "$out/rtl"

# The RTL of the release before the halt was mended, file by file as design.json lists it
read -r -a names < <(python3 -c '
import json, os
print(" ".join(os.path.basename(name) for name in json.load(open("design.json"))["files"]))')
for name in "${names[@]}"; do
  if ! git show "$release:rtl/$name" > "$out/rtl/$name" 2> "$out/git.log"; then
    cat "$out/git.log"
    echo "COUPLED FAULT rtl/$name not found at $release"
    exit 1
  fi
done
if diff -rq rtl "$out/rtl" > /dev/null; then
  echo "COUPLED FAULT the RTL at $release equals rtl/"
  exit 1
fi

# The test must fail through its own check at every period, not through a build or run error
if COUPLED_RTL="$out/rtl" tests/coupled_halt/run.sh "$out/run" > "$out/fault.log" 2>&1; then
  echo "COUPLED FAULT not detected"
  exit 1
fi
for period in ${COUPLED_PERIODS:-7.69 8.51}; do
  log=$out/run/run-$period.log
  if [ ! -f "$log" ] || ! grep -qE '^COUPLED FAIL [0-9]+$' "$log"; then
    tail -n 5 "$out/fault.log"
    echo "COUPLED FAULT run did not complete at $period ns"
    exit 1
  fi
  grep -E '^CASE .* FAIL' "$log" | sed "s/^/$period ns: /" || true

  # The later instance must be the one left busy, in every case whose writes landed in different steps
  for name in delay1_apart delay1_early delay2_apart back_to_back; do
    if ! grep -qE "^MISS $name: attempt [0-9]+, first halt, B BUSY still 1 " "$log"; then
      echo "COUPLED FAULT no BUSY time-out of B in $name at $period ns"
      exit 1
    fi
  done
  grep -E '^MISS .*BUSY still 1' "$log" | sed "s/^/$period ns: /"
done

echo "COUPLED FAULT DETECTED"
