# ORFS
FLOW_CORES ?= 8
FLOW_VARIANT ?= base
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES)
flow_results = build/flow/results/ihp-sg13g2/huahine_sss/$(FLOW_VARIANT)
GP_ODB = $(flow_results)/3_3_place_gp.odb

.PHONY: synth floorplan place-gp place ci-flow targets targets-fault layout-png sram-antenna-lef

# STAGES
# The SRAM LEF that the flow reads, with each input's gate area lowered by the macro's inner wiring
# (flow/config.mk). Rewritten whenever its generator or the kit's LEF changes.
sram_antenna_lef = build/flow/sram/RM_IHPSG13_1P_512x64_c2_bm_bist_antenna.lef
kit_sram_lef = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
flow_tech_lef = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
$(sram_antenna_lef): flow/scripts/sram_antenna_lef.py $(kit_sram_lef) $(flow_tech_lef)
	mkdir -p $(dir $@)
	$(PYTHON) flow/scripts/sram_antenna_lef.py $(kit_sram_lef) $(flow_tech_lef) $@

sram-antenna-lef: $(sram_antenna_lef)

synth: $(sram_antenna_lef)
	$(flow_make) synth
	$(flow_make) run-yosys RUN_YOSYS_ARGS="-q -c flow/scripts/check_synth.tcl"

floorplan: synth $(sram_antenna_lef)
	$(flow_make) floorplan

place-gp: floorplan
	$(flow_make) 3_3_place_gp

place: floorplan
	$(flow_make) place

# CI
ci-flow: place-gp
	FLOW_SDC=constraints/func.sdc $(flow_make) run RUN_SCRIPT=flow/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_func
	FLOW_SDC=constraints/shift.sdc $(flow_make) run RUN_SCRIPT=flow/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_shift

# TARGETS
targets: place
	$(flow_make) run RUN_SCRIPT=scripts/check_targets.tcl RUN_LOG_NAME_STEM=check_targets

# The same check with the routing layers raised to TopMetal2 in the settings must fail.
targets-fault: place
	! $(flow_make) run RUN_SCRIPT=scripts/check_targets.tcl RUN_LOG_NAME_STEM=check_targets_fault MAX_ROUTING_LAYER=TopMetal2

# The same check on a copy of the placement with one spare flop's scan enable moved onto scan_en must fail on
# that flop and nothing else.
spare_fault_variant = spare-fault
spare_fault_results = build/flow/results/ihp-sg13g2/huahine_sss/$(spare_fault_variant)
targets-spare-fault: place
	rm -rf $(spare_fault_results)
	mkdir -p $(spare_fault_results)
	cp $(flow_results)/1_synth.odb $(spare_fault_results)/
	SPARE_FAULT_IN=$(flow_results)/3_place.odb SPARE_FAULT_OUT=$(spare_fault_results)/3_place.odb \
	  openroad -no_init -exit -threads 1 scripts/spare_fault.tcl
	$(flow_make) FLOW_VARIANT=$(spare_fault_variant) run RUN_SCRIPT=scripts/check_targets.tcl \
	  RUN_LOG_NAME_STEM=check_targets_spare_fault > $(spare_fault_results)/check.log 2>&1; \
	  status=$$?; grep "^check_targets" $(spare_fault_results)/check.log; test $$status -ne 0
	test "$$(grep -c '^check_targets: spare flop .* does not have its scan enable on a tie-low cell' $(spare_fault_results)/check.log)" = 1
	test "$$(grep '^check_targets: ' $(spare_fault_results)/check.log | grep -c -v -E 'utilization|chains of|spare flop')" = 0

.PHONY: targets-spare-fault

# PICTURE
layout-png: place
	$(flow_make) 3_place.odb.def
	klayout -zz -r flow/scripts/layout_png.py -rd def_file=$(flow_results)/3_place.odb.def -rd png_file=build/flow/huahine_sss_place.png

# CLOCK TREE, ROUTING AND GDS
flow_reports = build/flow/reports/ihp-sg13g2/huahine_sss/$(FLOW_VARIANT)

cts: place
	$(flow_make) cts

route: cts
	$(flow_make) route

gds: route
	$(flow_make) finish

