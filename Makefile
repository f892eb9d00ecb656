PYTHON ?= /usr/bin/python3
CONFIG := signoff/huahine_sss.toml
CONFIG_851 := signoff/huahine_sss_8.51.toml
export NUM_CORES ?= 8

.PHONY: test ci ci-checks ci-layout cases check-cases function function-8.51 early xcheck xcheck-fault arraytest arraytest-fault

# CONTINUOUS INTEGRATION
# The test command runs the layout part (the flow through placement with its checks) beside the other checks, each
# part in a serial make of its own. It prints the layout part's log after the other checks and fails if either part
# fails. `make ci` runs both parts one after the other.
test:
	mkdir -p build
	$(MAKE) --no-print-directory ci-layout > build/ci-layout.log 2>&1 & layout=$$!; \
	$(MAKE) --no-print-directory ci-checks; checks=$$?; \
	wait $$layout; layout_status=$$?; \
	cat build/ci-layout.log; \
	echo "ci: checks exit $$checks, layout part exit $$layout_status"; \
	[ $$checks -eq 0 ] && [ $$layout_status -eq 0 ]

ci: ci-checks ci-layout

ci-checks: check-cases function function-8.51 arraytest edges reset-abort coupled proofs equiv xcheck

ci-layout: ci-flow early targets

# MODEL AND CASES
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases
	$(PYTHON) model/gen_array.py --out tests/cases

check-cases:
	rm -rf build/cases-check
	$(PYTHON) model/gen_cases.py --out build/cases-check
	$(PYTHON) model/gen_array.py --out build/cases-check
	diff -r tests/cases build/cases-check

# SIGN-OFF GROUPS RUN IN CI
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/function

# The same layout is signed off at release 1.3's 8.51 ns too, with its own design file.
function-8.51: build/design_8.51.json
	signoff run $(CONFIG_851) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/function-8.51

early: place-gp
	signoff run $(CONFIG) --early $(GP_ODB) --out build/signoff/early

include flow/flow.mk
include flow/views.mk

# OWN CHECKS
xcheck:
	tests/xcheck/run.sh build/xcheck

# The same check with the compute reset left out must fail.
xcheck-fault:
	! tests/xcheck/run.sh build/xcheck-fault +skip_rst_n

include tests/scan/scan.mk

# SRAM PRODUCTION PATTERN
arraytest:
	$(PYTHON) tests/arraytest/measure.py --out build/arraytest --faults 16

# The same measurement of a pattern that never selects set 21 must fail.
arraytest-fault:
	! $(PYTHON) tests/arraytest/measure.py --out build/arraytest-fault --leave-out 21

# PAIR CHANGE AT THE CYCLE
# Directed checks of the ready, raise and restart cycles around a change of the line pairs, and the same checks
# failing on two planted faults of the ring.
edges:
	tests/enable_edges/run.sh build/enable_edges

edges-fault:
	tests/enable_edges/fault.sh build/enable_edges-fault

.PHONY: edges edges-fault

include scripts/checks.mk
include tests/reset_abort/rules.mk
include tests/coupled_halt/rules.mk

# MUTANT EQUIVALENCE PROOFS
# BUSY does not depend on valid_q[4], and the slave's QUEUED state answers like IDLE for an APB4 master.
proofs:
	tests/proofs/run.sh build/proofs/busy tests/proofs busy
	tests/proofs/run.sh build/proofs/queued tests/proofs queued

# Each proof with a deliberate error in its properties must fail.
proofs-fault:
	! tests/proofs/run.sh build/proofs-fault/busy tests/proofs/fault busy
	! tests/proofs/run.sh build/proofs-fault/queued tests/proofs/fault queued

.PHONY: proofs proofs-fault

# EQUIVALENCE WITH RELEASE 1.3
# The modules that the 130 MHz grade changed are proved sequentially equivalent to release 1.3's (commit cb6077e),
# registers matched by name. The ring, the sequencer and the state vector also carry the halt's owed reads, so they
# are proved with RUN held at 1, where no read is owed, and the owed-read outputs are held at 0 on the reference.
EQUIV_REFERENCE = cb6077e
equiv:
	tests/equiv/run.sh build/equiv/hss_ring hss_ring $(EQUIV_REFERENCE) rtl/hss_ring.sv run=1 "reads_owed reload"
	tests/equiv/run.sh build/equiv/hss_sequencer hss_sequencer $(EQUIV_REFERENCE) rtl/hss_sequencer.sv reads_owed=0
	tests/equiv/run.sh build/equiv/hss_state_vector hss_state_vector $(EQUIV_REFERENCE) rtl/hss_state_vector.sv reload=0
	tests/equiv/run.sh build/equiv/hss_regs hss_regs $(EQUIV_REFERENCE)

# The same proof on a copy of the ring in which a restart takes the other outcome of the count must fail, and so
# must the ring's proof with RUN held at 0.
equiv-fault:
	rm -rf build/equiv-fault
	mkdir -p build/equiv-fault
	sed '0,/accept ? accept_lead_taken : accept_lead_kept/s//accept ? accept_lead_kept : accept_lead_taken/' \
	  rtl/hss_ring.sv > build/equiv-fault/hss_ring.sv
	! cmp -s rtl/hss_ring.sv build/equiv-fault/hss_ring.sv
	! tests/equiv/run.sh build/equiv-fault/ring hss_ring $(EQUIV_REFERENCE) build/equiv-fault/hss_ring.sv run=1 \
	  "reads_owed reload"
	! tests/equiv/run.sh build/equiv-fault/halted hss_ring $(EQUIV_REFERENCE) rtl/hss_ring.sv run=0 "reads_owed reload"

.PHONY: equiv equiv-fault
