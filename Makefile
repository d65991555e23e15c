# ============================================================================
# Makefile : synthesis, layout, abstracts, checks and CI
# ============================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD       := build
LEVELS      := engine merge top
PARTITIONS  := engine merge
PLATFORM    := $(FLOW_HOME)/platforms/asap7

include tools/flow.mk
include tools/route.mk

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
TOP_engine     := sbt_engine
TOP_merge      := sbt_merge
TOP_top        := sbt_top

DESIGN_engine  ?= designs/engine.json
DESIGN_merge   ?= designs/merge.json
DESIGN_top     ?= design.json

MACROS_engine  := fakeregfile_128x64
MACROS_merge   := fakeregfile_128x64 fakeregfile_64x64
MACROS_top     :=

# The partitions are synthesized at their own level
BOXES_engine   :=
BOXES_merge    :=
BOXES_top      := sbt_engine sbt_merge

FLOORPLAN_SCRIPT ?= flow/floorplan/floorplan.py

macro_libs      = $(foreach macro,$(MACROS_$(1)),$(PLATFORM)/lib/NLDM/$(macro).lib)
macro_lefs      = $(foreach macro,$(MACROS_$(1)),$(PLATFORM)/lef/$(macro).lef)
sdc_files       = $(sort $(wildcard constraints/$(1).sdc constraints/$(1)_*.sdc))

# RTL of a level from its design file, without the macro models
rtl_files       = $(shell python3 -c 'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/models/")))' $(DESIGN_$(1)) 2>/dev/null)

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------

# A key file is rewritten only when the content of its inputs or settings
# changes, so a stage is redone on new content and never on a date alone.
# Arguments: key file, input files, settings.
define content_key
@mkdir -p $(dir $(1))
@for file in $(2); do test -f "$$file" || { echo "missing input: $$file"; exit 1; }; done
@{ echo '$(strip $(3))'; sha256sum $(2); } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(1)"; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Per-level stages
# ----------------------------------------------------------------------------
FLOORPLAN_SCRIPTS := flow/hooks/post_floorplan.tcl flow/scan/swap.tcl
PLACE_SCRIPTS     := flow/hooks/post_global_place.tcl flow/scan/stitch.tcl flow/reports/write_def.tcl flow/hooks/pin_registers.tcl
REPORT_SCRIPTS    := flow/reports/placed.tcl flow/reports/checks.tcl flow/reports/summary.py

define level_rules

