# HAND-OFF VIEWS
# Every view is written from the final database in sessions of one corner each: the Liberty of a corner, its SPEF,
# and at the slow corner the abstract, the netlist and each mode's constraints.
VIEWS_DB ?= $(layout_results)/6_final.odb
VIEWS_THREADS ?= 2
VIEWS_PYTHON ?= $(PYTHON_EXE)
views_dir = build/views
views_session = VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(views_dir) \
  RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
  openroad -no_init -exit -threads $(VIEWS_THREADS)

.PHONY: views views-check views-check-fault abstracts pins

views: gds
	rm -rf $(views_dir)
	mkdir -p $(views_dir)/logs
	cp $(VIEWS_DB:.odb=.gds) $(views_dir)/huahine_sss.gds
	for corner in slow fast; do \
	  VIEWS_CORNER=$$corner $(views_session) flow/scripts/write_views.tcl > $(views_dir)/logs/$$corner.log 2>&1 \
	    || { tail -n 5 $(views_dir)/logs/$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  VIEWS_CORNER=slow VIEWS_MODE=$$mode $(views_session) flow/scripts/write_views.tcl > $(views_dir)/logs/$$mode.log 2>&1 \
	    || { tail -n 5 $(views_dir)/logs/$$mode.log; exit 1; }; \
	done
	ls -l $(views_dir)

# The committed abstracts are copies of the built ones, and sign-off compares the two.
abstracts: views
	cp $(views_dir)/huahine_sss.lef $(views_dir)/huahine_sss_slow.lib $(views_dir)/huahine_sss_fast.lib views/

# VIEWS CHECKED
# The routed database is read at each corner with the views' parasitics and constraints, and its pins, layers and
# timing are held against the views.
views-check: views
	rm -rf $(views_dir)/check
	mkdir -p $(views_dir)/check
	for corner in slow fast; do \
	  VIEWS_CORNER=$$corner VIEWS_FACTS=$(views_dir)/check/facts_$$corner.tsv $(views_session) scripts/check_views.tcl \
	    > $(views_dir)/check/$$corner.log 2>&1 || { tail -n 5 $(views_dir)/check/$$corner.log; exit 1; }; \
	done
	$(VIEWS_PYTHON) scripts/check_views.py $(views_dir) $(views_dir)/check $(views_dir)/check/report.txt

# The same check must fail on damaged copies of the views, each against the same timing of the routed database:
# - a pin of the abstract moved from Metal3 to Metal4
# - the abstract's Metal2 obstruction cut back to start at y = 10.71 um, as release 1.3's abstract had it on
#   every layer, which must be its only failure
# - the fast model replaced by the slow corner's under the fast corner's name and conditions, which only its
#   timing can give away
# - the fast model as the writer left it, without the block's derates
# - the fast model with the rising hold of wave_in_valid lowered by 10 ps, which must be its only failure
views_fault = $(views_dir)/fault
views-check-fault: views-check
	rm -rf $(views_fault)
	for damage in lef obs lib underated arc; do \
	  mkdir -p $(views_fault)/$$damage; \
	  for view in $(views_dir)/huahine_sss*.*; do ln -s ../../$$(basename $$view) $(views_fault)/$$damage/; done; \
	done
	rm $(views_fault)/lef/huahine_sss.lef
	sed '0,/LAYER Metal3 ;/s//LAYER Metal4 ;/' $(views_dir)/huahine_sss.lef > $(views_fault)/lef/huahine_sss.lef
	rm $(views_fault)/obs/huahine_sss.lef
	awk '/^  OBS/ { obs = 1 } obs && /LAYER Metal2 ;/ { layer = 1 } \
	  layer && /RECT/ { $$3 = "10.71"; layer = 0 } { print }' $(views_dir)/huahine_sss.lef > $(views_fault)/obs/huahine_sss.lef
	! $(VIEWS_PYTHON) scripts/check_views.py $(views_fault)/obs $(views_dir)/check $(views_fault)/obs.txt > /dev/null
	grep -E "^FAIL" $(views_fault)/obs.txt
	test "$$(grep -c -E '^FAIL' $(views_fault)/obs.txt)" = 1
	grep -q -E "^FAIL LEF obstruction on Metal2 leaves part of the die open" $(views_fault)/obs.txt
	rm $(views_fault)/lib/huahine_sss_fast.lib
	sed -e 's/huahine_sss_slow/huahine_sss_fast/' -e 's/nom_voltage .*/nom_voltage : 1.32;/' \
	  -e 's/nom_temperature .*/nom_temperature : -40.0;/' $(views_dir)/huahine_sss_slow.lib > $(views_fault)/lib/huahine_sss_fast.lib
	! $(VIEWS_PYTHON) scripts/check_views.py $(views_fault)/lef $(views_dir)/check $(views_fault)/lef.txt > /dev/null
	grep -E "^FAIL LEF pin .* shapes" $(views_fault)/lef.txt
	! $(VIEWS_PYTHON) scripts/check_views.py $(views_fault)/lib $(views_dir)/check $(views_fault)/lib.txt > /dev/null
	grep -m 3 -E "^FAIL fast: (setup|hold|clock-to-output)" $(views_fault)/lib.txt
	! grep "^FAIL fast: library" $(views_fault)/lib.txt
	rm $(views_fault)/underated/huahine_sss_fast.lib
	cp $(views_dir)/logs/huahine_sss_fast_underated.lib $(views_fault)/underated/huahine_sss_fast.lib
	! $(VIEWS_PYTHON) scripts/check_views.py $(views_fault)/underated $(views_dir)/check $(views_fault)/underated.txt > /dev/null
	grep -m 2 -E "^FAIL fast: setup .* kinder" $(views_fault)/underated.txt
	grep -m 2 -E "^FAIL fast: hold .* kinder" $(views_fault)/underated.txt
	! grep -v -E "^FAIL fast: (setup|hold) .* kinder" $(views_fault)/underated.txt | grep "^FAIL"
	rm $(views_fault)/arc/huahine_sss_fast.lib
	awk '/pin\("wave_in_valid"\)/ { pin = 1 } pin && /hold_rising/ { hold = 1 } hold && /rise_constraint/ { edge = 1 } \
	  edge && /values\(/ { split($$0, field, "\""); sub(field[2], sprintf("%.5f", field[2] - 0.010)); pin = hold = edge = 0 } \
	  { print }' $(views_dir)/huahine_sss_fast.lib > $(views_fault)/arc/huahine_sss_fast.lib
	! $(VIEWS_PYTHON) scripts/check_views.py $(views_fault)/arc $(views_dir)/check $(views_fault)/arc.txt > /dev/null
	grep -E "^FAIL" $(views_fault)/arc.txt
	test "$$(grep -c -E '^FAIL' $(views_fault)/arc.txt)" = 1
	grep -q -E "^FAIL fast: hold of wave_in_valid \(rise\) against clk .* kinder" $(views_fault)/arc.txt

# PIN TABLE
pins: gds
	PINS_DB=$(VIEWS_DB) PINS_OUT=doc/pins.rst openroad -no_init -exit -threads $(VIEWS_THREADS) scripts/pin_table.tcl
