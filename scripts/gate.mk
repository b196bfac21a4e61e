# ============================================================================
# gate.mk : scan, reset and power-off simulations of the netlists
# ============================================================================
ifndef gate_sim
include tools/sim.mk
endif

PYTHON             ?= python3
GATE               := $(BUILD)/gate
GATE_SEED          ?= 1
GATE_BENCH         := $(PYTHON) scripts/gate/run_bench.py

GATE_SLICE_NETLIST ?= $(SLICE)/final.v
GATE_SLICE_SYNTH   ?= $(SLICE)/synth.v
GATE_SLICE_CHAINS  ?= $(SLICE)/reports/scan_chains.txt
GATE_TOP_NETLIST   ?= $(TOP)/final.v
GATE_TOP_SYNTH     ?= $(TOP)/synth.v
GATE_TOP_CHAINS    ?= $(TOP)/reports/scan_chains.txt
GATE_SLICE_MODELS  := tb/models/fakeram_256x128.sv
GATE_TOP_MODELS    := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
                      tb/models/fakeram7_2048x39.sv

.PHONY: gate-sims scan-shift-slice reset-sim-slice reset-sim-top power-off-sim power-off-rtl clamp-force-rtl \
        slice-bounds-rtl scan-shift-top

gate-sims: scan-shift-slice reset-sim-slice reset-sim-top power-off-sim power-off-rtl clamp-force-rtl scan-shift-top

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
scan-shift-slice:
	@$(PYTHON) scripts/gate/scan_chains.py --netlist $(GATE_SLICE_NETLIST) --report $(GATE_SLICE_CHAINS) \
	  --out $(GATE)/scan_slice $(addprefix --source ,$(GATE_SLICE_MODELS) tb/gate/scan_shift_tb.sv) \
	  || { echo "scan-shift-slice: FAIL, no input to run on"; exit 1; }
	@$(GATE_BENCH) --name scan-shift-slice --log $(GATE)/scan_slice/sim.log \
	  --check $(GATE)/scan_slice/structure.txt --note $(GATE_SLICE_NETLIST) \
	  -- $(call gate_sim,$(GATE)/scan_slice/sim.f,scan_shift_tb,$(GATE_SEED))

# ----------------------------------------------------------------------------
# Reset from X
# ----------------------------------------------------------------------------
reset-sim-slice:
	@$(PYTHON) scripts/gate/prepare.py --out $(GATE)/reset_slice --slice $(GATE_SLICE_NETLIST) $(GATE_SLICE_SYNTH) \
	  $(addprefix --source ,$(GATE_SLICE_MODELS) tb/gate/reset_slice_tb.sv) \
	  || { echo "reset-sim-slice: FAIL, no netlist to run on"; exit 1; }
	@$(GATE_BENCH) --name reset-sim-slice --log $(GATE)/reset_slice/sim.log \
	  --note @$(GATE)/reset_slice/design.txt \
	  -- $(call gate_sim,$(GATE)/reset_slice/sim.f,reset_slice_tb,$(GATE_SEED))

