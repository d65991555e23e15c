# ============================================================================
# views.mk : hand-off views and their acceptance
# ============================================================================

# Both read the routed build and the top's sign-off outputs as they stand
# and remake no layout stage, so a missing input fails with its name instead
# of starting a rebuild
VIEWS_DIR          := $(BUILD)/views
VIEWS_SCRATCH      := $(BUILD)/scratch_views
VIEWS_SIGNOFF      := $(BUILD)/signoff/top
ACCEPT_DIR         := $(BUILD)/acceptance

ACCEPT_CASES       := $(patsubst tests/cases/%/recipe.json,%,$(wildcard tests/cases/acceptance_*/recipe.json))
ACCEPT_CASE_VIEWS  ?= $(VIEWS_DIR)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Every level is finished by its threshold swaps
.PHONY: views
views:
	@echo "views"
	@python3 flow/views/make_views.py --base $(BUILD) --done eco.done \
	  --out $(VIEWS_DIR) --scratch $(VIEWS_SCRATCH) --signoff $(VIEWS_SIGNOFF) --platform $(PLATFORM) \
	  --router "$(VIEWS_ROUTER)" --timer $(VIEWS_TIMER)

# ----------------------------------------------------------------------------
# Acceptance
# ----------------------------------------------------------------------------
.PHONY: acceptance
acceptance:
	@mkdir -p $(ACCEPT_DIR)
	@python3 flow/views/acceptance.py --views $(VIEWS_DIR) --signoff $(VIEWS_SIGNOFF) \
	  --platform $(PLATFORM) --router "$(VIEWS_ROUTER)" --timer $(VIEWS_TIMER) --work $(ACCEPT_DIR)/work \
	  2>&1 | tee $(ACCEPT_DIR)/acceptance.log

# Each case edits one file of the views and must fail with its expected line
.PHONY: acceptance-cases
acceptance-cases:
	@test -n "$(ACCEPT_CASES)" || { echo "acceptance: no tests/cases/acceptance_* cases"; exit 1; }
	@mkdir -p $(ACCEPT_DIR)/cases
	@wrong=0; \
	for case in $(ACCEPT_CASES); do \
	  status=0; \
	  python3 flow/views/acceptance.py --views $(ACCEPT_CASE_VIEWS) --signoff $(VIEWS_SIGNOFF) \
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