# Synthesis
$(BUILD)/$(1)/keys/synth.key: FORCE
	$$(call content_key,$$@,$(DESIGN_$(1)) $$(call rtl_files,$(1)) $$(call sdc_files,$(1)) tools/synth.tcl tools/flow.mk,$(TOP_$(1)) $(MACROS_$(1)) $(BOXES_$(1)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/keys/synth.key
	@echo "synthesis: $(1)"
	@rm -rf $(BUILD)/$(1)/stages
	@printf '%s\n' $$(abspath $$(call rtl_files,$(1))) > $(BUILD)/$(1)/rtl.f
	@$$(call synthesize,$(1),$(TOP_$(1)),$(BUILD)/$(1)/rtl.f,$(abspath constraints/$(1)_func.sdc),$$(call macro_libs,$(1)),$$(call macro_lefs,$(1)),$(BOXES_$(1)))
	@python3 flow/reports/netlist_cells.py $$@ $(MACROS_$(1)) $(BOXES_$(1)) | tee $(BUILD)/$(1)/synth_counts.txt

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v

# Floorplan generator
$(BUILD)/$(1)/keys/floorplan.key: $(BUILD)/$(1)/synth.v FORCE
	$$(call content_key,$$@,$(BUILD)/$(1)/synth.v $$(wildcard $(dir $(FLOORPLAN_SCRIPT))*) $$(FLOORPLAN_BLOCKS_$(1)),$(1))

$(BUILD)/$(1)/floorplan/floorplan.mk: $(BUILD)/$(1)/keys/floorplan.key
	@echo "floorplan: $(1)"
	@rm -rf $(BUILD)/$(1)/floorplan
	@python3 $(FLOORPLAN_SCRIPT) --level $(1) --netlist $(BUILD)/$(1)/synth.v --out $(BUILD)/$(1)/floorplan $$(FLOORPLAN_ARGS_$(1)) \
	  > $(BUILD)/$(1)/floorplan.log 2>&1 || { tail -20 $(BUILD)/$(1)/floorplan.log; exit 1; }
	$$(FLOORPLAN_AFTER_$(1))

# Floorplan, scan replacement, macros, taps and power grid
$(BUILD)/$(1)/keys/orfs_floorplan.key: $(BUILD)/$(1)/floorplan/floorplan.mk FORCE
	$$(call content_key,$$@,$(BUILD)/$(1)/synth.v $$(call sdc_files,$(1)) $$(wildcard $(BUILD)/$(1)/floorplan/*) $$(wildcard $(dir $(FLOORPLAN_SCRIPT))*) flow/$(1)/config.mk $(FLOORPLAN_SCRIPTS) tools/flow.mk $$(PLACE_BLOCKS_$(1)),$(THREADS))

$(BUILD)/$(1)/floorplan.done: $(BUILD)/$(1)/keys/orfs_floorplan.key
	@echo "floorplan stages: $(1)"
	@rm -rf $(BUILD)/$(1)/orfs $(BUILD)/$(1)/def
	@mkdir -p $(call orfs_results,$(1),$(TOP_$(1)))
	@cp $(BUILD)/$(1)/synth.v $(call orfs_results,$(1),$(TOP_$(1)))/1_2_yosys.v
	@echo "source $(abspath constraints/$(1)_func.sdc)" > $(call orfs_results,$(1),$(TOP_$(1)))/1_2_yosys.sdc
	@$$(call orfs,$(1),$(TOP_$(1))) floorplan > $(BUILD)/$(1)/floorplan_stages.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/floorplan_stages.log; exit 1; }
	@cp $$< $$@

# Global placement, scan stitching, resizing and detailed placement
$(BUILD)/$(1)/keys/place.key: $(BUILD)/$(1)/floorplan.done FORCE
	$$(call content_key,$$@,$(BUILD)/$(1)/floorplan.done $(PLACE_SCRIPTS),$(THREADS))

$(BUILD)/$(1)/place.done: $(BUILD)/$(1)/keys/place.key
	@echo "placement: $(1)"
	@rm -f $(call orfs_results,$(1),$(TOP_$(1)))/3_*
	@$$(call orfs,$(1),$(TOP_$(1))) place > $(BUILD)/$(1)/place_stages.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/place_stages.log; exit 1; }
	@mkdir -p $(BUILD)/$(1)/def
	@for stage in $(ORFS_STAGES); do \
	  $(call router_script,$(1),$(TOP_$(1)),flow/reports/write_def.tcl,def_$$$$stage,STAGE=$$$$stage DEF_OUT=$(abspath $(BUILD)/$(1)/def)); \
	done
	@cp $(BUILD)/$(1)/def/3_place.def $(BUILD)/$(1)/place.def
	@cp $$< $$@

# Figures and checks of the placed design
$(BUILD)/$(1)/keys/checks.key: $(BUILD)/$(1)/place.done FORCE
	$$(call content_key,$$@,$(BUILD)/$(1)/place.done $(REPORT_SCRIPTS) $$(call sdc_files,$(1)) tools/flow.mk,$(1))

$(BUILD)/$(1)/checks.done: $(BUILD)/$(1)/keys/checks.key
	@echo "checks: $(1)"
	@$$(call router_script,$(1),$(TOP_$(1)),flow/reports/placed.tcl,report_slow,CORNERS=slow REPORT_OUT=$(abspath $(BUILD)/$(1)/place_slow.rpt) LEVEL_SDC=$(abspath constraints/$(1)_func.sdc))
	@$$(call router_script,$(1),$(TOP_$(1)),flow/reports/placed.tcl,report_fast,CORNERS=fast REPORT_OUT=$(abspath $(BUILD)/$(1)/place_fast.rpt) LEVEL_SDC=$(abspath constraints/$(1)_func.sdc))
	@$$(call router_script,$(1),$(TOP_$(1)),flow/reports/checks.tcl,checks,CORNERS=slow REPORT_OUT=$(abspath $(BUILD)/$(1)/checks.rpt) LEVEL_SDC=$(abspath constraints/$(1)_func.sdc))
	@if grep -E '$(ROUTER_SDC_MISMATCH)' $(BUILD)/$(1)/checks.log; then echo "checks: a constraint matches nothing"; exit 1; fi
	@python3 flow/reports/summary.py $(1) $(BUILD)/$(1) | tee $(BUILD)/$(1)/place_summary.txt
	@cp $$< $$@

.PHONY: place-$(1)
place-$(1): $(BUILD)/$(1)/checks.done

endef

ORFS_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
               3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_place

# The merge is sized against the engine's outline, and the top is placed with
# the partitions' abstracts
FLOORPLAN_ARGS_merge  = --engine-outline $(BUILD)/engine/floorplan/outline.json
FLOORPLAN_ARGS_top    = --engine-lef $(BUILD)/engine/abstract/sbt_engine.lef --merge-lef $(BUILD)/merge/abstract/sbt_merge.lef
FLOORPLAN_BLOCKS_merge = $(BUILD)/engine/floorplan/outline.json
FLOORPLAN_BLOCKS_top  = $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/abstract/$(TOP_$(part)).lef)
# The sign-off configuration reads the committed copy of the bump feed points
FLOORPLAN_AFTER_top   = @cmp $(BUILD)/top/floorplan/power_sources.toml signoff/top_power.toml \
                          || { echo "floorplan: the bump feed points differ from signoff/top_power.toml"; exit 1; }
PLACE_BLOCKS_top      = $(foreach part,$(PARTITIONS),$(wildcard $(BUILD)/$(part)/abstract/*.lef $(BUILD)/$(part)/abstract/*.lib))

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

$(BUILD)/merge/keys/floorplan.key: $(BUILD)/engine/floorplan/floorplan.mk
$(BUILD)/top/keys/floorplan.key: $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/abstract.done)

# ----------------------------------------------------------------------------
# Partition abstracts
# ----------------------------------------------------------------------------

# Views come from an SDC without driving cells, one corner a session, so that
# the clock pin's driver is not counted into every arc. The top reads the
# placed views (abstract) until it is switched to the routed ones (views).
# Arguments: level, prerequisite, stage, folder.
define abstract_rules
$(BUILD)/$(1)/$(4).done: $(2)
	@echo "$(4): $(1)"
	@rm -rf $(BUILD)/$(1)/$(4)
	@mkdir -p $(BUILD)/$(1)/$(4)/sdc
	@for file in $$(call sdc_files,$(1)); do \
	  grep -v '^[[:space:]]*set_driving_cell' $$$$file > $(BUILD)/$(1)/$(4)/sdc/$$$$(basename $$$$file); \
	done
	@for corner in slow typical fast; do \
	  $(call router_script,$(1),$(TOP_$(1)),flow/hooks/write_abstract.tcl,$(4)_$$$$corner,CORNERS=$$$$corner ABSTRACT_STAGE=$(3) ABSTRACT_SDC=$(abspath $(BUILD)/$(1)/$(4)/sdc/$(1)_func.sdc) ABSTRACT_OUT=$(abspath $(BUILD)/$(1)/$(4))); \
	done
	@cp $$< $$@

.PHONY: $(4)-$(1)
$(4)-$(1): $(BUILD)/$(1)/$(4).done
endef

$(foreach part,$(PARTITIONS),$(eval $(call abstract_rules,$(part),$(BUILD)/$(part)/place.done,3_place,abstract)))
$(foreach part,$(PARTITIONS),$(eval $(call abstract_rules,$(part),$(BUILD)/$(part)/eco.done,6_final,views)))

.PHONY: place
place: place-engine place-merge place-top

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------
CTS_SCRIPTS   := flow/hooks/pre_cts.tcl flow/hooks/post_cts.tcl
GRT_SCRIPTS   := flow/hooks/pre_global_route.tcl flow/hooks/post_global_route.tcl flow/reports/figures.tcl
FINAL_SCRIPTS := flow/reports/routed.tcl flow/reports/figures.tcl flow/reports/summary.py
ROUTE_STAGES  := 4_1_cts 5_1_grt 5_route
ROUTE_THREADS ?= $(THREADS)

# The top builds its tree with hooks of its own, against the partitions'
# routed views, which it reads as they stand and never remakes
CTS_SCRIPTS_top  := flow/hooks/top_pre_cts.tcl flow/hooks/top_post_cts.tcl
ROUTE_INPUTS_top  = flow/floorplan/layer_rc.tcl \
                    $(foreach part,$(PARTITIONS),$(wildcard $(BUILD)/$(part)/views/*.lef $(BUILD)/$(part)/views/*.lib))
FINAL_INPUTS_top  = $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/final.gds)

define route_rules

# Clock tree synthesis, port references and repair
$(BUILD)/$(1)/keys/cts.key: $(BUILD)/$(1)/place.done FORCE
	$$(call content_key,$$@,$(BUILD)/$(1)/place.done $$(or $$(CTS_SCRIPTS_$(1)),$(CTS_SCRIPTS)) flow/$(1)/route.mk $$(call sdc_files,$(1)) tools/route.mk $$(ROUTE_INPUTS_$(1)),$(1))

$(BUILD)/$(1)/cts.done: $(BUILD)/$(1)/keys/cts.key
	@echo "clock tree: $(1)"
	@rm -f $(call orfs_results,$(1),$(TOP_$(1)))/{4,5,6}_*
	@$$(call orfs_route,$(1),$(TOP_$(1)),cts,$(ROUTE_THREADS)) > $(BUILD)/$(1)/cts_stage.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/cts_stage.log; exit 1; }
	@cp $$< $$@

# Global route, judged on overflow and slack before detailed routing
$(BUILD)/$(1)/keys/grt.key: $(BUILD)/$(1)/cts.done FORCE
	$$(call content_key,$$@,$(BUILD)/$(1)/cts.done $(GRT_SCRIPTS),$(1))

$(BUILD)/$(1)/grt.done: $(BUILD)/$(1)/keys/grt.key
	@echo "global route: $(1)"
	@rm -f $(call orfs_results,$(1),$(TOP_$(1)))/{5,6}_*
	@$$(call orfs_route,$(1),$(TOP_$(1)),grt,$(ROUTE_THREADS)) > $(BUILD)/$(1)/grt_stage.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/grt_stage.log; exit 1; }
	@cat $(BUILD)/$(1)/grt_both.rpt
	@cp $$< $$@

# Detailed route and filler cells
$(BUILD)/$(1)/keys/route.key: $(BUILD)/$(1)/grt.done FORCE
	$$(call content_key,$$@,$(BUILD)/$(1)/grt.done flow/reports/write_def.tcl tools/hooks/post_detail_route.tcl,$(1))

$(BUILD)/$(1)/route.done: $(BUILD)/$(1)/keys/route.key
	@echo "detailed route: $(1)"
	@rm -f $(call orfs_results,$(1),$(TOP_$(1)))/{5_2,5_3,5_route,6}_*
	@$$(call orfs_route,$(1),$(TOP_$(1)),route,$(ROUTE_THREADS)) > $(BUILD)/$(1)/route_stage.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/route_stage.log; exit 1; }
	@mkdir -p $(BUILD)/$(1)/def
	@for stage in $(ROUTE_STAGES); do \
	  $(call router_script,$(1),$(TOP_$(1)),flow/reports/write_def.tcl,def_$$$$stage,STAGE=$$$$stage DEF_OUT=$(abspath $(BUILD)/$(1)/def)); \
	done
	@cp $$< $$@

.PHONY: route-$(1)
route-$(1): $(BUILD)/$(1)/route.done

# Metal fill, final database, GDS and extracted slack at both corners
$(BUILD)/$(1)/keys/gds.key: $(BUILD)/$(1)/route.done FORCE
	$$(call content_key,$$@,$(BUILD)/$(1)/route.done $(FINAL_SCRIPTS) $$(FINAL_INPUTS_$(1)),$(1))

$(BUILD)/$(1)/gds.done: $(BUILD)/$(1)/keys/gds.key
	@echo "final and GDS: $(1)"
	@rm -f $(call orfs_results,$(1),$(TOP_$(1)))/6_* $(BUILD)/$(1)/final.*
	@$$(call orfs_route,$(1),$(TOP_$(1)),finish,$(ROUTE_THREADS)) > $(BUILD)/$(1)/final_stage.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/final_stage.log; exit 1; }
	@for corner in slow fast; do \
	  $(call router_script,$(1),$(TOP_$(1)),flow/reports/routed.tcl,report_final_$$$$corner,DESIGN_CONFIG=$(abspath flow/$(1)/route.mk) CORNERS=$$$$corner STAGE=6_final REPORT_DIR=$(abspath $(BUILD)/$(1))); \
	done
	@for ext in def gds v sdc; do cp $(call orfs_results,$(1),$(TOP_$(1)))/6_final.$$$$ext $(BUILD)/$(1)/final.$$$$ext; done
	@cp $(BUILD)/$(1)/6_final_slow.spef $(BUILD)/$(1)/final_slow.spef
	@python3 flow/reports/summary.py $(1) $(BUILD)/$(1) route | tee $(BUILD)/$(1)/route_summary.txt
	@cp $$< $$@

.PHONY: gds-$(1)
gds-$(1): $(BUILD)/$(1)/gds.done
endef

$(foreach level,$(PARTITIONS) top,$(eval $(call route_rules,$(level))))

# ----------------------------------------------------------------------------
# Threshold swaps on the routed database
# ----------------------------------------------------------------------------

# The last setup misses of a routed level are mended by swapping cells on
# their paths to SLVT twins of the same outline, so no wire moves. The stage
# always starts from the routed database that the final stage saved, and
# rewrites the final database, netlist, DEF and GDS.
ECO_SCRIPTS      := flow/eco/vt_swap.tcl flow/reports/routed.tcl flow/reports/figures.tcl flow/reports/summary.py
ECO_SETUP_MARGIN := 5
ECO_HOLD_MARGIN  := 5
ECO_SLEW_LIMIT   := 160
ECO_SLEW_MARGIN  := 5

define eco_rules
$(BUILD)/$(1)/keys/eco.key: $(BUILD)/$(1)/gds.done FORCE
	$$(call content_key,$$@,$(BUILD)/$(1)/gds.done $(ECO_SCRIPTS),$(1) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_LIMIT) $(ECO_SLEW_MARGIN))

$(BUILD)/$(1)/eco.done: $(BUILD)/$(1)/keys/eco.key
	@echo "threshold swaps: $(1)"
	@test -f $(call orfs_results,$(1),$(TOP_$(1)))/6_final_routed.odb \
	  || cp $(call orfs_results,$(1),$(TOP_$(1)))/6_final.odb $(call orfs_results,$(1),$(TOP_$(1)))/6_final_routed.odb
	@$(call router_script,$(1),$(TOP_$(1)),flow/eco/vt_swap.tcl,eco,DESIGN_CONFIG=$(abspath flow/$(1)/route.mk) CORNERS="slow fast" REPORT_DIR=$(abspath $(BUILD)/$(1)) ECO_INPUT=$(call orfs_results,$(1),$(TOP_$(1)))/6_final_routed.odb ECO_REPORT=$(abspath $(BUILD)/$(1)/eco_swaps.txt) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN))
	@grep -E 'FLW-014[1-5]' $(BUILD)/$(1)/eco.log | sed 's/^/  /'
	@$$(call orfs_route,$(1),$(TOP_$(1)),do-gds,$(ROUTE_THREADS)) > $(BUILD)/$(1)/eco_gds.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/eco_gds.log; exit 1; }
	@for corner in slow fast; do \
	  $(call router_script,$(1),$(TOP_$(1)),flow/reports/routed.tcl,report_final_$$$$corner,DESIGN_CONFIG=$(abspath flow/$(1)/route.mk) CORNERS=$$$$corner STAGE=6_final REPORT_DIR=$(abspath $(BUILD)/$(1))); \
	done
	@for ext in def gds v; do cp $(call orfs_results,$(1),$(TOP_$(1)))/6_final.$$$$ext $(BUILD)/$(1)/final.$$$$ext; done
	@cp $(BUILD)/$(1)/6_final_slow.spef $(BUILD)/$(1)/final_slow.spef
	@python3 flow/reports/summary.py $(1) $(BUILD)/$(1) route | tee $(BUILD)/$(1)/route_summary.txt
	@cp $$< $$@

.PHONY: eco-$(1)
eco-$(1): $(BUILD)/$(1)/eco.done
endef

$(foreach level,$(PARTITIONS) top,$(eval $(call eco_rules,$(level))))

# ----------------------------------------------------------------------------
# Revision B
# ----------------------------------------------------------------------------

# The ECO starts from each level's revision A database as the threshold swaps
# left it, and keeps revision A's build untouched. The partitions come first;
# the top then times them by their revision B views and merges their revision
# B layouts. Every database is reported at both corners, one corner a session,
# against the revision B constraints: revision A's as it stands (before) and
# the repaired one (after).
REVB             := $(BUILD)/revb
REVB_SCRIPTS     := flow/eco/revb.tcl tools/hooks/revb_repair.tcl flow/reports/routed.tcl flow/reports/figures.tcl flow/reports/summary.py
REVB_ROUNDS      := 4
REVB_SLEW_MARGIN := 5

# Hold is repaired to this margin at FF, in ps. Flat timing reads the top's
# own capture registers 7 ps worse than the top alone (run T8), and the
# partitions' registers as they are alone.
REVB_HOLD_MARGIN_engine := 0
REVB_HOLD_MARGIN_merge  := 0
REVB_HOLD_MARGIN_top    := 8

revb_sdc_files   = $(sort $(wildcard constraints/revb/$(1)_*.sdc))
revb_settings    = REVB_REPAIR_TCL=$(abspath tools/hooks/revb_repair.tcl) REVB_ROUNDS=$(REVB_ROUNDS) \
                   REVB_HOLD_MARGIN=$(REVB_HOLD_MARGIN_$(1)) REVB_SLEW_MARGIN=$(REVB_SLEW_MARGIN)
revb_results     = $(abspath $(REVB)/$(1)/orfs)/results/asap7/$(2)/base

# $(1) level, $(2) design name
define revb_orfs
$(call orfs,$(1),$(2)) DESIGN_CONFIG=$(abspath flow/revb/$(1).mk) WORK_HOME=$(abspath $(REVB)/$(1)/orfs)
endef

# $(1) level, $(2) design name, $(3) script, $(4) log, $(5) more variables
define revb_script
$(call revb_orfs,$(1),$(2)) run RUN_SCRIPT=$(abspath $(3)) RUN_LOG_NAME_STEM=$(4) $(5) \
  > $(REVB)/$(1)/$(4).log 2>&1 \
  || { tail -20 $(REVB)/$(1)/$(4).log; exit 1; }
endef

REVB_INPUTS_top   = $(foreach part,$(PARTITIONS),$(REVB)/$(part)/views.done)

define revb_rules
$(REVB)/$(1)/keys/revb.key: $(BUILD)/$(1)/eco.done $$(REVB_INPUTS_$(1)) FORCE
	$$(call content_key,$$@,$(BUILD)/$(1)/eco.done $(REVB_SCRIPTS) $$(call revb_sdc_files,$(1)) flow/revb/$(1).mk $$(REVB_INPUTS_$(1)),$(1) $(REVB_ROUNDS) $(REVB_HOLD_MARGIN_$(1)) $(REVB_SLEW_MARGIN))

$(REVB)/$(1)/revb.done: $(REVB)/$(1)/keys/revb.key
	@echo "revision B: $(1)"
	@rm -rf $(REVB)/$(1)/orfs $(REVB)/$(1)/before $(REVB)/$(1)/final.* $(REVB)/$(1)/*.spef $(REVB)/$(1)/*.log
	@mkdir -p $(call revb_results,$(1),$(TOP_$(1))) $(REVB)/$(1)/before
	@cp $(call orfs_results,$(1),$(TOP_$(1)))/6_final.odb $(call revb_results,$(1),$(TOP_$(1)))/6_final_reva.odb
	@for corner in slow fast; do \
	  $(call revb_script,$(1),$(TOP_$(1)),flow/reports/routed.tcl,before_$$$$corner,CORNERS=$$$$corner STAGE=6_final_reva REPORT_DIR=$(abspath $(REVB)/$(1)/before)); \
	done
	@$(call revb_script,$(1),$(TOP_$(1)),flow/eco/revb.tcl,eco_1_limits,CORNERS=slow REVB_STEP=limits REVB_FILL=0 $(call revb_settings,$(1)) \
	  ECO_INPUT=$(call revb_results,$(1),$(TOP_$(1)))/6_final_reva.odb ECO_OUTPUT=$(call revb_results,$(1),$(TOP_$(1)))/6_eco_1.odb)
	@$(call revb_script,$(1),$(TOP_$(1)),flow/eco/revb.tcl,eco_2_hold,CORNERS=fast REVB_STEP=hold REVB_FILL=0 $(call revb_settings,$(1)) \
	  ECO_INPUT=$(call revb_results,$(1),$(TOP_$(1)))/6_eco_1.odb ECO_OUTPUT=$(call revb_results,$(1),$(TOP_$(1)))/6_eco_2.odb)
	@$(call revb_script,$(1),$(TOP_$(1)),flow/eco/revb.tcl,eco_3_limits,CORNERS=slow REVB_STEP=limits REVB_FILL=1 $(call revb_settings,$(1)) \
	  ECO_INPUT=$(call revb_results,$(1),$(TOP_$(1)))/6_eco_2.odb ECO_OUTPUT=$(call revb_results,$(1),$(TOP_$(1)))/6_final.odb)
	@grep -H -E 'FLW-015[1-4]|RCX-09(10|11|12|21|70)' $(REVB)/$(1)/eco_*.log | cut -c1-220 | sed 's/^/  /'
	@$$(call revb_orfs,$(1),$(TOP_$(1))) do-gds > $(REVB)/$(1)/gds.log 2>&1 \
	  || { tail -30 $(REVB)/$(1)/gds.log; exit 1; }
	@for corner in slow fast; do \
	  $(call revb_script,$(1),$(TOP_$(1)),flow/reports/routed.tcl,report_final_$$$$corner,CORNERS=$$$$corner STAGE=6_final REPORT_DIR=$(abspath $(REVB)/$(1))); \
	done
	@for ext in def gds v; do cp $(call revb_results,$(1),$(TOP_$(1)))/6_final.$$$$ext $(REVB)/$(1)/final.$$$$ext; done
	@python3 flow/reports/summary.py $(1) $(REVB)/$(1) route | tee $(REVB)/$(1)/route_summary.txt
	@cp $$< $$@

.PHONY: revb-$(1)
revb-$(1): $(REVB)/$(1)/revb.done
endef

$(foreach level,$(LEVELS),$(eval $(call revb_rules,$(level))))

# Partition views of revision B, one corner a session, from the revision B
# constraints without driving cells
define revb_views_rules
$(REVB)/$(1)/views.done: $(REVB)/$(1)/revb.done
	@echo "views, revision B: $(1)"
	@rm -rf $(REVB)/$(1)/views
	@mkdir -p $(REVB)/$(1)/views/sdc/revb
	@for file in $$(call sdc_files,$(1)); do \
	  grep -v '^[[:space:]]*set_driving_cell' $$$$file > $(REVB)/$(1)/views/sdc/$$$$(basename $$$$file); \
	done
	@for file in $$(call revb_sdc_files,$(1)); do \
	  grep -v '^[[:space:]]*set_driving_cell' $$$$file > $(REVB)/$(1)/views/sdc/revb/$$$$(basename $$$$file); \
	done
	@for corner in slow typical fast; do \
	  $(call revb_script,$(1),$(TOP_$(1)),flow/hooks/write_abstract.tcl,views_$$$$corner,CORNERS=$$$$corner ABSTRACT_STAGE=6_final ABSTRACT_SDC=$(abspath $(REVB)/$(1)/views/sdc/revb/$(1)_func.sdc) ABSTRACT_OUT=$(abspath $(REVB)/$(1)/views)); \
	done
	@cp $$< $$@

.PHONY: revb-views-$(1)
revb-views-$(1): $(REVB)/$(1)/views.done
endef

$(foreach part,$(PARTITIONS),$(eval $(call revb_views_rules,$(part))))

.PHONY: revb
revb: $(foreach level,$(LEVELS),$(REVB)/$(level)/revb.done)

# The reports before and after, written to runs/ for the run named by RUN
RUN ?= unnamed

.PHONY: revb-paths
revb-paths:
	python3 flow/reports/revb_paths.py --build $(BUILD) --run "$(RUN)" --out runs/revb_paths.rst

# ----------------------------------------------------------------------------
# Revision B changes and own checks
# ----------------------------------------------------------------------------

# Both targets read the layouts as they stand and remake none of them. The
# change lists go to runs/, where they are kept as the record of the ECO.
comma            := ,
CHANGE_LEVELS    ?= $(LEVELS)
CHANGE_LEFS       = $(foreach part,$(PARTITIONS),$(firstword $(wildcard $(REVB)/$(part)/views/$(TOP_$(part)).lef) \
                      $(BUILD)/$(part)/views/$(TOP_$(part)).lef))
CHANGE_CASES     := $(patsubst tests/cases/%/expect,%,$(wildcard tests/cases/eco_changes_*/expect))

.PHONY: revb-changes
revb-changes:
	@mkdir -p $(REVB)/changes
	python3 flow/reports/eco_changes.py --out runs $(foreach lef,$(CHANGE_LEFS),--lef $(lef)) \
	  $(foreach level,$(CHANGE_LEVELS),--level $(level)=$(BUILD)/$(level)/final.def$(comma)$(REVB)/$(level)/final.def) \
	  | tee $(REVB)/changes/summary.txt

# Each case is a pair of DEF files, and must pass or fail with its expected line
.PHONY: revb-changes-cases
revb-changes-cases:
	@test -n "$(CHANGE_CASES)" || { echo "eco changes: no tests/cases/eco_changes_* cases"; exit 1; }
	@wrong=0; \
	for case in $(CHANGE_CASES); do \
	  folder=tests/cases/$$case; out=$(REVB)/changes/cases/$$case; mkdir -p $$out; \
	  status=0; python3 flow/reports/eco_changes.py --out $$out \
	    --level engine=$$folder/revision_a.def,$$folder/revision_b.def > $$out/run.log 2>&1 || status=$$?; \
	  expect=$$(head -n 1 $$folder/expect); \
	  if [ "$$expect" = PASS ] && [ $$status -eq 0 ]; then \
	    echo "$$case: passed as expected"; \
	  elif [ "$$expect" != PASS ] && [ $$status -ne 0 ] && grep -qF "$$expect" $$out/run.log; then \
	    echo "$$case: failed as expected"; grep -F "$$expect" $$out/run.log | sed 's/^/  /'; \
	  else \
	    echo "$$case: WRONG, status $$status, expected '$$expect'"; tail -n 4 $$out/run.log | sed 's/^/  /'; wrong=1; \
	  fi; \
	done; \
	exit $$wrong

# The scan flush, the reset simulation of the routed netlists, flat timing
# and the level targets, each run on revision B against its constraints,
# with revision A's layouts as the start of the moved cells. Revision A's
# own runs are left as they are. Flat timing needs revision B's sign-off
# outputs, or FLAT_ARGS=--allow-estimates for a run on the flow's databases.
REVB_CHECKS ?= scan-flush reset-x-netlist flat-timing targets

.PHONY: revb-checks
revb-checks:
	@status=0; \
	for check in $(REVB_CHECKS); do \
	  $(MAKE) --no-print-directory BUILD=$(REVB) SCAN_DONE=revb FLAT_CONSTRAINTS=constraints/revb \
	    TARGETS_START=$(BUILD) $$check || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Revision C
# ----------------------------------------------------------------------------

# Revision C gates the register files' port clocks, as a patch to a copy of
# the RTL and an edit of revision B's routed databases. Revision A's and B's
# builds are left as they stand. The patched RTL is synthesized only as the
# reference of the equivalence check; the layouts come from the edit.
REVC              := $(BUILD)/revc
REVC_PATCH        := eco/revc.patch
REVC_SCRIPTS      := flow/eco/revc.tcl tools/hooks/revc_edit_open.tcl tools/hooks/revc_edit_route.tcl $(REVB_SCRIPTS)
REVC_DESIGNS      := design.json designs/engine.json designs/merge.json

revc_results      = $(abspath $(REVC)/$(1)/orfs)/results/asap7/$(2)/base
REVC_EDIT_HOOKS   := REVC_EDIT_OPEN_TCL=$(abspath tools/hooks/revc_edit_open.tcl) \
                     REVC_EDIT_ROUTE_TCL=$(abspath tools/hooks/revc_edit_route.tcl)
revc_rtl_files    = $(patsubst rtl/%,$(REVC)/rtl/%,$(call rtl_files,$(1)))

# The patched copy of the RTL and design files that name it
$(REVC)/keys/rtl.key: FORCE
	$(call content_key,$@,$(REVC_PATCH) $(REVC_DESIGNS) $(sort $(wildcard rtl/*/*.sv rtl/*/*.v)),revc)

$(REVC)/rtl.done: $(REVC)/keys/rtl.key
	@echo "revision C: RTL"
	@rm -rf $(REVC)/rtl $(REVC)/designs
	@mkdir -p $(REVC)/designs
	@cp -r rtl $(REVC)/rtl
	@patch -s -p1 -d $(REVC)/rtl < $(REVC_PATCH)
	@for design in $(REVC_DESIGNS); do \
	  sed 's#"rtl/#"$(REVC)/rtl/#' $$design > $(REVC)/designs/$$(basename $$design); \
	done
	@cp $< $@

# $(1) level, $(2) design name
define revc_orfs
$(call orfs,$(1),$(2)) DESIGN_CONFIG=$(abspath flow/revc/$(1).mk) WORK_HOME=$(abspath $(REVC)/$(1)/orfs)
endef

# $(1) level, $(2) design name, $(3) script, $(4) log, $(5) more variables
define revc_script
$(call revc_orfs,$(1),$(2)) run RUN_SCRIPT=$(abspath $(3)) RUN_LOG_NAME_STEM=$(4) $(5) \
  > $(REVC)/$(1)/$(4).log 2>&1 \
  || { tail -20 $(REVC)/$(1)/$(4).log; exit 1; }
endef

# The partitions take the gates in a first session at SS, and the top only
# times its revision C partitions. Every level is then repaired as revision
# B was: the limits at SS, hold at FF, the limits again with fillers.
REVC_INPUTS_top    = $(foreach part,$(PARTITIONS),$(REVC)/$(part)/views.done)
REVC_FIRST_engine  = eco_0_gates
REVC_FIRST_merge   = eco_0_gates
REVC_FIRST_top     =

# Hold repair margin at FF, in ps. The gates clock the engine's register
# files about 38 ps after the flops, and sign-off read the hold of their
# write data 2 to 3 ps worse than the router did (run G1).
REVC_HOLD_MARGIN_engine := 6
REVC_HOLD_MARGIN_merge  := 0
REVC_HOLD_MARGIN_top    := $(REVB_HOLD_MARGIN_top)

revc_settings      = REVB_REPAIR_TCL=$(abspath tools/hooks/revb_repair.tcl) REVB_ROUNDS=$(REVB_ROUNDS) \
                     REVB_HOLD_MARGIN=$(REVC_HOLD_MARGIN_$(1)) REVB_SLEW_MARGIN=$(REVB_SLEW_MARGIN)

define revc_rules
$(REVC)/$(1)/synth.v: $(REVC)/rtl.done
	@echo "revision C: synthesis of $(1)"
	@mkdir -p $(REVC)/$(1)
	@printf '%s\n' $$(abspath $$(call revc_rtl_files,$(1))) > $(REVC)/$(1)/rtl.f
	@$$(call synthesize,revc/$(1),$(TOP_$(1)),$(REVC)/$(1)/rtl.f,$(abspath constraints/$(1)_func.sdc),$$(call macro_libs,$(1)),$$(call macro_lefs,$(1)),$(BOXES_$(1)))

$(REVC)/$(1)/keys/revc.key: $(REVB)/$(1)/revb.done $(REVC)/rtl.done $$(REVC_INPUTS_$(1)) FORCE
	$$(call content_key,$$@,$(REVB)/$(1)/revb.done $(REVC)/rtl.done $(REVC_SCRIPTS) $$(call revb_sdc_files,$(1)) flow/revc/$(1).mk $$(REVC_INPUTS_$(1)),$(1) $(REVB_ROUNDS) $(REVC_HOLD_MARGIN_$(1)) $(REVB_SLEW_MARGIN))

$(REVC)/$(1)/revc.done: $(REVC)/$(1)/keys/revc.key
	@echo "revision C: $(1)"
	@rm -rf $(REVC)/$(1)/orfs $(REVC)/$(1)/final.* $(REVC)/$(1)/*.spef $(REVC)/$(1)/*.log
	@mkdir -p $(call revc_results,$(1),$(TOP_$(1)))
	@cp $(call revb_results,$(1),$(TOP_$(1)))/6_final.odb $(call revc_results,$(1),$(TOP_$(1)))/6_eco_0.odb
	@if [ -n "$(REVC_FIRST_$(1))" ]; then \
	  $(call revc_script,$(1),$(TOP_$(1)),flow/eco/revc.tcl,eco_0_gates,CORNERS=slow $(REVC_EDIT_HOOKS) \
	    ECO_INPUT=$(call revb_results,$(1),$(TOP_$(1)))/6_final.odb ECO_OUTPUT=$(call revc_results,$(1),$(TOP_$(1)))/6_eco_0.odb); \
	fi
	@$(call revc_script,$(1),$(TOP_$(1)),flow/eco/revb.tcl,eco_1_limits,CORNERS=slow REVB_STEP=limits REVB_FILL=0 $(call revc_settings,$(1)) \
	  ECO_INPUT=$(call revc_results,$(1),$(TOP_$(1)))/6_eco_0.odb ECO_OUTPUT=$(call revc_results,$(1),$(TOP_$(1)))/6_eco_1.odb)
	@$(call revc_script,$(1),$(TOP_$(1)),flow/eco/revb.tcl,eco_2_hold,CORNERS=fast REVB_STEP=hold REVB_FILL=0 $(call revc_settings,$(1)) \
	  ECO_INPUT=$(call revc_results,$(1),$(TOP_$(1)))/6_eco_1.odb ECO_OUTPUT=$(call revc_results,$(1),$(TOP_$(1)))/6_eco_2.odb)
	@$(call revc_script,$(1),$(TOP_$(1)),flow/eco/revb.tcl,eco_3_limits,CORNERS=slow REVB_STEP=limits REVB_FILL=1 $(call revc_settings,$(1)) \
	  ECO_INPUT=$(call revc_results,$(1),$(TOP_$(1)))/6_eco_2.odb ECO_OUTPUT=$(call revc_results,$(1),$(TOP_$(1)))/6_final.odb)
	@grep -H -E 'FLW-01(5[1-4]|7[0-9]|8[0-2])|RCX-09(10|11|12|21|70)' $(REVC)/$(1)/eco_*.log | cut -c1-220 | sed 's/^/  /'
	@$$(call revc_orfs,$(1),$(TOP_$(1))) do-gds > $(REVC)/$(1)/gds.log 2>&1 \
	  || { tail -30 $(REVC)/$(1)/gds.log; exit 1; }
	@for corner in slow fast; do \
	  $(call revc_script,$(1),$(TOP_$(1)),flow/reports/routed.tcl,report_final_$$$$corner,CORNERS=$$$$corner STAGE=6_final REPORT_DIR=$(abspath $(REVC)/$(1))); \
	done
	@for ext in def gds v; do cp $(call revc_results,$(1),$(TOP_$(1)))/6_final.$$$$ext $(REVC)/$(1)/final.$$$$ext; done
	@python3 flow/reports/summary.py $(1) $(REVC)/$(1) route | tee $(REVC)/$(1)/route_summary.txt
	@cp $$< $$@

.PHONY: revc-$(1) revc-synth-$(1)
revc-$(1): $(REVC)/$(1)/revc.done
revc-synth-$(1): $(REVC)/$(1)/synth.v
endef

$(foreach level,$(LEVELS),$(eval $(call revc_rules,$(level))))

# Partition views of revision C, one corner a session, from the revision B
# constraints without driving cells
define revc_views_rules
$(REVC)/$(1)/views.done: $(REVC)/$(1)/revc.done
	@echo "views, revision C: $(1)"
	@rm -rf $(REVC)/$(1)/views
	@mkdir -p $(REVC)/$(1)/views/sdc/revb
	@for file in $$(call sdc_files,$(1)); do \
	  grep -v '^[[:space:]]*set_driving_cell' $$$$file > $(REVC)/$(1)/views/sdc/$$$$(basename $$$$file); \
	done
	@for file in $$(call revb_sdc_files,$(1)); do \
	  grep -v '^[[:space:]]*set_driving_cell' $$$$file > $(REVC)/$(1)/views/sdc/revb/$$$$(basename $$$$file); \
	done
	@for corner in slow typical fast; do \
	  $(call revc_script,$(1),$(TOP_$(1)),flow/hooks/write_abstract.tcl,views_$$$$corner,CORNERS=$$$$corner ABSTRACT_STAGE=6_final ABSTRACT_SDC=$(abspath $(REVC)/$(1)/views/sdc/revb/$(1)_func.sdc) ABSTRACT_OUT=$(abspath $(REVC)/$(1)/views)); \
	done
	@cp $$< $$@

.PHONY: revc-views-$(1)
revc-views-$(1): $(REVC)/$(1)/views.done
endef

$(foreach part,$(PARTITIONS),$(eval $(call revc_views_rules,$(part))))

.PHONY: revc revc-synth
revc: $(foreach level,$(LEVELS),$(REVC)/$(level)/revc.done)
revc-synth: $(foreach part,$(PARTITIONS),$(REVC)/$(part)/synth.v)

# Register file clock arrival and port slack of revisions B and C, each
# corner and mode in a session of its own, written to runs/ for the run
# named by RUN
GATED_LEVELS ?= $(PARTITIONS)

define gated_rules
.PHONY: gated-$(1)-$(2)
gated-$(1)-$(2):
	@mkdir -p $(BUILD)/$(1)/$(2)/gated
	@for corner in slow fast; do \
	  for mode in func shift; do \
	    $(call $(1)_orfs,$(2),$(TOP_$(2))) run RUN_SCRIPT=$(abspath flow/reports/gated_paths.tcl) \
	      RUN_LOG_NAME_STEM=gated_$$$${corner}_$$$$mode CORNERS=$$$$corner STAGE=6_final \
	      GATED_SPEF=$(abspath $(BUILD)/$(1)/$(2))/6_final_$$$$corner.spef \
	      GATED_SDC=$(abspath constraints/revb)/$(2)_$$$$mode.sdc \
	      GATED_OUT=$(abspath $(BUILD)/$(1)/$(2))/gated/$$$${corner}_$$$$mode.tsv \
	      > $(BUILD)/$(1)/$(2)/gated/$$$${corner}_$$$$mode.log 2>&1 \
	      || { tail -20 $(BUILD)/$(1)/$(2)/gated/$$$${corner}_$$$$mode.log; exit 1; }; \
	  done; \
	done
endef

$(foreach revision,revb revc,$(foreach level,$(GATED_LEVELS),$(eval $(call gated_rules,$(revision),$(level)))))

.PHONY: revc-paths
revc-paths: $(foreach revision,revb revc,$(foreach level,$(GATED_LEVELS),gated-$(revision)-$(level)))
	python3 flow/reports/revc_paths.py --build $(BUILD) --run "$(RUN)" --out runs/revc_paths.rst

# Revision C's change lists against revision B, and its own checks, run as
# revision B's are. The merge's narrowed read enable removes the logic of
# the shared one, so standard cells may be removed.
REVC_CHANGE_LEFS = $(foreach part,$(PARTITIONS),$(firstword $(wildcard $(REVC)/$(part)/views/$(TOP_$(part)).lef) \
                     $(BUILD)/$(part)/views/$(TOP_$(part)).lef))

.PHONY: revc-changes
revc-changes:
	@mkdir -p $(REVC)/changes
	python3 flow/reports/eco_changes.py --out runs --revisions B,C --removable $(foreach lef,$(REVC_CHANGE_LEFS),--lef $(lef)) \
	  $(foreach level,$(CHANGE_LEVELS),--level $(level)=$(REVB)/$(level)/final.def$(comma)$(REVC)/$(level)/final.def) \
	  | tee $(REVC)/changes/summary.txt

# The reset simulation of the RTL runs on the patched copy
REVC_CHECKS ?= reset-x $(REVB_CHECKS)

.PHONY: revc-checks
revc-checks: $(REVC)/rtl.done
	@status=0; \
	for check in $(REVC_CHECKS); do \
	  $(MAKE) --no-print-directory BUILD=$(REVC) SCAN_DONE=revc FLAT_CONSTRAINTS=constraints/revb \
	    TARGETS_START=$(REVB) DESIGN_top=$(REVC)/designs/design.json $$check || status=1; \
	done; \
	exit $$status

# Proof that each run buffer is read exactly when a lane of the next cycle
# takes it, by k-induction on the patched pointer. Each case patches the
# pointer and must fail.
REVC_PROOF_CASES := $(patsubst tests/cases/%/bad.patch,%,$(wildcard tests/cases/revc_proof_*/bad.patch))

