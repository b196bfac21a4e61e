# ============================================================================
# breakdown.mk : power, cell and clock gating breakdown of both levels
# ============================================================================
# Reads finished layouts and sign-off runs, never makes them. Point
# BREAKDOWN_BUILD at another build to read it; the tables go to
# BREAKDOWN_OUT in this tree.

PYTHON             ?= python3
BREAKDOWN_BUILD    ?= build
BREAKDOWN_OUT      ?= build/breakdown
BREAKDOWN_SIGNOFF  ?= $(BREAKDOWN_BUILD)/signoff
BREAKDOWN_TOP_RUN  ?= cfe_top
BREAKDOWN_SCRIPTS  := scripts/breakdown

BREAKDOWN_SLICE_DBS = $(sort $(wildcard $(BREAKDOWN_BUILD)/slice/[2-6]_*.odb))
BREAKDOWN_TOP_DBS   = $(sort $(wildcard $(BREAKDOWN_BUILD)/top/[2-6]_*.odb))

.PHONY: breakdown breakdown-slice breakdown-top breakdown-selftest

# Layout databases to text, one router session each
# $(call breakdown_dump,LEVEL,DATABASES)
define breakdown_dump
	@test -n "$(strip $(2))" || { echo "breakdown: FAIL, no stage databases for $(1) in $(BREAKDOWN_BUILD)"; exit 2; }
	@mkdir -p $(BREAKDOWN_OUT)/$(1)
	@for db in $(2); do \
	  stage=$$(basename $$db .odb); nets=; \
	  if [ $$db = $(lastword $(2)) ]; then nets=$(BREAKDOWN_OUT)/$(1)/nets.tsv; fi; \
	  BREAKDOWN_DB=$$db BREAKDOWN_INSTANCES=$(BREAKDOWN_OUT)/$(1)/$$stage.tsv BREAKDOWN_NETS=$$nets \
	    $(PNR) $(BREAKDOWN_SCRIPTS)/dump_db.tcl > $(BREAKDOWN_OUT)/$(1)/$$stage.log 2>&1 \
	    || { tail -5 $(BREAKDOWN_OUT)/$(1)/$$stage.log; echo "breakdown: FAIL, $$db unreadable"; exit 2; }; \
	done
endef

# $(call breakdown_tables,LEVEL,RUN,DATABASES,SYNTH,LIMITS,BLOCKS)
define breakdown_tables
	$(call breakdown_dump,$(1),$(3))
	@$(PYTHON) $(BREAKDOWN_SCRIPTS)/power.py --level $(1) --report $(BREAKDOWN_SIGNOFF)/$(2)/report.json \
	  --instances $(BREAKDOWN_SIGNOFF)/$(2)/power/instances.tsv --limits $(5) --blocks $(6) \
	  --cells $(BREAKDOWN_OUT)/$(1)/$(basename $(notdir $(lastword $(3)))).tsv --nets $(BREAKDOWN_OUT)/$(1)/nets.tsv \
	  --synth $(4) --out $(BREAKDOWN_OUT)/$(1).power.txt
	@$(PYTHON) $(BREAKDOWN_SCRIPTS)/stages.py --level $(1) --synth $(4) \
	  --stages $(foreach db,$(3),$(BREAKDOWN_OUT)/$(1)/$(basename $(notdir $(db))).tsv) \
	  --nets $(BREAKDOWN_OUT)/$(1)/nets.tsv --out $(BREAKDOWN_OUT)/$(1).stages.txt
	@$(PYTHON) $(BREAKDOWN_SCRIPTS)/gating.py --level $(1) --report $(BREAKDOWN_SIGNOFF)/$(2)/report.json \
	  --activity $(BREAKDOWN_SIGNOFF)/$(2)/activity/activity.tcl --instances $(BREAKDOWN_SIGNOFF)/$(2)/power/instances.tsv \
	  --cells $(BREAKDOWN_OUT)/$(1)/$(basename $(notdir $(lastword $(3)))).tsv --nets $(BREAKDOWN_OUT)/$(1)/nets.tsv \
	  --synth $(4) --out $(BREAKDOWN_OUT)/$(1).gating.txt
endef

# The router sessions keep to a share of the machine
breakdown breakdown-slice breakdown-top: THREADS := 4

breakdown-slice:
	$(call breakdown_tables,cfe_slice,cfe_slice,$(BREAKDOWN_SLICE_DBS),$(BREAKDOWN_BUILD)/slice/synth.v,signoff/cfe_slice.limits.toml)

breakdown-top:
	$(call breakdown_tables,cfe_top,$(BREAKDOWN_TOP_RUN),$(BREAKDOWN_TOP_DBS),$(BREAKDOWN_BUILD)/top/synth.v,signoff/cfe_top.limits.toml signoff/cfe_top_common.toml,cfe_slice=$(BREAKDOWN_SIGNOFF)/cfe_slice/report.json)

breakdown:
	@status=0; \
	$(MAKE) --no-print-directory breakdown-slice || status=1; \
	$(MAKE) --no-print-directory breakdown-top || status=1; \
	exit $$status

# The power sums must fail on a file short of a column, on rows that miss
# the reported total by 2%, and on a report without its power section
breakdown_case = $(PYTHON) $(BREAKDOWN_SCRIPTS)/power.py --level case --check-only \
  --report tests/cases/breakdown_report$(2).json --instances tests/cases/breakdown_instances_$(1).tsv \
  --limits tests/cases/breakdown_limits.toml --out $(BREAKDOWN_OUT)/case_$(1)$(2).txt > /dev/null 2>&1

breakdown-selftest:
	@mkdir -p $(BREAKDOWN_OUT)
	@$(call breakdown_case,good,) \
	  || { echo "breakdown-selftest: FAIL, rows that add up were refused"; exit 1; }
	@$(call breakdown_case,column,); test $$? -eq 2 \
	  || { echo "breakdown-selftest: FAIL, a file short of a column passed"; exit 1; }
	@$(call breakdown_case,sum,); test $$? -eq 1 \
	  || { echo "breakdown-selftest: FAIL, rows 2% off the total passed"; exit 1; }
	@$(call breakdown_case,good,_nopower); test $$? -eq 2 \
	  || { echo "breakdown-selftest: FAIL, a report without its power section passed"; exit 1; }
	@$(call breakdown_case,missing,); test $$? -eq 2 \
	  || { echo "breakdown-selftest: FAIL, a missing instances file passed"; exit 1; }
	@echo "breakdown-selftest: PASS, all four bad inputs fail and the good one passes"
