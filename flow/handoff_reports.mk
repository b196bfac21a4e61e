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

$(REPORT_ACTIVITY)/window.txt: $(REPORT_TOP)/final.v $(SLICE)/final.v $(REPORT_ACTIVITY_SOURCES) scripts/handoff/report_activity.py
	@rm -f $@ $(REPORT_ACTIVITY)/activity.vcd
	@$(PYTHON) scripts/handoff/report_activity.py --out $(REPORT_ACTIVITY) \
	  --netlist $(REPORT_TOP)/final.v --netlist $(SLICE)/final.v $(addprefix --source ,$(REPORT_ACTIVITY_SOURCES))
	@echo "activity: workload on $(REPORT_TOP)/final.v and $(SLICE)/final.v"
	@$(SIM_TOOL) sim -f $(REPORT_ACTIVITY)/sim.f --top cfe_top_tb --top report_activity --seed 1 \
	  $(GATE_SIM_FLAGS) +test=workload +activity_vcd=$(REPORT_ACTIVITY)/activity.vcd \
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
	  --activity $(REPORT_ACTIVITY)/window.txt --out $@ --loads $(REPORT_POWER)/loads.tcl \
	  --source "$(REPORT_TOP_DB) and $(REPORT_SLICE_DB) with their SPEF, slices in the top from $(REPORT_SLICE_VIEWS)"
	cp $(REPORT_POWER)/top.rpt $(REPORT_POWER)/slice_u_slice*.rpt $(REPORT_DIR)/power/
handoff-power: $(REPORT_DIR)/power.rpt

# ============================================================================
# Static drop
# ============================================================================
# The sign-off configuration's feed points, the workload's cell power and
# the specified SRAM power, on the final top's grid.
REPORT_IR                = $(REPORT_WORK)/ir

$(REPORT_IR)/sources_VSS.vsrc: signoff/cfe_top_common.toml $(TOP)/bumps.csv $(TOP_SETTINGS) scripts/handoff/report_ir.py
	@$(PYTHON) scripts/handoff/report_ir.py sources --settings $(TOP_SETTINGS) --bumps $(TOP)/bumps.csv \
	  --config signoff/cfe_top_common.toml --out $(REPORT_IR)

$(REPORT_IR)/ir_blocks.csv: $(REPORT_DIR)/power.rpt $(REPORT_IR)/sources_VSS.vsrc flow/handoff/reports_ir.tcl
	$(if $(STA),,$(error handoff reports: STA, the sign-off timer's command, is not set))
	@$(call report_require,$(REPORT_TOP)/final.def)
	@rm -f $@
	@echo "ir: drop of VDD, VDD_P23 and VSS"
	@$(TOP_ENV) BUILD_DIR=$(REPORT_TOP) REPORT_OUT=$(REPORT_IR) REPORT_SOURCES=$(REPORT_IR) \
	  REPORT_VCD=$(REPORT_ACTIVITY)/activity.vcd REPORT_SCOPE=cfe_top_tb/dut \
	  REPORT_LIBS='$(REPORT_TOP_LIBS_TYPICAL)' REPORT_DEF=$(REPORT_TOP)/final.def REPORT_SPEF=$(REPORT_TOP)/final.spef \
	  REPORT_SDC=$(REPORT_SDC_top_func) REPORT_LOADS=$(REPORT_POWER)/loads.tcl REPORT_POWER=$(REPORT_POWER) \
	  $(STA) flow/handoff/reports_ir.tcl > $(REPORT_IR)/ir.log 2>&1 \
	  || { tail -20 $(REPORT_IR)/ir.log; exit 1; }
	@test -s $@ || { tail -20 $(REPORT_IR)/ir.log; echo "ir: FAIL, no result"; exit 1; }

# The sign-off run's own drop figures stand beside the hand-off's, and are
# the signed-off ones
$(REPORT_DIR)/ir.rpt: $(REPORT_IR)/ir_blocks.csv signoff/cfe_top.limits.toml scripts/handoff/report_ir.py \
                      scripts/handoff/report_png.py $(wildcard $(HANDOFF_SIGNOFF_cfe_top)/report.json)
	$(PYTHON) scripts/handoff/report_ir.py report --settings $(TOP_SETTINGS) --bumps $(TOP)/bumps.csv \
	  --limits signoff/cfe_top.limits.toml --ir $(REPORT_IR) --out $@ \
	  --signoff $(HANDOFF_SIGNOFF_cfe_top)/report.json \
	  --source "$(REPORT_TOP)/final.def and $(REPORT_TOP)/final.spef" --power-source "$(REPORT_ACTIVITY)/activity.vcd"
handoff-ir: $(REPORT_DIR)/ir.rpt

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