# $(1) work folder, $(2) pointer source
define revc_proof_run
rm -rf $(1) && mkdir -p $(1) && \
printf '%s\n' '[options]' 'mode prove' 'depth 3' '' '[engines]' 'smtbmc yices' '' '[script]' \
  'read_slang -top read_enable_proof sbt_pkg.sv sbt_merge_pointer.sv read_enable_proof.sv' \
  'prep -top read_enable_proof' '' '[files]' $(abspath $(REVC)/rtl/common/sbt_pkg.sv) $(abspath $(2)) \
  $(abspath eco/read_enable_proof.sv) > $(1)/proof.sby && \
cd $(1) && timeout 600 sby -f proof.sby > proof.log 2>&1
endef

.PHONY: revc-proof
revc-proof: $(REVC)/rtl.done
	@status=0; ( $(call revc_proof_run,$(REVC)/proof/patched,$(REVC)/rtl/merge/sbt_merge_pointer.sv) ) || status=$$?; \
	grep -E 'summary: (successful|engine)|DONE' $(REVC)/proof/patched/proof.log | sed 's/^.*\] //'; \
	exit $$status

.PHONY: revc-proof-cases
revc-proof-cases: $(REVC)/rtl.done
	@test -n "$(REVC_PROOF_CASES)" || { echo "proof: no tests/cases/revc_proof_* cases"; exit 1; }
	@wrong=0; \
	for case in $(REVC_PROOF_CASES); do \
	  folder=$(REVC)/proof/$$case; mkdir -p $$folder.source; \
	  cp $(REVC)/rtl/merge/sbt_merge_pointer.sv $$folder.source/; \
	  patch -s -d $$folder.source < tests/cases/$$case/bad.patch || { echo "$$case: patch does not apply"; wrong=1; continue; }; \
	  status=0; ( $(call revc_proof_run,$$folder,$$folder.source/sbt_merge_pointer.sv) ) || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q 'DONE (FAIL' $$folder/proof.log; then \
	    echo "$$case: failed as expected"; grep -m 1 'Assert failed' $$folder/proof.log | sed 's/^.*\] /  /'; \
	  else \
	    echo "$$case: WRONG, status $$status"; tail -n 3 $$folder/proof.log | sed 's/^/  /'; wrong=1; \
	  fi; \
	done; \
	exit $$wrong

