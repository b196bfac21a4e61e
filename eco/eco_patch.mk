# ============================================================================
# eco_patch.mk : scan output gating built from a patched copy
# ============================================================================
# The copy holds the working tree's content of every tracked file, with
# eco/scan_out_gate.patch applied, and is built from synthesis through scan
# stitching. Its build/slice links to this checkout's, so the slice is read
# and never rebuilt there.

PYTHON            ?= python3
ECO_PATCH         := eco/scan_out_gate.patch
ECO_PATCH_DIR     := build/eco_patch
ECO_PATCH_SRC     := $(ECO_PATCH_DIR)/src
ECO_PATCH_TOP     := $(ECO_PATCH_SRC)/build/top
ECO_PATCH_NETLIST := $(ECO_PATCH_TOP)/3_2_stitch.v
ECO_PATCH_CHAINS  := $(ECO_PATCH_TOP)/reports/scan_chains.txt
ECO_PATCH_THREADS ?= 4

.PHONY: eco-patch-build eco-patch-stitch-check eco-patch-check eco-patch-clean

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The copy's own build folder is kept between runs, so the content hashes
# rerun only the stages whose inputs changed.
eco-patch-build:
	@test -s $(ECO_PATCH) || { echo "eco-patch-build: FAIL, $(ECO_PATCH) is missing"; exit 1; }
	@test -s build/slice/views/cfe_slice.lef || { echo "eco-patch-build: FAIL, build/slice/views holds no slice"; exit 1; }
	@mkdir -p $(ECO_PATCH_SRC)
	@find $(ECO_PATCH_SRC) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	@set -o pipefail; { git ls-files -z --deleted; git ls-files -z; } | sort -z | uniq -z -u \
	  | tar --null --files-from=- -cf - | tar -xf - -C $(ECO_PATCH_SRC) \
	  || { echo "eco-patch-build: FAIL, the tracked files could not be copied"; exit 1; }
	@patch -d $(ECO_PATCH_SRC) -p1 --batch --forward --fuzz=0 --dry-run < $(ECO_PATCH) > $(ECO_PATCH_DIR)/patch.log \
	  || { cat $(ECO_PATCH_DIR)/patch.log; echo "eco-patch-build: FAIL, $(ECO_PATCH) does not apply cleanly"; exit 1; }
	@patch -d $(ECO_PATCH_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_PATCH_DIR)/patch.log \
	  || { cat $(ECO_PATCH_DIR)/patch.log; echo "eco-patch-build: FAIL, $(ECO_PATCH) does not apply cleanly"; exit 1; }
	@cat $(ECO_PATCH_DIR)/patch.log

	@mkdir -p $(ECO_PATCH_SRC)/build
	@test ! -e $(ECO_PATCH_SRC)/build/slice -o -L $(ECO_PATCH_SRC)/build/slice \
	  || { echo "eco-patch-build: FAIL, $(ECO_PATCH_SRC)/build/slice is no link"; exit 1; }
	@ln -sfn $(CURDIR)/build/slice $(ECO_PATCH_SRC)/build/slice

	$(MAKE) -C $(ECO_PATCH_SRC) --no-print-directory build/top/3_2_stitch.odb THREADS=$(ECO_PATCH_THREADS)
	@test -s $(ECO_PATCH_NETLIST) -a ! $(ECO_PATCH_NETLIST) -ot $(ECO_PATCH_TOP)/3_2_stitch.odb \
	  || { echo "eco-patch-build: FAIL, the stitch stage wrote no $(ECO_PATCH_NETLIST)"; exit 1; }
	@test -s $(ECO_PATCH_CHAINS) || { echo "eco-patch-build: FAIL, the stitch stage wrote no $(ECO_PATCH_CHAINS)"; exit 1; }
	@echo "eco-patch-build: $(ECO_PATCH_NETLIST)"

# ----------------------------------------------------------------------------
# Gates in the stitched netlist
# ----------------------------------------------------------------------------
eco-patch-stitch-check: eco-patch-build
	@test -s $(ECO_PATCH_TOP)/logs/stitch.log || { echo "eco-patch-stitch-check: FAIL, no stitch log"; exit 1; }
	@! grep -n -i 'error' $(ECO_PATCH_TOP)/logs/stitch.log \
	  || { echo "eco-patch-stitch-check: FAIL, errors in $(ECO_PATCH_TOP)/logs/stitch.log"; exit 1; }
	$(PYTHON) eco/check_stitch.py --netlist $(ECO_PATCH_NETLIST) --chains $(ECO_PATCH_CHAINS) \
	  --def $(ECO_PATCH_TOP)/3_2_stitch.def

# ----------------------------------------------------------------------------
# Testbench on the stitched netlist
# ----------------------------------------------------------------------------
# The testbench's make include is named here while the Makefile does not
# include it itself.
ECO_PATCH_BENCH_MK  = $(if $(filter scripts/scan_out.mk,$(MAKEFILE_LIST)),,-f Makefile -f scripts/scan_out.mk)

eco-patch-check: eco-patch-stitch-check
	@test -s scripts/scan_out.mk || { echo "eco-patch-check: FAIL, scripts/scan_out.mk is missing"; exit 1; }
	$(MAKE) --no-print-directory $(ECO_PATCH_BENCH_MK) scan-out-sim SCAN_OUT_TOP_NETLIST=$(ECO_PATCH_NETLIST) \
	  SCAN_OUT_TOP_CHAINS=$(ECO_PATCH_CHAINS) SCAN_OUT_DIR=$(ECO_PATCH_DIR)/scan_out SCAN_OUT_NAME=eco-patch-check

eco-patch-clean:
	rm -rf $(ECO_PATCH_SRC) $(ECO_PATCH_DIR)/scan_out $(ECO_PATCH_DIR)/patch.log
