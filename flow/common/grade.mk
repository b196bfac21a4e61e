# ============================================================================
# grade.mk : speed grades, their periods and build folders
# ============================================================================
# One RTL, floorplan and pin set serve every grade. A grade differs in its
# core period, its build folder and its sign-off configurations; the
# standard grade keeps the folders of earlier releases.

GRADES ?= 1190 1300
GRADE  ?= 1190

# Core clock period and setup margin in ps; the margin is 5% of the
# period at SS, at both levels and in flat timing
grade_period_1190 := 840
grade_margin_1190 := 42
grade_period_1300 := 769
grade_margin_1300 := 38.5

CORE_PERIOD_PS  := $(grade_period_$(GRADE))
CORE_PERIOD_NS  := $(shell python3 -c 'print($(CORE_PERIOD_PS) / 1000)')
SETUP_MARGIN_PS := $(grade_margin_$(GRADE))
ifeq ($(CORE_PERIOD_PS),)
$(error unknown speed grade '$(GRADE)', the grades are $(GRADES))
endif

ifeq ($(GRADE),1190)
BUILD        := build
GRADE_SUFFIX :=
else
BUILD        := build/grade_$(GRADE)
GRADE_SUFFIX := _$(GRADE)
endif

# The constraints and the layout settings read both from here
export CFE_GRADE           := $(GRADE)
export CFE_CORE_PERIOD_PS  := $(CORE_PERIOD_PS)
export CFE_SETUP_MARGIN_PS := $(SETUP_MARGIN_PS)


# Outlines of the top: the specification's 2:1 rectangle, and a derivative
# for a narrow region with the slices in two rows of two. The derivative
# takes the standard grade's slice and builds only its own top, in a folder
# of its own.
OUTLINES ?= 2x1 2x2
OUTLINE  ?= 2x1

ifeq ($(OUTLINE),2x1)
OUTLINE_SUFFIX :=
else ifeq ($(OUTLINE),2x2)
OUTLINE_SUFFIX := _2x2
ifneq ($(GRADE),1190)
$(error the $(OUTLINE) outline is built at the standard grade only)
endif
else
$(error unknown outline '$(OUTLINE)', the outlines are $(OUTLINES))
endif
export CFE_OUTLINE := $(OUTLINE)

SLICE_CONFIG      := signoff/cfe_slice$(GRADE_SUFFIX).toml
TOP_CONFIG        := signoff/cfe_top$(GRADE_SUFFIX)$(OUTLINE_SUFFIX).toml
SIGNOFF_SLICE_DIR := build/signoff/cfe_slice$(GRADE_SUFFIX)
SIGNOFF_TOP_DIR   := build/signoff/cfe_top$(GRADE_SUFFIX)$(OUTLINE_SUFFIX)

# Design descriptions: the standard grade's are committed, another grade's
# are written from them with its core period
ifeq ($(GRADE),1190)
SLICE_DESIGN_JSON := designs/cfe_slice.json
TOP_DESIGN_JSON   := designs/cfe_top.json
else
SLICE_DESIGN_JSON := $(BUILD)/designs/cfe_slice.json
TOP_DESIGN_JSON   := $(BUILD)/designs/cfe_top.json

$(BUILD)/designs/%.json: designs/%.json scripts/grade_design.py flow/common/grade.mk
	@mkdir -p $(dir $@)
	python3 scripts/grade_design.py --design $< --period-ps $(CORE_PERIOD_PS) --out $@
endif
