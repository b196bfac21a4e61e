# ============================================================================
# top_eco.mk : scan outputs gated on the released top
# ============================================================================
# A metal-only ECO on release 1.3's routed top, built by this checkout's
# unchanged flow. Only spare cells are wired in, so nothing is placed,
# moved or sized, and fill stays as it is.

TOP_ECO      := build/top_eco
TOP_ECO_BASE := eco/release_1_3_top.sha256
TOP_ECO_ENV   = $(TOP_ENV) BUILD_DIR=$(TOP_ECO) SDC=$(TOP_ECO)/constraints/cfe_top.sdc SCAN_ECO_BASE=$(TOP)/6_final.odb

.PHONY: top-eco top-eco-gds top-eco-base top-eco-sdc

# ============================================================================
# Base
# ============================================================================
# The base must be the released layout, byte for byte
top-eco-base: $(TOP)/6_final.odb
	@sha256sum --check --quiet $(TOP_ECO_BASE) \
	  || { echo "top-eco-base: FAIL, $(TOP)/final.def is not the released top"; exit 1; }
	@echo "top-eco-base: PASS, $(TOP)/final.def is the released top ($$(cut -c1-16 $(TOP_ECO_BASE)))"

# ============================================================================
# Constraints
# ============================================================================
# scan_en is held at 0 in the functional modes, so every gated scan output
# is constant 0 there and the released bound on the scan outputs matches no
# path. The functional constraints of the gated top are the released ones
# without that bound and its hold exception. Shift keeps its own file.
TOP_ECO_SDC        := $(TOP_ECO)/constraints/cfe_top.sdc
TOP_ECO_SDC_P23OFF := $(TOP_ECO)/constraints/cfe_top_p23off.sdc
TOP_ECO_BOUND      := -to $$scan_outputs

$(TOP_ECO_SDC): constraints/cfe_top.sdc flow/top_eco.mk
	@mkdir -p $(@D)
	@test $$(grep -c -- '$(TOP_ECO_BOUND)$$' $<) -eq 2 \
	  || { echo "top-eco: $< does not hold the two scan output exceptions"; exit 1; }
	@grep -v -- '$(TOP_ECO_BOUND)$$' $< > $@.tmp
	@printf '%s\n' '' '# Gated scan outputs: scan_out is constant 0 while scan_en is 0, so the' \
	  '# bound and hold exception of the released top on scan_out are left out.' >> $@.tmp
	@mv $@.tmp $@
	@echo "top-eco: $@ is $< without its two exceptions to scan_out"

$(TOP_ECO_SDC_P23OFF): constraints/cfe_top_p23off.sdc $(TOP_ECO_SDC)
	@test $$(grep -c '^source constraints/cfe_top.sdc$$' $<) -eq 1 \
	  || { echo "top-eco: $< does not source constraints/cfe_top.sdc"; exit 1; }
	@sed 's|^source constraints/cfe_top.sdc$$|source $(TOP_ECO_SDC)|' $< > $@

top-eco-sdc: $(TOP_ECO_SDC) $(TOP_ECO_SDC_P23OFF)

# ============================================================================
# Stages
# ============================================================================
$(TOP_ECO)/hash/scan_eco.sha: FORCE $(TOP)/6_final.odb $(TOP_ECO_BASE) $(TOP_ECO)/constraints/cfe_top.sdc flow/top/scan_eco.tcl $(COMMON_TCL)
	$(content_hash)
$(TOP_ECO)/7_1_scan_eco.odb: $(TOP_ECO)/hash/scan_eco.sha
	@$(MAKE) --no-print-directory top-eco-base
	$(call run_layout,$(TOP_ECO_ENV),$(TOP_ECO),flow/top/scan_eco.tcl,scan_eco)

$(TOP_ECO)/hash/scan_eco_final.sha: FORCE $(TOP_ECO)/7_1_scan_eco.odb $(TOP_ECO_SDC_P23OFF) flow/top/scan_eco_final.tcl flow/common/parasitics.tcl $(COMMON_TCL)
	$(content_hash)
