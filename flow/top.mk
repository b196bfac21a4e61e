# ============================================================================
# top.mk : top level from RTL to GDS, slices as hardened blocks
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
ifndef SYNTH_TOOL
include tools/tools.mk
endif
ifndef PLATFORM_DIR
include flow/common/platform.mk
endif
ifndef CORE_PERIOD_PS
include flow/common/grade.mk
endif
ifndef run_layout
include flow/common/stages.mk
endif

TOP          := $(BUILD)/top$(OUTLINE_SUFFIX)
TOP_DESIGN   := cfe_top
TOP_JSON     := designs/cfe_top.json
TOP_SDC      := constraints/cfe_top.sdc
TOP_MODE_SDC := constraints/cfe_top.sdc constraints/cfe_top_p23off.sdc constraints/cfe_top_shift.sdc
TOP_SETTINGS := flow/top/settings.tcl
TOP_RAMS     := fakeram7_2048x39 fakeram_256x128 fakeram_256x64
TOP_RTL      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_JSON)"))["files"]))')

# The slice comes as its layout views. Until its flow has written them, a
# placeholder LEF of the planned size can be given: make top-floorplan
# SLICE_LEF=FILE.
SLICE_VIEWS  := $(SLICE)/views
SLICE_LEF    ?= $(SLICE_VIEWS)/cfe_slice.lef
SLICE_LIBS_SLOW := $(wildcard $(SLICE_VIEWS)/cfe_slice_slow.lib)
SLICE_LIBS_FAST := $(wildcard $(SLICE_VIEWS)/cfe_slice_fast.lib)

COMMON_TCL   := flow/common/setup.tcl flow/common/rc.tcl flow/common/platform.mk \
                flow/common/stages.mk flow/common/parasitics.tcl $(TOP_SETTINGS) $(wildcard flow/top/settings_$(GRADE).tcl) \
                $(wildcard flow/top/settings_$(OUTLINE).tcl) \
                $(LAYOUT_HOOKS_FILE)

TOP_ENV = BUILD_DIR=$(TOP) DESIGN=$(TOP_DESIGN) SDC=$(TOP_SDC) \
  SETTINGS=$(TOP_SETTINGS) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
  MACRO_LEFS='$(call macro_lefs,$(TOP_RAMS)) $(SLICE_LEF)' \
  SLOW_LIBS='$(SLOW_LIBS) $(SLICE_LIBS_SLOW)' TYPICAL_LIBS='$(TYPICAL_LIBS)' \
  FAST_LIBS='$(FAST_LIBS) $(SLICE_LIBS_FAST)' \
  MACRO_LIBS='$(call macro_libs,$(TOP_RAMS))' \
  RC_TCL=$(RC_TCL) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules DONT_USE='$(DONT_USE)' \
  CELL_GDS='$(CELL_GDS)' THREADS=$(THREADS) STA='$(STA)'

.PHONY: top-synth top-floorplan top-scan top-grid top-pins top-place top-spares top-ir top-cts top-grt \
        top-route top-eco top-final top-gds top-image top-routed-image top-check top-check-final top-power-sources top-early \
        top-early-placed top-flat-timing

# ============================================================================
# Synthesis
# ============================================================================
# The slices are black boxes here, so their RTL gives only their ports.
top-synth: $(TOP)/synth.v

# Every output of slices 2 and 3 keeps its own clamp, read or not
TOP_DONT_TOUCH := *u_clamp*

$(TOP)/hash/synth.sha: HASH_EXTRA = $(SLOW_LIBS) $(DONT_USE) $(SYNTH_EFFORT) $(TOP_DONT_TOUCH)
$(TOP)/hash/synth.sha: FORCE $(TOP_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk
	$(content_hash)

$(TOP)/synth.v: SYNTH_TOP        = $(TOP_DESIGN)
$(TOP)/synth.v: SYNTH_FILES      = $(TOP_RTL)
$(TOP)/synth.v: SYNTH_SDC        = $(TOP_SDC)
$(TOP)/synth.v: SYNTH_LIBS       = $(SLOW_LIBS) $(call macro_libs,$(TOP_RAMS))
$(TOP)/synth.v: SYNTH_LEFS       = $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP_RAMS))
$(TOP)/synth.v: SYNTH_RC         = $(RC_TCL)
$(TOP)/synth.v: SYNTH_BLACKBOXES = cfe_slice
$(TOP)/synth.v: SYNTH_DONT_USE   = $(DONT_USE)
$(TOP)/synth.v: SYNTH_DONT_TOUCH = $(TOP_DONT_TOUCH)
$(TOP)/synth.v: SYNTH_STAGES     = $(TOP)/synth_stages
$(TOP)/synth.v: $(TOP)/hash/synth.sha
	$(synth_recipe)

