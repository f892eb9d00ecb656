# SCAN FLUSH
NETLIST ?= $(layout_results)/6_final.v
CHAINS ?= build/flow/stitched/chains.txt
SCAN_BROKEN_CHAIN = 3

.PHONY: scan-flush scan-flush-fault scan-flush-spare-fault

scan-flush:
	tests/scan/run.sh $(NETLIST) build/scan/flush $(CHAINS)

# The same flush on a copy with the scan input of one flop in mid-chain left open must fail on that chain.
scan-flush-fault: scan-flush
	rm -rf build/scan/fault
	mkdir -p build/scan/fault
	SCAN_NETLIST=$(NETLIST) SCAN_BROKEN=build/scan/fault/broken.v \
	  SCAN_BREAK_FLOP="$$(awk -F'\t' '$$1 == $(SCAN_BROKEN_CHAIN) {flops[n++] = $$2} END {print flops[int(n / 2)]}' \
	  build/scan/flush/trace.tsv.flops)" \
	  openroad -exit -no_init -threads 1 tests/scan/break_chain.tcl > build/scan/fault/break.log 2>&1 \
	  || { tail -n 3 build/scan/fault/break.log; exit 1; }
	grep "left open" build/scan/fault/break.log
	tests/scan/run.sh build/scan/fault/broken.v build/scan/fault > build/scan/fault/run.log; \
	  status=$$?; cat build/scan/fault/run.log; test $$status -ne 0
	grep -E "^SCAN chain $(SCAN_BROKEN_CHAIN) .*FAIL$$" build/scan/fault/run.log

# The same flush on a copy with the first spare flop's scan enable moved onto scan_en must fail on that flop.
scan-flush-spare-fault: scan-flush
	rm -rf build/scan/spare-fault
	mkdir -p build/scan/spare-fault
	awk '/^ *sg13g2_sdf[a-z0-9_]* spare_/ && !done { spare = 1 } \
	  spare && /\.SCE\(/ { sub(/\.SCE\([^)]*\)/, ".SCE(scan_en)"); spare = 0; done = 1 } { print }' \
	  $(NETLIST) > build/scan/spare-fault/spare.v
	test "$$(diff $(NETLIST) build/scan/spare-fault/spare.v | grep -c '^>')" = 1
	tests/scan/run.sh build/scan/spare-fault/spare.v build/scan/spare-fault $(CHAINS) > build/scan/spare-fault/run.log; \
	  status=$$?; cat build/scan/spare-fault/run.log; test $$status -ne 0
	grep -E "^TRACE FAIL: spare flop spare_.* has its scan enable not tied low" build/scan/spare-fault/trace.log
