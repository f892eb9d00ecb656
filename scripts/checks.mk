KLAYOUT_PYTHON ?= $(PYTHON_EXE)

.PHONY: antenna antenna-fault worst-paths

# STRICT ANTENNA CHECK
ANTENNA_GDS ?= $(layout_results)/6_final.gds
ANTENNA_ODB ?= $(dir $(ANTENNA_GDS))6_final.odb
ANTENNA_TOP ?= huahine_sss
ANTENNA_OUT ?= build/antenna
ANTENNA_THREADS ?= 3

antenna:
	mkdir -p $(ANTENNA_OUT)
	$(KLAYOUT_PYTHON) scripts/check_antenna.py --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) --odb "$(ANTENNA_ODB)" \
	  --out $(ANTENNA_OUT) --threads $(ANTENNA_THREADS)

# The check on a small layout of four inverters and an SRAM must fail, with status 1 and not an error, on the plate
# without a diode, on the plate whose diode joins only through Metal3 and on the plate at the SRAM's data input.
# The smaller plate stands and the diode on Metal2 protects its gate. The SRAM's gates are traced, through the
# macro's own wiring, to the point where their net meets the macro's outline: the middle of A_DIN[11] on the edge.
ANTENNA_FAULT_OUT = $(ANTENNA_OUT)-fault

antenna-fault:
	rm -rf $(ANTENNA_FAULT_OUT)
	mkdir -p $(ANTENNA_FAULT_OUT)
	$(KLAYOUT_PYTHON) tests/antenna/fault_layout.py $(ANTENNA_FAULT_OUT)/fault.gds
	$(KLAYOUT_PYTHON) scripts/check_antenna.py --gds $(ANTENNA_FAULT_OUT)/fault.gds --top TOP \
	  --out $(ANTENNA_FAULT_OUT) --threads 1 > $(ANTENNA_FAULT_OUT)/check.log; \
	  status=$$?; cat $(ANTENNA_FAULT_OUT)/check.log; test $$status -eq 1
	grep -q -E '^OVER .* in case_plate$$' $(ANTENNA_FAULT_OUT)/check.log
	grep -q -E '^OVER .* in case_diode_above$$' $(ANTENNA_FAULT_OUT)/check.log
	grep -q -E '^OVER .* in case_sram_input$$' $(ANTENNA_FAULT_OUT)/check.log
	test "$$(grep -c -E "^OVER .* whose net reaches the SRAM's outline at \(127\.06, 99\.93\), in case_sram_input$$" \
	  $(ANTENNA_FAULT_OUT)/check.log)" = 2
	grep -q -E '^STANDS .* in case_small_plate$$' $(ANTENNA_FAULT_OUT)/check.log
	! grep -q -E ' in case_diode$$' $(ANTENNA_FAULT_OUT)/check.log

# WORST PATHS BY CLASS
# A report from a sign-off run's own parasitics, one session for each mode and corner. It fails when a session
# does not reproduce the run's worst slacks or a class finds no path.
WORST_SIGNOFF ?= build/signoff/full
WORST_DB ?= $(firstword $(wildcard $(WORST_SIGNOFF)/layout/final.odb) $(layout_results)/6_final.odb)
WORST_SPEF_DIR ?= $(WORST_SIGNOFF)/parasitics
WORST_OUT ?= build/worst-paths
WORST_SLOW_CORNER ?= slow_1p08V_125C
WORST_FAST_CORNER ?= fast_1p32V_m40C
WORST_RETIME ?= 0

worst_session = WORST_RETIME=$(WORST_RETIME) WORST_MODE=$(1) WORST_CORNER=$(2) WORST_SIDE=$(3) WORST_SIGNOFF=$(WORST_SIGNOFF) WORST_DB=$(WORST_DB) \
  WORST_SPEF_DIR=$(WORST_SPEF_DIR) WORST_OUT=$(WORST_OUT) \
  openroad -no_splash -no_init -threads 1 -exit scripts/worst_paths.tcl > $(WORST_OUT)/$(1)_$(2)_$(3).log 2>&1 \
  || { tail -n 5 $(WORST_OUT)/$(1)_$(2)_$(3).log; exit 1; }
