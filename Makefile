# ============================================================================
# Makefile : Noatak-CFE build, test and sign-off
# ============================================================================
SHELL         := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/slice.mk
-include flow/top.mk
include model/murphi/Makefile.inc

PYTHON ?= python3

.PHONY: ci slice-check model-test bench-slice bench-top mutants-slice mutants-top \
        early-slice early-top floorplan-check signoff signoff-slice signoff-top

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

mutants-slice:
	$(SIGNOFF) run signoff/cfe_slice.toml --only coverage,mutants --out build/signoff_mutants_slice

mutants-top:
	$(SIGNOFF) run signoff/cfe_top.toml --only coverage,mutants --out build/signoff_mutants_top

# ----------------------------------------------------------------------------
# Early sign-off of constraints and taps
# ----------------------------------------------------------------------------
early-slice: slice-early-placed

early-top: top-early-placed

# ----------------------------------------------------------------------------
# Floorplan and scan rules on the placed levels
# ----------------------------------------------------------------------------
slice-check: $(SLICE)/3_3_place.odb
	$(PYTHON) scripts/check_floorplan.py --level slice --def $(SLICE)/3_3_place.def \
	  --settings $(SLICE_SETTINGS) --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(SLICE_MACROS))

floorplan-check: slice-check top-check

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
CI_STEPS ?= model-test bench-slice bench-top mutants-slice mutants-top \
            early-slice early-top slice-equiv floorplan-check

ci:
	$(PYTHON) scripts/run_steps.py $(CI_STEPS)
