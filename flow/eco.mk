# ============================================================================
# eco.mk : ECO stage of each level on its routed database
# ============================================================================
# Included after flow/slice.mk and flow/top.mk, whose names it reads. The
# stage script starts a session of its own for every mode, so it gets the
# layout command in the environment.

ECO_TCL := flow/common/eco.tcl

# ============================================================================
# Slice
# ============================================================================
# COMMON_TCL holds the top's settings by now, so the slice's are named here
SLICE_MODE_SDC := constraints/cfe_slice.sdc constraints/cfe_slice_shift.sdc
SLICE_ECO_IN   := flow/slice/eco.tcl $(ECO_TCL) $(SLICE_MODE_SDC) flow/common/setup.tcl \
                  flow/common/rc.tcl flow/common/platform.mk flow/common/stages.mk flow/common/parasitics.tcl $(SLICE_SETTINGS) \
                  $(wildcard flow/slice/settings_$(GRADE).tcl) \
                  $(LAYOUT_HOOKS_FILE)

$(SLICE)/hash/eco.sha: FORCE $(SLICE)/5_2_route.odb $(SLICE_ECO_IN)
	$(content_hash)
$(SLICE)/5_3_eco.odb: $(SLICE)/hash/eco.sha
	$(call run_layout,$(SLICE_ENV) PNR='$(PNR)',$(SLICE),flow/slice/eco.tcl,eco)

# ============================================================================
# Top
# ============================================================================
$(TOP)/hash/eco.sha: FORCE $(TOP)/5_2_route.odb flow/top/eco.tcl $(ECO_TCL) $(TOP_MODE_SDC) $(COMMON_TCL)
	$(content_hash)
$(TOP)/5_3_eco.odb: $(TOP)/hash/eco.sha
	$(call run_layout,$(TOP_ENV) PNR='$(PNR)',$(TOP),flow/top/eco.tcl,eco)
