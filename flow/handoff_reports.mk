# ============================================================================
# handoff_reports.mk : timing, drop, power, scan and power-off reports
# ============================================================================
ifndef gate_sim
include tools/sim.mk
endif

PYTHON             ?= python3
HANDOFF            ?= $(BUILD)/handoff
REPORT_DIR          = $(HANDOFF)/reports
REPORT_WORK         = $(HANDOFF)/work/reports

# The layout databases are read, never made, from here: their rules would
# hash and rebuild the stages. A missing one fails the report. The top is
# the one of the hand-off (handoff.mk).
REPORT_TOP          = $(HANDOFF_TOP_BUILD)
REPORT_TOP_DB       = $(HANDOFF_TOP_DB)
REPORT_SLICE_DB    := $(SLICE)/6_final.odb
REPORT_SLICE_VIEWS := $(SLICE)/views

report_require = $(foreach file,$(1),test -f $(file) || { echo "handoff reports: FAIL, $(file) is missing"; exit 1; };)

.PHONY: handoff-reports handoff-timing handoff-ir handoff-power handoff-scan handoff-power-off handoff-spares

handoff-reports: handoff-timing handoff-ir handoff-power handoff-scan handoff-power-off handoff-spares

# ============================================================================
# Timing
# ============================================================================
# Setup and hold of the slice alone, the top alone on the slice's timing
# views, and the flat design, in every mode at the slow and fast corner.
# The slice's func_p23off constraints are those of func.
REPORT_CORNERS      := slow fast
REPORT_MODES_slice  := func shift
REPORT_MODES_top    := func func_p23off shift
REPORT_MODES_flat   := func func_p23off shift

REPORT_SDC_slice_func        := constraints/cfe_slice.sdc
REPORT_SDC_slice_shift       := constraints/cfe_slice_shift.sdc
REPORT_SDC_top_func           = $(HANDOFF_SDC_cfe_top_func)
REPORT_SDC_top_func_p23off    = $(HANDOFF_SDC_cfe_top_func_p23off)
REPORT_SDC_top_shift          = $(HANDOFF_SDC_cfe_top_shift)
REPORT_SDC_flat_func          = $(REPORT_SDC_top_func)
REPORT_SDC_flat_func_p23off   = $(REPORT_SDC_top_func_p23off)
REPORT_SDC_flat_shift         = $(REPORT_SDC_top_shift)

REPORT_KIT_slow     := $(SLOW_LIBS)
REPORT_KIT_fast     := $(FAST_LIBS)

REPORT_INPUTS_slice := $(SLICE)/final.spef
REPORT_INPUTS_top    = $(REPORT_TOP)/final.spef $(REPORT_SLICE_VIEWS)/cfe_slice_slow.lib \
                       $(REPORT_SLICE_VIEWS)/cfe_slice_fast.lib
REPORT_INPUTS_flat   = $(REPORT_TOP)/final.v $(REPORT_TOP)/final.spef $(SLICE)/final.v $(SLICE)/final.spef

# $(call report_timing_env,LEVEL,CORNER)
report_timing_env_slice = REPORT_DB=$(REPORT_SLICE_DB) REPORT_SPEF=$(SLICE)/final.spef \
  REPORT_LIBS='$(REPORT_KIT_$(1)) $(call macro_libs,$(SLICE_MACROS))'
report_timing_env_top = REPORT_DB=$(REPORT_TOP_DB) REPORT_SPEF=$(REPORT_TOP)/final.spef \
  REPORT_LIBS='$(REPORT_KIT_$(1)) $(call macro_libs,$(TOP_RAMS)) $(REPORT_SLICE_VIEWS)/cfe_slice_$(1).lib'
report_timing_env_flat = REPORT_DESIGN=$(TOP_DESIGN) REPORT_NETLISTS='$(SLICE)/final.v $(REPORT_TOP)/final.v' \
  REPORT_SPEF=$(REPORT_TOP)/final.spef REPORT_BLOCK_SPEF=$(SLICE)/final.spef \
  REPORT_BLOCKS='u_slice0 u_slice1 u_slice2 u_slice3' \
  REPORT_LIBS='$(REPORT_KIT_$(1)) $(call macro_libs,$(TOP_RAMS))'

REPORT_TIMING_DIR   = $(REPORT_WORK)/timing
REPORT_TIMING_RUNS :=

