# ============================================================================
# scan_out.mk : scan_out gating by scan_en in the top netlist
# ============================================================================
ifndef gate_sim
include tools/sim.mk
endif

PYTHON                 ?= python3
SCAN_OUT_TOP_NETLIST   ?= build/top_eco/final.v
SCAN_OUT_TOP_CHAINS    ?= build/top/reports/scan_chains.txt
SCAN_OUT_SLICE_NETLIST ?= build/slice/final.v
SCAN_OUT_SLICE_CHAINS  ?= build/slice/reports/scan_chains.txt
SCAN_OUT_DIR           ?= build/gate/scan_out
SCAN_OUT_NAME          ?= scan-out-sim
SCAN_OUT_SEED          ?= 1
SCAN_OUT_MODELS        := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
                          tb/models/fakeram7_2048x39.sv

.PHONY: scan-out-sim

# ----------------------------------------------------------------------------
# Gated scan outputs, functional phases and scan
# ----------------------------------------------------------------------------
scan-out-sim:
	@$(PYTHON) scripts/gate/scan_out.py --out $(SCAN_OUT_DIR) \
	  --top $(SCAN_OUT_TOP_NETLIST) --top-chains $(SCAN_OUT_TOP_CHAINS) \
	  --slice $(SCAN_OUT_SLICE_NETLIST) --slice-chains $(SCAN_OUT_SLICE_CHAINS) \
	  $(addprefix --model ,$(SCAN_OUT_MODELS)) \
	  $(addprefix --source ,tb/gate/gate_ahb_master.sv tb/gate/scan_out_tb.sv) \
	  || { echo "$(SCAN_OUT_NAME): FAIL, no design to run on"; exit 1; }
	@$(PYTHON) scripts/gate/run_bench.py --name $(SCAN_OUT_NAME) --log $(SCAN_OUT_DIR)/sim.log \
	  --note @$(SCAN_OUT_DIR)/design.txt \
	  -- $(call gate_sim,$(SCAN_OUT_DIR)/sim.f,scan_out_tb,$(SCAN_OUT_SEED))
