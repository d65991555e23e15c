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

# Files of the floorplan generator, without the cache folder that Python
# writes beside them when another script imports the generator
FLOORPLAN_FILES   = $(sort $(wildcard $(dir $(FLOORPLAN_SCRIPT))*.py $(dir $(FLOORPLAN_SCRIPT))*.tcl))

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
PLACE_SCRIPTS     := flow/hooks/post_global_place.tcl flow/scan/stitch.tcl flow/reports/write_def.tcl flow/hooks/pin_registers.tcl \
                     flow/hooks/pin_register_procs.tcl flow/hooks/port_registers.tcl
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
	$$(call content_key,$$@,$(BUILD)/$(1)/synth.v $$(FLOORPLAN_FILES) $$(FLOORPLAN_BLOCKS_$(1)),$(1))

$(BUILD)/$(1)/floorplan/floorplan.mk: $(BUILD)/$(1)/keys/floorplan.key
	@echo "floorplan: $(1)"
	@rm -rf $(BUILD)/$(1)/floorplan
	@python3 $(FLOORPLAN_SCRIPT) --level $(1) --netlist $(BUILD)/$(1)/synth.v --out $(BUILD)/$(1)/floorplan $$(FLOORPLAN_ARGS_$(1)) \
	  > $(BUILD)/$(1)/floorplan.log 2>&1 || { tail -20 $(BUILD)/$(1)/floorplan.log; exit 1; }
	$$(FLOORPLAN_AFTER_$(1))

