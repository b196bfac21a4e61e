# ============================================================================
# Makefile : Noatak-CFE build, test and sign-off
# ============================================================================
SHELL         := /bin/bash
.DEFAULT_GOAL := ci

include flow/common/grade.mk
include tools/tools.mk
include flow/slice.mk
include flow/top.mk
include flow/eco.mk
include tools/equiv.mk
include flow/handoff.mk
include flow/handoff_reports.mk
-include scripts/gate.mk
-include scripts/breakdown.mk
include scripts/scan_out.mk
include model/murphi/Makefile.inc

PYTHON ?= python3

.PHONY: signoff-levels signoff-grade grade-designs sync-resolution sync-resolution-selftest path-classes ci slice-check signoff-slice signoff-top own-checks scan-out-checks handoff utilization correlation correlation-selftest leakage model-test bench-slice bench-top mutants-slice mutants-top \
        early-slice early-top floorplan-check signoff signoff-slice signoff-top eco-margin

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
model-test:
	$(PYTHON) -m pytest -q model
	$(PYTHON) model/gen_cases.py --check

# ----------------------------------------------------------------------------
# Testbenches, coverage and mutants through the sign-off command
# ----------------------------------------------------------------------------
bench-slice:
	$(SIGNOFF) run signoff/cfe_slice.toml --only lock,design,bench --out build/signoff_bench_slice

bench-top:
	$(SIGNOFF) run signoff/cfe_top.toml --only lock,design,bench --out build/signoff_bench_top

# The faster grade's design descriptions and configurations, read by
# sign-off's lock and design checks without a build
grade-designs:
	@for grade in $(filter-out 1190,$(GRADES)); do \
	  $(MAKE) --no-print-directory GRADE=$$grade build/grade_$$grade/designs/cfe_slice.json build/grade_$$grade/designs/cfe_top.json \
	    && $(SIGNOFF) run signoff/cfe_slice_$$grade.toml --only lock,design --out build/signoff_design_slice_$$grade \
	    && $(SIGNOFF) run signoff/cfe_top_$$grade.toml --only lock,design --out build/signoff_design_top_$$grade \
	    || exit 1; \
	done

mutants-slice:
	$(SIGNOFF) run signoff/cfe_slice.toml --only coverage,mutants --out build/signoff_mutants_slice

mutants-top:
	$(SIGNOFF) run signoff/cfe_top.toml --only coverage,mutants --out build/signoff_mutants_top

# ----------------------------------------------------------------------------
# Early sign-off of constraints and taps
# ----------------------------------------------------------------------------
early-slice: slice-early-placed

# The top reads the slice's views, whose Liberty files are found when make
# starts, so every top target runs in a second make after the views exist.
early-top: slice-views
	$(MAKE) --no-print-directory top-early-placed

# ----------------------------------------------------------------------------
# Floorplan and scan rules on the placed levels
# ----------------------------------------------------------------------------
slice-check: $(SLICE)/3_4_spares.odb
	$(PYTHON) scripts/check_floorplan.py --level slice --def $(SLICE)/3_4_spares.def \
	  --floorplan $(SLICE)/2_1_floorplan.def --placed $(SLICE)/3_4_spares.def \
	  --settings $(SLICE_SETTINGS) --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(SLICE_MACROS))

floorplan-check: slice-check slice-views
	$(MAKE) --no-print-directory top-check

# ----------------------------------------------------------------------------
# Sign-off of every level from a clean checkout
# ----------------------------------------------------------------------------
# Whole runs write to build/signoff/NAME, where the top's levels check finds
# the slice's verdict.
signoff-slice: slice-views slice-gds $(SLICE_DESIGN_JSON)
	$(SIGNOFF) run $(SLICE_CONFIG)

# The top's levels check reads the slice's verdict from build/signoff, so
# make signoff runs signoff-slice first; signoff-top alone does not repeat it.
signoff-top: slice-views $(TOP_DESIGN_JSON)
	$(MAKE) --no-print-directory top-gds
	$(SIGNOFF) run $(TOP_CONFIG)

# The scan output bench and the strobe check read the final top, the
# strobe check also the parasitics of its sign-off run.
OWN_CHECKS := floorplan-check top-check-final gate-sims scan-out-checks top-flat-timing level-correlation

scan-out-checks:
	$(MAKE) --no-print-directory scan-out-sim scan-strobe scan-strobe-selftest

own-checks:
	$(PYTHON) scripts/run_steps.py $(OWN_CHECKS)

# Each speed grade is built and signed off in its own folder. Both grades'
# layouts are built side by side first, then every level is signed off,
# one run at a time, and then both grades' own checks run side by side. A
# layout that fails here fails again, and is counted, in its sign-off step.
signoff-grade:
	$(PYTHON) scripts/run_steps.py signoff-slice signoff-top $(OWN_CHECKS)

