# ============================================================================
# stages.mk : content hashes and the layout stage recipe
# ============================================================================
# A stage depends on one hash file. The hash file is remade on every call
# from the content of the stage's inputs and settings, but its date moves
# only when that content changes, so a stage reruns when its inputs change
# and not when they are merely touched or rebuilt alike.

.PHONY: FORCE
FORCE:

# Prerequisites are the inputs; HASH_EXTRA adds settings that are no files,
# and the speed grade's period and margin count for every stage
define content_hash
	@mkdir -p $(dir $@)
	@new=$@.$$$$; \
	{ printf '%s\n' 'period $(CORE_PERIOD_PS) margin $(SETUP_MARGIN_PS)' '$(strip $(HASH_EXTRA))'; cat $(filter-out FORCE,$^); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# $(call run_layout,ENVIRONMENT,BUILD,SCRIPT,STAGE)
define run_layout
	@mkdir -p $(2)/logs $(2)/reports
	@echo "layout: $(4)"
	@start=$$(date +%s); \
	$(1) $(PNR) $(3) > $(2)/logs/$(4).log 2>&1 \
	  || { tail -40 $(2)/logs/$(4).log; exit 1; }; \
	$(STAGE_LOG_CHECK) $(2)/logs/$(4).log; \
	echo "$(4) $$(( $$(date +%s) - start )) s" >> $(2)/reports/stage_times.txt
endef
