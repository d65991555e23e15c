# ============================================================================
# flow.mk : tool commands and options behind the Makefile
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTHESIS   := gatesyn
ROUTER      := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck
SIMULATOR   := poppy

THREADS     ?= 4

TOOL_VERSIONS = $(SYNTHESIS) --version; $(ROUTER) -version; $(EQUIVALENCE) --version; $(SIMULATOR) --version

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_PLATFORM := $(FLOW_HOME)/platforms/asap7
SYNTH_LIB_DIR  := $(SYNTH_PLATFORM)/lib/NLDM

# The first Vt gives flops and clock buffers, and fixes the units
SYNTH_VTS      := RVT LVT SLVT
SYNTH_LIBS     := $(foreach vt,$(SYNTH_VTS), \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_LEFS     := $(foreach vt,R L SL,$(SYNTH_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# DFFHQx4 has no scan twin, and scan flops come in after the floorplan
SYNTH_DONT_USE := DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFASRHQN*

# $(1) level, $(2) top module, $(3) file list, $(4) SDC, $(5) macro Liberty,
# $(6) macro LEF, $(7) black boxes
define synthesize
@env PLATFORM_DIR=$(SYNTH_PLATFORM) \
    SYNTH_TOP=$(2) \
    SYNTH_OUT=$(BUILD)/$(1) \
    SYNTH_THREADS=$(THREADS) \
    SYNTH_LIBS="$(SYNTH_LIBS)" \
    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
    SYNTH_MACRO_LIBS="$(5)" \
    SYNTH_LEFS="$(SYNTH_LEFS) $(6)" \
    SYNTH_FILE_LIST=$(3) \
    SYNTH_BLACKBOXES="$(7)" \
    SYNTH_SDC=$(4) \
    SYNTH_SDC_DIR=/opt/signoff \
    $(SYNTHESIS) tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# The platform overwrites DONT_USE_CELLS, so it goes on the command line
ORFS_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

# $(1) level, $(2) design name
orfs_results = $(abspath $(BUILD)/$(1)/orfs)/results/asap7/$(2)/base

# The netlist and SDC come from synthesis, so the flow must not remake them.
# LEVEL_OUT points the level's settings at the build folder in use.
define orfs
$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
  WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) \
  LEVEL_OUT=$(abspath $(BUILD)/$(1)) \
  OPENROAD_EXE=$(ROUTER) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(ORFS_DONT_USE)" \
  -o $(call orfs_results,$(1),$(2))/1_2_yosys.v \
  -o $(call orfs_results,$(1),$(2))/1_2_yosys.sdc
endef

# A script in the router, with the flow's variables of the level
# $(1) level, $(2) design name, $(3) script, $(4) log, $(5) more variables
define router_script
$(call orfs,$(1),$(2)) run RUN_SCRIPT=$(abspath $(3)) RUN_LOG_NAME_STEM=$(4) $(5) \
  > $(BUILD)/$(1)/$(4).log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/$(4).log; exit 1; }
endef

# Messages of the router that fail a check
ROUTER_SDC_MISMATCH := \[WARNING STA-[0-9]*\].*(not found|does nothing)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses paths through links, and inputs in its own folder
EQ_DIR = $(shell mkdir -p $(BUILD)/engine && cd $(BUILD)/engine && pwd -P)/eqcheck

# $(1) top, $(2) file list, $(3) reference, $(4) black boxes
define equivalence_reference
@$(SYNTHESIS) ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
  $(foreach box,$(4),--blackbox $(box)) --remove-port scan_out \
  --findings $(3).findings -o $(3) $$(cat $(2)) > $(3).log 2>&1 \
  || { tail -20 $(3).log; exit 1; }
endef

# Taps carry no function
EQ_IGNORED := TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL

# Black boxes as one pattern
eq_boxes = $(subst $(space),|,$(strip $(1)))

# The checker skips every synthesis stage that instantiates a module defined
# nowhere, so each stage that names a black box gets the reference's box
# ports. Without the stages the engine's check ran out of its budget after
# 17 minutes, and with them it passed in 8 s.
# $(1) stages folder, $(2) reference, $(3) copy, $(4) black boxes
define equivalence_stages
rm -rf $(3) && cp -r $(1) $(3) && \
  for stage in $(3)/*.v; do \
    if grep -q -w -E '$(call eq_boxes,$(4))' $$stage && ! grep -q -E '^module ($(call eq_boxes,$(4)))\b' $$stage; then \
      cat $(2).boxes >> $$stage; \
    fi; \
  done
endef

empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# An x, an undriven net or a case pragma in the reference may take any value
# $(1) top, $(2) findings of the reference, $(3) job file
define equivalence_job
golden_x=free; \
  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(2); then golden_x=dont_care; fi; \
  sed -e 's|@TOP@|$(1)|g' -e "s|@GOLDEN_X@|$$golden_x|" \
      -e "s|@LIBS@|$(call yaml_list,$(SYNTH_LIBS))|" -e "s|@IGNORED@|$(call yaml_list,$(EQ_IGNORED))|" \
      tools/eqcheck.yaml.in > $(3)
endef

# $(1) job file, $(2) log; only exit 0 is a proof, and 2 (no answer) fails too
define equivalence_check
status=0; cd $(dir $(1)) && $(EQUIVALENCE) --config $(notdir $(1)) > $(2) 2>&1 || status=$$?; \
  grep -E 'Verdict' $(2) | cut -c1-300; \
  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status"; exit 1; fi
endef
