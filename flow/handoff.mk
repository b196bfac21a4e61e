# ============================================================================
# handoff.mk : views of both levels for chip integration
# ============================================================================
# The views are read from the finished layouts of $(SLICE) and of the top
# in $(HANDOFF_TOP_BUILD) and never make them: run slice-views and top-gds
# first. Logs, reports and intermediate files stay beside the
# views in $(HANDOFF).

HANDOFF          ?= $(BUILD)/handoff
HANDOFF_SLICE     = $(HANDOFF)/$(SLICE_DESIGN)
HANDOFF_TOP       = $(HANDOFF)/$(TOP_DESIGN)
HANDOFF_WORK      = $(HANDOFF)/work
HANDOFF_REPORTS   = $(HANDOFF)/reports
HANDOFF_CORNERS  := slow typical fast
HANDOFF_MODES    := func func_p23off shift

# Sign-off's name of each corner, and the sign-off run whose report the
# standalone constraints are held against
HANDOFF_SIGNOFF_CORNER_slow    := SS
HANDOFF_SIGNOFF_CORNER_typical := TT
HANDOFF_SIGNOFF_CORNER_fast    := FF
HANDOFF_SIGNOFF_cfe_slice      ?= $(SIGNOFF_SLICE_DIR)
HANDOFF_SIGNOFF_cfe_top        ?= $(SIGNOFF_TOP_DIR)

# Top of the hand-off
HANDOFF_TOP_BUILD ?= $(TOP)
HANDOFF_TOP_DB    ?= $(HANDOFF_TOP_BUILD)/6_final.odb

# Constraints of each mode and level
HANDOFF_SDC_cfe_slice_func        := constraints/cfe_slice.sdc
HANDOFF_SDC_cfe_slice_func_p23off := constraints/cfe_slice.sdc
HANDOFF_SDC_cfe_slice_shift       := constraints/cfe_slice_shift.sdc
HANDOFF_SDC_cfe_top_func          ?= constraints/cfe_top.sdc
HANDOFF_SDC_cfe_top_func_p23off   ?= constraints/cfe_top_p23off.sdc
HANDOFF_SDC_cfe_top_shift         ?= constraints/cfe_top_shift.sdc

# Supplies on each level's pins: power, then ground
HANDOFF_POWER_cfe_slice  := VDD
HANDOFF_POWER_cfe_top    := VDD VDD_P23
HANDOFF_GROUND           := VSS

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
HANDOFF_TCL = flow/common/setup.tcl flow/common/rc.tcl $(SLICE_SETTINGS) $(TOP_SETTINGS) \
  flow/handoff/session.tcl

HANDOFF_SLICE_VIEWS = $(SLICE)/views
HANDOFF_TOP_SDCS = $(sort $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_cfe_top_$(mode))))
HANDOFF_INPUTS = $(SLICE)/6_final.odb $(SLICE)/final.def $(SLICE)/final.gds $(SLICE)/synth.v $(SLICE)/final.v \
  $(HANDOFF_SLICE_VIEWS)/$(SLICE_DESIGN).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/$(SLICE_DESIGN)_$(corner).lib) \
  $(HANDOFF_TOP_DB) $(HANDOFF_TOP_BUILD)/final.def $(HANDOFF_TOP_BUILD)/final.gds $(HANDOFF_TOP_BUILD)/final.v \
  $(HANDOFF_TOP_BUILD)/final.spef $(HANDOFF_TOP_SDCS) $(TOP)/synth.v $(TOP)/bumps.csv

# The databases have rules of their own in the level's make file, which a
# prerequisite would run. Their names, sizes and dates go into a hash
# instead, so every view is remade when a layout changes.
$(HANDOFF)/hash/inputs.sha: HASH_EXTRA = $(shell stat -c '%n %s %Y' $(HANDOFF_INPUTS) 2>/dev/null)
$(HANDOFF)/hash/inputs.sha: FORCE
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  [ -f $$file ] || { echo "handoff: $$file is missing"; missing=1; }; done; \
	[ $$missing = 0 ] || { echo "handoff: build the layouts and the slice views first"; exit 1; }
	$(content_hash)