$(TOP_ECO)/7_2_final.odb: $(TOP_ECO)/hash/scan_eco_final.sha
	$(call run_layout,$(TOP_ECO_ENV),$(TOP_ECO),flow/top/scan_eco_final.tcl,scan_eco_final)

top-eco: $(TOP_ECO)/7_2_final.odb

# ============================================================================
# GDS
# ============================================================================
$(TOP_ECO)/final.gds: $(TOP_ECO)/7_2_final.odb $(TOP)/klayout.lyt build/slice/final.gds scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $(TOP_ECO)/final.def --tech $(TOP)/klayout.lyt --design $(TOP_DESIGN) \
	  --cells $(CELL_GDS) --blocks build/slice/final.gds --allow-empty 'fakeram.*' \
	  --out $(TOP_ECO)/final.tmp.gds > $(TOP_ECO)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP_ECO)/logs/gds.log; exit 1; }
	mv $(TOP_ECO)/final.tmp.gds $@
top-eco-gds: $(TOP_ECO)/final.gds

# ============================================================================
# Checks
# ============================================================================
# The floorplan, clamp and spare rules on the gated top. Spares of the ECO
# record must be wired as recorded, and every other spare still tied.
TOP_ECO_RECORD := $(TOP_ECO)/reports/scan_eco_spares.tsv
top_eco_check = python3 scripts/check_floorplan.py --level top --def $(TOP_ECO)/final.def --settings $(TOP_SETTINGS) \
  --floorplan $(TOP)/2_1_floorplan.def --placed $(TOP)/3_4_spares.def --routed $(TOP_ECO)/final.def \
  --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP_RAMS)) $(SLICE_LEF) --spare-record $(1)

.PHONY: top-eco-check top-eco-check-selftest
top-eco-check: $(TOP_ECO)/7_2_final.odb
	$(call top_eco_check,$(TOP_ECO_RECORD))

# A record with one used spare left out must fail
top-eco-check-selftest: $(TOP_ECO)/7_2_final.odb
	@sed 2d $(TOP_ECO_RECORD) > $(TOP_ECO)/reports/record_one_left_out.tsv
	@$(call top_eco_check,$(TOP_ECO)/reports/record_one_left_out.tsv) > $(TOP_ECO)/reports/record_one_left_out.txt 2>&1; \
	  test $$? -eq 1 || { echo "top-eco-check-selftest: a record with one spare left out passed"; exit 1; }
	@grep -m3 "spare ties" $(TOP_ECO)/reports/record_one_left_out.txt
	@echo "top-eco-check-selftest: PASS, the record without $$(sed -n 2p $(TOP_ECO_RECORD) | cut -f2) fails"


# ============================================================================
# Pictures
# ============================================================================
# The north-west corner that the ECO changed, and the whole top, with the
# changed nets and used spares highlighted
TOP_ECO_IMAGE_AREA := 0 135 150 170.64

runs/top_eco_region.png runs/top_eco_whole.png &: $(TOP_ECO)/7_2_final.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $(TOP_ECO)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP_RAMS)) $(SLICE_LEF) \
	  --nets $(TOP_ECO)/reports/scan_eco_nets.txt --record $(TOP_ECO_RECORD) --area $(TOP_ECO_IMAGE_AREA) \
	  --region runs/top_eco_region.png --whole runs/top_eco_whole.png

.PHONY: top-eco-image
top-eco-image: runs/top_eco_region.png runs/top_eco_whole.png

# Nets whose wiring differs from the released top's, each marked as changed
# by the ECO or moved by the router
.PHONY: top-eco-nets
top-eco-nets: $(TOP_ECO)/7_2_final.odb scripts/rerouted_nets.py
	python3 scripts/rerouted_nets.py --before $(TOP)/final.def --after $(TOP_ECO)/final.def \
	  --changed $(TOP_ECO)/reports/scan_eco_nets.txt --out $(TOP_ECO)/reports/rerouted_nets.tsv
