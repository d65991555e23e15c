# ============================================================================
# views.mk : hand-off views of both revisions
# ============================================================================

# The views read the routed build as it stands and remake no layout stage,
# so a missing input fails with its name instead of starting a rebuild
VIEWS_DIR          := $(BUILD)/views
VIEWS_SCRATCH      := $(BUILD)/scratch_views
VIEWS_REVISIONS    := reva revb

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
.PHONY: views $(foreach revision,$(VIEWS_REVISIONS),views-$(revision))
views: $(foreach revision,$(VIEWS_REVISIONS),views-$(revision))

$(foreach revision,$(VIEWS_REVISIONS),views-$(revision)): views-%:
	@echo "views: $*"
	@python3 flow/views/make_views.py --revision $* --build $(BUILD) --out $(VIEWS_DIR)/$* \
	  --scratch $(VIEWS_SCRATCH)/$* --platform $(PLATFORM) --router "$(VIEWS_ROUTER)"
