# ============================================================================
# scan.mk : scan shift and four-state reset simulations
# ============================================================================
SCAN_DIR      := $(BUILD)/scansim
SCAN_STAGE    ?= 6_final
SCAN_CELLS    := $(SCAN_DIR)/cells/cells.v
SCAN_SCRIPT   := flow/checks/scan_flush.py
RESET_SCRIPT  := flow/checks/reset_x.py
RESET_BENCH   := flow/checks/reset_x_tb.sv

# Timing checks and path delays are off, since the run has no delays
SCAN_SIM      := $(SIMULATOR) sim -nospecify --timescale 1ns/1ps

# The kit ships RVT models only, and the copies for LVT and SLVT are made here
SCAN_RVT_MODELS = $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
SCAN_KIT_MODELS = $(SCAN_RVT_MODELS) $(PLATFORM)/verilog/stdcell/empty.v

SCAN_MODELS_engine := $(foreach macro,$(MACROS_engine),rtl/models/$(macro).v)
SCAN_MODELS_merge  := $(foreach macro,$(MACROS_merge),rtl/models/$(macro).v)
SCAN_MODELS_top    := $(sort $(SCAN_MODELS_engine) $(SCAN_MODELS_merge))

SCAN_NETLISTS_engine := $(SCAN_DIR)/engine/netlist.v
SCAN_NETLISTS_merge  := $(SCAN_DIR)/merge/netlist.v
SCAN_NETLISTS_top    := $(SCAN_DIR)/top/netlist.v $(SCAN_NETLISTS_engine) $(SCAN_NETLISTS_merge)

SCAN_CASES  := $(patsubst tests/cases/%/recipe.json,%,$(wildcard tests/cases/scan_*/recipe.json))
RESET_CASES := $(patsubst tests/cases/%/,%,$(dir $(wildcard tests/cases/reset_x_*/README)))

$(SCAN_CELLS): $(SCAN_SCRIPT)
	@mkdir -p $(dir $@)
	@test -n "$(strip $(SCAN_RVT_MODELS))" || { echo "scan: no cell models under $(PLATFORM)/verilog/stdcell"; exit 1; }
	@python3 $(SCAN_SCRIPT) cells --out $@ $(SCAN_KIT_MODELS)

# ----------------------------------------------------------------------------
# Shift simulation of one level
# ----------------------------------------------------------------------------

# $(1) folder, $(2) top module, $(3) netlists, $(4) macro models
define scan_flush_run
start=$$(date +%s); status=0; \
  { python3 $(SCAN_SCRIPT) trace --top $(2) $(foreach netlist,$(3),--netlist $(netlist)) \
    --report $(1)/chains.rpt --json $(1)/chains.json --testbench $(1)/scan_flush_tb.sv \
  && { $(SCAN_SIM) --top scan_flush_tb --cache $(1)/cache $(SCAN_CELLS) $(4) $(3) $(1)/scan_flush_tb.sv \
         > $(1)/sim.log 2>&1 || { echo "scan: the simulator failed, see $(1)/sim.log"; tail -n 5 $(1)/sim.log; false; }; } \
  && python3 $(SCAN_SCRIPT) judge --json $(1)/chains.json --log $(1)/sim.log; } || status=$$?; \
  echo "scan: $(2) in $$(( $$(date +%s) - start )) s"
endef

define scan_level_rules

# Netlist of one stage, written again on every run since the stage can change
$(SCAN_DIR)/$(1)/netlist.v: $(BUILD)/$(1)/eco.done flow/reports/write_netlist.tcl FORCE
	@mkdir -p $$(dir $$@)
	@env RESULTS_DIR=$(call orfs_results,$(1),$(TOP_$(1))) STAGE=$(SCAN_STAGE) REMOVE_PORTS= NETLIST_OUT=$$(abspath $$@) \
	  $(ROUTER) -no_init -no_splash -exit flow/reports/write_netlist.tcl > $(SCAN_DIR)/$(1)/netlist.log 2>&1 \
	  || { tail -n 20 $(SCAN_DIR)/$(1)/netlist.log; exit 1; }

.PHONY: scan-flush-$(1)
scan-flush-$(1): $(SCAN_NETLISTS_$(1)) $(SCAN_CELLS)
	@echo "scan flush: $(1)"
	@$$(call scan_flush_run,$(SCAN_DIR)/$(1),$(TOP_$(1)),$(SCAN_NETLISTS_$(1)),$(SCAN_MODELS_$(1))); exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call scan_level_rules,$(level))))

.PHONY: scan-flush
scan-flush: $(foreach level,$(LEVELS),scan-flush-$(level))

# ----------------------------------------------------------------------------
# Bad inputs of the shift simulation
# ----------------------------------------------------------------------------