# $(call report_timing_rule,LEVEL,MODE,CORNER)
define report_timing_rule
REPORT_TIMING_RUNS += $(REPORT_TIMING_DIR)/$(1)_$(2)_$(3).summary
$(REPORT_TIMING_DIR)/$(1)_$(2)_$(3).summary: $(REPORT_INPUTS_$(1)) $(call handoff_sources,$(REPORT_SDC_$(1)_$(2))) \
    flow/handoff/reports_timing.tcl
	@$(call report_require,$(REPORT_TOP_DB) $(REPORT_SLICE_DB))
	@mkdir -p $$(dir $$@)
	@rm -f $$@
	@echo "timing: $(1) $(2) $(3)"
	@$(call report_timing_env_$(1),$(3)) REPORT_LEVEL=$(1) REPORT_MODE=$(2) REPORT_CORNER=$(3) \
	  REPORT_SDC='$(REPORT_SDC_$(1)_$(2))' REPORT_OUT=$(REPORT_TIMING_DIR)/$(1)_$(2)_$(3) \
	  $(PNR) flow/handoff/reports_timing.tcl > $(REPORT_TIMING_DIR)/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(REPORT_TIMING_DIR)/$(1)_$(2)_$(3).log; exit 1; }
	@test -s $$@ || { tail -20 $(REPORT_TIMING_DIR)/$(1)_$(2)_$(3).log; echo "timing: FAIL, no summary"; exit 1; }
endef
$(foreach level,slice top flat,$(foreach mode,$(REPORT_MODES_$(level)),$(foreach corner,$(REPORT_CORNERS), \
  $(eval $(call report_timing_rule,$(level),$(mode),$(corner))))))

$(REPORT_DIR)/timing.rpt: $(REPORT_TIMING_RUNS) scripts/handoff/report_timing.py
	@mkdir -p $(REPORT_DIR)/timing
	$(PYTHON) scripts/handoff/report_timing.py --runs $(REPORT_TIMING_DIR) --out $@ \
	  --paths $(REPORT_DIR)/timing \
	  --source "slice $(REPORT_SLICE_DB) with $(SLICE)/final.spef; top $(REPORT_TOP_DB) with \
	  $(REPORT_TOP)/final.spef and $(REPORT_SLICE_VIEWS)/cfe_slice_CORNER.lib; flat $(REPORT_TOP)/final.v and \
	  $(SLICE)/final.v with their SPEF; top and flat constraints $(REPORT_SDC_top_func) and \
	  $(REPORT_SDC_top_func_p23off) in func and func_p23off"
handoff-timing: $(REPORT_DIR)/timing.rpt

# ============================================================================
# Activity of the sustained workload
# ============================================================================
# The top bench's workload run on the final netlists, dumped over a window
# of its sustained phase, where every slice takes one event every two
# cycles. The run ends with the window, before the bench's own checks.
REPORT_ACTIVITY          = $(REPORT_WORK)/activity
REPORT_ACTIVITY_CYCLES  ?= 600
REPORT_ACTIVITY_SOURCES := tb/models/fakeram7_2048x39.sv tb/models/fakeram_256x128.sv \
  tb/models/fakeram_256x64.sv tb/cfe_tb_pkg.sv tb/cfe_top_tb.sv scripts/handoff/report_activity.sv

$(REPORT_ACTIVITY)/window.txt: flow/common/grade.mk $(REPORT_TOP)/final.v $(SLICE)/final.v $(REPORT_ACTIVITY_SOURCES) scripts/handoff/report_activity.py
	@rm -f $@ $(REPORT_ACTIVITY)/activity.vcd
	@$(PYTHON) scripts/handoff/report_activity.py --out $(REPORT_ACTIVITY) \
	  --netlist $(REPORT_TOP)/final.v --netlist $(SLICE)/final.v $(addprefix --source ,$(REPORT_ACTIVITY_SOURCES))
	@echo "activity: workload on $(REPORT_TOP)/final.v and $(SLICE)/final.v"
	@$(SIM_TOOL) sim -f $(REPORT_ACTIVITY)/sim.f --top cfe_top_tb --top report_activity --seed 1 \
	  $(GATE_SIM_FLAGS) +test=workload +period_ns=$(CORE_PERIOD_NS) +activity_vcd=$(REPORT_ACTIVITY)/activity.vcd \
	  +activity_cycles=$(REPORT_ACTIVITY_CYCLES) > $(REPORT_ACTIVITY)/sim.log 2>&1; \
	$(PYTHON) scripts/handoff/report_activity.py --log $(REPORT_ACTIVITY)/sim.log --summary $@ \
	  --netlist $(REPORT_TOP)/final.v --netlist $(SLICE)/final.v

