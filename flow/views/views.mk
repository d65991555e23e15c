# ============================================================================
# views.mk : hand-off views of both revisions and their acceptance
# ============================================================================

# Both read the routed build and the top's sign-off outputs as they stand
# and remake no layout stage, so a missing input fails with its name instead
# of starting a rebuild
VIEWS_DIR          := $(BUILD)/views
VIEWS_SCRATCH      := $(BUILD)/scratch_views
ACCEPT_DIR         := $(BUILD)/acceptance
VIEWS_REVISIONS    := reva revb revc

# Revision A stands in the build folder itself and is finished by its
# threshold swaps. Every later revision stands in a folder of its own name,
# with its levels finished by REVISION.done and its top's sign-off outputs
# in signoff/top there, and is added by its name above.
views_base         = $(if $(filter reva,$(1)),$(BUILD),$(BUILD)/$(1))
views_done         = $(if $(filter reva,$(1)),eco.done,$(1).done)
views_signoff      = $(call views_base,$(1))/signoff/top

ACCEPT_CASES       := $(patsubst tests/cases/%/recipe.json,%,$(wildcard tests/cases/acceptance_*/recipe.json))
ACCEPT_CASE_VIEWS  ?= $(VIEWS_DIR)/reva

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
.PHONY: views $(foreach revision,$(VIEWS_REVISIONS),views-$(revision))
views: $(foreach revision,$(VIEWS_REVISIONS),views-$(revision))

$(foreach revision,$(VIEWS_REVISIONS),views-$(revision)): views-%:
	@echo "views: $*"
	@python3 flow/views/make_views.py --revision $* --base $(call views_base,$*) --done $(call views_done,$*) \
	  --out $(VIEWS_DIR)/$* --scratch $(VIEWS_SCRATCH)/$* --signoff $(call views_signoff,$*) --platform $(PLATFORM) \
	  --router "$(VIEWS_ROUTER)" --timer $(VIEWS_TIMER)

# ----------------------------------------------------------------------------
# Acceptance
# ----------------------------------------------------------------------------
.PHONY: acceptance $(foreach revision,$(VIEWS_REVISIONS),acceptance-$(revision))
acceptance:
	@status=0; \
	for revision in $(VIEWS_REVISIONS); do \
	  $(MAKE) --no-print-directory acceptance-$$revision || status=1; \
	done; \
	exit $$status

$(foreach revision,$(VIEWS_REVISIONS),acceptance-$(revision)): acceptance-%:
	@mkdir -p $(ACCEPT_DIR)
	@python3 flow/views/acceptance.py --views $(VIEWS_DIR)/$* --signoff $(call views_signoff,$*) \
	  --platform $(PLATFORM) --router "$(VIEWS_ROUTER)" --timer $(VIEWS_TIMER) --work $(ACCEPT_DIR)/$* \
	  2>&1 | tee $(ACCEPT_DIR)/$*.log

# Each case edits one file of revision A's views and must fail with its
# expected line
.PHONY: acceptance-cases
acceptance-cases:
	@test -n "$(ACCEPT_CASES)" || { echo "acceptance: no tests/cases/acceptance_* cases"; exit 1; }
	@mkdir -p $(ACCEPT_DIR)/cases
	@wrong=0; \
	for case in $(ACCEPT_CASES); do \
	  status=0; \
	  python3 flow/views/acceptance.py --views $(ACCEPT_CASE_VIEWS) --signoff $(call views_signoff,reva) \
	    --platform $(PLATFORM) --router "$(VIEWS_ROUTER)" --timer $(VIEWS_TIMER) --work $(ACCEPT_DIR)/cases/$$case \
	    --case tests/cases/$$case > $(ACCEPT_DIR)/cases/$$case.log 2>&1 || status=$$?; \
	  expect=$$(head -n 1 tests/cases/$$case/expect); \
	  if [ $$status -eq 1 ] && grep -qF "$$expect" $(ACCEPT_DIR)/cases/$$case.log; then \
	    echo "$$case: failed as expected"; grep -F "$$expect" $(ACCEPT_DIR)/cases/$$case.log | head -n 2 | sed 's/^/  /'; \
	  else \
	    echo "$$case: WRONG, status $$status, expected '$$expect'"; tail -n 6 $(ACCEPT_DIR)/cases/$$case.log | sed 's/^/  /'; wrong=1; \
	  fi; \
	done; \
	exit $$wrong

# ----------------------------------------------------------------------------
# Model changes between revisions
# ----------------------------------------------------------------------------
COMPARE_BEFORE ?= revb
COMPARE_AFTER  ?= revc

.PHONY: views-compare
views-compare:
	python3 flow/views/compare_models.py --before $(VIEWS_DIR)/$(COMPARE_BEFORE) --after $(VIEWS_DIR)/$(COMPARE_AFTER) \
	  $(foreach mode,func shift,$(foreach corner,SS TT FF,--model sbt_top_$(if $(filter shift,$(mode)),shift_)$(corner).lib))