# The top falls back to its synthesized netlist, then to its RTL with the
# slice netlists in place of the slices
GATE_TOP_RTL       ?= $(wildcard rtl/common/*.sv rtl/top/*.sv)

reset-sim-top:
	@$(PYTHON) scripts/gate/prepare.py --out $(GATE)/reset_top --slice $(GATE_SLICE_NETLIST) $(GATE_SLICE_SYNTH) \
	  --top $(GATE_TOP_NETLIST) $(GATE_TOP_SYNTH) --top-rtl $(GATE_TOP_RTL) \
	  $(addprefix --source ,$(GATE_TOP_MODELS) tb/gate/gate_ahb_master.sv tb/gate/reset_top_tb.sv) \
	  || { echo "reset-sim-top: FAIL, no netlist to run on"; exit 1; }
	@$(GATE_BENCH) --name reset-sim-top --log $(GATE)/reset_top/sim.log \
	  --note @$(GATE)/reset_top/design.txt \
	  -- $(call gate_sim,$(GATE)/reset_top/sim.f,reset_top_tb,$(GATE_SEED))

# ----------------------------------------------------------------------------
# Power off and on
# ----------------------------------------------------------------------------
# The top's final netlist is used once it exists, else its RTL with the
# slice netlists. GATE_PLUSARGS=+break_isolation forces every clamp open.
power-off-sim:
	@$(PYTHON) scripts/gate/power_off.py --out $(GATE)/power_off --slice $(GATE_SLICE_NETLIST) \
	  --top $(GATE_TOP_NETLIST) --top-rtl $(GATE_TOP_RTL) \
	  $(addprefix --model ,$(GATE_TOP_MODELS)) \
	  $(addprefix --source ,tb/gate/gate_ahb_master.sv tb/gate/power_off_tb.sv) \
	  || { echo "power-off-sim: FAIL, no design to run on"; exit 1; }
	@$(GATE_BENCH) --name power-off-sim --log $(GATE)/power_off/sim.log \
	  --note @$(GATE)/power_off/design.txt \
	  -- $(call gate_sim,$(GATE)/power_off/sim.f,power_off_tb,$(GATE_SEED)) $(GATE_PLUSARGS)

# The same run on the top's RTL, whatever netlist exists. The sign-off
# testbench may not reach inside the top, so the clamps of the RTL are
# checked here with the slice outputs forced unknown.
power-off-rtl:
	@$(PYTHON) scripts/gate/power_off.py --out $(GATE)/power_off_rtl --slice $(GATE_SLICE_NETLIST) \
	  --top-rtl $(GATE_TOP_RTL) $(addprefix --model ,$(GATE_TOP_MODELS)) \
	  $(addprefix --source ,tb/gate/gate_ahb_master.sv tb/gate/power_off_tb.sv) \
	  || { echo "power-off-rtl: FAIL, no design to run on"; exit 1; }
	@$(GATE_BENCH) --name power-off-rtl --log $(GATE)/power_off_rtl/sim.log \
	  --note @$(GATE)/power_off_rtl/design.txt \
	  -- $(call gate_sim,$(GATE)/power_off_rtl/sim.f,power_off_tb,$(GATE_SEED)) $(GATE_PLUSARGS)

# ----------------------------------------------------------------------------
# Isolation clamps of the RTL
# ----------------------------------------------------------------------------
# The top and slice RTL of designs/cfe_top.json with every output of slices
# 2 and 3 forced. The slice RTL ties scan_out low, so only forcing shows a
# clamp that passes or blocks the wrong way, or a scan output that reaches
# its pin while scan_en is low.
FLOW_HOME          ?= /opt/orfs/flow
GATE_KIT_MODELS    := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
                      asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
CLAMP_FORCE        := $(GATE)/clamp_force

clamp-force-rtl:
	@mkdir -p $(CLAMP_FORCE)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("designs/cfe_top.json"))["files"]))' \
	  > $(CLAMP_FORCE)/rtl.f && test -s $(CLAMP_FORCE)/rtl.f && ls $(GATE_KIT_MODELS) > /dev/null \
	  || { echo "clamp-force-rtl: FAIL, no design to run on"; exit 1; }
	@printf '%s\n' $(GATE_KIT_MODELS) | cat - $(CLAMP_FORCE)/rtl.f > $(CLAMP_FORCE)/sim.f
	@printf '%s\n' $(GATE_TOP_MODELS) tb/gate/clamp_force_tb.sv >> $(CLAMP_FORCE)/sim.f
	@$(GATE_BENCH) --name clamp-force-rtl --log $(CLAMP_FORCE)/sim.log --note "top and slice RTL" \
	  -- $(call gate_sim,$(CLAMP_FORCE)/sim.f,clamp_force_tb,$(GATE_SEED))

# ----------------------------------------------------------------------------
# Port bounds of the slice RTL
# ----------------------------------------------------------------------------
# The slice's extra sign-off bench, run alone so that a fault entry can show
# its checks failing. Sign-off runs it only under coverage and mutants.
SLICE_BOUNDS       := $(GATE)/slice_bounds

slice-bounds-rtl:
	@mkdir -p $(SLICE_BOUNDS)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("designs/cfe_slice.json"))["files"]))' \
	  > $(SLICE_BOUNDS)/rtl.f && test -s $(SLICE_BOUNDS)/rtl.f && ls $(GATE_KIT_MODELS) > /dev/null \
	  || { echo "slice-bounds-rtl: FAIL, no design to run on"; exit 1; }
	@printf '%s\n' $(GATE_KIT_MODELS) $(GATE_SLICE_MODELS) | cat - $(SLICE_BOUNDS)/rtl.f > $(SLICE_BOUNDS)/sim.f
	@echo tests/benches/cfe_slice_bounds_tb.sv >> $(SLICE_BOUNDS)/sim.f
	@$(GATE_BENCH) --name slice-bounds-rtl --log $(SLICE_BOUNDS)/sim.log --note "slice RTL, seed $(GATE_SEED)" \
	  -- $(call gate_sim,$(SLICE_BOUNDS)/sim.f,cfe_slice_bounds_tb,$(GATE_SEED)) +seed=$(GATE_SEED)

# ----------------------------------------------------------------------------
# Scan shift of the top
# ----------------------------------------------------------------------------
scan-shift-top:
	@test -f $(GATE_TOP_NETLIST) || { echo "scan-shift-top: FAIL, $(GATE_TOP_NETLIST) is missing"; exit 1; }
	@test -f $(GATE_TOP_CHAINS) || { echo "scan-shift-top: FAIL, $(GATE_TOP_CHAINS) is missing"; exit 1; }
	@$(PYTHON) scripts/gate/scan_chains.py --netlist $(GATE_SLICE_NETLIST) --report $(GATE_SLICE_CHAINS) \
	  --top-netlist $(GATE_TOP_NETLIST) --top-report $(GATE_TOP_CHAINS) --out $(GATE)/scan_top \
	  $(addprefix --source ,$(GATE_TOP_MODELS) tb/gate/scan_shift_tb.sv) \
	  || { echo "scan-shift-top: FAIL, no input to run on"; exit 1; }
	@$(GATE_BENCH) --name scan-shift-top --log $(GATE)/scan_top/sim.log \
	  --check $(GATE)/scan_top/structure.txt --note "$(GATE_TOP_NETLIST), $(GATE_SLICE_NETLIST)" \
	  -- $(call gate_sim,$(GATE)/scan_top/sim.f,scan_shift_tb,$(GATE_SEED))