# Floorplan, scan replacement, macros, taps and power grid
$(BUILD)/$(1)/keys/orfs_floorplan.key: $(BUILD)/$(1)/floorplan/floorplan.mk FORCE
	$$(call content_key,$$@,$(BUILD)/$(1)/synth.v $$(call sdc_files,$(1)) $$(wildcard $(BUILD)/$(1)/floorplan/*) $$(FLOORPLAN_FILES) flow/$(1)/config.mk $(FLOORPLAN_SCRIPTS) tools/flow.mk $$(PLACE_BLOCKS_$(1)),$(THREADS))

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
GRT_SCRIPTS_top  := flow/hooks/top_pre_global_route.tcl tools/hooks/grt_repair.tcl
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
	$$(call content_key,$$@,$(BUILD)/$(1)/cts.done $(GRT_SCRIPTS) $$(GRT_SCRIPTS_$(1)),$(1))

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
# Repair and threshold swaps on the routed database
# ----------------------------------------------------------------------------

# The flow times func alone, and at the top capture also times core_rst_n
# through the synchronizer bypass to the reset pipeline registers, a path
# across the die that the flow left to slew buffers (187 ps short at SS in
# run H1). The top's routed database is therefore repaired in capture with
# flow/eco/revb.tcl, in sessions of one mode and corner each: hold at FF,
# setup and limits at SS, then setup and limits in func at SS with the fill
# laid again. The merge's is repaired in func, hold at SS and at FF, then
# setup and limits at SS. An input port that meets logic directly first
# gets a buffer at its pin in either. The last setup misses of every level
# are then mended by swapping cells on their paths to SLVT twins of the
# same outline, so no wire moves. The stage always starts from the routed
# database that the final stage saved, and rewrites the final database,
# netlist, DEF and GDS.
ECO_SCRIPTS      := flow/eco/revb.tcl tools/hooks/revb_repair.tcl flow/eco/vt_swap.tcl \
                    flow/reports/routed.tcl flow/reports/figures.tcl flow/reports/summary.py
ECO_ROUNDS       := 4
ECO_SETUP_MARGIN := 5
ECO_HOLD_MARGIN  := 5
ECO_REPAIR_HOLD_MARGIN := 8

# Data transition limit of the constraints, in ps
ECO_SLEW_LIMIT   := 110
ECO_SLEW_MARGIN  := 5

# Repair sessions, step:mode:corner, the last one laying the fill again.
# The merge's run inputs feed their registers from the pins, so its hold is
# repaired at SS as well as FF, each in a session of its own.
ECO_SESSIONS_top   := hold:capture:fast limits:capture:slow limits:func:slow
ECO_SESSIONS_merge := hold:func:slow hold:func:fast limits:func:slow

# Cell that buffers an input port which meets logic directly
ECO_PORT_BUFFER  := BUFx2_ASAP7_75t_R

eco_results  = $(call orfs_results,$(1),$(TOP_$(1)))
eco_settings = REVB_REPAIR_TCL=$(abspath tools/hooks/revb_repair.tcl) REVB_ROUNDS=$(ECO_ROUNDS) \
               REVB_HOLD_MARGIN=$(ECO_REPAIR_HOLD_MARGIN) REVB_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
               REVB_PORT_BUFFER=$(ECO_PORT_BUFFER)

# $(1) level, $(2) log stem, $(3) input stage, $(4) output stage, $(5) settings
define eco_repair
$(call router_script,$(1),$(TOP_$(1)),flow/eco/revb.tcl,$(2),DESIGN_CONFIG=$(abspath flow/$(1)/route.mk) \
  $(call eco_settings,$(1)) ECO_INPUT=$(call eco_results,$(1))/$(3).odb ECO_OUTPUT=$(call eco_results,$(1))/$(4).odb $(5))
endef

define eco_rules
$(BUILD)/$(1)/keys/eco.key: $(BUILD)/$(1)/gds.done FORCE
	$$(call content_key,$$@,$(BUILD)/$(1)/gds.done $(ECO_SCRIPTS) $$(call sdc_files,$(1)),$(1) $(ECO_ROUNDS) $(ECO_REPAIR_HOLD_MARGIN) $(ECO_SESSIONS_$(1)) $(ECO_PORT_BUFFER) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_LIMIT) $(ECO_SLEW_MARGIN))

$(BUILD)/$(1)/eco.done: $(BUILD)/$(1)/keys/eco.key
	@echo "repair and threshold swaps: $(1)"
	@test -f $(call eco_results,$(1))/6_final_routed.odb \
	  || cp $(call eco_results,$(1))/6_final.odb $(call eco_results,$(1))/6_final_routed.odb
	@cp $(call eco_results,$(1))/6_final_routed.odb $(call eco_results,$(1))/6_eco_start.odb
	@stage=6_final_routed; spef=6_final; \
	if [ -n "$(ECO_SESSIONS_$(1))" ]; then \
	  input=6_eco_start; count=0; last=$(words $(ECO_SESSIONS_$(1))); \
	  for session in $(ECO_SESSIONS_$(1)); do \
	    count=$$$$((count + 1)); step=$$$${session%%:*}; corner=$$$${session##*:}; mode=$$$${session#*:}; mode=$$$${mode%:*}; \
	    fill=0; output=6_eco_$$$$count; \
	    if [ $$$$count -eq $$$$last ]; then fill=1; output=6_eco_repaired; fi; \
	    $(call eco_repair,$(1),eco_$$$${count}_$$$${step}_$$$$mode,$$$$input,$$$$output,CORNERS=$$$$corner REVB_STEP=$$$$step REVB_FILL=$$$$fill LEVEL_SDC=$(abspath constraints)/$(1)_$$$$mode.sdc); \
	    input=$$$$output; \
	  done; \
	  grep -H -E 'FLW-015[1-4]' $(BUILD)/$(1)/eco_[0-9]*.log | sed 's/^.*\/eco_/  eco_/' | cut -c1-160; \
	  for corner in slow fast; do \
	    $(call router_script,$(1),$(TOP_$(1)),flow/reports/routed.tcl,report_repaired_$$$$corner,DESIGN_CONFIG=$(abspath flow/$(1)/route.mk) CORNERS=$$$$corner STAGE=6_eco_repaired REPORT_DIR=$(abspath $(BUILD)/$(1))); \
	  done; \
	  stage=6_eco_repaired; spef=6_eco_repaired; \
	fi; \
	$(call router_script,$(1),$(TOP_$(1)),flow/eco/vt_swap.tcl,eco,DESIGN_CONFIG=$(abspath flow/$(1)/route.mk) CORNERS="slow fast" REPORT_DIR=$(abspath $(BUILD)/$(1)) ECO_INPUT=$(call eco_results,$(1))/$$$$stage.odb ECO_SPEF_STAGE=$$$$spef ECO_REPORT=$(abspath $(BUILD)/$(1)/eco_swaps.txt) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN))
	@grep -E 'FLW-014[1-5]' $(BUILD)/$(1)/eco.log | sed 's/^/  /'
	@$$(call orfs_route,$(1),$(TOP_$(1)),do-gds,$(ROUTE_THREADS)) > $(BUILD)/$(1)/eco_gds.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/eco_gds.log; exit 1; }
	@for corner in slow fast; do \
	  $(call router_script,$(1),$(TOP_$(1)),flow/reports/routed.tcl,report_final_$$$$corner,DESIGN_CONFIG=$(abspath flow/$(1)/route.mk) CORNERS=$$$$corner STAGE=6_final REPORT_DIR=$(abspath $(BUILD)/$(1))); \
	done
	@for ext in def gds v; do cp $(call eco_results,$(1))/6_final.$$$$ext $(BUILD)/$(1)/final.$$$$ext; done
	@cp $(BUILD)/$(1)/6_final_slow.spef $(BUILD)/$(1)/final_slow.spef
	@python3 flow/reports/summary.py $(1) $(BUILD)/$(1) route | tee $(BUILD)/$(1)/route_summary.txt
	@cp $$< $$@

.PHONY: eco-$(1)
eco-$(1): $(BUILD)/$(1)/eco.done
endef

$(foreach level,$(PARTITIONS) top,$(eval $(call eco_rules,$(level))))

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
	@$(call equivalence_stages,$(BUILD)/engine/stages,$(EQ_DIR)/in/ref.v,$(EQ_DIR)/in/stages,$(MACROS_engine))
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
# Proof of the run buffer read enables
# ----------------------------------------------------------------------------

# Each run buffer must be read exactly when a lane of the next cycle takes
# it. The pointer is proved alone by k-induction. Each case patches a copy
# of the pointer, and its proof must fail.
PROOF_DIR    = $(abspath $(BUILD))/proof
PROOF_CASES := $(patsubst tests/cases/%/bad.patch,%,$(wildcard tests/cases/read_enable_*/bad.patch))