# Each case breaks one level's netlist and must fail with its expected text
.PHONY: scan-flush-cases
scan-flush-cases: $(SCAN_CELLS) $(foreach level,$(PARTITIONS),$(SCAN_NETLISTS_$(level)))
	@test -n "$(SCAN_CASES)" || { echo "scan: no tests/cases/scan_* cases"; exit 1; }
	@wrong=0; \
	for case in $(SCAN_CASES); do \
	  folder=$(SCAN_DIR)/cases/$$case; mkdir -p $$folder; \
	  level=$$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["level"])' tests/cases/$$case/recipe.json); \
	  case $$level in \
	    engine) top=$(TOP_engine); models="$(SCAN_MODELS_engine)";; \
	    merge)  top=$(TOP_merge);  models="$(SCAN_MODELS_merge)";; \
	    *) echo "scan: case $$case names level '$$level'"; exit 1;; \
	  esac; \
	  python3 $(SCAN_SCRIPT) mutate --top $$top --netlist $(SCAN_DIR)/$$level/netlist.v \
	    --recipe tests/cases/$$case/recipe.json --out $$folder/netlist.v || exit 1; \
	  status=0; \
	  ( $(call scan_flush_run,$$folder,$$top,$$folder/netlist.v,$$models); exit $$status ) > $$folder/run.log 2>&1 || status=$$?; \
	  expect=$$(head -n 1 tests/cases/$$case/expect); \
	  if [ $$status -ne 0 ] && grep -qF "$$expect" $$folder/run.log; then \
	    echo "$$case: failed as expected"; grep -m 3 -E 'FAIL' $$folder/run.log | sed 's/^/  /'; \
	  else \
	    echo "$$case: WRONG, status $$status, expected '$$expect'"; tail -n 8 $$folder/run.log | sed 's/^/  /'; wrong=1; \
	  fi; \
	done; \
	exit $$wrong

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------
RESET_DIR    := $(SCAN_DIR)/reset_x
RESET_MODELS := $(SCAN_MODELS_top)

# $(1) folder, $(2) file list, $(3) judge options
define reset_x_run
start=$$(date +%s); status=0; \
  $(SCAN_SIM) --top reset_x_tb --cache $(1)/cache -f $(2) -v $(SCAN_CELLS) $(RESET_BENCH) > $(1)/sim.log 2>&1 || status=$$?; \
  python3 $(RESET_SCRIPT) judge --log $(1)/sim.log --status $$status $(3) && status=0 || status=$$?; \
  echo "reset-x: $(1) in $$(( $$(date +%s) - start )) s"
endef

.PHONY: reset-x
reset-x: $(SCAN_CELLS)
	@echo "reset-x: RTL"
	@mkdir -p $(RESET_DIR)/rtl
	@python3 $(RESET_SCRIPT) files --design $(DESIGN_top) $(foreach model,$(RESET_MODELS),--model $(model)) --out $(RESET_DIR)/rtl/files.f
	@$(call reset_x_run,$(RESET_DIR)/rtl,$(RESET_DIR)/rtl/files.f,); exit $$status

# The top's routed netlist with the partitions' routed netlists in place of their RTL
.PHONY: reset-x-netlist
reset-x-netlist: $(SCAN_CELLS) $(SCAN_NETLISTS_top)
	@echo "reset-x: routed netlists"
	@mkdir -p $(RESET_DIR)/netlist
	@printf '%s\n' $(abspath $(RESET_MODELS) $(SCAN_NETLISTS_top)) > $(RESET_DIR)/netlist/files.f
	@$(call reset_x_run,$(RESET_DIR)/netlist,$(RESET_DIR)/netlist/files.f,); exit $$status

.PHONY: reset-x-cases
reset-x-cases: $(SCAN_CELLS)
	@test -n "$(RESET_CASES)" || { echo "reset-x: no tests/cases/reset_x_* cases"; exit 1; }
	@wrong=0; \
	for case in $(RESET_CASES); do \
	  folder=$(RESET_DIR)/cases/$$case; mkdir -p $$folder; \
	  python3 $(RESET_SCRIPT) files --design $(DESIGN_top) $(foreach model,$(RESET_MODELS),--model $(model)) \
	    --replace tests/cases/$$case --out $$folder/files.f || exit 1; \
	  expect=$$(head -n 1 tests/cases/$$case/expect); \
	  ( $(call reset_x_run,$$folder,$$folder/files.f,--expect "$$expect"); exit $$status ) > $$folder/run.log 2>&1 \
	    && echo "$$case: failed as expected" || { echo "$$case: WRONG"; wrong=1; }; \
	  grep -E 'RESET X' $$folder/run.log | head -n 4 | sed 's/^/  /'; \
	done; \
	exit $$wrong
