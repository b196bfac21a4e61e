# ============================================================================
# slice.mk : slice partition from RTL to layout views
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

SLICE          := $(BUILD)/slice
SLICE_DESIGN   := cfe_slice
SLICE_JSON     := designs/cfe_slice.json
SLICE_SDC      := constraints/cfe_slice.sdc
SLICE_SETTINGS := flow/slice/settings.tcl
SLICE_MACROS   := fakeram_256x128
SLICE_RTL      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SLICE_JSON)"))["files"]))')

COMMON_TCL     := flow/common/setup.tcl flow/common/rc.tcl flow/common/platform.mk \
                  flow/common/stages.mk flow/common/parasitics.tcl $(SLICE_SETTINGS) $(wildcard flow/slice/settings_$(GRADE).tcl) \
                  $(LAYOUT_HOOKS_FILE)

SLICE_ENV = BUILD_DIR=$(SLICE) DESIGN=$(SLICE_DESIGN) SDC=$(SLICE_SDC) \
  SETTINGS=$(SLICE_SETTINGS) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(call macro_lefs,$(SLICE_MACROS))' \
  SLOW_LIBS='$(SLOW_LIBS)' TYPICAL_LIBS='$(TYPICAL_LIBS)' FAST_LIBS='$(FAST_LIBS)' \
  MACRO_LIBS='$(call macro_libs,$(SLICE_MACROS))' RC_TCL=$(RC_TCL) \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules DONT_USE='$(DONT_USE)' \
  CELL_GDS='$(CELL_GDS)' STA='$(STA)'

.PHONY: slice-synth slice-floorplan slice-place slice-spares slice-cts slice-route slice-eco slice-final \
        slice-views slice-gds slice-image slice-routed-image slice-early slice-early-placed

# ============================================================================
# Synthesis
# ============================================================================
slice-synth: $(SLICE)/synth.v

$(SLICE)/hash/synth.sha: HASH_EXTRA = $(SLOW_LIBS) $(DONT_USE) $(SYNTH_EFFORT)
$(SLICE)/hash/synth.sha: FORCE $(SLICE_RTL) $(SLICE_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk
	$(content_hash)

$(SLICE)/synth.v: SYNTH_TOP        = $(SLICE_DESIGN)
$(SLICE)/synth.v: SYNTH_FILES      = $(SLICE_RTL)
$(SLICE)/synth.v: SYNTH_SDC        = $(SLICE_SDC)
$(SLICE)/synth.v: SYNTH_LIBS       = $(SLOW_LIBS) $(call macro_libs,$(SLICE_MACROS))
$(SLICE)/synth.v: SYNTH_LEFS       = $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(SLICE_MACROS))
$(SLICE)/synth.v: SYNTH_RC         = $(RC_TCL)
$(SLICE)/synth.v: SYNTH_DONT_USE   = $(DONT_USE)
$(SLICE)/synth.v: SYNTH_STAGES     = $(SLICE)/synth_stages
$(SLICE)/synth.v: $(SLICE)/hash/synth.sha
	$(synth_recipe)

# ============================================================================
# Layout stages
# ============================================================================
# Each stage reads the database of the one before and writes its own .odb
# and .def.
slice_stage = $(call run_layout,$(SLICE_ENV),$(SLICE),flow/slice/$(1).tcl,$(1))

$(SLICE)/hash/floorplan.sha: FORCE $(SLICE)/synth.v flow/slice/floorplan.tcl flow/slice/pins_release.tcl flow/slice/outline_release.tcl $(SLICE_SDC) $(COMMON_TCL)
	$(content_hash)
$(SLICE)/2_1_floorplan.odb: $(SLICE)/hash/floorplan.sha
	$(call slice_stage,floorplan)

$(SLICE)/hash/scan.sha: FORCE $(SLICE)/2_1_floorplan.odb flow/slice/scan.tcl flow/scan/swap.tcl $(SLICE_SDC) $(COMMON_TCL)
	$(content_hash)
$(SLICE)/2_2_scan.odb: $(SLICE)/hash/scan.sha
	$(call slice_stage,scan)

$(SLICE)/hash/power.sha: FORCE $(SLICE)/2_2_scan.odb flow/slice/power.tcl $(SLICE_SDC) $(COMMON_TCL)
	$(content_hash)
$(SLICE)/2_3_power.odb: $(SLICE)/hash/power.sha
	$(call slice_stage,power)

$(SLICE)/hash/gplace.sha: FORCE $(SLICE)/2_3_power.odb flow/slice/gplace.tcl $(SLICE_SDC) $(COMMON_TCL)
	$(content_hash)
$(SLICE)/3_1_gplace.odb: $(SLICE)/hash/gplace.sha
	$(call slice_stage,gplace)

$(SLICE)/hash/stitch.sha: FORCE $(SLICE)/3_1_gplace.odb flow/slice/stitch.tcl flow/scan/swap.tcl flow/scan/stitch.tcl $(SLICE_SDC) $(COMMON_TCL)
	$(content_hash)
$(SLICE)/3_2_stitch.odb: $(SLICE)/hash/stitch.sha
	$(call slice_stage,stitch)

$(SLICE)/hash/place.sha: FORCE $(SLICE)/3_2_stitch.odb flow/slice/place.tcl $(SLICE_SDC) $(COMMON_TCL)
	$(content_hash)
$(SLICE)/3_3_place.odb: $(SLICE)/hash/place.sha
	$(call slice_stage,place)

# Spare cells for a later metal-only fix, kept out of every repair
$(SLICE)/hash/spares.sha: FORCE $(SLICE)/3_3_place.odb flow/slice/spares.tcl flow/common/spares.tcl $(SLICE_SDC) $(COMMON_TCL)
	$(content_hash)