# ============================================================================
# Power
# ============================================================================
# The slice's database times each slice copy's part of the dump in turn, and
# the top's database its own cells, with the slices as blocks.
REPORT_POWER             = $(REPORT_WORK)/power
REPORT_TOP_LIBS_TYPICAL := $(TYPICAL_LIBS) $(call macro_libs,$(TOP_RAMS)) \
                           $(REPORT_SLICE_VIEWS)/cfe_slice_typical.lib

report_power_env = REPORT_OUT=$(REPORT_POWER) REPORT_VCD=$(REPORT_ACTIVITY)/activity.vcd REPORT_SCOPE=cfe_top_tb/dut

$(REPORT_POWER)/slice_u_slice3.json: $(REPORT_ACTIVITY)/window.txt $(SLICE)/final.spef flow/handoff/reports_power.tcl
	@$(call report_require,$(REPORT_SLICE_DB))
	@mkdir -p $(REPORT_POWER)
	@rm -f $@
	@echo "power: slices"
	@$(report_power_env) REPORT_LEVEL=slice REPORT_INSTANCES='u_slice0 u_slice1 u_slice2 u_slice3' \
	  REPORT_LIBS='$(TYPICAL_LIBS) $(call macro_libs,$(SLICE_MACROS))' REPORT_DB=$(REPORT_SLICE_DB) \
	  REPORT_SPEF=$(SLICE)/final.spef REPORT_SDC=$(SLICE_SDC) \
	  $(PNR) flow/handoff/reports_power.tcl > $(REPORT_POWER)/slice.log 2>&1 \
	  || { tail -20 $(REPORT_POWER)/slice.log; exit 1; }
	@test -s $@ || { tail -20 $(REPORT_POWER)/slice.log; echo "power: FAIL, no slice power"; exit 1; }

$(REPORT_POWER)/top.json: $(REPORT_ACTIVITY)/window.txt $(REPORT_TOP)/final.spef \
                          $(REPORT_SLICE_VIEWS)/cfe_slice_typical.lib flow/handoff/reports_power.tcl
	@$(call report_require,$(REPORT_TOP_DB))
	@mkdir -p $(REPORT_POWER)
	@rm -f $@
	@echo "power: top"
	@$(report_power_env) REPORT_LEVEL=top REPORT_LIBS='$(REPORT_TOP_LIBS_TYPICAL)' REPORT_DB=$(REPORT_TOP_DB) \
	  REPORT_SPEF=$(REPORT_TOP)/final.spef REPORT_SDC=$(REPORT_SDC_top_func) \
	  $(PNR) flow/handoff/reports_power.tcl > $(REPORT_POWER)/top.log 2>&1 \
	  || { tail -20 $(REPORT_POWER)/top.log; exit 1; }
	@test -s $@ || { tail -20 $(REPORT_POWER)/top.log; echo "power: FAIL, no top power"; exit 1; }

$(REPORT_DIR)/power.rpt: $(REPORT_POWER)/top.json $(REPORT_POWER)/slice_u_slice3.json \
                         signoff/cfe_top.limits.toml scripts/handoff/report_power.py
	@mkdir -p $(REPORT_DIR)/power
	$(PYTHON) scripts/handoff/report_power.py --power $(REPORT_POWER) --limits signoff/cfe_top.limits.toml \
	  --activity $(REPORT_ACTIVITY)/window.txt --out $@ \
	  --source "$(REPORT_TOP_DB) and $(REPORT_SLICE_DB) with their SPEF, slices in the top from $(REPORT_SLICE_VIEWS)"
	cp $(REPORT_POWER)/top.rpt $(REPORT_POWER)/slice_u_slice*.rpt $(REPORT_DIR)/power/
handoff-power: $(REPORT_DIR)/power.rpt