HANDOFF_STAMP = $(HANDOFF)/hash/inputs.sha

# The top's files have rules of their own in top.mk, so the stamp stands
# in for every file of the top's build.
# $(call handoff_sources,FILES)
handoff_sources = $(foreach file,$(1),$(if $(filter $(HANDOFF_TOP_BUILD)/%,$(file)),$(HANDOFF_STAMP),$(file)))

# Layout sessions of each level. The top reads the slice views of $(SLICE),
# which replace the ones that TOP_ENV names, and the layout and functional
# constraints of $(HANDOFF_TOP_BUILD), which replace those of $(TOP).
HANDOFF_ENV_cfe_slice = $(SLICE_ENV) HANDOFF_WORK=$(HANDOFF_WORK)
HANDOFF_ENV_cfe_top   = $(TOP_ENV) HANDOFF_WORK=$(HANDOFF_WORK) \
  MACRO_LEFS='$(call macro_lefs,$(TOP_RAMS)) $(HANDOFF_SLICE_VIEWS)/$(SLICE_DESIGN).lef' \
  SLOW_LIBS='$(SLOW_LIBS) $(HANDOFF_SLICE_VIEWS)/$(SLICE_DESIGN)_slow.lib' \
  TYPICAL_LIBS='$(TYPICAL_LIBS) $(HANDOFF_SLICE_VIEWS)/$(SLICE_DESIGN)_typical.lib' \
  FAST_LIBS='$(FAST_LIBS) $(HANDOFF_SLICE_VIEWS)/$(SLICE_DESIGN)_fast.lib' \
  BUILD_DIR=$(HANDOFF_TOP_BUILD) HANDOFF_DB=$(HANDOFF_TOP_DB) SDC=$(HANDOFF_SDC_cfe_top_func)

# $(call handoff_layout,DESIGN,ENVIRONMENT,SCRIPT,LOG)
handoff_layout = $(call run_layout,$(HANDOFF_ENV_$(1)) $(2),$(HANDOFF),$(3),$(4))