# TREE JUDGEMENT
# The clock tree of one stage at each corner, one session a corner, with the workload's activity from a sign-off
# run: clock power, insertion, skew, clock pin slew and fanout (flow/scripts/judge_tree.tcl).
JUDGE_STAGE ?= 5_1_grt
JUDGE_PARASITICS ?= global_route
JUDGE_ACTIVITY ?= build/signoff/full/activity/activity.tcl
judge-tree:
	for corner in slow typ fast; do \
	  $(flow_make) NUM_CORES=1 JUDGE_CORNER=$$corner JUDGE_DB=$(flow_results)/$(JUDGE_STAGE).odb \
	    JUDGE_PARASITICS=$(JUDGE_PARASITICS) JUDGE_ACTIVITY=$(JUDGE_ACTIVITY) run RUN_SCRIPT=flow/scripts/judge_tree.tcl \
	    RUN_LOG_NAME_STEM=judge_$(JUDGE_STAGE)_$$corner || exit 1; \
	done

# The same judgement with an activity file that has lost its clk line must stop on that port.
JUDGE_FAULT_DIR = build/judge-tree-fault
judge-tree-fault:
	rm -rf $(JUDGE_FAULT_DIR)
	mkdir -p $(JUDGE_FAULT_DIR)
	grep -v '^set "::so::activity(clk)"' $(JUDGE_ACTIVITY) > $(JUDGE_FAULT_DIR)/activity.tcl
	$(flow_make) NUM_CORES=1 JUDGE_CORNER=typ JUDGE_DB=$(flow_results)/$(JUDGE_STAGE).odb \
	  JUDGE_PARASITICS=$(JUDGE_PARASITICS) JUDGE_ACTIVITY=$(JUDGE_FAULT_DIR)/activity.tcl run \
	  RUN_SCRIPT=flow/scripts/judge_tree.tcl RUN_LOG_NAME_STEM=judge_fault > $(JUDGE_FAULT_DIR)/judge.log 2>&1; \
	  status=$$?; test $$status -ne 0
	grep -q 'FLW-0972.* has no activity for port clk' $(JUDGE_FAULT_DIR)/judge.log

.PHONY: judge-tree judge-tree-fault

# LAYOUT
# The flow's own final database is the released layout.
layout_results = $(flow_results)

# STITCHED NETLIST
# The scan flush simulation reads the netlist of a stage (3_place by default) and the chains in shift order.
STITCHED_STAGE ?= 3_place
stitched: place
	mkdir -p build/flow/stitched
	cp $(flow_reports)/scan_chains.txt build/flow/stitched/chains.txt
	STITCHED_DB=$(flow_results)/$(STITCHED_STAGE).odb $(flow_make) run RUN_SCRIPT=flow/scripts/write_stitched.tcl RUN_LOG_NAME_STEM=write_stitched

# CLOCK TREE FIGURES
clock-report: gds
	CLOCK_CORNER=slow $(flow_make) run RUN_SCRIPT=scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_slow
	CLOCK_CORNER=fast $(flow_make) run RUN_SCRIPT=scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_fast

# The same report with the skew limit set below any real tree must fail.
clock-report-fault: gds
	! CLOCK_CORNER=slow CLOCK_MAX_SKEW_NS=0.01 CLOCK_REPORT_NAME=clock_fault $(flow_make) run RUN_SCRIPT=scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_fault

# SIGN-OFF
# Every check runs even after one has failed, and the target fails if any did. The views are built first, since
# sign-off compares the committed abstracts with them. The layout is signed off at release 1.4's 7.69 ns and, in a
# second configuration over the same files, at release 1.3's 8.51 ns, for a top that keeps that rate; the checks
# whose figures follow the compute period (worst paths, power) run on both.
build/design_8.51.json: design.json scripts/design_rate.py
	mkdir -p build
	$(PYTHON) scripts/design_rate.py design.json 8.51 $@

design-8.51: build/design_8.51.json

signoff: gds stitched views build/design_8.51.json
	status=0; \
	signoff run $(CONFIG) --out build/signoff/full -j 6 > build/signoff-full.log 2>&1 & first=$$!; \
	signoff run $(CONFIG_851) --out build/signoff/full-8.51 -j 6 > build/signoff-full-8.51.log 2>&1 & second=$$!; \
	wait $$first || status=1; cat build/signoff-full.log; \
	wait $$second || status=1; cat build/signoff-full-8.51.log; \
	$(MAKE) --no-print-directory scan-flush NETLIST=$(layout_results)/6_final.v || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory targets || status=1; \
	$(MAKE) --no-print-directory views-check -o views || status=1; \
	$(MAKE) --no-print-directory antenna ANTENNA_GDS=$(layout_results)/6_final.gds || status=1; \
	$(MAKE) --no-print-directory worst-paths WORST_SIGNOFF=build/signoff/full || status=1; \
	CLK_PERIOD_NS=8.51 $(MAKE) --no-print-directory worst-paths WORST_SIGNOFF=build/signoff/full-8.51 \
	  WORST_OUT=build/worst-paths-8.51 || status=1; \
	$(MAKE) --no-print-directory edges || status=1; \
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=build/signoff/full || status=1; \
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=build/signoff/full-8.51 \
	  POWER_OUT=build/power-breakdown-8.51 || status=1; \
	$(MAKE) --no-print-directory clock-tree-png -o gds || status=1; \
	exit $$status