# Revision C's bench: the patched RTL with the run buffer read check bound in
.PHONY: revc-bench
revc-bench: $(REVC)/rtl.done
	@$(MAKE) --no-print-directory bench-verilator BENCH_DIR=$(REVC)/bench \
	  BENCH_RTL="$(REVC)/rtl/common/sbt_pkg.sv $(filter-out $(REVC)/rtl/common/sbt_pkg.sv,$(sort $(wildcard $(REVC)/rtl/*/*.sv))) $(sort $(wildcard $(REVC)/rtl/models/*.v))" \
	  BENCH_TB="$(BENCH_TB) eco/sbt_merge_read_check.sv"

# ----------------------------------------------------------------------------
# Equivalence of the placed engine
# ----------------------------------------------------------------------------

# Scan is held off, and the scan outputs are taken off both designs
EQ_TOP := $(TOP_engine)

.PHONY: equivalence-engine
equivalence-engine: $(BUILD)/engine/place.done
	@echo "equivalence: engine"
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	@$(call router_script,engine,$(EQ_TOP),flow/reports/write_netlist.tcl,netlist,STAGE=3_place REMOVE_PORTS=scan_out NETLIST_OUT=$(EQ_DIR)/in/place.v)
	@{ cat $(BUILD)/engine/rtl.f; printf '%s\n' $(abspath $(foreach macro,$(MACROS_engine),rtl/models/$(macro).v)); } > $(EQ_DIR)/rtl.f
	$(call equivalence_reference,$(EQ_TOP),$(EQ_DIR)/rtl.f,$(EQ_DIR)/in/ref.v,$(MACROS_engine))
	@cp -r $(BUILD)/engine/stages $(EQ_DIR)/in/stages
	@$(call equivalence_job,$(EQ_TOP),$(EQ_DIR)/in/ref.v.findings,$(EQ_DIR)/job.yaml)
	@$(call equivalence_check,$(EQ_DIR)/job.yaml,$(EQ_DIR)/equivalence.log)