# Parasitics and standalone constraints are made in the sign-off timer. The
# router's extraction ignores via resistance, and its timer counts an output
# delay from a reference pin's early arrival, so neither matched sign-off.
# $(call handoff_timing,DESIGN,ENVIRONMENT,SCRIPT,LOG)
define handoff_timing
	$(if $(STA),,$(error handoff: STA, the sign-off timer's command, is not set))
	@mkdir -p $(HANDOFF)/logs
	@echo "timing: $(4)"
	@$(HANDOFF_ENV_$(1)) $(2) $(STA) $(3) > $(HANDOFF)/logs/$(4).log 2>&1 \
	  || { tail -40 $(HANDOFF)/logs/$(4).log; exit 1; }
	@$(STAGE_LOG_CHECK) $(HANDOFF)/logs/$(4).log
endef

.PHONY: handoff-views handoff-selftest

# ============================================================================
# GDS, LEF and netlists
# ============================================================================
# Each copy names its source in a variable: as a prerequisite, a file that
# the level's make file builds would run that level's flow.
$(HANDOFF_SLICE)/$(SLICE_DESIGN).gds:     HANDOFF_FROM = $(SLICE)/final.gds
$(HANDOFF_TOP)/$(TOP_DESIGN).gds:         HANDOFF_FROM = $(HANDOFF_TOP_BUILD)/final.gds
$(HANDOFF_SLICE)/$(SLICE_DESIGN).lef:     HANDOFF_FROM = $(HANDOFF_SLICE_VIEWS)/$(SLICE_DESIGN).lef
$(HANDOFF_SLICE)/$(SLICE_DESIGN)_synth.v: HANDOFF_FROM = $(SLICE)/synth.v
$(HANDOFF_SLICE)/$(SLICE_DESIGN).v:       HANDOFF_FROM = $(SLICE)/final.v
$(HANDOFF_TOP)/$(TOP_DESIGN)_synth.v:     HANDOFF_FROM = $(TOP)/synth.v
$(HANDOFF_TOP)/$(TOP_DESIGN).v:           HANDOFF_FROM = $(HANDOFF_TOP_BUILD)/final.v

HANDOFF_COPIES = $(HANDOFF_SLICE)/$(SLICE_DESIGN).gds $(HANDOFF_TOP)/$(TOP_DESIGN).gds \
  $(HANDOFF_SLICE)/$(SLICE_DESIGN).lef \
  $(HANDOFF_SLICE)/$(SLICE_DESIGN)_synth.v $(HANDOFF_SLICE)/$(SLICE_DESIGN).v \
  $(HANDOFF_TOP)/$(TOP_DESIGN)_synth.v $(HANDOFF_TOP)/$(TOP_DESIGN).v

$(HANDOFF_COPIES): $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(HANDOFF_FROM) $@

# The slice in the top's stream must be the slice of this hand-off
$(HANDOFF_REPORTS)/gds.rpt: $(HANDOFF_SLICE)/$(SLICE_DESIGN).gds $(HANDOFF_TOP)/$(TOP_DESIGN).gds \
                            scripts/handoff/check_gds.py
	@mkdir -p $(@D)
	python3 scripts/handoff/check_gds.py --top $(HANDOFF_TOP)/$(TOP_DESIGN).gds \
	  --block $(HANDOFF_SLICE)/$(SLICE_DESIGN).gds --instances 4 --library $(CELL_GDS) --report $@.tmp
	mv $@.tmp $@

# Top abstract, supply straps, port supplies and the netlist with supplies
HANDOFF_TOP_PHYSICAL = $(HANDOFF_WORK)/$(TOP_DESIGN).abstract.lef $(HANDOFF_WORK)/$(TOP_DESIGN).straps.csv \
  $(HANDOFF_WORK)/$(TOP_DESIGN).outline.csv $(HANDOFF_WORK)/$(TOP_DESIGN).ports.csv \
  $(HANDOFF_WORK)/$(TOP_DESIGN)_pg.v

$(HANDOFF_TOP_PHYSICAL) &: $(HANDOFF_STAMP) flow/handoff/top_abstract.tcl $(HANDOFF_TCL)
	$(call handoff_layout,cfe_top,,flow/handoff/top_abstract.tcl,top_abstract)

$(HANDOFF_TOP)/$(TOP_DESIGN)_pg.v: $(HANDOFF_WORK)/$(TOP_DESIGN)_pg.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/$(TOP_DESIGN).lef: $(HANDOFF_TOP_PHYSICAL) scripts/handoff/top_lef.py
	@mkdir -p $(@D) $(HANDOFF_REPORTS)
	python3 scripts/handoff/top_lef.py --abstract $(HANDOFF_WORK)/$(TOP_DESIGN).abstract.lef \
	  --straps $(HANDOFF_WORK)/$(TOP_DESIGN).straps.csv --outline $(HANDOFF_WORK)/$(TOP_DESIGN).outline.csv \
	  --ports $(HANDOFF_WORK)/$(TOP_DESIGN).ports.csv --bumps $(TOP)/bumps.csv \
	  --report $(HANDOFF_REPORTS)/lef.rpt --out $@.tmp
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# LEF of the previous release
# ----------------------------------------------------------------------------
# The chip holds the LEF views of release 1.4. Outlines, pins and pin order
# are kept, so each level's LEF must equal that release's, and any
# difference is listed for the chip.
HANDOFF_RELEASED ?= tests/fixtures/release_1_4

$(HANDOFF_REPORTS)/lef_released.rpt: $(HANDOFF_TOP)/$(TOP_DESIGN).lef $(HANDOFF_SLICE)/$(SLICE_DESIGN).lef \
                                     $(HANDOFF_RELEASED)/$(TOP_DESIGN).lef $(HANDOFF_RELEASED)/$(SLICE_DESIGN).lef \
                                     scripts/handoff/compare_lef.py
	@mkdir -p $(@D)
	@status=0; \
	python3 scripts/handoff/compare_lef.py --released $(HANDOFF_RELEASED)/$(TOP_DESIGN).lef \
	  --handoff $(HANDOFF_TOP)/$(TOP_DESIGN).lef --out $@.top || status=1; \
	python3 scripts/handoff/compare_lef.py --released $(HANDOFF_RELEASED)/$(SLICE_DESIGN).lef \
	  --handoff $(HANDOFF_SLICE)/$(SLICE_DESIGN).lef --out $@.slice || status=1; \
	cat $@.top $@.slice > $@.tmp; rm -f $@.top $@.slice; \
	test $$status -eq 0 && mv $@.tmp $@

# ============================================================================
# SPEF
# ============================================================================
# The kit has one set of extraction rules, so each level has one SPEF, which
# sign-off's slow, typical and fast corners all take.
$(HANDOFF)/%.spef: $(HANDOFF_STAMP) flow/common/parasitics.tcl $(HANDOFF_TCL)
	@mkdir -p $(@D)
	$(call handoff_timing,$(notdir $*),HANDOFF_SPEF=$@,flow/common/parasitics.tcl,spef_$(notdir $*))

HANDOFF_SPEF_cfe_slice = $(HANDOFF_SLICE)/$(SLICE_DESIGN).spef
HANDOFF_SPEF_cfe_top   = $(HANDOFF_TOP)/$(TOP_DESIGN).spef

# ============================================================================
# Liberty
# ============================================================================
# The slice's models come from its own flow. The top's are written here,
# one corner a session, and both get their supplies on every pin.
$(HANDOFF_WORK)/$(TOP_DESIGN)_%.lib: $(HANDOFF_SPEF_cfe_top) flow/handoff/timing_model.tcl \
                                     $(call handoff_sources,$(HANDOFF_SDC_cfe_top_func)) $(HANDOFF_TCL)
	$(call handoff_layout,cfe_top,HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF_SPEF_cfe_top), \
	  flow/handoff/timing_model.tcl,model_$*)

$(HANDOFF_WORK)/$(SLICE_DESIGN)_%.lib: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(HANDOFF_SLICE_VIEWS)/$(SLICE_DESIGN)_$*.lib $@

$(HANDOFF_SLICE)/$(SLICE_DESIGN)_%.lib: $(HANDOFF_WORK)/$(SLICE_DESIGN)_%.lib scripts/handoff/liberty_supplies.py
	@mkdir -p $(@D) $(HANDOFF_REPORTS)
	python3 scripts/handoff/liberty_supplies.py --lib $< --power $(HANDOFF_POWER_cfe_slice) \
	  --ground $(HANDOFF_GROUND) --report $(HANDOFF_REPORTS)/$(SLICE_DESIGN)_$*.lib.rpt --out $@.tmp
	mv $@.tmp $@

$(HANDOFF_TOP)/$(TOP_DESIGN)_%.lib: $(HANDOFF_WORK)/$(TOP_DESIGN)_%.lib $(HANDOFF_WORK)/$(TOP_DESIGN).ports.csv \
                                    scripts/handoff/liberty_supplies.py
	@mkdir -p $(@D) $(HANDOFF_REPORTS)
	python3 scripts/handoff/liberty_supplies.py --lib $< --power $(HANDOFF_POWER_cfe_top) \
	  --ground $(HANDOFF_GROUND) --ports $(HANDOFF_WORK)/$(TOP_DESIGN).ports.csv \
	  --report $(HANDOFF_REPORTS)/$(TOP_DESIGN)_$*.lib.rpt --out $@.tmp
	mv $@.tmp $@

HANDOFF_MODEL_WORK = $(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_WORK)/$(SLICE_DESIGN)_$(corner).lib $(HANDOFF_WORK)/$(TOP_DESIGN)_$(corner).lib)
.SECONDARY: $(HANDOFF_MODEL_WORK)

HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_SLICE)/$(SLICE_DESIGN)_$(corner).lib $(HANDOFF_TOP)/$(TOP_DESIGN)_$(corner).lib)

# ============================================================================
# Read-back
# ============================================================================
HANDOFF_LEFS = $(HANDOFF_SLICE)/$(SLICE_DESIGN).lef $(HANDOFF_TOP)/$(TOP_DESIGN).lef

$(HANDOFF_REPORTS)/read_back.rpt: $(HANDOFF_LEFS) $(HANDOFF_LIBS) flow/handoff/read_back.tcl
	@mkdir -p $(@D)
	$(call handoff_layout,cfe_slice,HANDOFF_LEFS='$(HANDOFF_LEFS)' HANDOFF_LIBS='$(HANDOFF_LIBS)' \
	  HANDOFF_REPORT=$@,flow/handoff/read_back.tcl,read_back)

# ============================================================================
# Kit libraries of the timing sessions
# ============================================================================
# The clock gates' clock arcs lose their when condition. The timer reads it
# as false once scan_en holds SE at 1, which leaves every register behind a
# gate untimed in shift mode, and sign-off drops it as well.
HANDOFF_LIBERTY  = $(HANDOFF_WORK)/liberty
HANDOFF_KIT_SEQ  = $(foreach lib,$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS),$(if $(findstring _SEQ_,$(notdir $(lib))),$(lib)))
handoff_kit_copy = $(HANDOFF_LIBERTY)/$(notdir $(patsubst %.gz,%,$(1)))
handoff_kit      = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(call handoff_kit_copy,$(lib)),$(lib)))
HANDOFF_KIT_COPIES = $(foreach lib,$(HANDOFF_KIT_SEQ),$(call handoff_kit_copy,$(lib)))