# The release bars on the same layout at 7.69 ns: nothing may be open.
release: signoff
	signoff run $(CONFIG) --release --out build/signoff/release -j 6

.PHONY: cts route gds stitched clock-report clock-report-fault signoff release design-8.51

# IR-DROP FEED POINTS
power-sources:
	ODB=$(layout_results)/6_final.odb OUT=signoff/huahine_sss.power.toml openroad -no_init -exit scripts/power_sources.tcl

# WIRE ESTIMATE
# Per-layer resistance and capacitance fitted to a sign-off run's extraction of the routed layout. The result,
# flow/scripts/set_rc.tcl, is committed, and is fitted again only when the routing changes character.
RC_SPEF ?= build/signoff/full/parasitics/typ_1p20V_25C.spef
RC_LABEL ?= run 10 layout (routed DEF) and its run 11 sign-off extraction
rc-fit:
	$(PYTHON) scripts/fit_rc.py --def $(flow_results)/6_final.def --spef $(RC_SPEF) --label "$(RC_LABEL)" --out flow/scripts/set_rc.tcl

.PHONY: rc-fit

# SPARE CELLS
# The table of spares in doc/, from the final database.
spares: gds
	SPARES_DB=$(layout_results)/6_final.odb SPARES_OUT=doc/spares.rst openroad -no_init -exit -threads 1 scripts/spare_table.tcl

.PHONY: spares

# CLOCK TREE PICTURE
# Every clk cell and sink by level, drawn from the final database.
CLOCK_TREE_DB ?= $(layout_results)/6_final.odb
CLOCK_TREE_OUT ?= build/clock-tree
clock-tree-png:
	mkdir -p $(CLOCK_TREE_OUT)
	CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_TSV=$(CLOCK_TREE_OUT)/clock_tree.tsv \
	  openroad -no_splash -no_init -exit -threads 1 scripts/clock_tree_png.tcl > $(CLOCK_TREE_OUT)/clock_tree.log 2>&1 \
	  || { tail -n 5 $(CLOCK_TREE_OUT)/clock_tree.log; exit 1; }
	klayout -zz -r scripts/clock_tree_png.py -rd tsv_file=$(CLOCK_TREE_OUT)/clock_tree.tsv \
	  -rd def_file=$(dir $(CLOCK_TREE_DB))6_final.def -rd png_file=$(CLOCK_TREE_OUT)/clock_tree.png

# The same walk on a copy of the database whose first local leaf buffer has lost its output must fail on that buffer.
CLOCK_TREE_FAULT_OUT = $(CLOCK_TREE_OUT)-fault
clock-tree-png-fault:
	rm -rf $(CLOCK_TREE_FAULT_OUT)
	mkdir -p $(CLOCK_TREE_FAULT_OUT)
	CUT_SOURCE_DB=$(CLOCK_TREE_DB) CUT_BUFFER=clock_leaf_0 CUT_DB=$(CLOCK_TREE_FAULT_OUT)/cut.odb \
	  openroad -no_splash -no_init -exit -threads 1 tests/clock_tree/cut_clock_buffer.tcl > $(CLOCK_TREE_FAULT_OUT)/cut.log 2>&1
	CLOCK_TREE_DB=$(CLOCK_TREE_FAULT_OUT)/cut.odb CLOCK_TREE_TSV=$(CLOCK_TREE_FAULT_OUT)/clock_tree.tsv \
	  openroad -no_splash -no_init -exit -threads 1 scripts/clock_tree_png.tcl > $(CLOCK_TREE_FAULT_OUT)/check.log 2>&1; \
	  status=$$?; grep -E 'FAIL|ERROR' $(CLOCK_TREE_FAULT_OUT)/check.log | cut -c1-160; test $$status -ne 0
	grep -q 'clock_leaf_0 drives nothing' $(CLOCK_TREE_FAULT_OUT)/check.log
	grep -q 'sinks not reached' $(CLOCK_TREE_FAULT_OUT)/check.log
	test ! -f $(CLOCK_TREE_FAULT_OUT)/clock_tree.tsv

.PHONY: clock-tree-png clock-tree-png-fault
