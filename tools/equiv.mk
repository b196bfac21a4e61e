# ============================================================================
# equiv.mk : layout netlists proved against their RTL
# ============================================================================
# Included after flow/slice.mk and flow/top.mk, whose names it reads.

SLICE_EQUIV_DIR ?= $(SLICE)
TOP_EQUIV_DIR   ?= $(TOP)

.PHONY: slice-equiv slice-equiv-final top-equiv-placed top-equiv

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
# The tracker's record store has 12 entries, so a read at slot 12 to 15
# (store_slot has no reset) is x in the RTL. Any value passes there, as in
# synthesis, and the job lists those places.
slice_equiv = $(EQUIV) --top $(SLICE_DESIGN) --netlist $(1) --work $(SLICE_EQUIV_DIR)/equiv_$(2) \
  --files '$(SLICE_RTL)' --libs '$(SLOW_LIBS) $(call macro_libs,$(SLICE_MACROS))' \
  --hints $(SLICE)/synth_stages --clock clk --hold scan_en=0 --drop-output scan_out \
  --golden-x dont_care --threads $(THREADS)

slice-equiv: $(SLICE)/3_4_spares.odb
	$(call slice_equiv,$(SLICE)/spares.v,spares)

slice-equiv-final: $(SLICE)/6_final.odb
	$(call slice_equiv,$(SLICE)/final.v,final)

# ----------------------------------------------------------------------------
# Top, slices as boxes
# ----------------------------------------------------------------------------
# Chains 16 to 20 end on scan_out[20:16], which the RTL ties low, so those
# bits are left out. scan_out[15:0] carry the slices' chains through the
# clamps and are compared.
top_equiv = $(EQUIV) --top $(TOP_DESIGN) --netlist $(1) --work $(TOP_EQUIV_DIR)/equiv_$(2) \
  --files '$(TOP_RTL)' --libs '$(SLOW_LIBS) $(call macro_libs,$(TOP_RAMS))' \
  --blackbox $(SLICE_DESIGN) --hints $(TOP)/synth_stages --clock clk --clock hclk \
  --hold scan_en=0 --drop-output 'scan_out[20:16]' --threads $(THREADS)

top-equiv-placed: $(TOP)/3_4_spares.odb
	$(call top_equiv,$(TOP)/spares.v,spares)

top-equiv: $(TOP)/6_final.odb
	$(call top_equiv,$(TOP)/final.v,final)
