# Integrity-tree scrubber

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk
include flow/config.mk

BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth
export FLOW_DIR ?= $(BUILD)/flow
export SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).synth.v
PLACED_DEF = $(FLOW_DIR)/6_detail.def
export CHECK_DEF ?= $(PLACED_DEF)
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME).toml
OPENROAD ?= openroad

RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS = $(wildcard flow/constraints/*.sdc)
LOADER = flow/scripts/load.tcl flow/config.mk tools/tools.mk $(CONSTRAINTS)

# settings that each stage reads, hashed with its inputs
FLOORPLAN_VARS = CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN DIE_AREA KEEP_OUT_SIZE MACRO_HALO MACRO_CHANNEL \
  AXI_FIELD_WIDTH EPOCH_CHANNEL ENGINE_GUIDE_DENSITY ROOT_FENCE_DENSITY ROOT_FENCE_GAP IO_PLACER_H IO_PLACER_V SCAN_SKIP
GRID_VARS = PDN_M5_WIDTH PDN_M5_PITCH PDN_M5_OFFSET PDN_TM1_WIDTH PDN_TM1_PITCH PDN_TM2_WIDTH PDN_TM2_PITCH PDN_TM2_SPACING \
  PDN_PIN_WIDTH PDN_PIN_DEPTH
SCAN_VARS = SCAN_SKIP
GLOBAL_VARS = PLACE_DENSITY GPL_TIMING_DRIVEN MIN_ROUTING_LAYER MAX_ROUTING_LAYER
REPAIR_VARS = REPAIR_SETUP_MARGIN
DETAIL_VARS =

# Run a stage only when the content of its inputs, its command or its settings changed: the stamp holds
# their sum, so dates never count and a fresh checkout rebuilds.
# $(1) stamp, $(2) input files, $(3) settings, $(4) command, $(5) output that must exist
define stage
	@mkdir -p $(dir $(1))
	@sum=$$( { echo '$(4)'; echo '$(foreach v,$(3),$(v)=$($(v)))'; sha256sum $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $(1) ] && [ -f $(5) ] && [ "$$(cat $(1))" = "$$sum" ]; then \
	  echo "$(notdir $(basename $(1))): inputs unchanged, kept"; \
	else \
	  rm -f $(1); echo "$(notdir $(basename $(1))): running"; start=$$SECONDS; \
	  $(4) && echo $$sum > $(1) && echo "$(notdir $(basename $(1))): done in $$((SECONDS - start)) s"; \
	fi
endef

# one layout stage: $(1) name, $(2) previous stamp, $(3) settings
define layout_stage
	$(call stage,$(FLOW_DIR)/$(1).sha,flow/scripts/$(word 2,$(subst _, ,$(1))).tcl $(LOADER) $(2),$(3),\
	  mkdir -p $(FLOW_DIR)/logs && $(PNR_RUN) flow/scripts/$(word 2,$(subst _, ,$(1))).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log > /dev/null,\
	  $(FLOW_DIR)/$(1).odb)
endef

.PHONY: all synth floorplan grid scan place early check-floorplan image model bench ci clean

all: place

# synthesis
synth:
	$(call stage,$(SYNTH_DIR)/synth.sha,$(RTL) tools/synth.tcl tools/tools.mk $(CONSTRAINTS),,\
	  mkdir -p $(SYNTH_DIR) && $(SYNTH_RUN) $(SYNTH_DIR) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  && grep -h "FLOW-040" $(SYNTH_DIR)/synth.log,$(SYNTH_NETLIST))

# floorplan, power grid and scan swap
floorplan: synth
	$(call layout_stage,1_floorplan,$(SYNTH_DIR)/synth.sha $(SYNTH_NETLIST),$(FLOORPLAN_VARS))

grid: floorplan
	$(call layout_stage,2_grid,$(FLOW_DIR)/1_floorplan.sha,$(GRID_VARS))

scan: grid
	$(call layout_stage,3_scan,$(FLOW_DIR)/2_grid.sha,$(SCAN_VARS))

# placement through detailed placement
place: scan
	$(call layout_stage,4_global,$(FLOW_DIR)/3_scan.sha,$(GLOBAL_VARS))
	$(call layout_stage,5_repair,$(FLOW_DIR)/4_global.sha,$(REPAIR_VARS))
	$(call layout_stage,6_detail,$(FLOW_DIR)/5_repair.sha,$(DETAIL_VARS))

# constraints and taps of the placed design, judged by the sign-off command
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# the placed design against the floorplan and scan targets
check-floorplan: place
	$(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan.log

# picture of the placed layout, cut to a palette for the repository
image: place
	IMAGE_DEF=$(PLACED_DEF) IMAGE_PNG=$(abspath $(FLOW_DIR)/placed.png) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/scripts/image.tcl 2>&1 | tee $(FLOW_DIR)/logs/image.log
	python3 flow/scripts/palette_png.py $(FLOW_DIR)/placed.png runs/its_scrubber_placed.png

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# testbench and its mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# every check of CI, each one run even when another has failed, and the call failing if any did
ci:
	$(MAKE) --keep-going bench synth place early check-floorplan

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