$(HANDOFF_KIT_COPIES) &: $(HANDOFF_KIT_SEQ)
	@mkdir -p $(HANDOFF_LIBERTY)
	@for lib in $(HANDOFF_KIT_SEQ); do \
	  copy=$(HANDOFF_LIBERTY)/$$(basename $${lib%.gz}); \
	  { case $$lib in *.gz) zcat $$lib ;; *) cat $$lib ;; esac; } \
	    | sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' > $$copy.tmp; \
	  removed=$$(( $$(zcat -f $$lib | wc -l) - $$(wc -l < $$copy.tmp) )); \
	  [ $$removed -gt 0 ] || { echo "handoff: no clock gate arc changed in $$lib"; exit 1; }; \
	  mv $$copy.tmp $$copy; \
	done

# $(call handoff_timing_libs,DESIGN): kit copies, the slice's views at the top
handoff_timing_libs = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner_var,$(corner))='$(call handoff_kit,$($(call handoff_corner_var,$(corner)))) $(if $(filter $(TOP_DESIGN),$(1)),$(HANDOFF_SLICE_VIEWS)/$(SLICE_DESIGN)_$(corner).lib)')
handoff_corner_var  = $(if $(filter slow,$(1)),SLOW_LIBS,$(if $(filter typical,$(1)),TYPICAL_LIBS,FAST_LIBS))

# ============================================================================
# SDC
# ============================================================================
# One file per level, mode and corner, written from a session read as
# sign-off reads it. A fresh session then times each file alone, and its
# worst slacks must match the sign-off report's within 1 ps.
HANDOFF_NETLIST_cfe_slice = $(HANDOFF_SLICE)/$(SLICE_DESIGN).v
HANDOFF_NETLIST_cfe_top   = $(HANDOFF_TOP)/$(TOP_DESIGN).v

# $(call handoff_sdc_env,DESIGN,MODE,CORNER)
handoff_sdc_env = $(call handoff_timing_libs,$(1)) HANDOFF_CORNER=$(3) HANDOFF_MODE=$(2) HANDOFF_NETLIST=$(HANDOFF_NETLIST_$(1)) \
  HANDOFF_SPEF=$(HANDOFF_SPEF_$(1)) HANDOFF_MODE_SDC='$(HANDOFF_SDC_$(1)_$(2))' \
  HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc HANDOFF_SLACKS=$(HANDOFF_REPORTS)/$(1)_$(2)_$(3).slacks \
  HANDOFF_CLOCKS=$(HANDOFF_REPORTS)/$(1)_$(2)_$(3).clocks

