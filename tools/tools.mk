# ============================================================================
# tools.mk : tool commands and the synthesis recipe
# ============================================================================
# Every rule outside tools/ runs these variables, never a tool by name.

THREADS       ?= 8
TOOLS_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Tool commands
# ----------------------------------------------------------------------------
SYNTH_TOOL    := gatesyn
PNR_TOOL      := laypnr
SIM_TOOL      := poppy
EQUIV_TOOL    := eqcheck
DRAW_TOOL     := openroad
STA_TOOL      := openroad
SIGNOFF       := signoff

# Run a layout script: $(PNR) SCRIPT, with LOG set by the rule
PNR           = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

# Draw a layout from DEF; the place-and-route tool draws no picture
DRAW          = QT_QPA_PLATFORM=offscreen $(DRAW_TOOL) -exit -no_splash -threads $(THREADS)

# Timing, extraction and drop analysis of the hand-off in the sign-off
# command's own timer
STA           = $(STA_TOOL) -exit -no_splash -threads $(THREADS)

# Timing of netlists and SPEF without a layout database, in the same timing
# engine as the sign-off command; sessions run side by side, so each gets a
# share of the threads
TIMER_TOOL    := sta
TIMER_THREADS ?= 4
TIMER         = $(TIMER_TOOL) -no_splash -exit -threads $(TIMER_THREADS)

# The layout scripts source this file for the tool's own commands
LAYOUT_HOOKS_FILE := $(TOOLS_DIR)/layout_hooks.tcl
export LAYOUT_HOOKS := $(abspath $(LAYOUT_HOOKS_FILE))

# Layout stage log: fails on constraints that match nothing
STAGE_LOG_CHECK = $(TOOLS_DIR)/stage_log_check.sh

# Equivalence of a netlist with its RTL: see tools/eqcheck.sh
EQUIV         = $(TOOLS_DIR)/eqcheck.sh

# Tool versions, for run records
tool_versions = { $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(EQUIV_TOOL) --version; } 2>&1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Target-specific variables: SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_LIBS
# (kit cells first, macros last), SYNTH_LEFS, SYNTH_RC, SYNTH_BLACKBOXES,
# SYNTH_DONT_USE, SYNTH_DONT_TOUCH, SYNTH_STAGES. The netlist is the target.
SYNTH_EFFORT  ?= medium

define synth_recipe
	@mkdir -p $(dir $@)logs
	SYNTH_TOP='$(SYNTH_TOP)' SYNTH_FILES='$(SYNTH_FILES)' SYNTH_INCLUDES='$(SYNTH_INCLUDES)' \
	SYNTH_SDC='$(SYNTH_SDC)' SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS='$(SYNTH_LIBS)' \
	SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_RC='$(SYNTH_RC)' SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_DONT_TOUCH='$(SYNTH_DONT_TOUCH)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_THREADS=$(THREADS) \
	SYNTH_STAGES='$(SYNTH_STAGES)' SYNTH_REPORTS='$(dir $@)reports' SYNTH_OUT='$@.tmp' \
	$(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl > $(dir $@)logs/synth.log 2>&1 \
	  || { tail -30 $(dir $@)logs/synth.log; exit 1; }
	mv $@.tmp $@
endef