# ============================================================================
# Static drop
# ============================================================================
# The sign-off configuration's feed points on the final top's grid, with two
# sets of loads. The peak's are the hand-off's own power at the sustained
# workload, per instance. Sign-off's are those of its own drop check, from
# the instance table of its power check and the slice's power, so that the
# hand-off's solver is held against sign-off's figures at the same loads.
REPORT_IR                = $(REPORT_WORK)/ir
REPORT_IR_RUNS          := peak signoff
REPORT_IR_AGREE         ?= 0.05
REPORT_SLICES           := u_slice0 u_slice1 u_slice2 u_slice3
REPORT_SIGNOFF_TOP       = $(HANDOFF_SIGNOFF_cfe_top)
REPORT_SIGNOFF_SLICE     = $(HANDOFF_SIGNOFF_cfe_slice)

$(REPORT_IR)/sources_VSS.vsrc: signoff/cfe_top_common.toml $(TOP)/bumps.csv $(TOP_SETTINGS) scripts/handoff/report_ir.py
	@$(PYTHON) scripts/handoff/report_ir.py sources --settings $(TOP_SETTINGS) --bumps $(TOP)/bumps.csv \
	  --config signoff/cfe_top_common.toml --out $(REPORT_IR)

$(REPORT_IR)/loads_peak.tsv: $(REPORT_DIR)/power.rpt signoff/cfe_top.limits.toml scripts/handoff/report_ir.py
	@mkdir -p $(REPORT_IR)
	$(PYTHON) scripts/handoff/report_ir.py loads --instances $(REPORT_POWER)/top_instances.tsv \
	  --limits signoff/cfe_top.limits.toml --activity $(REPORT_ACTIVITY)/window.txt \
	  --block-macros $(REPORT_POWER)/slice_macros.txt \
	  $(foreach name,$(REPORT_SLICES),--block $(name)=$(REPORT_POWER)/slice_$(name).json) --out $@

$(REPORT_IR)/loads_signoff.tsv: $(REPORT_SIGNOFF_TOP)/power/instances.tsv $(REPORT_SIGNOFF_TOP)/report.json \
                                $(REPORT_SIGNOFF_SLICE)/report.json signoff/cfe_top.limits.toml scripts/handoff/report_ir.py
	@mkdir -p $(REPORT_IR)
	$(PYTHON) scripts/handoff/report_ir.py loads --instances $(REPORT_SIGNOFF_TOP)/power/instances.tsv \
	  --limits signoff/cfe_top.limits.toml --signoff-report $(REPORT_SIGNOFF_TOP)/report.json \
	  $(foreach name,$(REPORT_SLICES),--block $(name)=$(REPORT_SIGNOFF_SLICE)/report.json) --out $@

# The peak's check holds the solver's totals against the loads, and the
# sign-off loads' check also holds each rail's drop against sign-off's.
REPORT_IR_CHECK_peak    :=
REPORT_IR_CHECK_signoff  = --signoff $(REPORT_SIGNOFF_TOP)/report.json --agree $(REPORT_IR_AGREE)