signoff-levels:
	$(PYTHON) scripts/run_steps.py signoff-slice signoff-top

signoff:
	-$(MAKE) --no-print-directory -j2 $(addprefix layouts-grade-,$(GRADES))
	@status=0; \
	$(PYTHON) scripts/run_steps.py $(addprefix signoff-levels-,$(GRADES)) || status=1; \
	$(MAKE) --no-print-directory -j2 -k $(addprefix own-checks-,$(GRADES)) || status=1; \
	exit $$status

signoff-grade-%:
	$(MAKE) --no-print-directory GRADE=$* signoff-grade

signoff-levels-%:
	$(MAKE) --no-print-directory GRADE=$* signoff-levels

own-checks-%:
	$(MAKE) --no-print-directory GRADE=$* own-checks > $(BUILD)/own_checks_$*.log 2>&1; \
	status=$$?; grep -h "^===\|passed, " $(BUILD)/own_checks_$*.log | sed 's/^/[$*] /'; exit $$status

layouts-grade-%:
	$(MAKE) --no-print-directory GRADE=$* slice-views slice-gds
	$(MAKE) --no-print-directory GRADE=$* top-gds

# ----------------------------------------------------------------------------
# Hand-off views and reports
# ----------------------------------------------------------------------------
# Views and reports are read from the routed levels, which are built first.
# The timing sessions of the views run side by side.
HANDOFF_JOBS ?= 4

# Each speed grade's views go to its own build folder, the standard
# grade's to build/handoff.
handoff-grade: slice-views
	$(MAKE) --no-print-directory top-gds
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views handoff-reports

handoff:
	$(PYTHON) scripts/run_steps.py $(addprefix handoff-grade-,$(GRADES))

handoff-grade-%:
	$(MAKE) --no-print-directory GRADE=$* handoff-grade

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
CI_STEPS ?= model-test bench-slice bench-top mutants-slice mutants-top \
            early-slice early-top slice-equiv top-equiv-placed floorplan-check clamp-force-rtl \
            scan-strobe-selftest pins-release-selftest level-correlation-selftest handoff-ir-selftest sync-resolution-selftest \
            grade-designs

ci:
	$(PYTHON) scripts/run_steps.py $(CI_STEPS)

# ----------------------------------------------------------------------------
# Utilization and cell counts of both levels
# ----------------------------------------------------------------------------
UTIL_LEFS = $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP_RAMS)) $(SLICE_LEF)

# Sign-off endpoints under the ECO stage's setup margin, from the whole
# sign-off runs in build/signoff; reads them, never makes them
ECO_MARGIN_DIR := $(BUILD)/eco_margin
eco-margin:
	@mkdir -p $(ECO_MARGIN_DIR)
	SIGNOFF_DIR=$(SIGNOFF_SLICE_DIR) SDC=constraints/cfe_slice.sdc MODE=func MARGIN_PS=$(SETUP_MARGIN_PS) \
	  OUT=$(ECO_MARGIN_DIR)/cfe_slice.tsv $(STA) scripts/below_margin.tcl > $(ECO_MARGIN_DIR)/cfe_slice.log 2>&1 \
	  || { tail -5 $(ECO_MARGIN_DIR)/cfe_slice.log; exit 1; }
	SIGNOFF_DIR=$(SIGNOFF_TOP_DIR) SDC=constraints/cfe_top.sdc MODE=func MARGIN_PS=$(SETUP_MARGIN_PS) \
	  OUT=$(ECO_MARGIN_DIR)/cfe_top.tsv $(STA) scripts/below_margin.tcl > $(ECO_MARGIN_DIR)/cfe_top.log 2>&1 \
	  || { tail -5 $(ECO_MARGIN_DIR)/cfe_top.log; exit 1; }
	@grep -h "^below_margin:" $(ECO_MARGIN_DIR)/cfe_slice.log $(ECO_MARGIN_DIR)/cfe_top.log

# The ECO stage's slack beside sign-off's on the same layout, from the whole
# sign-off runs in build/signoff; reads them, never makes them
CORRELATION_DIR ?= $(BUILD)/correlation
SIGNOFF_RUNS    ?= build/signoff
correlation_run = $(PYTHON) scripts/correlation.py --level $(1) \
  --stage-setup $(2)/reports/5_3_eco.slacks.func_slow.tsv --stage-hold $(2)/reports/5_3_eco.slacks.func_fast.tsv \
  --signoff-setup $(SIGNOFF_RUNS)/$(1)/timing/func/SS/sta.tsv --signoff-hold $(SIGNOFF_RUNS)/$(1)/timing/func/FF/sta.tsv \
  --out $(CORRELATION_DIR)/$(1).txt