# $(call handoff_sdc_check,DESIGN,MODE,CORNER,SDC,REPORT)
handoff_sdc_check = $(HANDOFF_ENV_$(1)) $(call handoff_sdc_env,$(1),$(2),$(3)) HANDOFF_SDC=$(4) \
  HANDOFF_MEASURED=$(5).measured $(STA) flow/handoff/sdc_check.tcl > $(5).log 2>&1 \
  || { tail -20 $(5).log; echo "sdc_check: FAIL, the session did not finish"; exit 1; }; \
  python3 scripts/handoff/check_sdc.py --report $(HANDOFF_SIGNOFF_$(1))/report.json --sdc $(4) \
    --mode $(2) --corner $(HANDOFF_SIGNOFF_CORNER_$(3)) --measured $(5).measured \
    --written $(HANDOFF_REPORTS)/$(1)_$(2)_$(3).slacks --out $(5)

# $(call handoff_sdc_rules,DESIGN,MODE,CORNER)
define handoff_sdc_rules
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc $(HANDOFF_REPORTS)/$(1)_$(2)_$(3).slacks &: $(HANDOFF_NETLIST_$(1)) \
    $(HANDOFF_SPEF_$(1)) $(call handoff_sources,$(HANDOFF_SDC_$(1)_$(2)) $(HANDOFF_SDC_$(1)_func)) flow/handoff/sdc_write.tcl \
    $$(HANDOFF_KIT_COPIES) $$(HANDOFF_TCL)
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_REPORTS)
	$$(call handoff_timing,$(1),$$(call handoff_sdc_env,$(1),$(2),$(3)),flow/handoff/sdc_write.tcl,sdc_$(1)_$(2)_$(3))

$(HANDOFF_REPORTS)/$(1)_$(2)_$(3).sdc.rpt: $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc $(HANDOFF_REPORTS)/$(1)_$(2)_$(3).slacks \
    $$(wildcard $$(HANDOFF_SIGNOFF_$(1))/report.json) flow/handoff/sdc_check.tcl scripts/handoff/check_sdc.py
	$$(if $$(STA),,$$(error handoff: STA, the sign-off timer's command, is not set))
	@mkdir -p $(HANDOFF_WORK)/sdc
	@echo "sdc check: $(1) $(2) $(3)"
	@$$(call handoff_sdc_check,$(1),$(2),$(3),$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc,$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).rpt)
	@cp $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).rpt $$@
endef
$(foreach design,$(SLICE_DESIGN) $(TOP_DESIGN),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc_rules,$(design),$(mode),$(corner))))))

HANDOFF_SDCS = $(foreach design,$(SLICE_DESIGN) $(TOP_DESIGN),$(foreach mode,$(HANDOFF_MODES), \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(design)/$(design)_$(mode)_$(corner).sdc)))
HANDOFF_SDC_CHECKS = $(foreach design,$(SLICE_DESIGN) $(TOP_DESIGN),$(foreach mode,$(HANDOFF_MODES), \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_REPORTS)/$(design)_$(mode)_$(corner).sdc.rpt)))

# Budget reference of every level, mode and corner, for the integration notes
$(HANDOFF_REPORTS)/sdc_clocks.rpt: $(HANDOFF_SDC_CHECKS) scripts/handoff/report_clocks.py
	python3 scripts/handoff/report_clocks.py --reports $(HANDOFF_REPORTS) \
	  --designs '$(SLICE_DESIGN) $(TOP_DESIGN)' --modes '$(HANDOFF_MODES)' --corners '$(HANDOFF_CORNERS)' --out $@

# ============================================================================
# UPF
# ============================================================================
$(HANDOFF_TOP)/$(TOP_DESIGN).upf: upf/cfe_top.upf $(HANDOFF_WORK)/$(TOP_DESIGN).ports.csv \
                                  scripts/handoff/check_upf.py
	@mkdir -p $(@D) $(HANDOFF_REPORTS)
	python3 scripts/handoff/check_upf.py --upf $< --ports $(HANDOFF_WORK)/$(TOP_DESIGN).ports.csv \
	  --report $(HANDOFF_REPORTS)/upf.rpt
	cp $< $@

