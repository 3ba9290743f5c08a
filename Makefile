FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
PYTHON       ?= python3
NUM_CORES    ?= 8
FLOW_VARIANT ?= base

export FLOW_HOME PDK_ROOT
SHELL := /bin/bash

# The flow's own settings give the Liberty lists to the checks.
PROJECT_DIR := $(CURDIR)
include flow/config.mk

WORK_HOME = $(CURDIR)/build/flow
RESULTS   = $(WORK_HOME)/results/sky130hd/grackle_ier/$(FLOW_VARIANT)
RUN_DIR   = $(CURDIR)/build/flow_runs/$(FLOW_VARIANT)

# The KLayout technology is the run-time copy with the fill layers mapped; the platform sets
# it unconditionally, so it is passed on the command line.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
	KLAYOUT_TECH_FILE=$(VIEWS_DIR)/sky130hd.lyt

VIEWS = $(foreach m,$(SRAMS),$(VIEWS_DIR)/$(m).lef $(VIEWS_DIR)/$(m)_TT_1p8V_25C.lib) \
        $(VIEWS_DIR)/sky130hd.lyt

.PHONY: all views synth cts grt route finish unit-cells floorplan gplace place ci-flow check-flow check-floorplan \
	test-floorplan images clean-flow

all: place

# SRAM VIEWS
views: $(VIEWS)

$(VIEWS) &: scripts/make_views.py
	$(PYTHON) scripts/make_views.py $(VIEWS_DIR)

# FLOW STAGES
synth: views
	$(ORFS) synth

floorplan: views
	$(ORFS) floorplan

gplace: views
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place: views
	$(ORFS) place

cts: views
	$(ORFS) cts

grt: views
	$(ORFS) $(RESULTS)/5_1_grt.odb

route: views
	$(ORFS) route

finish: views
	$(ORFS) finish

unit-cells: synth
	$(PYTHON) scripts/unit_cells.py $(WORK_HOME)/reports/sky130hd/grackle_ier/$(FLOW_VARIANT)/synth_stat.txt

# CI: THROUGH GLOBAL PLACEMENT
ci-flow: gplace
	$(MAKE) --no-print-directory check-flow check-floorplan ODB=$(RESULTS)/3_3_place_gp.odb LEGAL=0
	$(MAKE) --no-print-directory test-floorplan

ODB   ?= $(RESULTS)/3_place.odb
LEGAL ?= 1

check-flow:
	mkdir -p $(RUN_DIR)
	for mode in func shift; do \
		ODB=$(ODB) MODE=$$mode LEGAL=$(LEGAL) SLOW_LIBS="$(SLOW_LIB_FILES)" FAST_LIBS="$(FAST_LIB_FILES)" \
			openroad -no_init -exit flow/checks.tcl > $(RUN_DIR)/checks_$$mode.log 2>&1; \
		status=$$?; grep -E "^(FAIL|unconstrained|worst|tns|all checks)" $(RUN_DIR)/checks_$$mode.log; \
		[ $$status -eq 0 ] || { echo "check-flow failed in $$mode mode, see $(RUN_DIR)/checks_$$mode.log"; exit 1; }; \
	done

check-floorplan:
	mkdir -p $(RUN_DIR)
	openroad -python -no_init -exit scripts/check_floorplan.py \
		--odb $(ODB) --config flow/config.mk --scan $(if $(filter 0,$(LEGAL)),--global-placement) \
		2>&1 | tee $(RUN_DIR)/check_floorplan.log; \
		exit $${PIPESTATUS[0]}

# The bad floorplan must be refused; the target fails if the check passes it.
test-floorplan:
	@if openroad -python -no_init -exit scripts/check_floorplan.py \
		--def tests/floorplan/bad_macro_on_edge.def --config flow/config.mk; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; \
	else echo "check_floorplan refused the bad floorplan, as it must"; fi

# PICTURES AND REPORTS FOR runs/
images:
	mkdir -p $(RUN_DIR)
	ODB=$(ODB) OUT_DIR=$(RUN_DIR) SLOW_LIBS="$(SLOW_LIB_FILES)" QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit scripts/placement_images.tcl