# $(1) work folder, $(2) pointer source, both absolute
define read_enable_proof
rm -rf $(1) && mkdir -p $(1) && \
printf '%s\n' '[options]' 'mode prove' 'depth 3' '' '[engines]' 'smtbmc yices' '' '[script]' \
  'read_slang -top read_enable_proof sbt_pkg.sv sbt_merge_pointer.sv read_enable_proof.sv' \
  'prep -top read_enable_proof' '' '[files]' $(abspath rtl/common/sbt_pkg.sv) $(2) \
  $(abspath flow/checks/read_enable_proof.sv) > $(1)/proof.sby && \
cd $(1) && timeout 600 sby -f proof.sby > proof.log 2>&1
endef

.PHONY: read-enable-proof
read-enable-proof:
	@echo "read enable proof"
	@status=0; ( $(call read_enable_proof,$(PROOF_DIR)/pointer,$(abspath rtl/merge/sbt_merge_pointer.sv)) ) || status=$$?; \
	grep -E 'summary: (successful|engine)|DONE' $(PROOF_DIR)/pointer/proof.log | sed 's/^.*\] //' \
	  || { echo "read enable proof: no result, see $(PROOF_DIR)/pointer/proof.log"; status=1; }; \
	exit $$status

.PHONY: read-enable-proof-cases
read-enable-proof-cases:
	@test -n "$(PROOF_CASES)" || { echo "read enable proof: no tests/cases/read_enable_* cases"; exit 1; }
	@wrong=0; \
	for case in $(PROOF_CASES); do \
	  folder=$(PROOF_DIR)/$$case; rm -rf $$folder.source; mkdir -p $$folder.source; \
	  cp rtl/merge/sbt_merge_pointer.sv $$folder.source/; \
	  patch -s -d $$folder.source < tests/cases/$$case/bad.patch || { echo "$$case: patch does not apply"; wrong=1; continue; }; \
	  status=0; ( $(call read_enable_proof,$$folder,$$folder.source/sbt_merge_pointer.sv) ) || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q 'DONE (FAIL' $$folder/proof.log; then \
	    echo "$$case: failed as expected"; grep -m 1 'Assert failed' $$folder/proof.log | sed 's/^.*\] /  /'; \
	  else \
	    echo "$$case: WRONG, status $$status"; tail -n 3 $$folder/proof.log | sed 's/^/  /'; wrong=1; \
	  fi; \
	done; \
	exit $$wrong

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

# Every level to GDS, the sign-off command on each, the project's own checks,
# and the hand-off views with their acceptance run. Every check runs, and any
# failure fails the target. Under make -j3 the partitions are routed side by
# side while the top is placed on their abstracts, and the partitions'
# sign-off runs go on while the top is routed. The top's run comes last,
# since its levels check reads the partitions' runs.
OWN_CHECKS := bench read-enable-proof reset-x scan-flush reset-x-netlist flat-timing targets cells

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory eco-engine eco-merge place-top
	$(MAKE) --no-print-directory views-engine views-merge
	@status=0; \
	$(MAKE) --no-print-directory -k eco-top signoff-run-engine signoff-run-merge || status=1; \
	$(MAKE) --no-print-directory signoff-run-top || status=1; \
	for check in $(OWN_CHECKS) views acceptance; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# SIGNOFF_ARGS=--record writes each run's figures to runs/signoff.csv, in
# place of comparing them with the figures recorded there
SIGNOFF_ARGS ?=

.PHONY: $(foreach level,$(LEVELS),signoff-run-$(level))
$(foreach level,$(LEVELS),signoff-run-$(level)): signoff-run-%: $(BUILD)/%/eco.done
	signoff run signoff/$*.toml -j $(THREADS) --out $(BUILD)/signoff/$* $(SIGNOFF_ARGS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
CI_CHECKS := lock,design,bench,mutants,coverage

.PHONY: ci
ci:
	signoff run signoff/top.toml -j $(THREADS) --only $(CI_CHECKS) --out $(BUILD)/ci/top_bench
	$(MAKE) --no-print-directory bench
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
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/ci $(BUILD)/bench $(BUILD)/proof