# ============================================================================
# Layout stages
# ============================================================================
# Each stage reads the database of the one before and writes its own .odb
# and .def.
top_stage = $(call run_layout,$(TOP_ENV),$(TOP),flow/top/$(1).tcl,$(1))

# $(call top_step,STAGE,DATABASE,PREVIOUS,EXTRA INPUTS)
define top_step
$(TOP)/hash/$(1).sha: FORCE $(3) flow/top/$(1).tcl $(4) $$(COMMON_TCL)
	$$(content_hash)
$(TOP)/$(2).odb: $(TOP)/hash/$(1).sha
	$$(call top_stage,$(1))
endef

# The slice views are read, never made, from here: their checksum goes into
# the hash of every stage, so the slice's own flow does not run from a top
# target, and a new slice timing view times the placement and repairs again.
$(TOP)/hash/%.sha: HASH_EXTRA = $(shell cat $(SLICE_LEF) $(SLICE_LIBS_SLOW) $(SLICE_LIBS_FAST) | sha256sum)
$(eval $(call top_step,floorplan,2_1_floorplan,$(TOP)/synth.v flow/top/outline_release.tcl))
$(eval $(call top_step,scan,2_2_scan,$(TOP)/2_1_floorplan.odb,flow/scan/swap.tcl))
$(eval $(call top_step,grid,2_3_grid,$(TOP)/2_2_scan.odb))
$(eval $(call top_step,pins,2_4_pins,$(TOP)/2_3_grid.odb,flow/top/pins_release.tcl flow/top/pins_query.tcl))
$(eval $(call top_step,gplace,3_1_gplace,$(TOP)/2_4_pins.odb,$(TOP_SDC) flow/common/spares.tcl))
$(eval $(call top_step,stitch,3_2_stitch,$(TOP)/3_1_gplace.odb,flow/scan/swap.tcl flow/scan/stitch.tcl))
$(eval $(call top_step,place,3_3_place,$(TOP)/3_2_stitch.odb,$(TOP_SDC)))
$(eval $(call top_step,spares,3_4_spares,$(TOP)/3_3_place.odb,flow/common/spares.tcl))
$(eval $(call top_step,cts,4_cts,$(TOP)/3_4_spares.odb,$(TOP_SDC) flow/common/spares.tcl))
$(eval $(call top_step,grt,5_1_grt,$(TOP)/4_cts.odb,$(TOP_SDC)))
$(eval $(call top_step,route,5_2_route,$(TOP)/5_1_grt.odb))
# The ECO stage (5_3_eco) is defined in flow/eco.mk
$(eval $(call top_step,final,6_final,$(TOP)/5_3_eco.odb,$(TOP_SDC)))

top-floorplan: $(TOP)/2_1_floorplan.odb
top-scan:      $(TOP)/2_2_scan.odb
top-grid:      $(TOP)/2_3_grid.odb
top-pins:      $(TOP)/2_4_pins.odb
top-place:     $(TOP)/3_3_place.odb
top-spares:    $(TOP)/3_4_spares.odb
top-cts:       $(TOP)/4_cts.odb
top-grt:       $(TOP)/5_1_grt.odb
top-route:     $(TOP)/5_2_route.odb
top-eco:       $(TOP)/5_3_eco.odb
top-final:     $(TOP)/6_final.odb

# Early static drop of the placed grid. The slice's cell power is estimated
# on the slice's own routed layout, read but never made from here.
SLICE_POWER_ENV = SLICE_DB=$(SLICE)/6_final.odb SLICE_SDC=constraints/cfe_slice.sdc \
  SLICE_SPEF=$(SLICE)/final.spef SLICE_MACRO_LIBS='$(call macro_libs,fakeram_256x128)'

$(TOP)/reports/ir_early.rpt: $(TOP)/3_3_place.odb flow/top/ir.tcl flow/top/slice_power.tcl $(COMMON_TCL)
	$(call run_layout,$(TOP_ENV) $(SLICE_POWER_ENV),$(TOP),flow/top/slice_power.tcl,slice_power)
	$(call top_stage,ir)
top-ir: $(TOP)/reports/ir_early.rpt