clean-flow:
	rm -rf $(WORK_HOME)/results/sky130hd/grackle_ier/$(FLOW_VARIANT) \
		$(WORK_HOME)/logs/sky130hd/grackle_ier/$(FLOW_VARIANT) \
		$(WORK_HOME)/reports/sky130hd/grackle_ier/$(FLOW_VARIANT) \
		$(WORK_HOME)/objects/sky130hd/grackle_ier/$(FLOW_VARIANT)

# TESTS
.PHONY: ci test-model test-units test-fourstate test-misses signoff-bench signoff-early

test-model:
	python3 -m pytest -q tests/unit/model

test-units:
	$(MAKE) --no-print-directory -C tests/unit/fft test
	$(MAKE) --no-print-directory -C tests/unit/engine
	tests/unit/notch/run.sh
	tests/unit/dfe/run_all.sh
	tests/unit/framer/run.sh
	tests/unit/regs/run.sh
	tests/unit/clocks/run.sh

# Four-state simulation after reset; the second script shows that the check fails on a copy
# of the RTL with one reset removed.
test-fourstate:
	tests/fourstate/run.sh
	tests/fourstate/run_bad.sh

# Every case in MISSES must still fail; one that passes is printed as FIXED and fails the target.
MISSES     ?= tests/misses.txt
MISSES_DIR  = build/misses
BENCH_FILES = $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_PERIOD = $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
BENCH_MACROS = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['macros']))")

