#!/bin/sh
# Usage: tests/proofs/run.sh OUT PROPERTIES_DIR busy|queued, from the repository root
set -e
out=$1
properties=$2
proof=$3
mkdir -p "$out"
cp tests/proofs/gate_stub.sv tests/proofs/seq_busy.sby tests/proofs/slave_queued.sby "$out/"

# Each property file closes the module whose last line it replaces.
case $proof in
  busy)
    sed '$d' rtl/hss_sequencer.sv > "$out/hss_sequencer_busy.sv"
    cat "$properties/sequencer_busy.props" >> "$out/hss_sequencer_busy.sv"
    cd "$out" && sby -f seq_busy.sby ;;
  queued)
    sed '$d' rtl/hss_apb_slave.sv > "$out/hss_apb_slave_queued.sv"
    cat "$properties/apb_slave_queued.props" >> "$out/hss_apb_slave_queued.sv"
    cd "$out" && sby -f slave_queued.sby ;;
  *)
    echo "unknown proof $proof" >&2
    exit 2 ;;
esac