worst_tables = $(foreach session,func_$(WORST_SLOW_CORNER)_setup func_$(WORST_FAST_CORNER)_hold shift_$(WORST_SLOW_CORNER)_setup \
  shift_$(WORST_FAST_CORNER)_hold,$(WORST_OUT)/$(session).tsv)

worst-paths:
	rm -rf $(WORST_OUT)
	mkdir -p $(WORST_OUT)
	$(call worst_session,func,$(WORST_SLOW_CORNER),setup)
	$(call worst_session,func,$(WORST_FAST_CORNER),hold)
	$(call worst_session,shift,$(WORST_SLOW_CORNER),setup)
	$(call worst_session,shift,$(WORST_FAST_CORNER),hold)
	printf 'Class\tMode\tCorner\tCheck\tWorst (ns)\tEndpoints\tBelow margin\tMargin (ns)\tBound (ns)\n' \
	  > $(WORST_OUT)/summary.tsv
	cat $(worst_tables) >> $(WORST_OUT)/summary.tsv
	column -t -s "$$(printf '\t')" $(WORST_OUT)/summary.tsv > $(WORST_OUT)/summary.txt
	cat $(WORST_OUT)/summary.txt

# RETIME
# The same report on a sign-off run's layout and parasitics with the compute clock at another period, for a
# study before a change of period. Its slacks are not the run's figures, so they are not compared with them.
RETIME_PERIOD ?= 7.69
RETIME_OUT ?= build/retime

retime:
	$(MAKE) --no-print-directory worst-paths WORST_OUT=$(RETIME_OUT) WORST_RETIME=1 CLK_PERIOD_NS=$(RETIME_PERIOD)

.PHONY: retime

# POWER BY KIND AND UNIT
# Sign-off's instance power table split by kind of cell and by unit, with the clock tree by level, cell and gate.
# The script fails when its totals differ from the run's own figures.
POWER_SIGNOFF ?= build/signoff/full
POWER_DB ?= $(POWER_SIGNOFF)/layout/final.odb
POWER_OUT ?= build/power-breakdown

power_session = POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_DB=$(POWER_DB) POWER_OUT=$(1) POWER_TABLE=$(2) \
  openroad -no_splash -no_init -threads 1 -exit scripts/power_breakdown.tcl > $(1).log 2>&1

power-breakdown:
	rm -rf $(POWER_OUT) $(POWER_OUT).log
	mkdir -p $(POWER_OUT)
	$(call power_session,$(POWER_OUT),$(POWER_SIGNOFF)/power/instances.tsv); \
	  status=$$?; grep -E '^(power_breakdown|POWER BREAKDOWN)' $(POWER_OUT).log || tail -n 5 $(POWER_OUT).log; \
	  test $$status -eq 0

# Four copies of the table must each fail with their own message: a row cut short, the leakage column left out,
# an instance renamed, and one row 1 uW higher than sign-off's.
POWER_FAULT_OUT = $(POWER_OUT)-fault
power_table = $(POWER_SIGNOFF)/power/instances.tsv