test-misses:
	rm -rf $(MISSES_DIR)
	mkdir -p $(MISSES_DIR)
	for macro in $(BENCH_MACROS); do \
		sed 's/VERBOSE = 1/VERBOSE = 0/' $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$$macro.v || exit 1; \
	done > $(MISSES_DIR)/models.sv
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(MISSES_DIR)/obj --cc --main --exe \
		--prefix Vbench --top-module grackle_tb -o bench --x-initial unique --x-assign unique \
		--output-groups 3 --output-split-cfuncs 1000 -Itb -Irtl -I. $(MISSES_DIR)/models.sv tests/unit/clocks/cell_models.sv \
		$(BENCH_FILES) \
		> $(MISSES_DIR)/build.log 2>&1 || { tail -20 $(MISSES_DIR)/build.log; exit 1; }
	$(MAKE) -s -C $(MISSES_DIR)/obj -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
		>> $(MISSES_DIR)/build.log 2>&1 || { tail -20 $(MISSES_DIR)/build.log; exit 1; }
	@status=0; \
	for name in $$(sed 's/#.*//' $(MISSES)); do \
		[ -d tests/cases/$$name ] || { echo "no vectors for $$name in tests/cases"; status=1; continue; }; \
		log=$(MISSES_DIR)/$$name.log; \
		timeout 600 $(MISSES_DIR)/obj/bench +test=$$name +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		if [ $$? -eq 0 ] && [ "$$(grep -v "^- " $$log | tail -1)" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|^ERROR|%Error" $$log; then \
			echo "FIXED $$name"; status=1; \
		else \
			echo "MISS $$name: $$(grep -m1 -E "^ERROR|BENCH FAIL|%Error" $$log || echo "no error line, see $$log")"; \
		fi; \
	done; \
	exit $$status

SIGNOFF_BENCH_CHECKS ?= lock,design,bench,coverage,mutants

signoff-bench: views
	signoff run signoff/grackle_ier.toml -j 4 --only $(SIGNOFF_BENCH_CHECKS) --out build/signoff_ci_bench

signoff-early: views
	signoff run signoff/grackle_ier.toml -D variant=$(FLOW_VARIANT) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff_ci_early

ci: test-model test-units test-fourstate test-misses signoff-bench ci-flow signoff-early

# SIGN-OFF AND HAND-OFF
# make signoff rebuilds the layout from the checkout, runs the sign-off command in full and the
# project's own checks, and writes the hand-off views. It takes hours.
SIGNOFF_OUT ?= build/signoff_full

.PHONY: signoff signoff-run scan-shift test-scan handoff check-views test-check-views

# The ECO stage repairs the routed database with the parasitics that sign-off extracts from it
# (ECO_PAR), in four rounds: each later one repairs, on its own extraction, what the route of
# the round before left (runs eco_r4, eco_r6, eco_r8 and eco_r9, runs/eco_r.rst). The sign-off
# run, the scan shift, the timing reports and the hand-off views then judge the result, variant
# $(FLOW_VARIANT)_eco_eco_eco_eco. Until its route drew the tree nets again from their guides
# (flow/eco.tcl), the ECO left clock nets open (run signoff_p_eco, runs/eco_p.rst).
ECO_PAR ?= build/signoff_$(FLOW_VARIANT)_par
FINAL_VARIANT = $(FLOW_VARIANT)_eco_eco_eco_eco

.PHONY: eco-round
eco-round:
	signoff run signoff/grackle_ier.toml -j $(SIGNOFF_JOBS) --only parasitics -D variant=$(FLOW_VARIANT) --out $(ECO_PAR)
	$(MAKE) --no-print-directory eco ECO_SPEF_slow=$(CURDIR)/$(ECO_PAR)/parasitics/ss_100C_1v60.spef \
		ECO_SPEF_typ=$(CURDIR)/$(ECO_PAR)/parasitics/tt_025C_1v80.spef \
		ECO_SPEF_fast=$(CURDIR)/$(ECO_PAR)/parasitics/ff_n40C_1v95.spef

signoff: finish
	$(MAKE) --no-print-directory eco-round
	$(MAKE) --no-print-directory eco-round FLOW_VARIANT=$(FLOW_VARIANT)_eco
	$(MAKE) --no-print-directory eco-round FLOW_VARIANT=$(FLOW_VARIANT)_eco_eco
	$(MAKE) --no-print-directory eco-round FLOW_VARIANT=$(FLOW_VARIANT)_eco_eco_eco
	@status=0; \
	for step in signoff-run scan-shift test-scan test-fourstate timing-reports handoff; do \
		$(MAKE) --no-print-directory $$step FLOW_VARIANT=$(FINAL_VARIANT) || { echo "make $$step failed"; status=1; }; \
	done; \
	exit $$status

# RECORD=--record writes the run's main figures to runs/signoff.csv, which is then committed.
SIGNOFF_JOBS ?= 8
RECORD       ?=

signoff-run: views
	signoff run signoff/grackle_ier.toml -j $(SIGNOFF_JOBS) -D variant=$(FLOW_VARIANT) $(RECORD) --out $(SIGNOFF_OUT)

# Scan shift through every chain of the final netlist, and the failing cases that cut one link
# and drop one lockup latch.
scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(RESULTS)/6_final.v --chains 8 --out build/scan

test-scan:
	$(MAKE) --no-print-directory -C tests/scan NETLIST=$(RESULTS)/6_final.v OUT=$(CURDIR)/build/scan_faults

# HAND-OFF VIEWS
# The views come from the flow's results of FLOW_VARIANT and from the parasitics of the sign-off
# run in SIGNOFF_OUT. Both may lie in another checkout, for example
#   make handoff FLOW_VARIANT=i WORK_HOME=/other/build/flow SIGNOFF_OUT=/other/build/signoff_full
# Each timing view is written in an openroad session of its own, VIEW_JOBS at a time.
HANDOFF      ?= build/handoff
VIEW_MODES    = func shift
VIEW_CORNERS  = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_JOBS    ?= 3
VIEW_THREADS ?= 1
LIBS_ss_100C_1v60 = $(SLOW_LIB_FILES)
LIBS_tt_025C_1v80 = $(CELL_KIT)/sky130_fd_sc_hd__tt_025C_1v80.lib $(ADDITIONAL_LIBS)
LIBS_ff_n40C_1v95 = $(FAST_LIB_FILES)
TIMING_VIEWS  = $(foreach m,$(VIEW_MODES),$(foreach c,$(VIEW_CORNERS),$(HANDOFF)/grackle_ier_$(m)_$(c).lib))

handoff: views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	cp $(RESULTS)/6_final.gds $(HANDOFF)/grackle_ier.gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/grackle_ier.v
	for corner in $(VIEW_CORNERS); do \
		cp $(SIGNOFF_OUT)/parasitics/$$corner.spef $(HANDOFF)/grackle_ier_$$corner.spef || exit 1; \
	done
	cp constraints/func.sdc constraints/shift.sdc constraints/electrical.sdc $(HANDOFF)/
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) $(HANDOFF)/grackle_ier.lef $(TIMING_VIEWS)
	@# A report is made again unless it names this layout and these parasitics. A report that
	@# finds misses still goes with the views, since the misses are the layout's.
	for report in crossings clocks; do \
		file=$(REPORTS)/$$report/$$report.rst; \
		grep -qF "$(TIMING_ODB)" $$file 2>/dev/null && grep -qF "$(SPEF_DIR)" $$file || \
			$(MAKE) --no-print-directory $$report || echo "make $$report reports misses"; \
		grep -qF "$(TIMING_ODB)" $$file && grep -qF "$(SPEF_DIR)" $$file || \
			{ echo "$$file was not written for this layout"; exit 1; }; \
		cp $$file $(HANDOFF)/grackle_ier_$$report.rst || exit 1; \
	done
	$(MAKE) --no-print-directory check-views
	$(MAKE) --no-print-directory test-check-views
	ls -l $(HANDOFF)

