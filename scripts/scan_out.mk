# ============================================================================
# scan_out.mk : scan_out gating by scan_en in the top netlist
# ============================================================================
ifndef gate_sim
include tools/sim.mk
endif

PYTHON                 ?= python3
SCAN_OUT_TOP_NETLIST   ?= $(TOP)/final.v
SCAN_OUT_TOP_CHAINS    ?= $(TOP)/reports/scan_chains.txt
SCAN_OUT_SLICE_NETLIST ?= $(SLICE)/final.v
SCAN_OUT_SLICE_CHAINS  ?= $(SLICE)/reports/scan_chains.txt
SCAN_OUT_DIR           ?= $(BUILD)/gate/scan_out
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

# ----------------------------------------------------------------------------
# Strobe: scan_en to every scan_out at SS
# ----------------------------------------------------------------------------
# Reads the final top and the parasitics of its whole sign-off run, never
# makes them.
STROBE_DIR      ?= $(BUILD)/scan_strobe
STROBE_NETLIST  ?= $(TOP)/final.v
STROBE_SPEF     ?= $(SIGNOFF_TOP_DIR)/parasitics/SS.spef
STROBE_LIMIT_NS ?= 5.0
STROBE_LIBS      = $(SLOW_LIBS) $(call macro_libs,$(TOP_RAMS)) $(SLICE)/views/cfe_slice_slow.lib

strobe_run = STROBE_LIBS='$(1)' STROBE_NETLIST=$(2) STROBE_TOP=cfe_top STROBE_SPEF=$(3) STROBE_SDC=$(4) \
  STROBE_LIMIT_NS=$(STROBE_LIMIT_NS) STROBE_OUT=$(5) $(TIMER) scripts/scan_strobe.tcl

.PHONY: scan-strobe scan-strobe-selftest

scan-strobe:
	@mkdir -p $(STROBE_DIR)
	@for file in $(STROBE_NETLIST) $(STROBE_SPEF) $(SLICE)/views/cfe_slice_slow.lib; do \
	  test -s $$file || { echo "scan-strobe: FAIL, $$file is missing"; exit 1; }; done
	@$(call strobe_run,$(STROBE_LIBS),$(STROBE_NETLIST),$(STROBE_SPEF),constraints/cfe_top_shift.sdc,$(STROBE_DIR)/strobe.txt) \
	  > $(STROBE_DIR)/strobe.log 2>&1; status=$$?; \
	  grep '^strobe:' $(STROBE_DIR)/strobe.log || tail -5 $(STROBE_DIR)/strobe.log; \
	  test $$status -eq 0 && grep -q '^strobe: PASS' $(STROBE_DIR)/strobe.log

# An output that scan_en does not reach must fail the check
scan-strobe-selftest:
	@mkdir -p $(STROBE_DIR)
	@$(call strobe_run,$(SLOW_LIBS),tests/cases/scan_strobe_ungated.v,,tests/cases/scan_strobe.sdc,$(STROBE_DIR)/selftest.txt) \
	  > $(STROBE_DIR)/selftest.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "scan-strobe-selftest: FAIL, an ungated scan output passed"; exit 1; fi; \
	  grep -q '^scan_out\[0\] *no path from scan_en' $(STROBE_DIR)/selftest.txt \
	    || { tail -5 $(STROBE_DIR)/selftest.log; echo "scan-strobe-selftest: FAIL, the check did not reach its verdict"; exit 1; }; \
	  grep -q '^scan_out\[1\] .* met' $(STROBE_DIR)/selftest.txt \
	    || { echo "scan-strobe-selftest: FAIL, the gated output was not timed"; exit 1; }; \
	  echo "scan-strobe-selftest: PASS, the ungated output fails: $$(grep '^strobe:' $(STROBE_DIR)/selftest.log)"