# ============================================================================
# All views
# ============================================================================
HANDOFF_VIEWS = $(HANDOFF_COPIES) $(HANDOFF_TOP)/$(TOP_DESIGN).lef $(HANDOFF_TOP)/$(TOP_DESIGN)_pg.v \
  $(HANDOFF_SPEF_cfe_slice) $(HANDOFF_SPEF_cfe_top) $(HANDOFF_LIBS) $(HANDOFF_SDCS) \
  $(HANDOFF_TOP)/$(TOP_DESIGN).upf

HANDOFF_CHECKS = $(HANDOFF_REPORTS)/gds.rpt $(HANDOFF_REPORTS)/read_back.rpt $(HANDOFF_SDC_CHECKS) \
  $(HANDOFF_REPORTS)/sdc_clocks.rpt $(HANDOFF_REPORTS)/lef_released.rpt

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@cd $(HANDOFF) && find $(SLICE_DESIGN) $(TOP_DESIGN) -type f | sort | xargs ls -l | awk '{ printf "%12d  %s\n", $$5, $$9 }'
	@echo "hand-off views in $(HANDOFF)"

# ============================================================================
# Checks on bad inputs
# ============================================================================
# Every check must fail here, each on one bad copy of its input: slice
# constraints without the output delay of ev_ready and with 2 ps more setup
# uncertainty, a port on two supplies, a bump moved off its straps, a UPF
# without the supply of scan_out, a top stream with one slice too few, a
# spare list without a cell and a top LEF with one pin moved by two tracks.
# The drop analysis's own bad inputs are in handoff-ir-selftest.
HANDOFF_BAD = $(HANDOFF)/bad

# $(call handoff_must_fail,NAME,EXPECTED MESSAGE,COMMAND): the command must
# fail, and for the expected reason
define handoff_must_fail
	@if $(3) > $(HANDOFF_BAD)/$(1).log 2>&1; then \
	  echo "handoff-selftest: $(1): the check passed a bad input"; exit 1; \
	fi; \
	grep -m1 -e '$(2)' $(HANDOFF_BAD)/$(1).log > /dev/null \
	  || { tail -5 $(HANDOFF_BAD)/$(1).log; echo "handoff-selftest: $(1): failed, but not on '$(2)'"; exit 1; }; \
	echo "handoff-selftest: $(1): $$(grep -m1 -e '$(2)' $(HANDOFF_BAD)/$(1).log)"
endef

HANDOFF_MOVED_PIN := scan_en
HANDOFF_MOVED_BY  := 0 0.096

handoff_bad_sdc = ( $(call handoff_sdc_check,cfe_slice,func,slow,$(HANDOFF_BAD)/$(1).sdc,$(HANDOFF_BAD)/$(1).rpt) )