# $(call report_ir_rule,RUN)
define report_ir_rule
$(REPORT_IR)/$(1)/ir_check.txt: $(REPORT_IR)/loads_$(1).tsv $(REPORT_IR)/sources_VSS.vsrc flow/handoff/reports_ir.tcl \
    $(if $(filter signoff,$(1)),$(REPORT_SIGNOFF_TOP)/report.json)
	$$(if $$(STA),,$$(error handoff reports: STA, the sign-off timer's command, is not set))
	@$$(call report_require,$(REPORT_TOP)/final.def)
	@mkdir -p $(REPORT_IR)/$(1)
	@rm -f $$@
	@echo "ir: drop of VDD, VDD_P23 and VSS at the $(1) loads"
	@$$(TOP_ENV) REPORT_OUT=$(REPORT_IR)/$(1) REPORT_SOURCES=$(REPORT_IR) REPORT_DEF=$(REPORT_TOP)/final.def \
	  REPORT_LOADS=$(REPORT_IR)/loads_$(1).tsv \
	  $$(STA) flow/handoff/reports_ir.tcl > $(REPORT_IR)/$(1)/ir.log 2>&1 \
	  || { tail -20 $(REPORT_IR)/$(1)/ir.log; exit 1; }
	@test -s $(REPORT_IR)/$(1)/ir_blocks.csv || { tail -20 $(REPORT_IR)/$(1)/ir.log; echo "ir: FAIL, no result"; exit 1; }
	$$(PYTHON) scripts/handoff/report_ir.py check --settings $(TOP_SETTINGS) --ir $(REPORT_IR)/$(1) \
	  $$(REPORT_IR_CHECK_$(1)) --out $$@
endef
$(foreach run,$(REPORT_IR_RUNS),$(eval $(call report_ir_rule,$(run))))

# The sign-off run's own drop figures stand beside the hand-off's, and are
# the signed-off ones
$(REPORT_DIR)/ir.rpt: $(foreach run,$(REPORT_IR_RUNS),$(REPORT_IR)/$(run)/ir_check.txt) signoff/cfe_top.limits.toml \
                      scripts/handoff/report_ir.py scripts/handoff/report_png.py $(REPORT_SIGNOFF_TOP)/report.json
	$(PYTHON) scripts/handoff/report_ir.py report --settings $(TOP_SETTINGS) --bumps $(TOP)/bumps.csv \
	  --limits signoff/cfe_top.limits.toml --ir $(REPORT_IR)/peak --signoff-ir $(REPORT_IR)/signoff --out $@ \
	  --signoff $(REPORT_SIGNOFF_TOP)/report.json --agree $(REPORT_IR_AGREE) \
	  --source "$(REPORT_TOP)/final.def" --loads $(REPORT_IR)/loads_peak.tsv \
	  --signoff-loads $(REPORT_IR)/loads_signoff.tsv
handoff-ir: $(REPORT_DIR)/ir.rpt

# The solver-total and agreement checks on bad copies of a small analysis
REPORT_IR_CASE = tests/cases/ir_check
REPORT_IR_BAD  = $(HANDOFF)/bad/ir

# $(call report_ir_must_fail,NAME,EXPECTED MESSAGE)
define report_ir_must_fail
	@if $(PYTHON) scripts/handoff/report_ir.py check --settings $(TOP_SETTINGS) --ir $(REPORT_IR_BAD)/$(1) \
	  --signoff $(REPORT_IR_BAD)/$(1)/report.json > $(REPORT_IR_BAD)/$(1).log 2>&1; then \
	  echo "handoff-ir-selftest: $(1): the check passed a bad input"; exit 1; \
	fi; \
	grep -m1 -e '$(2)' $(REPORT_IR_BAD)/$(1).log > /dev/null \
	  || { tail -5 $(REPORT_IR_BAD)/$(1).log; echo "handoff-ir-selftest: $(1): failed, but not on '$(2)'"; exit 1; }; \
	echo "handoff-ir-selftest: $(1): $$(grep -m1 -e '$(2)' $(REPORT_IR_BAD)/$(1).log)"
endef

.PHONY: handoff-ir-selftest
handoff-ir-selftest: scripts/handoff/report_ir.py
	@rm -rf $(REPORT_IR_BAD)
	@for name in good total_low total_missing unmatched drop_high; do \
	  mkdir -p $(REPORT_IR_BAD)/$$name; cp $(REPORT_IR_CASE)/* $(REPORT_IR_BAD)/$$name/; done
	sed -i 's/^Total power      : 1.65e-02 W/Total power      : 1.62e-02 W/' $(REPORT_IR_BAD)/total_low/ir_VDD.solver.txt
	sed -i '/^Total power/d' $(REPORT_IR_BAD)/total_missing/ir_VSS.solver.txt
	sed -i 's/"1.0000 % (at most 2)/"0.9000 % (at most 2)/' $(REPORT_IR_BAD)/drop_high/report.json
	sed -i 's/^VDD,3,16.5000,0,$$/VDD,3,16.5000,1,BUFx2_ASAP7_75t_R=1/' $(REPORT_IR_BAD)/unmatched/ir_loads.csv
	$(PYTHON) scripts/handoff/report_ir.py check --settings $(TOP_SETTINGS) --ir $(REPORT_IR_BAD)/good \
	  --signoff $(REPORT_IR_BAD)/good/report.json
	$(call report_ir_must_fail,total_low,VDD solver total 16.200 mW against 16.500 mW)
	$(call report_ir_must_fail,total_missing,VSS has no solver total)
	$(call report_ir_must_fail,unmatched,VDD leaves out 1 loaded instances)
	$(call report_ir_must_fail,drop_high,VDD drop 1.000% differs from sign-off)

# ============================================================================
# Scan chains
# ============================================================================
$(REPORT_DIR)/scan_chains.rpt: $(REPORT_TOP)/final.v $(TOP)/reports/scan_chains.txt $(SLICE)/reports/scan_chains.txt \
                               scripts/handoff/report_scan.py
	@mkdir -p $(REPORT_DIR)
	$(PYTHON) scripts/handoff/report_scan.py --top-netlist $(REPORT_TOP)/final.v --top-chains $(TOP)/reports/scan_chains.txt \
	  --slice-chains $(SLICE)/reports/scan_chains.txt --out $@
handoff-scan: $(REPORT_DIR)/scan_chains.rpt

# ============================================================================
# Spare cells
# ============================================================================
# Read from each level's final database on every call, since the databases
# are no prerequisites here.
REPORT_SPARES = $(REPORT_WORK)/spares

$(REPORT_SPARES)/spares_cfe_slice.csv: FORCE flow/handoff/spares.tcl
	@$(call report_require,$(REPORT_SLICE_DB))
	@mkdir -p $(REPORT_SPARES)
	@$(SLICE_ENV) HANDOFF_DB=$(REPORT_SLICE_DB) HANDOFF_SPARES=$@ $(PNR) flow/handoff/spares.tcl > $(REPORT_SPARES)/cfe_slice.log 2>&1 \
	  || { tail -20 $(REPORT_SPARES)/cfe_slice.log; exit 1; }
	@tail -1 $(REPORT_SPARES)/cfe_slice.log

$(REPORT_SPARES)/spares_cfe_top.csv: FORCE flow/handoff/spares.tcl
	@$(call report_require,$(REPORT_TOP_DB))
	@mkdir -p $(REPORT_SPARES)
	@$(TOP_ENV) BUILD_DIR=$(REPORT_TOP) HANDOFF_DB=$(REPORT_TOP_DB) HANDOFF_SPARES=$@ $(PNR) flow/handoff/spares.tcl \
	  > $(REPORT_SPARES)/cfe_top.log 2>&1 \
	  || { tail -20 $(REPORT_SPARES)/cfe_top.log; exit 1; }
	@tail -1 $(REPORT_SPARES)/cfe_top.log

$(REPORT_DIR)/spares.rpt: $(REPORT_SPARES)/spares_cfe_slice.csv $(REPORT_SPARES)/spares_cfe_top.csv \
                          scripts/handoff/report_spares.py
	@mkdir -p $(REPORT_DIR)
	$(PYTHON) scripts/handoff/report_spares.py --level cfe_slice $(REPORT_SPARES)/spares_cfe_slice.csv \
	  --level cfe_top $(REPORT_SPARES)/spares_cfe_top.csv --out $@.tmp
	cp $(REPORT_SPARES)/spares_cfe_slice.csv $(REPORT_SPARES)/spares_cfe_top.csv $(REPORT_DIR)/
	mv $@.tmp $@
handoff-spares: $(REPORT_DIR)/spares.rpt

# ============================================================================
# Power-off simulation
# ============================================================================
# The report is written whatever the verdict, and the stamp only on a pass,
# so that a failed run is repeated.
REPORT_GATE              = $(REPORT_WORK)/gate
REPORT_POWER_OFF_INPUTS := tb/gate/power_off_tb.sv tb/gate/gate_ahb_master.sv scripts/gate/power_off.py \
  scripts/gate.mk scripts/handoff/report_power_off.py

$(REPORT_WORK)/power_off.pass: $(REPORT_TOP)/final.v $(SLICE)/final.v $(REPORT_POWER_OFF_INPUTS)
	@mkdir -p $(REPORT_DIR) $(REPORT_WORK)
	@rm -f $@
	@echo "power-off: simulation of $(REPORT_TOP)/final.v and $(SLICE)/final.v"
	@status=0; $(MAKE) --no-print-directory power-off-sim GATE=$(REPORT_GATE) \
	  GATE_SLICE_NETLIST=$(SLICE)/final.v GATE_TOP_NETLIST=$(REPORT_TOP)/final.v \
	  > $(REPORT_WORK)/power_off.txt 2>&1 || status=$$?; \
	tail -3 $(REPORT_WORK)/power_off.txt; \
	$(PYTHON) scripts/handoff/report_power_off.py --log $(REPORT_GATE)/power_off/sim.log \
	  --verdict $(REPORT_WORK)/power_off.txt --design $(REPORT_GATE)/power_off/design.txt --status $$status \
	  --copy $(REPORT_DIR)/power_off.log --out $(REPORT_DIR)/power_off.rpt && touch $@
handoff-power-off: $(REPORT_WORK)/power_off.pass