# ============================================================================
# GDS
# ============================================================================
# The slices come as their own GDS. The SRAMs have no layout in the kit and
# stay empty cells.
TOP_GDS_LEFS := $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP_RAMS)) $(SLICE_LEF)

$(TOP)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt flow/top.mk
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(abspath $(TOP_GDS_LEFS)) --reference-dir $(abspath $(TOP))

# The slice's stream holds the standard cells it uses as well. Each cell is
# taken once, from the kit, because reading both streams into one layout
# added their shapes twice.
$(TOP)/final.gds: $(TOP)/6_final.odb $(TOP)/klayout.lyt $(SLICE)/final.gds scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $(TOP)/final.def --tech $(TOP)/klayout.lyt --design $(TOP_DESIGN) \
	  --cells $(CELL_GDS) --blocks $(SLICE)/final.gds --allow-empty 'fakeram.*' \
	  --out $(TOP)/final.tmp.gds > $(TOP)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP)/logs/gds.log; exit 1; }
	mv $(TOP)/final.tmp.gds $@
top-gds: $(TOP)/final.gds

# ============================================================================
# Pictures, floorplan check and early sign-off
# ============================================================================
$(TOP)/placed.png: $(TOP)/3_3_place.odb flow/common/image.tcl
	$(TOP_ENV) IMAGE_DEF=$(TOP)/3_3_place.def IMAGE_FILE=$@ $(DRAW) flow/common/image.tcl \
	  > $(TOP)/logs/image.log 2>&1 || { tail -20 $(TOP)/logs/image.log; exit 1; }
top-image: $(TOP)/placed.png

# Routed layout for the run record, small enough to commit
runs/cfe_top$(GRADE_SUFFIX)_routed.png: $(TOP)/6_final.odb flow/top/image.tcl
	$(TOP_ENV) IMAGE_DEF=$(TOP)/final.def IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=560 $(DRAW) flow/top/image.tcl \
	  > $(TOP)/logs/image_routed.log 2>&1 || { tail -20 $(TOP)/logs/image_routed.log; exit 1; }
top-routed-image: runs/cfe_top$(GRADE_SUFFIX)_routed.png

# Picture of any stage's DEF for a run record:
# make top-picture PICTURE_DEF=FILE.def PICTURE=runs/NAME.png
.PHONY: top-picture
top-picture:
	$(TOP_ENV) IMAGE_DEF=$(PICTURE_DEF) IMAGE_FILE=$(abspath $(PICTURE)) IMAGE_WIDTH=560 $(DRAW) flow/top/image.tcl \
	  > $(TOP)/logs/picture.log 2>&1 || { tail -20 $(TOP)/logs/picture.log; exit 1; }

top-check: $(TOP)/3_4_spares.odb
	python3 scripts/check_floorplan.py --level top --def $(TOP)/3_4_spares.def --settings $(TOP_SETTINGS) \
	  --floorplan $(TOP)/2_1_floorplan.def --placed $(TOP)/3_4_spares.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP_RAMS)) $(SLICE_LEF)
	python3 scripts/power_sources.py --check --bumps $(TOP)/bumps.csv --def $(TOP)/3_4_spares.def \
	  --config signoff/cfe_top_common.toml

# The same rules on the routed top, where repair could still have merged or
# buffered a clamp
top-check-final: $(TOP)/6_final.odb
	python3 scripts/check_floorplan.py --level top --def $(TOP)/final.def --settings $(TOP_SETTINGS) \
	  --floorplan $(TOP)/2_1_floorplan.def --placed $(TOP)/3_4_spares.def --routed $(TOP)/final.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP_RAMS)) $(SLICE_LEF)

# Sign-off feed points under the bump pads, written into the configuration
top-power-sources: $(TOP)/6_final.odb
	python3 scripts/power_sources.py --bumps $(TOP)/bumps.csv --def $(TOP)/final.def \
	  --config signoff/cfe_top_common.toml

top-early: $(TOP)/synth.v
	$(SIGNOFF) run $(TOP_CONFIG) --early $(TOP)/synth.v --out $(BUILD)/signoff_early_top

top-early-placed: $(TOP)/3_4_spares.odb
	$(SIGNOFF) run $(TOP_CONFIG) --early $(TOP)/3_4_spares.def --out $(BUILD)/signoff_early_top_placed

# A script of one's own in the top's setting: make top-run SCRIPT=FILE
.PHONY: top-run
top-run:
	$(TOP_ENV) $(PNR) $(SCRIPT)