# ----------------------------------------------------------------------------
# Early sign-off of constraints and taps
# ----------------------------------------------------------------------------

# The placed DEF where it is newer than the netlist, else the netlist
early_input = $(if $(shell test $(BUILD)/$(1)/place.def -nt $(BUILD)/$(1)/synth.v && echo placed),$(BUILD)/$(1)/place.def,$(BUILD)/$(1)/synth.v)

define early_rules
.PHONY: early-$(1)
early-$(1): $(BUILD)/$(1)/synth.v
	signoff run signoff/$(1).toml -j $(THREADS) --out $(BUILD)/signoff/$(1).early --early $$(call early_input,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call early_rules,$(level))))

.PHONY: early
early: $(foreach level,$(LEVELS),early-$(level))

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
ifneq ($(wildcard tools/bench.mk),)
include tools/bench.mk
else
.PHONY: bench
bench:
	@echo "bench: tools/bench.mk is missing"; exit 1
endif

# ----------------------------------------------------------------------------
# Scan flush and reset simulations
# ----------------------------------------------------------------------------
include tools/scan.mk
include tools/checks.mk

# ----------------------------------------------------------------------------
# Hand-off views and acceptance
# ----------------------------------------------------------------------------
include tools/views.mk
include flow/views/views.mk

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# Every level of the three revisions to GDS, the sign-off command on each, the
# project's own checks, and the hand-off views with their acceptance run.
# Every step runs, and any failure fails the target. Under make -j3 the
# partitions are built side by side, and sign-off runs go on while later
# stages are built. A top's run needs its partitions', for its levels check,
# so the tops come last, side by side in one make, since two makes would
# rewrite the same content keys at once.
SIGNOFF_CONFIGS := engine merge top engine_revb merge_revb top_revb engine_revc merge_revc top_revc
OWN_CHECKS      := scan-flush reset-x reset-x-netlist flat-timing targets revb-changes revb-checks \
                   revc-bench revc-proof revc-changes revc-checks revc-paths

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory eco-engine eco-merge
	$(MAKE) --no-print-directory views-engine views-merge
	@status=0; \
	$(MAKE) --no-print-directory -k eco-top revb-top revc-top \
	  $(foreach config,engine merge engine_revb merge_revb engine_revc merge_revc,signoff-run-$(config)) || status=1; \
	$(MAKE) --no-print-directory -k signoff-run-top signoff-run-top_revb signoff-run-top_revc || status=1; \
	for check in $(OWN_CHECKS) views acceptance; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# SIGNOFF_ARGS=--record writes each run's figures to runs/signoff.csv, in
