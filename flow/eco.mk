# ============================================================================
# eco.mk : ECO stage of each level on its routed database
# ============================================================================
# Included after flow/slice.mk and flow/top.mk, whose names it reads.

$(SLICE)/hash/eco.sha: FORCE $(SLICE)/5_2_route.odb flow/slice/eco.tcl $(SLICE_SDC) $(COMMON_TCL)
	$(content_hash)
$(SLICE)/5_3_eco.odb: $(SLICE)/hash/eco.sha
	$(call slice_stage,eco)

$(eval $(call top_step,eco,5_3_eco,$(TOP)/5_2_route.odb,$(TOP_MODE_SDC)))