# ============================================================================
# Flat timing
# ============================================================================
# The top and every slice copy from their final netlists and parasitics, in
# each mode at the slow and the fast corner, one session each.
# FLAT_LAYOUT names the top's build: the released top, or the ECO's
FLAT_LAYOUT    ?= $(TOP)
FLAT_LAYOUT_DB ?= $(TOP)/6_final.odb
FLAT_DIR     := $(FLAT_LAYOUT)/flat
FLAT_MODES   := func func_p23off shift
FLAT_CORNERS := slow fast
FLAT_SDC_func        := constraints/cfe_top.sdc
FLAT_SDC_func_p23off := constraints/cfe_top_p23off.sdc
FLAT_SDC_shift       := constraints/cfe_top_shift.sdc
FLAT_LIBS_slow := $(SLOW_LIBS) $(call macro_libs,$(TOP_RAMS))
FLAT_LIBS_fast := $(FAST_LIBS) $(call macro_libs,$(TOP_RAMS))

# The parasitics are extracted by the sign-off timer's tool with the kit's
# via resistance, as the hand-off's are. The layout tool's own extraction
# leaves via resistance out and read the register fabric's read path 16 ps
# slower than sign-off in run R2.
FLAT_SPEF_TOP   := $(FLAT_DIR)/$(TOP_DESIGN).spef
FLAT_SPEF_SLICE := $(FLAT_DIR)/cfe_slice.spef

$(FLAT_SPEF_TOP): $(FLAT_LAYOUT_DB) flow/common/parasitics.tcl
	@mkdir -p $(FLAT_DIR)
	$(TOP_ENV) BUILD_DIR=$(FLAT_LAYOUT) HANDOFF_SPEF=$@ $(STA) flow/common/parasitics.tcl > $(FLAT_DIR)/spef_top.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/spef_top.log; exit 1; }

$(FLAT_SPEF_SLICE): $(SLICE)/6_final.odb flow/common/parasitics.tcl
	@mkdir -p $(FLAT_DIR)
	$(SLICE_ENV) HANDOFF_SPEF=$@ $(STA) flow/common/parasitics.tcl > $(FLAT_DIR)/spef_slice.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/spef_slice.log; exit 1; }

# Port budgets count from the reference pins of the top's sign-off run, in
# its constraints as read at that mode and corner. The same pins are named in
# the hand-off constraints.
flat_references = $(SIGNOFF_TOP_DIR)/timing/$(1)/$(if $(filter slow,$(2)),SS,FF)/effective.sdc

flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_DIR) FLAT_TOP=$(TOP_DESIGN) \
  FLAT_LIBS='$(FLAT_LIBS_$(2))' FLAT_NETLISTS='$(SLICE)/final.v $(FLAT_LAYOUT)/final.v' \
  FLAT_TOP_SPEF=$(FLAT_SPEF_TOP) FLAT_BLOCK_SPEF=$(FLAT_SPEF_SLICE) \
  FLAT_BLOCKS='u_slice0 u_slice1 u_slice2 u_slice3' FLAT_SDC='$(FLAT_SDC_$(1))' \
  FLAT_REFERENCES=$(call flat_references,$(1),$(2))

# The sessions run side by side, FLAT_JOBS at a time, each with the timer's
# share of threads; a session that fails or writes no report fails the check.
FLAT_JOBS   ?= 3
FLAT_RUNS   := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
flat_corner  = $(lastword $(subst _, ,$(1)))
flat_mode    = $(patsubst %_$(call flat_corner,$(1)),%,$(1))

top-flat-timing: $(FLAT_LAYOUT_DB) $(FLAT_SPEF_TOP) $(FLAT_SPEF_SLICE)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(addprefix $(FLAT_DIR)/,$(addsuffix .rpt,$(FLAT_RUNS)))
	@$(MAKE) --no-print-directory -j$(FLAT_JOBS) $(addprefix flat-session-,$(FLAT_RUNS))
	@for run in $(FLAT_RUNS); do cat $(FLAT_DIR)/$$run.rpt || exit 1; done

flat-session-%:
	@$(call flat_env,$(call flat_mode,$*),$(call flat_corner,$*)) $(TIMER) scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/$*.log 2>&1 || { tail -20 $(FLAT_DIR)/$*.log; exit 1; }