# place of comparing them with the figures recorded there
SIGNOFF_ARGS ?=

# Revision A's runs go to build/signoff, revision B's to build/revb/signoff
# and revision C's to build/revc/signoff
signoff_out = $(if $(filter %_revb,$(1)),$(REVB)/signoff/$(patsubst %_revb,%,$(1)),$(if $(filter %_revc,$(1)),$(REVC)/signoff/$(patsubst %_revc,%,$(1)),$(BUILD)/signoff/$(1)))

# Each run needs its level's last stage: threshold swaps for revision A,
# the ECO for revisions B and C, and for revision C the synthesized patch
signoff_done = $(if $(filter %_revb,$(1)),$(REVB)/$(patsubst %_revb,%,$(1))/revb.done,$(if $(filter %_revc,$(1)),$(REVC)/$(patsubst %_revc,%,$(1))/revc.done $(filter-out $(REVC)/top/synth.v,$(REVC)/$(patsubst %_revc,%,$(1))/synth.v),$(BUILD)/$(1)/eco.done))

.PHONY: $(foreach config,$(SIGNOFF_CONFIGS),signoff-run-$(config))
$(foreach config,$(SIGNOFF_CONFIGS),$(eval signoff-run-$(config): $(call signoff_done,$(config))))
$(foreach config,$(SIGNOFF_CONFIGS),signoff-run-$(config)):
	signoff run signoff/$(patsubst signoff-run-%,%,$@).toml -j $(THREADS) --out $(call signoff_out,$(patsubst signoff-run-%,%,$@)) $(SIGNOFF_ARGS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
CI_CHECKS := lock,design,bench,mutants,coverage

.PHONY: ci
ci:
	signoff run signoff/top.toml -j $(THREADS) --only $(CI_CHECKS) --out $(BUILD)/ci/top_bench
	$(MAKE) --no-print-directory place-engine
	$(MAKE) --no-print-directory equivalence-engine
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory layout-check-engine

# Placed layout against the floorplan and scan targets
LAYOUT_LEFS_top = $(foreach part,$(PARTITIONS),--lef $(BUILD)/$(part)/abstract/$(TOP_$(part)).lef)

define layout_check_rules
.PHONY: layout-check-$(1)
layout-check-$(1): $(BUILD)/$(1)/checks.done
	python3 flow/checks/check_layout.py --level $(1) --def $(BUILD)/$(1)/place.def \
	  --floorplan $(BUILD)/$(1)/floorplan/floorplan.mk --config flow/$(1)/config.mk $$(LAYOUT_LEFS_$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call layout_check_rules,$(level))))

