# ============================================================================
# checks.mk : flat timing and the level targets
# ============================================================================
TARGETS_DIR      := $(BUILD)/targets
FLAT_DIR         := $(TARGETS_DIR)/flat
FLAT_JOBS        ?= $(THREADS)

# Sign-off outputs of every level are required, unless this names
# --allow-estimates or --stage LEVEL=STAGE for a run on flow databases
FLAT_ARGS        ?=

FLAT_ROUTER      := $(ROUTER) -no_init -no_splash -exit

TARGETS_CASES    := $(patsubst tests/cases/%/expect,%,$(wildcard tests/cases/targets_*/expect))

# ----------------------------------------------------------------------------
# Flat timing of the whole tracker
# ----------------------------------------------------------------------------
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	python3 flow/checks/flat_timing.py --router "$(FLAT_ROUTER)" --platform $(PLATFORM) \
	  --build $(BUILD) --constraints constraints --out $(FLAT_DIR) --jobs $(FLAT_JOBS) $(FLAT_ARGS)

# ----------------------------------------------------------------------------
# Level targets
# ----------------------------------------------------------------------------

# The latest DEF of each level, and the clock reports of the flat run
latest_def    = $(firstword $(wildcard $(BUILD)/$(1)/final.def $(BUILD)/$(1)/def/5_route.def $(BUILD)/$(1)/place.def) $(BUILD)/$(1)/place.def)
TARGETS_GUIDE = $(wildcard $(BUILD)/top/orfs/results/asap7/$(TOP_top)/base/route.guide)
TARGETS_LEFS  = $(foreach part,$(PARTITIONS),$(firstword $(wildcard $(BUILD)/$(part)/views/$(TOP_$(part)).lef $(BUILD)/$(part)/abstract/$(TOP_$(part)).lef)))

.PHONY: targets
targets:
	python3 flow/checks/targets.py \
	  $(foreach level,$(LEVELS),--def $(level)=$(call latest_def,$(level)) --clock $(level)=$(FLAT_DIR)/$(level)_func_SS.clock) \
	  $(foreach lef,$(TARGETS_LEFS),--lef $(lef)) $(if $(TARGETS_GUIDE),--guide $(TARGETS_GUIDE))

# Each case must fail, with its expected line in the output
.PHONY: targets-cases
targets-cases:
	@test -n "$(TARGETS_CASES)" || { echo "targets: no tests/cases/targets_* cases"; exit 1; }
	@mkdir -p $(TARGETS_DIR)
	@wrong=0; \
	for case in $(TARGETS_CASES); do \
	  folder=tests/cases/$$case; arguments=""; \
	  for file in $$folder/*.def; do arguments="$$arguments --def $$(basename $$file .def)=$$file"; done; \
	  for file in $$(ls $$folder/*.clock 2>/dev/null); do arguments="$$arguments --clock $$(basename $$file .clock)=$$file"; done; \
	  for file in $$(ls $$folder/*.lef 2>/dev/null); do arguments="$$arguments --lef $$file"; done; \
	  status=0; python3 flow/checks/targets.py $$arguments > $(TARGETS_DIR)/$$case.log 2>&1 || status=$$?; \
	  expect=$$(head -n 1 $$folder/expect); \
	  if [ $$status -ne 0 ] && grep -qF "$$expect" $(TARGETS_DIR)/$$case.log; then \
	    echo "$$case: failed as expected"; grep -F "$$expect" $(TARGETS_DIR)/$$case.log | sed 's/^/  /'; \
	  else \
	    echo "$$case: WRONG, status $$status, expected '$$expect'"; tail -n 8 $(TARGETS_DIR)/$$case.log | sed 's/^/  /'; wrong=1; \
	  fi; \
	done; \
	exit $$wrong