correlation:
	@mkdir -p $(CORRELATION_DIR)
	@status=0; \
	$(call correlation_run,cfe_slice$(GRADE_SUFFIX),$(SLICE)) || status=1; \
	$(call correlation_run,cfe_top$(GRADE_SUFFIX),$(TOP)) || status=1; \
	exit $$status

# Standard-cell leakage of both final netlists at SS, by threshold voltage;
# reads the netlists, never makes them
LEAKAGE_DIR ?= $(BUILD)/leakage
leakage_run = LEAKAGE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(4)' LEAKAGE_LIBS='$(SLOW_LIBS) $(3)' LEAKAGE_NETLIST=$(2) LEAKAGE_TOP=$(1) LEAKAGE_OUT=$(LEAKAGE_DIR)/$(1).txt \
  $(STA) scripts/leakage.tcl > $(LEAKAGE_DIR)/$(1).log 2>&1 || { tail -5 $(LEAKAGE_DIR)/$(1).log; exit 1; }

leakage:
	@mkdir -p $(LEAKAGE_DIR)
	@$(call leakage_run,cfe_slice,$(SLICE)/final.v,$(call macro_libs,$(SLICE_MACROS)),$(call macro_lefs,$(SLICE_MACROS)))
	@$(call leakage_run,cfe_top,$(TOP)/final.v,$(call macro_libs,$(TOP_RAMS)) $(SLICE)/views/cfe_slice_slow.lib,$(call macro_lefs,$(TOP_RAMS)) $(SLICE)/views/cfe_slice.lef)
	@cat $(LEAKAGE_DIR)/cfe_slice.txt $(LEAKAGE_DIR)/cfe_top.txt

# The comparison fails on an endpoint 8 ps off and on one the stage lacks
correlation_case = $(PYTHON) scripts/correlation.py --level case --stage-setup tests/cases/correlation_stage_$(1).tsv \
  --stage-hold tests/cases/correlation_stage_hold.tsv --signoff-setup tests/cases/correlation_signoff.tsv \
  --signoff-hold tests/cases/correlation_signoff.tsv --out $(CORRELATION_DIR)/case_$(1).txt

correlation-selftest:
	@mkdir -p $(CORRELATION_DIR)
	@$(call correlation_case,setup) > /dev/null 2>&1; test $$? -eq 1 \
	  || { echo "correlation-selftest: an endpoint 8 ps off passed"; exit 1; }
	@$(call correlation_case,missing) > /dev/null 2>&1; test $$? -eq 2 \
	  || { echo "correlation-selftest: a missing endpoint passed"; exit 1; }
	@echo "correlation-selftest: both bad inputs fail"