# ----------------------------------------------------------------------------
# Cell counts and pictures
# ----------------------------------------------------------------------------

# Both read a build folder as it stands and remake nothing in it, so that
# BUILD can name the folder of an earlier run
CELL_MACROS := $(sort $(foreach level,$(LEVELS),$(MACROS_$(level))))

.PHONY: cells
cells:
	python3 flow/reports/cell_counts.py --build $(BUILD) --top top \
	  $(foreach level,$(LEVELS),--level $(level)=$(TOP_$(level))) $(foreach macro,$(CELL_MACROS),--macro $(macro))

# Pictures, the top with its partitions' views
PICTURE_LEFS         := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                        $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                        $(foreach macro,$(CELL_MACROS),$(PLATFORM)/lef/$(macro).lef)
PICTURE_BLOCKS_top    = $(foreach part,$(PARTITIONS),$(firstword $(wildcard $(BUILD)/$(part)/views/$(TOP_$(part)).lef) \
                          $(BUILD)/$(part)/abstract/$(TOP_$(part)).lef))
PICTURE_WIDTH_engine := 420
PICTURE_WIDTH_merge  := 1200
PICTURE_WIDTH_top    := 1000

define picture_rules
.PHONY: picture-$(1)
picture-$(1):
	python3 flow/reports/picture.py --def $(BUILD)/$(1)/final.def --out doc/images/$(1)_routed.png \
	  --width $(PICTURE_WIDTH_$(1)) $$(foreach lef,$(PICTURE_LEFS) $$(PICTURE_BLOCKS_$(1)),--lef $$(lef))
endef

$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level))))

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),picture-$(level))

.PHONY: versions
versions:
	@$(TOOL_VERSIONS)

.PHONY: clean
clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/ci