# ============================================================================
# Level correlation
# ============================================================================
# Each slice pin group's worst slack with the slice as its Liberty view, as
# the top's sign-off times it, beside the flat reading, in func and shift.
# Reads the grade's whole sign-off runs and the slice's views,
# never makes them.
LC_DIR     ?= $(BUILD)/level_correlation
LC_MODES   := func shift
LC_SDC_func  := constraints/cfe_top.sdc
LC_SDC_shift := constraints/cfe_top_shift.sdc
lc_spef_corner = $(if $(filter slow,$(1)),SS,FF)

# $(call lc_env,LEVEL,MODE,CORNER)
lc_env = LC_LEVEL=$(1) LC_MODE=$(2) LC_CORNER=$(3) LC_OUT=$(LC_DIR) LC_TOP=$(TOP_DESIGN) \
  LC_BLOCKS='u_slice0 u_slice1 u_slice2 u_slice3' LC_SDC='$(LC_SDC_$(2))' \
  LC_TOP_SPEF=$(SIGNOFF_TOP_DIR)/parasitics/$(call lc_spef_corner,$(3)).spef \
  LC_BLOCK_SPEF=$(SIGNOFF_SLICE_DIR)/parasitics/$(call lc_spef_corner,$(3)).spef \
  $(if $(filter view,$(1)), \
    LC_LIBS='$(FLAT_LIBS_$(3)) $(SLICE_VIEWS)/cfe_slice_$(3).lib' \
    LC_NETLISTS='$(SIGNOFF_TOP_DIR)/layout/final.v', \
    LC_LIBS='$(FLAT_LIBS_$(3))' \
    LC_NETLISTS='$(SIGNOFF_SLICE_DIR)/layout/final.v $(SIGNOFF_TOP_DIR)/layout/final.v' \
    LC_REFERENCES=$(call flat_references,$(2),$(3)))

LC_KNOWN   := flow/top/level_differences$(GRADE_SUFFIX).tsv

# The sessions run one at a time by default, each with the timer's threads
LC_JOBS     ?= 1
LC_SESSIONS := $(foreach level,view flat,$(foreach mode,$(LC_MODES),$(foreach corner,slow fast,$(level)-$(mode)-$(corner))))

.PHONY: level-correlation
level-correlation:
	@mkdir -p $(LC_DIR)
	@rm -f $(LC_DIR)/*.tsv $(LC_DIR)/*.txt
	@$(MAKE) --no-print-directory -j$(LC_JOBS) $(addprefix lc-session-,$(LC_SESSIONS))
	@status=0; for mode in $(LC_MODES); do \
	  LC_LEVEL=table LC_MODE=$$mode LC_OUT=$(LC_DIR) LC_KNOWN=$(LC_KNOWN) $(TIMER) scripts/level_correlation.tcl \
	    || status=1; \
	done; exit $$status

# The table fails on a group 8 ps apart, on an unparsed reading and on a
# missing one, and passes the readings of run LC3
lc_case = LC_LEVEL=table LC_MODE=case LC_IN=tests/cases/level_correlation/$(1) LC_OUT=$(LC_DIR)/case_$(1) \
  LC_KNOWN=$(LC_KNOWN) $(TIMER) scripts/level_correlation.tcl > $(LC_DIR)/case_$(1).log 2>&1

.PHONY: level-correlation-selftest
level-correlation-selftest:
	@mkdir -p $(LC_DIR)
	@$(call lc_case,good) || { echo "level-correlation-selftest: agreeing readings failed"; exit 1; }
	@$(call lc_case,offset); test $$? -eq 1 && grep -q "1 rows of mode case differ" $(LC_DIR)/case_offset.log \
	  || { echo "level-correlation-selftest: a group 8 ps apart passed"; exit 1; }
	@$(call lc_case,unparsed); test $$? -eq 1 && grep -q "unparsed line" $(LC_DIR)/case_unparsed.log \
	  || { echo "level-correlation-selftest: an unparsed reading passed"; exit 1; }
	@$(call lc_case,missing); test $$? -eq 1 && grep -q "is missing" $(LC_DIR)/case_missing.log \
	  || { echo "level-correlation-selftest: a missing reading passed"; exit 1; }
	@echo "level-correlation-selftest: every bad input fails"

lc-session-%:
	@$(call lc_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*))) \
	  $(TIMER) scripts/level_correlation.tcl > $(LC_DIR)/$*.log 2>&1 || { tail -20 $(LC_DIR)/$*.log; exit 1; }