$(SLICE)/3_4_spares.odb: $(SLICE)/hash/spares.sha
	$(call slice_stage,spares)

$(SLICE)/hash/cts.sha: FORCE $(SLICE)/3_4_spares.odb flow/slice/cts.tcl flow/common/spares.tcl $(SLICE_SDC) $(COMMON_TCL)
	$(content_hash)
$(SLICE)/4_cts.odb: $(SLICE)/hash/cts.sha
	$(call slice_stage,cts)

$(SLICE)/hash/grt.sha: FORCE $(SLICE)/4_cts.odb flow/slice/grt.tcl $(SLICE_SDC) $(COMMON_TCL)
	$(content_hash)
$(SLICE)/5_1_grt.odb: $(SLICE)/hash/grt.sha
	$(call slice_stage,grt)

$(SLICE)/hash/route.sha: FORCE $(SLICE)/5_1_grt.odb flow/slice/route.tcl $(SLICE_SDC) $(COMMON_TCL)
	$(content_hash)
$(SLICE)/5_2_route.odb: $(SLICE)/hash/route.sha
	$(call slice_stage,route)

# The ECO stage (5_3_eco) is defined in flow/eco.mk
$(SLICE)/hash/final.sha: FORCE $(SLICE)/5_3_eco.odb flow/slice/final.tcl $(SLICE_SDC) $(COMMON_TCL)
	$(content_hash)
$(SLICE)/6_final.odb: $(SLICE)/hash/final.sha
	$(call slice_stage,final)

$(SLICE)/hash/views.sha: FORCE $(SLICE)/6_final.odb flow/slice/views.tcl $(SLICE_SDC) $(COMMON_TCL)
	$(content_hash)
$(SLICE)/views/$(SLICE_DESIGN).lef: $(SLICE)/hash/views.sha
	$(call run_layout,VIEW_CORNER=fast $(SLICE_ENV),$(SLICE),flow/slice/views.tcl,views_fast)
	$(call run_layout,VIEW_CORNER=typical $(SLICE_ENV),$(SLICE),flow/slice/views.tcl,views_typical)
	$(call run_layout,VIEW_CORNER=slow $(SLICE_ENV),$(SLICE),flow/slice/views.tcl,views_slow)

# ============================================================================
# GDS
# ============================================================================
# The stream is merged from the final DEF and the kit's cell streams. The
# SRAMs have no layout in the kit and stay empty cells.
SLICE_GDS_LEFS := $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(SLICE_MACROS))

$(SLICE)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt flow/slice.mk
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(abspath $(SLICE_GDS_LEFS)) --reference-dir $(abspath $(SLICE))

$(SLICE)/final.gds: $(SLICE)/6_final.odb $(SLICE)/klayout.lyt scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $(SLICE)/final.def --tech $(SLICE)/klayout.lyt --design $(SLICE_DESIGN) \
	  --cells $(CELL_GDS) --allow-empty 'fakeram.*' \
	  --out $(SLICE)/final.tmp.gds > $(SLICE)/logs/gds.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/gds.log; exit 1; }
	mv $(SLICE)/final.tmp.gds $@

slice-floorplan: $(SLICE)/2_3_power.odb
slice-place:     $(SLICE)/3_3_place.odb
slice-spares:    $(SLICE)/3_4_spares.odb
slice-cts:       $(SLICE)/4_cts.odb
slice-route:     $(SLICE)/5_2_route.odb
slice-eco:       $(SLICE)/5_3_eco.odb
slice-final:     $(SLICE)/6_final.odb
slice-views:     $(SLICE)/views/$(SLICE_DESIGN).lef
slice-gds:       $(SLICE)/final.gds

# ============================================================================
# Pictures and early sign-off
# ============================================================================
$(SLICE)/placed.png: $(SLICE)/3_3_place.odb flow/common/image.tcl
	$(SLICE_ENV) IMAGE_DEF=$(SLICE)/3_3_place.def IMAGE_FILE=$@ $(DRAW) flow/common/image.tcl \
	  > $(SLICE)/logs/image.log 2>&1 || { tail -20 $(SLICE)/logs/image.log; exit 1; }
slice-image: $(SLICE)/placed.png

$(SLICE)/final.png: $(SLICE)/6_final.odb flow/common/image.tcl
	$(SLICE_ENV) IMAGE_DEF=$(SLICE)/final.def IMAGE_FILE=$@ $(DRAW) flow/common/image.tcl \
	  > $(SLICE)/logs/image_final.log 2>&1 || { tail -20 $(SLICE)/logs/image_final.log; exit 1; }

# Routed layout for the run record, small enough to commit
runs/cfe_slice$(GRADE_SUFFIX)_routed.png: $(SLICE)/6_final.odb flow/common/image.tcl
	$(SLICE_ENV) IMAGE_DEF=$(SLICE)/final.def IMAGE_FILE=$(abspath $@) IMAGE_RESOLUTION=0.4 $(DRAW) \
	  flow/common/image.tcl > $(SLICE)/logs/image_routed.log 2>&1 \
	  || { tail -20 $(SLICE)/logs/image_routed.log; exit 1; }
slice-routed-image: runs/cfe_slice$(GRADE_SUFFIX)_routed.png

slice-early: $(SLICE)/synth.v
	$(SIGNOFF) run $(SLICE_CONFIG) --early $(SLICE)/synth.v --out $(BUILD)/signoff_early_slice

slice-early-placed: $(SLICE)/3_4_spares.odb
	$(SIGNOFF) run $(SLICE_CONFIG) --early $(SLICE)/3_4_spares.def --out $(BUILD)/signoff_early_slice_placed

# A script of one's own in the slice's setting: make slice-run SCRIPT=FILE
.PHONY: slice-run
slice-run:
	$(SLICE_ENV) $(PNR) $(SCRIPT)