$(HANDOFF)/grackle_ier.lef:
	VIEW=lef ODB=$(RESULTS)/6_final.odb OUT_DIR=$(HANDOFF) \
		openroad -no_init -exit scripts/write_views.tcl > $(HANDOFF)/logs/lef.log 2>&1 || \
		{ tail -20 $(HANDOFF)/logs/lef.log; exit 1; }

define timing_view
$(HANDOFF)/grackle_ier_$(1)_$(2).lib:
	@start=$$$$(date +%s); \
	VIEW=timing MODE=$(1) CORNER=$(2) LIBS="$(LIBS_$(2))" ODB=$(RESULTS)/6_final.odb \
		SPEF=$(SIGNOFF_OUT)/parasitics/$(2).spef OUT_DIR=$(HANDOFF) VIEW_THREADS=$(VIEW_THREADS) \
		openroad -no_init -exit scripts/write_views.tcl > $(HANDOFF)/logs/$(1)_$(2).log 2>&1 || \
		{ tail -20 $(HANDOFF)/logs/$(1)_$(2).log; exit 1; }; \
	echo "$$@ written in $$$$(( $$$$(date +%s) - start )) s"
endef
$(foreach m,$(VIEW_MODES),$(foreach c,$(VIEW_CORNERS),$(eval $(call timing_view,$(m),$(c)))))

# VIEW CHECK
# Each timing view is read back with OpenSTA as the cell of a wrapper and timed at its ports
# against the flat layout of the same mode and corner. The first session times the flat layout,
# the second the view, and compares.
VIEW_CHECK        ?= $(HANDOFF)/check
VIEW_TOLERANCE_NS ?= 0.010
VIEW_OUTPUT_TOLERANCE_NS ?= 0.100
CHECKS = $(foreach m,$(VIEW_MODES),$(foreach c,$(VIEW_CORNERS),$(VIEW_CHECK)/$(m)_$(c).result))

check-views: views
	rm -rf $(VIEW_CHECK)
	mkdir -p $(VIEW_CHECK)
	-$(MAKE) --no-print-directory -k -j $(VIEW_JOBS) $(CHECKS)
	@status=0; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		result=$(VIEW_CHECK)/$${mode}_$$corner.result; \
		if [ -f $$result ]; then cat $$result; else echo "$$mode $$corner: no result, FAIL"; status=1; fi; \
		grep -q "PASS" $$result 2>/dev/null || status=1; \
	done; done; \
	[ $$status -eq 0 ] && echo "every view matches the flat layout" || echo "view check FAILED"; \
	exit $$status

define view_check
$(VIEW_CHECK)/$(1)_$(2).result:
	ROLE=flat MODE=$(1) CORNER=$(2) LIBS="$(LIBS_$(2))" ODB=$(RESULTS)/6_final.odb \
		SPEF=$(SIGNOFF_OUT)/parasitics/$(2).spef OUT=$$(basename $$@) \
		openroad -no_init -exit scripts/check_views.tcl > $$(basename $$@)_flat.log 2>&1 || \
		{ tail -20 $$(basename $$@)_flat.log; exit 1; }
	ROLE=abstract ABSTRACT=$(HANDOFF)/grackle_ier_$(1)_$(2).lib OUT=$$(basename $$@) \
		TOLERANCE=$(VIEW_TOLERANCE_NS) OUTPUT_TOLERANCE=$(VIEW_OUTPUT_TOLERANCE_NS) \
		sta -no_init -no_splash -exit scripts/check_views.tcl > $$(basename $$@)_abstract.log 2>&1; \
		status=$$$$?; tail -3 $$(basename $$@)_abstract.log; exit $$$$status