power-breakdown-fault:
	rm -rf $(POWER_FAULT_OUT)
	mkdir -p $(POWER_FAULT_OUT)
	awk -F '\t' -v OFS='\t' 'NR == 5000 { NF = 4 } 1' $(power_table) > $(POWER_FAULT_OUT)/line.tsv
	cut -f 1-4,6 $(power_table) > $(POWER_FAULT_OUT)/column.tsv
	awk -F '\t' -v OFS='\t' 'NR == 5000 { $$1 = $$1 "_renamed" } 1' $(power_table) > $(POWER_FAULT_OUT)/instance.tsv
	awk -F '\t' -v OFS='\t' -v CONVFMT=%.17g 'NR == 5000 { $$6 = $$6 + 1e-6 } 1' $(power_table) \
	  > $(POWER_FAULT_OUT)/total.tsv
	for case in line column instance total; do \
	  $(call power_session,$(POWER_FAULT_OUT)/$$case,$(POWER_FAULT_OUT)/$$case.tsv); \
	  status=$$?; grep '^POWER BREAKDOWN' $(POWER_FAULT_OUT)/$$case.log; test $$status -eq 1 || exit 1; \
	done
	grep -q -E '^POWER BREAKDOWN FAIL: .* line 5000 has 4 fields, not 6$$' $(POWER_FAULT_OUT)/line.log
	grep -q -E '^POWER BREAKDOWN FAIL: .* has no column leakage_w$$' $(POWER_FAULT_OUT)/column.log
	grep -q -E '^POWER BREAKDOWN FAIL: .* is not in ' $(POWER_FAULT_OUT)/instance.log
	grep -q -E '^POWER BREAKDOWN FAIL: totals differ from sign-off .*Total ' $(POWER_FAULT_OUT)/total.log

.PHONY: power-breakdown power-breakdown-fault

# FROZEN START
# Sign-off compares the pins, their order and the outline with release 1.3's layout. A clean checkout has no
# 1.3 layout, so the cut-down start file is committed, and this target writes it again from release 1.3's
# routed DEF (commit cb6077e, make release). Its pins equal release 1.2's file, which it replaces.
START_SOURCE ?= build/flow/results/ihp-sg13g2/huahine_sss/base/6_final.def

start-def:
	$(PYTHON) scripts/start_def.py $(START_SOURCE) signoff/start/huahine_sss_1.3.def \
	  --label "release 1.3's 6_final.def (run 38, rebuilt byte for byte in run 39)" --macro RM_IHPSG13_1P_512x64_c2_bm_bist

.PHONY: start-def

# PARTIAL PARASITICS
# Every reader of a SPEF stops where a driver is annotated in part or not at all while its net has loads
# (flow/scripts/annotation.tcl). The clock report's own SPEF must pass. A copy in which one local clock net is
# named like its driver, in the database and the SPEF, must stop on the partial net, and a copy in which only the
# SPEF renames it must stop on the unannotated driver.
ANNOTATION_OUT = build/annotation-fault
annotation_session = ANNOTATION_DB=$(layout_results)/6_final.odb ANNOTATION_SPEF=$(1) \
  openroad -no_splash -no_init -exit -threads 1 tests/annotation/read_spef.tcl > $(2) 2>&1

annotation-fault: clock-report
	rm -rf $(ANNOTATION_OUT)
	mkdir -p $(ANNOTATION_OUT)
	$(call annotation_session,$(layout_results)/clock_report_slow.spef,$(ANNOTATION_OUT)/good.log)
	grep -q '^ANNOTATION COMPLETE' $(ANNOTATION_OUT)/good.log
	sed 's/ clock_leaf_0_net$$/ clock_leaf_0/' $(layout_results)/clock_report_slow.spef > $(ANNOTATION_OUT)/named.spef
	! cmp -s $(layout_results)/clock_report_slow.spef $(ANNOTATION_OUT)/named.spef
	ANNOTATION_RENAME="clock_leaf_0_net clock_leaf_0" \
	  $(call annotation_session,$(ANNOTATION_OUT)/named.spef,$(ANNOTATION_OUT)/collision.log); test $$? -ne 0
	grep 'FLW-0991' $(ANNOTATION_OUT)/collision.log
	$(call annotation_session,$(ANNOTATION_OUT)/named.spef,$(ANNOTATION_OUT)/renamed.log); test $$? -ne 0
	grep 'FLW-0992' $(ANNOTATION_OUT)/renamed.log

.PHONY: annotation-fault