handoff-selftest: handoff-views $(HANDOFF_WORK)/$(TOP_DESIGN)_slow.lib handoff-ir-selftest
	@mkdir -p $(HANDOFF_BAD)
	sed '/set_output_delay.*{ev_ready}/d' $(HANDOFF_SLICE)/$(SLICE_DESIGN)_func_slow.sdc > $(HANDOFF_BAD)/sdc_output_delay.sdc
	sed 's/^set_clock_uncertainty -setup 25.0000 clk$$/set_clock_uncertainty -setup 27.0000 clk/' \
	  $(HANDOFF_SLICE)/$(SLICE_DESIGN)_func_slow.sdc > $(HANDOFF_BAD)/sdc_uncertainty.sdc
	sed 's/^clk,input,VDD,/clk,input,VDD VDD_P23,/' $(HANDOFF_WORK)/$(TOP_DESIGN).ports.csv > $(HANDOFF_BAD)/ports.csv
	sed '2s/^VDD,/VDD_P23,/' $(TOP)/bumps.csv > $(HANDOFF_BAD)/bumps.csv
	sed '/-ports {scan_out}/d' upf/cfe_top.upf > $(HANDOFF_BAD)/cfe_top.upf
	echo "instance,cell,x_um,y_um,orientation,power,ground,region" > $(HANDOFF_BAD)/spares.csv
	python3 tests/cases/lef_pin_moved.py $(HANDOFF_TOP)/$(TOP_DESIGN).lef $(HANDOFF_MOVED_PIN) \
	  $(HANDOFF_MOVED_BY) $(HANDOFF_BAD)/pin_moved.lef
	$(call handoff_must_fail,sdc_output_delay,FAIL: unconstrained,$(call handoff_bad_sdc,sdc_output_delay))
	$(call handoff_must_fail,sdc_uncertainty,FAIL: setup_slack_func_SS_ns differs,$(call handoff_bad_sdc,sdc_uncertainty))
	$(call handoff_must_fail,liberty,clk reaches VDD VDD_P23,python3 scripts/handoff/liberty_supplies.py \
	  --lib $(HANDOFF_WORK)/$(TOP_DESIGN)_slow.lib --power $(HANDOFF_POWER_cfe_top) --ground $(HANDOFF_GROUND) \
	  --ports $(HANDOFF_BAD)/ports.csv --report $(HANDOFF_BAD)/liberty.rpt --out $(HANDOFF_BAD)/liberty.lib)
	$(call handoff_must_fail,lef,lands on no VDD_P23 strap,python3 scripts/handoff/top_lef.py \
	  --abstract $(HANDOFF_WORK)/$(TOP_DESIGN).abstract.lef --straps $(HANDOFF_WORK)/$(TOP_DESIGN).straps.csv \
	  --outline $(HANDOFF_WORK)/$(TOP_DESIGN).outline.csv --ports $(HANDOFF_WORK)/$(TOP_DESIGN).ports.csv \
	  --bumps $(HANDOFF_BAD)/bumps.csv --report $(HANDOFF_BAD)/lef.rpt --out $(HANDOFF_BAD)/lef.lef)
	$(call handoff_must_fail,upf,port scan_out has 0 supply,python3 scripts/handoff/check_upf.py \
	  --upf $(HANDOFF_BAD)/cfe_top.upf --ports $(HANDOFF_WORK)/$(TOP_DESIGN).ports.csv \
	  --report $(HANDOFF_BAD)/upf.rpt)
	$(call handoff_must_fail,gds,copies of cfe_slice placed,python3 scripts/handoff/check_gds.py \
	  --top $(HANDOFF_TOP)/$(TOP_DESIGN).gds --block $(HANDOFF_SLICE)/$(SLICE_DESIGN).gds --instances 3 \
	  --library $(CELL_GDS) --report $(HANDOFF_BAD)/gds.rpt)
	$(call handoff_must_fail,gds_repeat,repeated shapes in,python3 scripts/handoff/check_gds.py \
	  --top tests/cases/gds_repeat.gds --block tests/cases/gds_block.gds --instances 2 \
	  --report $(HANDOFF_BAD)/gds_repeat.rpt)
	$(call handoff_must_fail,gds_twice,cells defined more than once,python3 scripts/handoff/check_gds.py \
	  --top tests/cases/gds_twice.gds --block tests/cases/gds_block.gds --instances 2 \
	  --report $(HANDOFF_BAD)/gds_twice.rpt)
	$(call handoff_must_fail,gds_dated,headers carry a date,python3 scripts/handoff/check_gds.py \
	  --top tests/cases/gds_dated.gds --block tests/cases/gds_block.gds --instances 2 \
	  --report $(HANDOFF_BAD)/gds_dated.rpt)
	$(call handoff_must_fail,spares,has no spare cells,python3 scripts/handoff/report_spares.py \
	  --level cfe_slice $(HANDOFF_BAD)/spares.csv --level cfe_top $(HANDOFF_BAD)/spares.csv \
	  --out $(HANDOFF_BAD)/spares.rpt)
	$(call handoff_must_fail,lef_released,pin $(HANDOFF_MOVED_PIN) differs,python3 scripts/handoff/compare_lef.py \
	  --released $(HANDOFF_RELEASED)/$(TOP_DESIGN).lef --handoff $(HANDOFF_BAD)/pin_moved.lef \
	  --out $(HANDOFF_BAD)/lef_released.rpt)