endef
$(foreach m,$(VIEW_MODES),$(foreach c,$(VIEW_CORNERS),$(eval $(call view_check,$(m),$(c)))))

# The check must refuse a wrong view against the flat timing that check-views measured for func
# at ss: the ff view, and a copy of the ss view whose setup check on pt_in[0] is 0.1 ns larger.
BAD_VIEWS = $(VIEW_CHECK)/bad

test-check-views:
	rm -rf $(BAD_VIEWS)
	mkdir -p $(BAD_VIEWS)
	awk '/pin\("pt_in\[0\]"\)/ { pin = 1 } pin && /setup_rising/ { setup = 1 } \
		setup && /values\(/ { match($$0, /"[^"]*"/); value = substr($$0, RSTART + 1, RLENGTH - 2); \
		sub(/"[^"]*"/, "\"" sprintf("%.5f", value + 0.1) "\""); pin = 0; setup = 0 } { print }' \
		$(HANDOFF)/grackle_ier_func_ss_100C_1v60.lib > $(BAD_VIEWS)/grackle_ier_func_ss_edited.lib
	! cmp -s $(HANDOFF)/grackle_ier_func_ss_100C_1v60.lib $(BAD_VIEWS)/grackle_ier_func_ss_edited.lib
	@for view in $(HANDOFF)/grackle_ier_func_ff_n40C_1v95.lib $(BAD_VIEWS)/grackle_ier_func_ss_edited.lib; do \
		name=$(BAD_VIEWS)/$$(basename $$view .lib); \
		cp $(VIEW_CHECK)/func_ss_100C_1v60.flat $$name.flat && cp $(VIEW_CHECK)/func_ss_100C_1v60.v $$name.v || exit 1; \
		if ROLE=abstract ABSTRACT=$$view TOLERANCE=$(VIEW_TOLERANCE_NS) \
			OUTPUT_TOLERANCE=$(VIEW_OUTPUT_TOLERANCE_NS) OUT=$$name \
			sta -no_init -no_splash -exit scripts/check_views.tcl > $$name.log 2>&1; then \
			echo "the view check passed $$view against the flat timing at ss"; exit 1; \
		fi; \
		head -3 $$name.log | grep -v "^$$"; \
		grep -q "FAIL" $$name.result || { echo "no result for $$view"; exit 1; }; \
		echo "the view check refused $$view, as it must"; \
	done

# ECO ON THE ROUTED DATABASE
# make eco FLOW_VARIANT=k repairs the routed database of variant k with the flow's extracted
# parasitics (6_final.spef, read at each corner), or with a sign-off run's parasitics of each
# corner given as ECO_SPEF_slow, ECO_SPEF_typ and ECO_SPEF_fast, and writes variant k_eco,
# whose 6_1_fill.odb the flow then reports and streams. make signoff runs it with the parasitics
# of a sign-off extraction and judges that variant.
ECO_VARIANT  = $(FLOW_VARIANT)_eco
ECO_RESULTS  = $(WORK_HOME)/results/sky130hd/grackle_ier/$(ECO_VARIANT)
ECO_REPORTS  = $(WORK_HOME)/reports/sky130hd/grackle_ier/$(ECO_VARIANT)
ECO_THREADS ?= $(NUM_CORES)
# The detailed route after the ECO's edits is bounded like the flow's (20 passes): its first
# pass reworks the whole block (4,993 violations after it in the ECO of variant n).
ECO_ROUTE_ITERATIONS ?= 20
# Rounds of antenna repair and route after the ECO's detailed route, while violations remain.
ECO_ANTENNA_ROUNDS ?= 3
# ECO_STEPS and ECO_INPUT run part of it: ECO_STEPS=func ECO_INPUT=$(ECO_RESULTS)/eco_shift_fast.odb
# repeats the func step on the shift steps' result. A step that stops on pins without access
# points (FLW-0978, flow/eco.tcl) is run again, up to four tries, with those pins' nets listed in
# eco_no_access.txt, which a partial run keeps from the earlier tries.
ECO_STEPS ?= balance shift:slow shift:typ shift:fast func
ECO_INPUT ?= $(RESULTS)/6_final.odb
ECO_SPEF_slow ?= $(RESULTS)/6_final.spef
ECO_SPEF_typ  ?= $(RESULTS)/6_final.spef
ECO_SPEF_fast ?= $(RESULTS)/6_final.spef