# Reads the finished layouts, never makes them
utilization:
	@status=0; \
	$(PYTHON) scripts/utilization.py --level slice --floorplan $(SLICE)/2_1_floorplan.def \
	  --placed $(SLICE)/3_4_spares.def --routed $(SLICE)/final.def --settings $(SLICE_SETTINGS) \
	  --lef $(UTIL_LEFS) || status=1; \
	$(PYTHON) scripts/utilization.py --level top --floorplan $(TOP)/2_1_floorplan.def \
	  --placed $(TOP)/3_4_spares.def --routed $(TOP)/final.def --settings $(TOP_SETTINGS) \
	  --lef $(UTIL_LEFS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Pins as released
# ----------------------------------------------------------------------------
# Both levels keep the pins of release 1.4. The pin files in flow/ are
# generated from that release's hand-off LEF and committed; this remakes
# them. The self-test fails a pin with two shapes.
PINS_RELEASE = tests/fixtures/release_1_4
pins_from_lef = $(PYTHON) scripts/pins_from_lef.py --lef $(PINS_RELEASE)/$(1).lef --macro $(1) \
  --source "release 1.4's hand-off LEF ($(PINS_RELEASE)/$(1).lef)" --out flow/$(2)/pins_release.tcl \
  --outline-out flow/$(2)/outline_release.tcl

pins-release:
	$(call pins_from_lef,cfe_slice,slice)
	$(call pins_from_lef,cfe_top,top)

pins-release-selftest:
	@out=$$($(PYTHON) scripts/pins_from_lef.py --lef tests/cases/pins_two_shapes.lef --macro cfe_case \
	  --source case --out /dev/null 2>&1); status=$$?; \
	if [ $$status -eq 1 ] && echo "$$out" | grep -q "pin b has 2 shapes"; then \
	  echo "pins-release-selftest: a pin with two shapes fails"; \
	else echo "pins-release-selftest: FAIL, a pin with two shapes gave exit $$status: $$out"; exit 1; fi

# ----------------------------------------------------------------------------
# Setup slack by path class
# ----------------------------------------------------------------------------
# Reads the grade's whole sign-off runs, or those named by PATH_CLASS_RUNS,
# at SS in func; never makes them.
PATH_CLASS_DIR   ?= $(BUILD)/path_classes
PATH_CLASS_SLICE ?= $(SIGNOFF_SLICE_DIR)
PATH_CLASS_TOP   ?= $(SIGNOFF_TOP_DIR)

path-classes:
	@mkdir -p $(PATH_CLASS_DIR)
	@$(PYTHON) scripts/path_classes.py --level slice --margin-ps $(SETUP_MARGIN_PS) \
	  --sta $(PATH_CLASS_SLICE)/timing/func/SS/sta.tsv --out $(PATH_CLASS_DIR)/slice.txt
	@$(PYTHON) scripts/path_classes.py --level top --margin-ps $(SETUP_MARGIN_PS) \
	  --sta $(PATH_CLASS_TOP)/timing/func/SS/sta.tsv --out $(PATH_CLASS_DIR)/top.txt

# ----------------------------------------------------------------------------
# Synchronizer resolution time
# ----------------------------------------------------------------------------
# Reads each level's final netlist, DEF and sign-off parasitics at SS of
# the grade; never makes them
SYNC_DIR     := $(BUILD)/sync_resolution
SYNC_PERIODS := clk=$(CORE_PERIOD_PS),hclk=1333

# $(call sync_level,LEVEL,RTL,NETLIST,SPEF,SDC,LIBS,DEF)
define sync_level
	@mkdir -p $(SYNC_DIR)/$(1)
	@SYNC_OUT=$(SYNC_DIR)/$(1) SYNC_TOP=$(1) SYNC_RTL='$(2)' SYNC_NETLISTS='$(3)' SYNC_SPEF=$(4) SYNC_SDC=$(5) \
	  SYNC_LIBS='$(SLOW_LIBS) $(6)' $(TIMER) scripts/sync_resolution.tcl > $(SYNC_DIR)/$(1)/sta.log 2>&1 \
	  || { tail -5 $(SYNC_DIR)/$(1)/sta.log; exit 1; }
	@$(PYTHON) scripts/sync_resolution.py --stages $(SYNC_DIR)/$(1)/stages.txt --def $(7) \
	  --periods $(SYNC_PERIODS) --out $(SYNC_DIR)/$(1).txt
endef

sync-resolution:
	@rm -f $(SYNC_DIR)/resolution.txt $(SYNC_DIR)/cfe_slice.txt $(SYNC_DIR)/cfe_top.txt
	$(call sync_level,cfe_slice,$(SLICE_RTL),$(SLICE)/final.v,$(SIGNOFF_SLICE_DIR)/parasitics/SS.spef,$(SLICE_SDC),$(call macro_libs,$(SLICE_MACROS)),$(SLICE)/final.def)
	$(call sync_level,cfe_top,$(TOP_RTL),$(TOP)/final.v,$(SIGNOFF_TOP_DIR)/parasitics/SS.spef,$(TOP_SDC),$(call macro_libs,$(TOP_RAMS)) $(SLICE)/views/cfe_slice_slow.lib,$(TOP)/final.def)
	@cat $(SYNC_DIR)/cfe_slice.txt $(SYNC_DIR)/cfe_top.txt > $(SYNC_DIR)/resolution.txt

# The report fails on a synchronizer without its path report, on an
# unparsed line and on a stage missing from the DEF
SYNC_CASES := tests/cases/sync_resolution
sync_case = $(PYTHON) scripts/sync_resolution.py --stages $(SYNC_CASES)/$(1)/stages.txt --def $(SYNC_CASES)/$(1)/final.def \
  --periods clk=840,hclk=1333 --out $(SYNC_DIR)/case_$(1).txt > $(SYNC_DIR)/case_$(1).log 2>&1

sync-resolution-selftest:
	@mkdir -p $(SYNC_DIR)
	@$(call sync_case,good) || { cat $(SYNC_DIR)/case_good.log; echo "sync-resolution-selftest: the good case failed"; exit 1; }
	@$(call sync_case,missing); test $$? -eq 2 && grep -q "holds links of" $(SYNC_DIR)/case_missing.log \
	  || { echo "sync-resolution-selftest: a synchronizer without its path passed"; exit 1; }
	@$(call sync_case,unparsed); test $$? -eq 2 && grep -q "unparsed line" $(SYNC_DIR)/case_unparsed.log \
	  || { echo "sync-resolution-selftest: an unparsed line passed"; exit 1; }
	@$(call sync_case,placement); test $$? -eq 2 && grep -q "not placed in" $(SYNC_DIR)/case_placement.log \
	  || { echo "sync-resolution-selftest: a stage missing from the DEF passed"; exit 1; }
	@echo "sync-resolution-selftest: every bad input fails"