.PHONY: eco
eco: views
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(RUN_DIR)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(ECO_RESULTS)/
	[ "$(ECO_INPUT)" != "$(RESULTS)/6_final.odb" ] || rm -f $(ECO_REPORTS)/eco_no_access.txt
	input=$(ECO_INPUT); \
	for step in $(ECO_STEPS); do \
		output=$(ECO_RESULTS)/eco_$${step/:/_}.odb; [ $$step = func ] && output=$(ECO_RESULTS)/6_1_fill.odb; \
		for attempt in 1 2 3 4; do \
		STEP=$${step%%:*} CORNER=$${step#*:} ODB_IN=$$input ODB_OUT=$$output SDC_OUT=$(ECO_RESULTS)/6_1_fill.sdc \
		SDC_SHIFT=$(CURDIR)/constraints/shift.sdc \
		SPEF_SLOW=$(ECO_SPEF_slow) SPEF_TYP=$(ECO_SPEF_typ) SPEF_FAST=$(ECO_SPEF_fast) \
		SLOW_LIBS="$(SLOW_LIB_FILES)" TYP_LIBS="$(LIBS_tt_025C_1v80)" FAST_LIBS="$(FAST_LIB_FILES)" \
		THREADS=$(ECO_THREADS) ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
		REPORTS_DIR=$(ECO_REPORTS) \
		DONT_USE_CELLS="$$($(ORFS) print-DONT_USE_CELLS | sed -n 's/^DONT_USE_CELLS: //p')" \
		FILL_CELLS="$$($(ORFS) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')" \
		FILL_CONFIG="$$($(ORFS) print-FILL_CONFIG | sed -n 's/^FILL_CONFIG: //p')" \
		openroad -no_init -exit flow/eco.tcl > $(RUN_DIR)/eco_$${step/:/_}.log 2>&1 && break; \
		tail -20 $(RUN_DIR)/eco_$${step/:/_}.log; \
		grep -q 'FLW-0978' $(RUN_DIR)/eco_$${step/:/_}.log && [ $$attempt -lt 4 ] || exit 1; \
		mv $(RUN_DIR)/eco_$${step/:/_}.log $(RUN_DIR)/eco_$${step/:/_}_try$$attempt.log; \
		done; \
		input=$$output; \
	done
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES) \
		KLAYOUT_TECH_FILE=$(VIEWS_DIR)/sky130hd.lyt do-6_report do-gds

# OWN TIMING REPORTS
# The crossing report (path classes between and within the three clocks at ss and ff) and the
# clock report (insertion, skew, outline, utilization and layers), each corner in a session of
# its own. TIMING_ODB and SPEF_DIR may name an earlier stage and the sign-off parasitics.
TIMING_ODB ?= $(RESULTS)/6_final.odb
SPEF_DIR   ?= $(SIGNOFF_OUT)/parasitics
REPORTS    ?= build/reports

.PHONY: timing-reports crossings clocks test-timing

timing-reports:
	@status=0; \
	for step in crossings clocks test-timing; do \
		$(MAKE) --no-print-directory $$step || { echo "make $$step failed"; status=1; }; \
	done; \
	exit $$status

crossings: views
	ODB=$(TIMING_ODB) SPEF_DIR=$(SPEF_DIR) OUT=$(REPORTS)/crossings \
		openroad -no_init -exit scripts/crossing_report.tcl

clocks: views
	ODB=$(TIMING_ODB) SPEF_DIR=$(SPEF_DIR) OUT=$(REPORTS)/clocks \
		openroad -no_init -exit scripts/clock_report.tcl

# Both reports must refuse a bad input: a multicycle path without a reason, and a database
# without a clock tree.
# The bad cases need the synthesized and placed databases, which an ECO variant (NAME_eco...)
# does not hold: they come from the variant that the ECO rounds started from.
BASE_VARIANT = $(firstword $(subst _eco, ,$(FLOW_VARIANT)))
test-timing: views
	RESULTS=$(WORK_HOME)/results/sky130hd/grackle_ier/$(BASE_VARIANT) OUT=$(REPORTS)/timing_bad_cases \
		tests/timing/run_bad_cases.sh
