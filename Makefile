# Integrity-tree scrubber

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk
include tools/eco.mk
include tools/area.mk
include tools/spare.mk
include flow/config.mk

# a layout's own settings over the release's, as release 2.0 takes them from flow/v2.mk
LAYOUT_SETTINGS ?=
ifneq ($(LAYOUT_SETTINGS),)
include $(LAYOUT_SETTINGS)
endif

BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth
export FLOW_DIR ?= $(BUILD)/flow
export SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).synth.v
PLACED_DEF = $(FLOW_DIR)/7_detail.def
export CHECK_DEF ?= $(PLACED_DEF)
OPENROAD ?= openroad

# RTL files of a design description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL ?= $(call design_files,design.json)

# The views, the project's checks and sign-off read the release unless these point them at another layout, as
# ECO 1 does in a make of its own. The layout stages never read them, so the same make can still bring the
# release up to date first.
LAYOUT_TARGET ?= final
FINAL_DIR ?= $(FLOW_DIR)/final
DESIGN_JSON ?= design.json
CHECK_RTL ?= $(call design_files,$(DESIGN_JSON))
CHECK_SYNTH_DIR ?= $(SYNTH_DIR)
CHECK_SYNTH_NETLIST = $(CHECK_SYNTH_DIR)/$(DESIGN_NAME).synth.v
SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml
SIGNOFF_OUT ?= $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
OWN_CHECKS_KEY ?=
CONSTRAINTS = $(wildcard flow/constraints/*.sdc)
LOADER = flow/scripts/load.tcl flow/scripts/corners.tcl flow/scripts/clock_root.tcl flow/scripts/fanout_cone.tcl \
  flow/scripts/scan_order.tcl flow/scripts/curve.tcl flow/config.mk tools/tools.mk $(AREA_RECOVERY_HOOK) $(CONSTRAINTS) $(LAYOUT_SETTINGS)

# settings that each stage reads, hashed with its inputs
FLOORPLAN_VARS = CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN DIE_AREA KEEP_OUT_SIZE MACRO_HALO MACRO_CHANNEL \
  AXI_FIELD_WIDTH EPOCH_CHANNEL ENGINE_GUIDE_DENSITY ROOT_FENCE_DENSITY ROOT_FENCE_GAP IO_PLACER_H IO_PLACER_V SCAN_SKIP PINS_FROM
GRID_VARS = PDN_M5_WIDTH PDN_M5_PITCH PDN_M5_OFFSET PDN_TM1_WIDTH PDN_TM1_PITCH PDN_TM1_INNER_WIDTH PDN_TM2_WIDTH PDN_TM2_PITCH PDN_TM2_SPACING \
  PDN_PIN_WIDTH PDN_PIN_DEPTH PDN_FEED_WIDTH
SCAN_VARS = SCAN_SKIP SCAN_ENABLE_CORE SCAN_ENABLE_REGISTER
GLOBAL_VARS = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_KEEP_RESIZE_BELOW_OVERFLOW MACRO_TIE_FANOUT AREA_RECOVERY MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  FANOUT_TREE_IN_PLACEMENT FANOUT_TREE_MIN FANOUT_TREE_DRIVERS
STITCH_VARS = SCAN_CHAINS FANOUT_TREE_MIN FANOUT_TREE_SIZE FANOUT_TREE_BUFFERS FANOUT_TREE_KEPT_LEVELS FANOUT_TREE_DRIVERS
REPAIR_VARS = REPAIR_SETUP_MARGIN
DETAIL_VARS =
CTS_VARS = CTS_CLUSTER_SIZE CTS_MAX_SKEW CTS_LEAF_SLEW CTS_BUF_LIST CTS_ROOT_BUF CTS_MACRO_LEAF_BUF CTS_MACRO_TAP_REACH \
  CTS_MACRO_SEGMENT REPAIR_SETUP_MARGIN HOLD_MARGIN SCAN_ORDER_BY_TREE SCAN_CHAINS
ROUTE_VARS = GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER ROUTE_SETUP_MARGIN HOLD_MARGIN FILL_CELLS
ECO_VARS = ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN FILL_CELLS ROUTED_RECOVERY
FINAL_VARS = FINAL_FROM FILL_CELLS
FINAL_FROM ?= 11_fill
export FINAL_FROM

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

.PHONY: all synth floorplan grid scan place cts route eco fill final signoff signoff-run signoff-command configuration-signoff report own-checks early check-floorplan image model bench ci clean

all: place

# synthesis
synth:
	$(call stage,$(SYNTH_DIR)/synth.sha,$(RTL) tools/synth.tcl tools/tools.mk $(CONSTRAINTS),,\
	  mkdir -p $(SYNTH_DIR) && $(SYNTH_RUN) $(SYNTH_DIR) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  && grep -h "FLOW-040" $(SYNTH_DIR)/synth.log,$(SYNTH_NETLIST))

# floorplan, power grid and scan swap
floorplan: synth
	$(call layout_stage,1_floorplan,$(SYNTH_DIR)/synth.sha $(SYNTH_NETLIST) $(PINS_FROM),$(FLOORPLAN_VARS))

grid: floorplan
	$(call layout_stage,2_grid,$(FLOW_DIR)/1_floorplan.sha,$(GRID_VARS))

scan: grid
	$(call layout_stage,3_scan,$(FLOW_DIR)/2_grid.sha,$(SCAN_VARS))

# placement through detailed placement
place: scan
	$(call layout_stage,4_global,$(FLOW_DIR)/3_scan.sha,$(GLOBAL_VARS))
	$(call layout_stage,5_stitch,$(FLOW_DIR)/4_global.sha,$(STITCH_VARS))
	$(call layout_stage,6_repair,$(FLOW_DIR)/5_stitch.sha,$(REPAIR_VARS))
	$(call layout_stage,7_detail,$(FLOW_DIR)/6_repair.sha,$(DETAIL_VARS))

# clock trees, then routing with fill
cts: place
	$(call layout_stage,8_cts,$(FLOW_DIR)/7_detail.sha,$(CTS_VARS))

route: cts
	$(call layout_stage,9_route,$(FLOW_DIR)/8_cts.sha,$(ROUTE_VARS))

# repair of the last timing misses on the routed layout: setup at slow, hold at fast, then setup again
# $(1) stage, $(2) previous stage, $(3) corner, $(4) setup or hold
define eco_pass
	$(call stage,$(FLOW_DIR)/$(1).sha,flow/scripts/eco.tcl $(ROUTED_REPAIR) $(LOADER) $(FLOW_DIR)/$(2).sha,$(ECO_VARS),\
	  mkdir -p $(FLOW_DIR)/logs && ECO_STAGE=$(1) ECO_FROM=$(2) ECO_CORNER=$(3) ECO_PASS=$(4) \
	  $(PNR_RUN) flow/scripts/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log > /dev/null,\
	  $(FLOW_DIR)/$(1).odb)
endef

eco: route
	$(call eco_pass,10_eco_setup,9_route,slow,setup)
	$(call eco_pass,10_eco_hold,10_eco_setup,fast,hold)
	$(call eco_pass,10_eco,10_eco_hold,slow,setup)

# fillers in place of the decap cells that the routed repair adds
fill: eco
	$(call layout_stage,11_fill,$(FLOW_DIR)/10_eco.sha,FILL_CELLS)

# final layout, netlist, parasitics and constraints, and the GDS merged with the cells' layouts
LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
CELL_GDS = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(MACRO_NAMES),$(KIT_DIR)/sg13g2_sram/gds/$(m).gds)
MACRO_LEFS = $(foreach m,$(MACRO_NAMES),$(KIT_DIR)/sg13g2_sram/lef/$(m).lef)
final: fill
	$(call stage,$(FLOW_DIR)/final/final.sha,flow/scripts/final.tcl $(LOADER) $(FLOW_DIR)/$(FINAL_FROM).sha,$(FINAL_VARS),\
	  mkdir -p $(FLOW_DIR)/logs && $(PNR_RUN) flow/scripts/final.tcl 2>&1 | tee $(FLOW_DIR)/logs/final.log > /dev/null,\
	  $(FLOW_DIR)/final/$(DESIGN_NAME).def)
	$(call stage,$(FLOW_DIR)/final/gds.sha,flow/scripts/merge_gds.py $(FLOW_DIR)/final/final.sha,,\
	  $(PYTHON_EXE) flow/scripts/merge_gds.py $(FLOW_DIR)/final/$(DESIGN_NAME).def $(FLOW_DIR)/final/$(DESIGN_NAME).gds $(LAYER_MAP) \
	  $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) -- $(CELL_GDS) 2>&1 | tee $(FLOW_DIR)/logs/merge_gds.log,\
	  $(FLOW_DIR)/final/$(DESIGN_NAME).gds)

# hand-off views of the final layout, each corner and mode in a session of its own
VIEWS_DIR = $(BUILD)/views
VIEW_CORNERS = slow typ fast
VIEWS_LOADER = flow/scripts/views_load.tcl flow/config.mk tools/tools.mk
CELL_LEFS = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
export VIEWS_DIR
export VIEWS_MODEL_SDC = $(VIEWS_DIR)/func_undriven.sdc

# The views sessions read the final database from FLOW_DIR/final, so they take the folder above FINAL_DIR.
# Private, because the layout stages that views needs first must keep the release's folder.
views check-views: private export FLOW_DIR := $(patsubst %/final,%,$(FINAL_DIR))

# A model may give up to this much more slack than the flat timing at a port, in ps. The models of the first
# views came within 10 ps at every compared port and corner.
VIEWS_TOLERANCE = 20

# one session of a views script: $(1) stamp, $(2) script, $(3) inputs, $(4) settings, $(5) output, $(6) environment
define views_session
	$(call stage,$(VIEWS_DIR)/stamps/$(1).sha,flow/scripts/$(2).tcl $(VIEWS_LOADER) $(3),$(4),\
	  $(6) $(CHECK_RUN) flow/scripts/$(2).tcl > $(VIEWS_DIR)/logs/$(1).log 2>&1,$(5))
endef

.PHONY: views check-views check-views-bad

views: $(LAYOUT_TARGET)
	@mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/stamps $(VIEWS_DIR)/compare
	tclsh flow/scripts/views_rc_spread.tcl $(RCX_RULES_DIR) $(RC_SLOW_CAP_SCALE) $(RC_FAST_CAP_SCALE)
	tclsh flow/scripts/views_model_sdc.tcl flow/constraints/func.sdc $(VIEWS_MODEL_SDC)
	$(call stage,$(VIEWS_DIR)/stamps/gds.sha,$(FINAL_DIR)/gds.sha,,\
	  cp $(FINAL_DIR)/$(DESIGN_NAME).gds $(VIEWS_DIR)/$(DESIGN_NAME).gds,$(VIEWS_DIR)/$(DESIGN_NAME).gds)
	$(call stage,$(VIEWS_DIR)/stamps/pins.sha,scripts/pin_order.py $(FINAL_DIR)/final.sha,,\
	  $(PYTHON_EXE) scripts/pin_order.py $(FINAL_DIR)/$(DESIGN_NAME).def $(VIEWS_DIR)/$(DESIGN_NAME).pins,$(VIEWS_DIR)/$(DESIGN_NAME).pins)
	$(call views_session,abstract,views_abstract,$(FINAL_DIR)/final.sha,FILL_CELLS,$(VIEWS_DIR)/$(DESIGN_NAME).lef,)
	$(call views_session,spef,views_spef,$(FINAL_DIR)/final.sha,RCX_RULES RC_SLOW_CAP_SCALE RC_FAST_CAP_SCALE,$(VIEWS_DIR)/$(DESIGN_NAME)_fast.spef,)
	$(call views_session,model_slow,views_model,$(VIEWS_DIR)/stamps/spef.sha $(VIEWS_MODEL_SDC),,$(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib,VIEWS_CORNER=slow)
	$(call views_session,model_typ,views_model,$(VIEWS_DIR)/stamps/spef.sha $(VIEWS_MODEL_SDC),,$(VIEWS_DIR)/$(DESIGN_NAME)_typ.lib,VIEWS_CORNER=typ)
	$(call views_session,model_fast,views_model,$(VIEWS_DIR)/stamps/spef.sha $(VIEWS_MODEL_SDC),,$(VIEWS_DIR)/$(DESIGN_NAME)_fast.lib,VIEWS_CORNER=fast)
	$(call views_session,sdc_func,views_sdc,$(VIEWS_DIR)/stamps/spef.sha $(CONSTRAINTS),,$(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc,VIEWS_CORNER=slow VIEWS_MODE=func)
	$(call views_session,sdc_shift,views_sdc,$(VIEWS_DIR)/stamps/spef.sha $(CONSTRAINTS),,$(VIEWS_DIR)/$(DESIGN_NAME)_shift.sdc,VIEWS_CORNER=slow VIEWS_MODE=shift)
	$(call views_session,sdc_capture,views_sdc,$(VIEWS_DIR)/stamps/spef.sha $(CONSTRAINTS),,$(VIEWS_DIR)/$(DESIGN_NAME)_capture.sdc,VIEWS_CORNER=slow VIEWS_MODE=capture)
	$(call views_session,sdc_mbist,views_sdc,$(VIEWS_DIR)/stamps/spef.sha $(CONSTRAINTS),,$(VIEWS_DIR)/$(DESIGN_NAME)_mbist.sdc,VIEWS_CORNER=slow VIEWS_MODE=mbist)
	$(MAKE) --no-print-directory check-views

# the abstract, pin order and models against the final DEF, and the models against the flat timing at the ports
check-views:
	$(call views_session,flat_slow,views_flat,$(VIEWS_DIR)/stamps/spef.sha $(CONSTRAINTS),,$(VIEWS_DIR)/compare/flat_slow.tsv,VIEWS_CORNER=slow)
	$(call views_session,flat_typ,views_flat,$(VIEWS_DIR)/stamps/spef.sha $(CONSTRAINTS),,$(VIEWS_DIR)/compare/flat_typ.tsv,VIEWS_CORNER=typ)
	$(call views_session,flat_fast,views_flat,$(VIEWS_DIR)/stamps/spef.sha $(CONSTRAINTS),,$(VIEWS_DIR)/compare/flat_fast.tsv,VIEWS_CORNER=fast)
	$(call views_session,top_slow,views_top,$(foreach s,abstract model_slow sdc_func flat_slow,$(VIEWS_DIR)/stamps/$(s).sha),,$(VIEWS_DIR)/compare/model_slow.tsv,VIEWS_CORNER=slow)
	$(call views_session,top_typ,views_top,$(foreach s,abstract model_typ sdc_func flat_typ,$(VIEWS_DIR)/stamps/$(s).sha),,$(VIEWS_DIR)/compare/model_typ.tsv,VIEWS_CORNER=typ)
	$(call views_session,top_fast,views_top,$(foreach s,abstract model_fast sdc_func flat_fast,$(VIEWS_DIR)/stamps/$(s).sha),,$(VIEWS_DIR)/compare/model_fast.tsv,VIEWS_CORNER=fast)
	$(PYTHON_EXE) scripts/check_views.py layout --lef $(VIEWS_DIR)/$(DESIGN_NAME).lef --def $(FINAL_DIR)/$(DESIGN_NAME).def \
	  --pins $(VIEWS_DIR)/$(DESIGN_NAME).pins $(foreach c,$(VIEW_CORNERS),--lib $(VIEWS_DIR)/$(DESIGN_NAME)_$(c).lib) \
	  $(foreach f,$(CELL_LEFS),--cell-lef $(f)) --keep-out $(KEEP_OUT_SIZE) 2>&1 | tee $(VIEWS_DIR)/logs/check_layout.log
	$(PYTHON_EXE) scripts/check_views.py timing --sdc $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc --tolerance $(VIEWS_TOLERANCE) \
	  $(foreach c,$(VIEW_CORNERS),--corner $(c) $(VIEWS_DIR)/$(DESIGN_NAME)_$(c).lib $(VIEWS_DIR)/compare/flat_$(c).tsv $(VIEWS_DIR)/compare/model_$(c).tsv) \
	  --out $(VIEWS_DIR)/compare/ports.tsv 2>&1 | tee $(VIEWS_DIR)/logs/check_timing.log
	$(MAKE) --no-print-directory check-views-readback

# the views read back in the open timer: the model of each corner, and the netlist, parasitics and each
# mode's constraints at the corners that bound it
OPEN_STA = sta -no_init -no_splash -threads 4 -exit
READBACK = func:slow func:typ func:fast shift:slow shift:fast capture:slow capture:fast mbist:slow mbist:fast
.PHONY: check-views-readback
check-views-readback:
	@mkdir -p $(VIEWS_DIR)/logs
	for run in $(READBACK); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  VIEWS_MODE=$$mode VIEWS_CORNER=$$corner $(OPEN_STA) scripts/views_readback.tcl \
	    > $(VIEWS_DIR)/logs/readback_$${mode}_$$corner.log 2>&1; status=$$?; \
	  grep '^check_views_readback:' $(VIEWS_DIR)/logs/readback_$${mode}_$$corner.log; \
	  [ $$status -eq 0 ] || { echo "check_views_readback: FAIL $$mode $$corner, see $(VIEWS_DIR)/logs/readback_$${mode}_$$corner.log"; exit 1; }; \
	done
	for corner in $(VIEW_CORNERS); do \
	  VIEWS_CORNER=$$corner VIEWS_TOP_OUT=$(VIEWS_DIR)/compare/model_$${corner}_open.tsv $(OPEN_STA) flow/scripts/views_top.tcl \
	    > $(VIEWS_DIR)/logs/readback_top_$$corner.log 2>&1 || { echo "check_views_readback: FAIL top at $$corner"; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/check_views.py timing --sdc $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc --tolerance $(VIEWS_TOLERANCE) \
	  $(foreach c,$(VIEW_CORNERS),--corner $(c) $(VIEWS_DIR)/$(DESIGN_NAME)_$(c).lib $(VIEWS_DIR)/compare/flat_$(c).tsv $(VIEWS_DIR)/compare/model_$(c)_open.tsv) \
	  --out $(VIEWS_DIR)/compare/ports_open.tsv 2>&1 | tee $(VIEWS_DIR)/logs/check_timing_open.log

# an abstract copy with the clk pin moved by a track, one without its TopMetal2 obstructions, and the fast
# model timed at the slow corner's port budgets
check-views-bad:
	@mkdir -p $(CHECKS_DIR)/views
	perl -0pe 's/(PIN clk\n(?:[^\n]*\n)*?\s*RECT\s+)(\S+) (\S+) (\S+)/$$1 . ($$2 + 0.48) . " $$3 " . ($$4 + 0.48)/e' \
	  $(VIEWS_DIR)/$(DESIGN_NAME).lef > $(CHECKS_DIR)/views/clk_moved.lef
	! cmp -s $(VIEWS_DIR)/$(DESIGN_NAME).lef $(CHECKS_DIR)/views/clk_moved.lef
	$(call failing_check,views/clk_moved,$(PYTHON_EXE) scripts/check_views.py layout --lef $(CHECKS_DIR)/views/clk_moved.lef \
	  --def $(FINAL_DIR)/$(DESIGN_NAME).def --pins $(VIEWS_DIR)/$(DESIGN_NAME).pins $(foreach f,$(CELL_LEFS),--cell-lef $(f)) \
	  --keep-out $(KEEP_OUT_SIZE),pin clk has the shapes)
	perl -0pe 's/    LAYER TopMetal2 ;\n(     RECT[^\n]*\n)+(?=  END\n)//' $(VIEWS_DIR)/$(DESIGN_NAME).lef > $(CHECKS_DIR)/views/no_tm2_obstruction.lef
	! cmp -s $(VIEWS_DIR)/$(DESIGN_NAME).lef $(CHECKS_DIR)/views/no_tm2_obstruction.lef
	$(call failing_check,views/no_tm2_obstruction,$(PYTHON_EXE) scripts/check_views.py layout --lef $(CHECKS_DIR)/views/no_tm2_obstruction.lef \
	  --def $(FINAL_DIR)/$(DESIGN_NAME).def --pins $(VIEWS_DIR)/$(DESIGN_NAME).pins $(foreach f,$(CELL_LEFS),--cell-lef $(f)) \
	  --keep-out $(KEEP_OUT_SIZE),keep-out open)
	VIEWS_CORNER=slow VIEWS_TOP_MODEL=$(VIEWS_DIR)/$(DESIGN_NAME)_fast.lib VIEWS_TOP_OUT=$(CHECKS_DIR)/views/fast_as_slow.tsv \
	  $(CHECK_RUN) flow/scripts/views_top.tcl > $(CHECKS_DIR)/views/fast_as_slow_top.log 2>&1
	$(call failing_check,views/fast_as_slow,$(PYTHON_EXE) scripts/check_views.py timing --sdc $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc \
	  --tolerance $(VIEWS_TOLERANCE) --corner slow $(VIEWS_DIR)/$(DESIGN_NAME)_fast.lib $(VIEWS_DIR)/compare/flat_slow.tsv \
	  $(CHECKS_DIR)/views/fast_as_slow.tsv --out $(CHECKS_DIR)/views/fast_as_slow_ports.tsv,the model gives)
	sed -E 's/^(create_clock -name clk -period )8\.0+/\14.0000/' $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc > $(CHECKS_DIR)/views/func_4ns.sdc
	! cmp -s $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc $(CHECKS_DIR)/views/func_4ns.sdc
	$(call failing_check,views/readback_4ns,VIEWS_MODE=func VIEWS_CORNER=slow VIEWS_READBACK_SDC=$(CHECKS_DIR)/views/func_4ns.sdc \
	  $(OPEN_STA) scripts/views_readback.tcl,negative slack)

# release 2.0's abstract, pin order and models against release 1.1's
.PHONY: v2-compare-views v2-compare-views-bad
v2-compare-views:
	@mkdir -p $(V2_DIR)/views
	$(PYTHON_EXE) scripts/compare_views.py --old $(ECO1_DIR)/views --new $(V2_DIR)/views --corners $(VIEW_CORNERS) \
	  --design $(DESIGN_NAME) --out $(V2_DIR)/views/compare_1_1.tsv 2>&1 | tee $(V2_DIR)/views/compare_1_1.txt

# a copy of release 2.0's views with clk moved by one track in x in the abstract
# The script's lines are renamed to check_compare_views, because failing_check looks only at check_ lines.
v2-compare-views-bad: CHECKS_DIR = $(V2_DIR)/checks
v2-compare-views-bad:
	@mkdir -p $(CHECKS_DIR)/views/pin_moved
	cp $(V2_DIR)/views/$(DESIGN_NAME).pins $(foreach c,$(VIEW_CORNERS),$(V2_DIR)/views/$(DESIGN_NAME)_$(c).lib) $(CHECKS_DIR)/views/pin_moved/
	perl -0pe 's/(PIN clk\n(?:[^\n]*\n)*?\s*RECT\s+)(\S+) (\S+) (\S+)/$$1 . ($$2 + 0.48) . " $$3 " . ($$4 + 0.48)/e' \
	  $(V2_DIR)/views/$(DESIGN_NAME).lef > $(CHECKS_DIR)/views/pin_moved/$(DESIGN_NAME).lef
	! cmp -s $(V2_DIR)/views/$(DESIGN_NAME).lef $(CHECKS_DIR)/views/pin_moved/$(DESIGN_NAME).lef
	$(call failing_check,views/pin_moved,$(PYTHON_EXE) scripts/compare_views.py --old $(ECO1_DIR)/views \
	  --new $(CHECKS_DIR)/views/pin_moved --corners $(VIEW_CORNERS) --design $(DESIGN_NAME) 2>&1 \
	  | sed 's/^compare_views:/check_&/',pin clk has other shapes)

# The whole sign-off: for each configuration its views, the sign-off command on its final layout, the project's own
# checks and the power reports, each run even when another has failed, for ECO 4 (release 1.5) first, then for ECO 3,
# the release, ECO 1, release 1.2, release 2.0 and ECO 2 in their own folders, and last the comparisons of release
# 1.5's views with release 1.4's and of release 1.4's with release 1.3's. Two jobs run at a time: the sign-off commands one after another, and beside them the views
# of the next configuration and the checks of the last one, so that one sign-off command runs at a time.
SIGNOFF_ORDER = eco4 eco3 release eco1 spare v2 eco2
release_SETTINGS =
eco1_SETTINGS = $(ECO1_CHECKS)
spare_SETTINGS = $(SPARE_CHECKS)
v2_SETTINGS = $(V2_CHECKS)
eco2_SETTINGS = $(ECO2_CHECKS)
eco3_SETTINGS = $(ECO3_CHECKS)
eco4_SETTINGS = $(ECO4_CHECKS)
release_EXTRA =
eco1_EXTRA =
spare_EXTRA = spare-report spare-compare-views
v2_EXTRA = v2-compare-views
eco2_EXTRA = eco2-cases
eco3_EXTRA = eco3-cases
eco4_EXTRA = eco4-cases
SIGNOFF_STEPS_DIR = $(BUILD)/signoff/steps

# Each step writes its exit status and ends without failing, so that no step holds back the others, and the last
# step fails the run if any did.
signoff:
	rm -rf $(SIGNOFF_STEPS_DIR) && mkdir -p $(SIGNOFF_STEPS_DIR)
	$(MAKE) --keep-going -j2 signoff-all

# the order of each chain: a configuration's views after the last one's, its checks after the next one's views, its
# sign-off command after its views and the last command
SIGNOFF_STEPS = $(foreach c,$(SIGNOFF_ORDER),signoff-views-$(c) signoff-command-$(c) signoff-checks-$(c))
.PHONY: signoff-all $(SIGNOFF_STEPS)
signoff-all: $(foreach c,$(SIGNOFF_ORDER),signoff-command-$(c) signoff-checks-$(c))
	@status=0; $(MAKE) --no-print-directory eco4-compare-views || status=1; \
	$(MAKE) --no-print-directory eco3-compare-views || status=1; \
	for c in $(SIGNOFF_ORDER); do for step in views command checks; do \
	  result=$$(cat $(SIGNOFF_STEPS_DIR)/signoff-$$step-$$c 2>/dev/null || echo "no status"); \
	  echo "signoff steps: $$step of $$c exit $$result"; [ "$$result" = 0 ] || status=1; \
	done; done; \
	[ $$status = 0 ]
signoff-views-eco4:
signoff-views-eco3: | signoff-views-eco4
signoff-views-release: | signoff-views-eco3 signoff-checks-eco4
signoff-views-eco1: | signoff-views-release signoff-checks-eco3
signoff-views-spare: | signoff-views-eco1 signoff-checks-release
signoff-views-v2: | signoff-views-spare signoff-checks-eco1
signoff-views-eco2: | signoff-views-v2 signoff-checks-spare
signoff-checks-eco4: signoff-views-eco4 | signoff-views-eco3
signoff-checks-eco3: signoff-views-eco3 | signoff-views-release
signoff-checks-release: signoff-views-release | signoff-views-eco1
signoff-checks-eco1: signoff-views-eco1 | signoff-views-spare
signoff-checks-spare: signoff-views-spare | signoff-views-v2
signoff-checks-v2: signoff-views-v2 | signoff-views-eco2
signoff-checks-eco2: signoff-views-eco2 | signoff-checks-v2
signoff-command-eco4: signoff-views-eco4
signoff-command-eco3: signoff-views-eco3 | signoff-command-eco4
signoff-command-release: signoff-views-release | signoff-command-eco3
signoff-command-eco1: signoff-views-eco1 | signoff-command-release
signoff-command-spare: signoff-views-spare | signoff-command-eco1
signoff-command-v2: signoff-views-v2 | signoff-command-spare
signoff-command-eco2: signoff-views-eco2 | signoff-command-v2
$(addprefix signoff-views-,$(SIGNOFF_ORDER)):
	status=0; $(MAKE) --keep-going $($(patsubst signoff-views-%,%,$@)_SETTINGS) views || status=$$?; \
	  echo $$status > $(SIGNOFF_STEPS_DIR)/$@
$(addprefix signoff-command-,$(SIGNOFF_ORDER)):
	status=0; $(MAKE) --no-print-directory $($(patsubst signoff-command-%,%,$@)_SETTINGS) signoff-command || status=$$?; \
	  echo $$status > $(SIGNOFF_STEPS_DIR)/$@
$(addprefix signoff-checks-,$(SIGNOFF_ORDER)):
	status=0; $(MAKE) --keep-going $($(patsubst signoff-checks-%,%,$@)_SETTINGS) own-checks power || status=$$?; \
	  for extra in $($(patsubst signoff-checks-%,%,$@)_EXTRA); do \
	    $(MAKE) --no-print-directory $$extra || status=1; done; \
	  echo $$status > $(SIGNOFF_STEPS_DIR)/$@

# One configuration's sign-off, with the settings given on the command line: its views and their checks, then the
# sign-off command beside the project's own checks and the power reports, two jobs at a time, so that one sign-off
# command runs at a time.
configuration-signoff:
	$(MAKE) --keep-going views; views=$$?; \
	  $(MAKE) --keep-going -j2 signoff-command own-checks power; checks=$$?; \
	  [ $$views = 0 ] && [ $$checks = 0 ]

# SIGNOFF_ARGS=--record writes the run's figures into runs/signoff.csv
signoff-run: views
	$(MAKE) --no-print-directory signoff-command

signoff-command:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

# constraints and taps of the placed design, judged by the sign-off command
EARLY_OUT ?= $(BUILD)/signoff/early
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(EARLY_OUT)

# the placed design against the floorplan and scan targets
check-floorplan: place
	$(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan.log

# the project's own checks of the final layout, each with a broken copy that must fail
LAYOUT_DEF ?= $(FINAL_DIR)/$(DESIGN_NAME).def
LAYOUT_GDS ?= $(FINAL_DIR)/$(DESIGN_NAME).gds
CHECKS_DIR ?= $(BUILD)/checks
.PHONY: check-gating check-gating-bad check-utilization check-utilization-bad check-tm2 check-tm2-bad \
  check-supply-pins check-supply-pins-bad

# $(1) folder and log name, $(2) command; prints the script's own lines and keeps the rest in the log
define own_check
	@mkdir -p $(CHECKS_DIR)/$(dir $(1))
	$(2) 2>&1 | tee $(CHECKS_DIR)/$(1).log | grep -E '^check_[a-z0-9_]+:'
endef

# $(1) folder and log name, $(2) command, $(3) text that its FAIL line must hold
define failing_check
	@mkdir -p $(CHECKS_DIR)/$(dir $(1))
	@status=0; $(2) > $(CHECKS_DIR)/$(1).log 2>&1 || status=$$?; grep -E '^check_[a-z0-9_]+:' $(CHECKS_DIR)/$(1).log; \
	if [ $$status = 1 ] && grep -Eq '^check_[a-z0-9_]+: FAIL .*$(3)' $(CHECKS_DIR)/$(1).log; then \
	  echo "$(1): failed as expected"; else echo "$(1): did not fail as expected (exit $$status)"; exit 1; fi
endef

# share of flops behind clock gates, in the synthesized netlist and the layout
check-gating:
	@mkdir -p $(CHECKS_DIR)/gating
	@status=0; \
	GATING_DESIGN=$(CHECK_SYNTH_NETLIST) $(CHECK_RUN) scripts/check_gating.tcl 2>&1 | tee $(CHECKS_DIR)/gating/netlist.log \
	  | grep -E '^check_gating:' || status=1; \
	GATING_DESIGN=$(LAYOUT_DEF) $(CHECK_RUN) scripts/check_gating.tcl 2>&1 | tee $(CHECKS_DIR)/gating/layout.log \
	  | grep -E '^check_gating:' || status=1; \
	exit $$status

# a netlist copy with the root gates of engines 0 and 1 made buffers
check-gating-bad:
	@mkdir -p $(CHECKS_DIR)/gating
	perl -0pe 's/sg13g2_slgcp_1 (\\g_engine\[[01]\]\.u_mac_engine\.u_root_gate\.u_cell )\s*\(\s*\.GCLK\(([^)]*)\),\s*\.CLK\(([^)]*)\),[^;]*;/sg13g2_buf_1 $$1 (.X($$2), .A($$3));/g' \
	  $(CHECK_SYNTH_NETLIST) > $(CHECKS_DIR)/gating/gate_buffered.v
	! cmp -s $(CHECK_SYNTH_NETLIST) $(CHECKS_DIR)/gating/gate_buffered.v
	$(call failing_check,gating/gate_buffered,GATING_DESIGN=$(CHECKS_DIR)/gating/gate_buffered.v $(CHECK_RUN) scripts/check_gating.tcl,behind clock gates)

# utilization of the layout, by the floorplan check
check-utilization:
	$(call own_check,utilization/layout,CHECK_DEF=$(LAYOUT_DEF) CHECK_ONLY=utilization CHECK_REPORTS=$(CHECKS_DIR)/utilization \
	  $(CHECK_RUN) scripts/check_floorplan.tcl)

# a DEF copy whose larger fill cells are buffers of the same width
check-utilization-bad:
	@mkdir -p $(CHECKS_DIR)/utilization
	sed -E 's/ sg13g2_fill_4 / sg13g2_buf_1 /; s/ sg13g2_fill_8 / sg13g2_buf_4 /' $(LAYOUT_DEF) > $(CHECKS_DIR)/utilization/filled_with_buffers.def
	! cmp -s $(LAYOUT_DEF) $(CHECKS_DIR)/utilization/filled_with_buffers.def
	$(call failing_check,utilization/filled_with_buffers,CHECK_DEF=$(CHECKS_DIR)/utilization/filled_with_buffers.def \
	  CHECK_ONLY=utilization CHECK_REPORTS=$(CHECKS_DIR)/utilization $(CHECK_RUN) scripts/check_floorplan.tcl,utilization)

# TopMetal2 spacing of wide lines (TM2.bR) in the GDS
check-tm2:
	$(call own_check,tm2/layout,$(PYTHON_EXE) scripts/check_tm2.py $(LAYOUT_GDS))

check-tm2-bad:
	$(call failing_check,tm2/close_pair,$(PYTHON_EXE) scripts/check_tm2.py $(LAYOUT_GDS) --plant-pair $(CHECKS_DIR)/tm2/close_pair.gds,TM2.bR)

# supply pins in the DEF, and their labels in the GDS
check-supply-pins:
	$(call own_check,supply_pins/layout,CHECK_DEF=$(LAYOUT_DEF) CHECK_ONLY=supply-pins CHECK_REPORTS=$(CHECKS_DIR)/supply_pins \
	  $(CHECK_RUN) scripts/check_floorplan.tcl)
	$(call own_check,supply_pins/labels,$(PYTHON_EXE) scripts/check_pin_labels.py $(LAYOUT_GDS))

# a DEF copy without its last VDD pin, and a GDS copy without one VDD label
check-supply-pins-bad:
	@mkdir -p $(CHECKS_DIR)/supply_pins
	perl -0pe 's/(- VDD \+ NET VDD [^;]*?)\n\s*\+ PORT\n\s*\+ LAYER TopMetal2 [^\n]*\n\s*\+ FIXED [^\n;]* ;/$$1 ;/' \
	  $(LAYOUT_DEF) > $(CHECKS_DIR)/supply_pins/vdd_pin_removed.def
	! cmp -s $(LAYOUT_DEF) $(CHECKS_DIR)/supply_pins/vdd_pin_removed.def
	$(call failing_check,supply_pins/vdd_pin_removed,CHECK_DEF=$(CHECKS_DIR)/supply_pins/vdd_pin_removed.def CHECK_ONLY=supply-pins \
	  CHECK_REPORTS=$(CHECKS_DIR)/supply_pins $(CHECK_RUN) scripts/check_floorplan.tcl,supply-pins)
	$(call failing_check,supply_pins/vdd_label_removed,$(PYTHON_EXE) scripts/check_pin_labels.py $(LAYOUT_GDS) \
	  --drop-label VDD $(CHECKS_DIR)/supply_pins/vdd_label_removed.gds,supply pin labels)

# gate-level simulations: scan shift, capture and key through every chain, and control outputs after each reset
SCAN_NETLIST ?= $(FINAL_DIR)/$(DESIGN_NAME).v
SCAN_CHAIN_LIST ?= $(FLOW_DIR)/reports/scan_chains.txt
RESET_NETLIST ?= $(FINAL_DIR)/$(DESIGN_NAME).v
GATE_CHECK = GATESIM=$(GATESIM) tclsh
.PHONY: check-scan check-scan-bad check-scan-bad-plain check-reset check-reset-bad

check-scan:
	$(call own_check,scan/check,$(GATE_CHECK) scripts/check_scan.tcl $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $(CHECKS_DIR)/scan/run)

# a netlist copy with one SCD link moved past a flop, and a chain list that names a key flop
check-scan-bad:
	$(call failing_check,scan/link_moved,$(GATE_CHECK) scripts/check_scan.tcl -bad link $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) \
	  $(CHECKS_DIR)/scan/link_moved,chain 1 has)
	$(call failing_check,scan/key_listed,$(GATE_CHECK) scripts/check_scan.tcl -bad keyfile $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) \
	  $(CHECKS_DIR)/scan/key_listed,key flop .* is listed)

# a netlist copy in which the first flop off the chains with its scan enable tied low takes its data as scan enable
# (release 1.5 and later layouts)
check-scan-bad-plain:
	$(call failing_check,scan/enable_loosened,$(GATE_CHECK) scripts/check_scan.tcl -bad plain $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) \
	  $(CHECKS_DIR)/scan/enable_loosened,1 scan flops are on no chain)

# the synthesized netlist, then the final one
check-reset:
	$(call own_check,reset/synth,$(GATE_CHECK) scripts/check_reset.tcl $(CHECK_SYNTH_NETLIST) $(CHECKS_DIR)/reset/synth)
	$(call own_check,reset/final,$(GATE_CHECK) scripts/check_reset.tcl $(RESET_NETLIST) $(CHECKS_DIR)/reset/final)

# a netlist copy whose flop behind m_axi_arvalid has lost its reset
check-reset-bad:
	$(call failing_check,reset/no_reset,$(GATE_CHECK) scripts/check_reset.tcl -bad $(RESET_NETLIST) $(CHECKS_DIR)/reset/no_reset,m_axi_arvalid)

# standard-cell power of the three workloads, on the final layout once it exists
POWER_CHECK = POWER_SIM=$(POWER_SIM) POWER_STA='$(CHECK_RUN)' scripts/check_power --final $(FINAL_DIR) --design $(DESIGN_JSON)
.PHONY: check-power check-power-bad

check-power:
	$(call own_check,power/check,$(POWER_CHECK) --out $(CHECKS_DIR)/power/run)

# the workload's activity read one level above the design, where almost no pin finds its own
check-power-bad:
	$(call failing_check,power/wrong_scope,$(POWER_CHECK) --out $(CHECKS_DIR)/power/wrong_scope \
	  --activity-from $(CHECKS_DIR)/power/run --runs workload --scope TOP/its_scrubber_tb,activity refused)

# power of the three workloads by unit and group, with the check's activity where it is of the same netlist;
# a miss of the limits still writes the reports, but a run that measured nothing fails
POWER_REPORTS ?= $(BUILD)/power
POWER_ACTIVITY ?= $(CHECKS_DIR)/power/run
.PHONY: power

power:
	@mkdir -p $(POWER_REPORTS)
	@rm -f $(POWER_REPORTS)/power_units.txt $(POWER_REPORTS)/power_units.csv
	@status=0; $(POWER_CHECK) --out $(POWER_REPORTS)/run --activity-from $(POWER_ACTIVITY) \
	  --reports $(POWER_REPORTS) 2>&1 | tee $(POWER_REPORTS)/power.log | grep -E '^check_power:' || status=$$?; \
	if [ $$status -gt 1 ] || [ ! -s $(POWER_REPORTS)/power_units.txt ]; then \
	  echo "power: no reports written (exit $$status), see $(POWER_REPORTS)/power.log"; exit 1; fi; \
	echo "power: reports in $(POWER_REPORTS)/power_units.txt and power_units.csv"

# the last netlist of the flow against the RTL, with scan held off
EQUIV_NETLIST ?= $(firstword $(wildcard $(FINAL_DIR)/$(DESIGN_NAME).v $(FLOW_DIR)/5_stitch.v) $(CHECK_SYNTH_NETLIST))
.PHONY: equiv equiv-bad

equiv:
	$(call own_check,equiv/check,$(EQUIV_RUN) $(EQUIV_NETLIST) $(CHECKS_DIR)/equiv/check $(CHECK_RTL))

# a netlist copy with one AND gate before a register turned into an OR gate
equiv-bad:
	$(call failing_check,equiv/gate_changed,$(EQUIV_BAD_RUN) $(EQUIV_NETLIST) $(CHECKS_DIR)/equiv/gate_changed $(CHECK_RTL),not equivalent)

# picture of the final layout, cut to a palette for the repository
image: final
	IMAGE_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def IMAGE_PNG=$(abspath $(FLOW_DIR)/final.png) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/scripts/image.tcl 2>&1 | tee $(FLOW_DIR)/logs/image.log
	python3 flow/scripts/palette_png.py $(FLOW_DIR)/final.png runs/its_scrubber.png

# picture of release 2.0's final layout
.PHONY: v2-image
v2-image: v2-layout
	IMAGE_DEF=$(V2_DIR)/flow/final/$(DESIGN_NAME).def IMAGE_PNG=$(abspath $(V2_DIR)/flow/final.png) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/scripts/image.tcl 2>&1 | tee $(V2_DIR)/flow/logs/image.log
	python3 flow/scripts/palette_png.py $(V2_DIR)/flow/final.png runs/its_scrubber_v2.png

# where the placed cells of a layout come from, by the stage and step that inserted them and the nets that
# they serve, with a picture of the inserted buffers; ORIGIN_FLOW names the stages' folder and ORIGIN_FINAL
# the final DEF
ORIGIN_FLOW ?= $(FLOW_DIR)
ORIGIN_FINAL ?= $(ORIGIN_FLOW)/final/$(DESIGN_NAME).def
ORIGIN_STAGES = 3_scan 4_global 5_stitch 6_repair 7_detail 8_cts 9_route 10_eco_setup 10_eco_hold 10_eco 11_fill
.PHONY: cell-origin
cell-origin:
	@mkdir -p $(ORIGIN_FLOW)/reports
	python3 scripts/cell_origin.py $(foreach s,$(ORIGIN_STAGES),--stage $(s)=$(ORIGIN_FLOW)/$(s).def) --stage final=$(ORIGIN_FINAL) \
	  $(foreach f,$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS),--lef $(f)) --top 12 --out $(ORIGIN_FLOW)/reports/cell_origin \
	  | tee $(ORIGIN_FLOW)/reports/cell_origin.txt
	python3 scripts/buffer_picture.py --def $(ORIGIN_FINAL) --buffers $(ORIGIN_FLOW)/reports/cell_origin_buffers.tsv \
	  $(foreach f,$(SC_LEF) $(MACRO_LEFS),--lef $(f)) --out $(ORIGIN_FLOW)/reports/cell_origin_buffers.png

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# testbench and its mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# the project's own checks of the final layout and netlist, each failure listed as open in signoff/pending
OWN_CHECKS = check-scan check-reset check-gating check-utilization check-tm2 check-supply-pins check-power equiv
own-checks: $(LAYOUT_TARGET)
	scripts/own_checks.sh $(if $(OWN_CHECKS_KEY),--prefix $(OWN_CHECKS_KEY)) signoff/pending $(OWN_CHECKS)

# ECO 1, a change made on the routed release database: its patch applied to a copy of the sources, the
# patched RTL synthesized with the release's settings, and its layout stages in flow/eco1.mk
ECO1_DIR = $(BUILD)/eco1
ECO1_PATCH = eco/eco1.patch
ECO1_DESIGN = $(ECO1_DIR)/design.json
ECO1_CONFIG = signoff/$(DESIGN_NAME)_eco1.toml
.PHONY: eco1-src eco1-synth eco1-layout eco1-signoff eco1-equiv eco1-bench

# copy the sources, apply the patch without fuzz or reject, and point the design's lists at the copy
eco1-src: $(ECO1_PATCH)
	$(call stage,$(ECO1_DIR)/src.sha,$(ECO1_PATCH) $(sort $(shell find rtl tb -type f)) design.json scripts/eco_design.py,,\
	  rm -rf $(ECO1_DIR)/src $(ECO1_DESIGN) && mkdir -p $(ECO1_DIR)/src && cp -a rtl tb design.json $(ECO1_DIR)/src/ \
	  && patch -p1 --fuzz=0 --force --no-backup-if-mismatch -d $(ECO1_DIR)/src < $(ECO1_PATCH) \
	  && python3 scripts/eco_design.py $(ECO1_DIR)/src/design.json $(ECO1_DIR)/src $(ECO1_DESIGN),$(ECO1_DESIGN))

# the flat netlist and stages as the release writes them, and a hierarchical netlist beside them
eco1-synth: eco1-src
	$(call stage,$(ECO1_DIR)/synth/synth.sha,$(call design_files,$(ECO1_DESIGN)) tools/synth.tcl tools/synth_eco.tcl tools/eco.mk \
	  tools/tools.mk $(CONSTRAINTS),,\
	  mkdir -p $(ECO1_DIR)/synth && $(SYNTH_ECO_RUN) $(ECO1_DIR)/synth $(call design_files,$(ECO1_DESIGN)) \
	  > $(ECO1_DIR)/synth/synth.log 2>&1 && grep -h "FLOW-040" $(ECO1_DIR)/synth/synth.log,$(ECO1_DIR)/synth/$(DESIGN_NAME).hier.v)

# eco1-layout: the ECO's final layout in $(ECO1_DIR)/flow/final, with its stamps final.sha and gds.sha as the
# release's, and its chain list in $(ECO1_DIR)/flow/reports
include flow/eco1.mk

# the views, checks, power and sign-off of the ECO's layout in the ECO's folders, under keys of their own
ECO1_CHECKS = LAYOUT_TARGET=eco1-layout DESIGN_JSON=$(ECO1_DESIGN) CHECK_SYNTH_DIR=$(ECO1_DIR)/synth \
  FINAL_DIR=$(ECO1_DIR)/flow/final SCAN_CHAIN_LIST=$(ECO1_DIR)/flow/reports/scan_chains.txt \
  EQUIV_NETLIST=$(ECO1_DIR)/flow/final/$(DESIGN_NAME).v EQUIV_SYNTH=$(ECO1_DIR)/synth/$(DESIGN_NAME).synth.v \
  EQUIV_HINTS=$(ECO1_DIR)/synth/stages VIEWS_DIR=$(ECO1_DIR)/views CHECKS_DIR=$(ECO1_DIR)/checks \
  POWER_REPORTS=$(ECO1_DIR)/power SIGNOFF_CONFIG=$(ECO1_CONFIG) OWN_CHECKS_KEY=eco1-

eco1-signoff:
	$(MAKE) --keep-going $(ECO1_CHECKS) configuration-signoff

eco1-equiv:
	$(MAKE) $(ECO1_CHECKS) own-checks OWN_CHECKS=equiv

# the testbench on the patched RTL, through the sign-off command
eco1-bench: eco1-src
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco1_bench

# ECO 2, four mends of release 1.1's function: its patch applied after ECO 1's to a copy of the sources, and the
# patched RTL synthesized with the release's settings
ECO2_DIR = $(BUILD)/eco2
ECO2_PATCH = eco/eco2.patch
ECO2_DESIGN = $(ECO2_DIR)/design.json
ECO2_CONFIG = signoff/$(DESIGN_NAME)_eco2.toml
.PHONY: eco2-src eco2-synth eco2-bench eco2-cases

eco2-src: $(ECO1_PATCH) $(ECO2_PATCH)
	$(call stage,$(ECO2_DIR)/src.sha,$(ECO1_PATCH) $(ECO2_PATCH) $(sort $(shell find rtl tb tests -type f)) design.json \
	  scripts/eco_design.py,,\
	  rm -rf $(ECO2_DIR)/src $(ECO2_DESIGN) && mkdir -p $(ECO2_DIR)/src && cp -a rtl tb tests design.json $(ECO2_DIR)/src/ \
	  && patch -p1 --fuzz=0 --force --no-backup-if-mismatch -d $(ECO2_DIR)/src < $(ECO1_PATCH) \
	  && patch -p1 --fuzz=0 --force --no-backup-if-mismatch -d $(ECO2_DIR)/src < $(ECO2_PATCH) \
	  && python3 scripts/eco_design.py $(ECO2_DIR)/src/design.json $(ECO2_DIR)/src $(ECO2_DESIGN),$(ECO2_DESIGN))

eco2-synth: eco2-src
	$(call stage,$(ECO2_DIR)/synth/synth.sha,$(call design_files,$(ECO2_DESIGN)) tools/synth.tcl tools/synth_eco.tcl tools/eco.mk \
	  tools/tools.mk $(CONSTRAINTS),,\
	  mkdir -p $(ECO2_DIR)/synth && $(SYNTH_ECO_RUN) $(ECO2_DIR)/synth $(call design_files,$(ECO2_DESIGN)) \
	  > $(ECO2_DIR)/synth/synth.log 2>&1 && grep -h "FLOW-040" $(ECO2_DIR)/synth/synth.log,$(ECO2_DIR)/synth/$(DESIGN_NAME).hier.v)

# eco2-layout: the change on release 1.2's routed layout, its stages in flow/eco2.mk
include flow/eco2.mk

# the views, checks, power and sign-off of ECO 2's layout in its own folders, under keys of their own
ECO2_CHECKS = LAYOUT_TARGET=eco2-layout DESIGN_JSON=$(ECO2_DESIGN) CHECK_SYNTH_DIR=$(ECO2_DIR)/synth \
  FINAL_DIR=$(ECO2_DIR)/flow/final SCAN_CHAIN_LIST=$(ECO2_DIR)/flow/reports/scan_chains.txt \
  EQUIV_NETLIST=$(ECO2_DIR)/flow/final/$(DESIGN_NAME).v EQUIV_SYNTH=$(ECO2_DIR)/synth/$(DESIGN_NAME).synth.v \
  EQUIV_HINTS=$(ECO2_DIR)/synth/stages VIEWS_DIR=$(ECO2_DIR)/views CHECKS_DIR=$(ECO2_DIR)/checks \
  POWER_REPORTS=$(ECO2_DIR)/power SIGNOFF_CONFIG=$(ECO2_CONFIG) OWN_CHECKS_KEY=eco2-
.PHONY: eco2-signoff eco2-equiv

eco2-signoff:
	$(MAKE) --keep-going $(ECO2_CHECKS) configuration-signoff; checks=$$?; \
	  $(MAKE) --no-print-directory eco2-cases; cases=$$?; \
	  [ $$checks = 0 ] && [ $$cases = 0 ]

eco2-equiv:
	$(MAKE) $(ECO2_CHECKS) own-checks OWN_CHECKS=equiv

# the testbench on the patched RTL, through the sign-off command with ECO 2's configuration
eco2-bench: eco2-src
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco2_bench

# ECO 3, the order of the BIST status at a start: its patch applied after those of ECO 1 and ECO 2 to a copy of the
# sources, and the patched RTL synthesized with the release's settings
ECO3_DIR = $(BUILD)/eco3
ECO3_PATCH = eco/eco3.patch
ECO3_DESIGN = $(ECO3_DIR)/design.json
ECO3_CONFIG = signoff/$(DESIGN_NAME)_eco3.toml
.PHONY: eco3-src eco3-synth eco3-bench eco3-cases

eco3-src: $(ECO1_PATCH) $(ECO2_PATCH) $(ECO3_PATCH)
	$(call stage,$(ECO3_DIR)/src.sha,$(ECO1_PATCH) $(ECO2_PATCH) $(ECO3_PATCH) $(sort $(shell find rtl tb tests -type f)) \
	  design.json scripts/eco_design.py,,\
	  rm -rf $(ECO3_DIR)/src $(ECO3_DESIGN) && mkdir -p $(ECO3_DIR)/src && cp -a rtl tb tests design.json $(ECO3_DIR)/src/ \
	  && patch -p1 --fuzz=0 --force --no-backup-if-mismatch -d $(ECO3_DIR)/src < $(ECO1_PATCH) \
	  && patch -p1 --fuzz=0 --force --no-backup-if-mismatch -d $(ECO3_DIR)/src < $(ECO2_PATCH) \
	  && patch -p1 --fuzz=0 --force --no-backup-if-mismatch -d $(ECO3_DIR)/src < $(ECO3_PATCH) \
	  && python3 scripts/eco_design.py $(ECO3_DIR)/src/design.json $(ECO3_DIR)/src $(ECO3_DESIGN),$(ECO3_DESIGN))

eco3-synth: eco3-src
	$(call stage,$(ECO3_DIR)/synth/synth.sha,$(call design_files,$(ECO3_DESIGN)) tools/synth.tcl tools/synth_eco.tcl tools/eco.mk \
	  tools/tools.mk $(CONSTRAINTS),,\
	  mkdir -p $(ECO3_DIR)/synth && $(SYNTH_ECO_RUN) $(ECO3_DIR)/synth $(call design_files,$(ECO3_DESIGN)) \
	  > $(ECO3_DIR)/synth/synth.log 2>&1 && grep -h "FLOW-040" $(ECO3_DIR)/synth/synth.log,$(ECO3_DIR)/synth/$(DESIGN_NAME).hier.v)

# eco3-layout: the change on release 1.3's routed layout, its stages in flow/eco3.mk
include flow/eco3.mk

# The views, checks, power and sign-off of ECO 3's layout in its own folders, under keys of their own. Synthesis of
# ECO 3's RTL gives some of the TAP's gated registers other data than release 1.3's netlist where their clock gate
# is shut, so the equivalence of the layout with it compares gated registers by their next state.
ECO3_CHECKS = LAYOUT_TARGET=eco3-layout DESIGN_JSON=$(ECO3_DESIGN) CHECK_SYNTH_DIR=$(ECO3_DIR)/synth \
  FINAL_DIR=$(ECO3_DIR)/flow/final SCAN_CHAIN_LIST=$(ECO3_DIR)/flow/reports/scan_chains.txt \
  EQUIV_NETLIST=$(ECO3_DIR)/flow/final/$(DESIGN_NAME).v EQUIV_SYNTH=$(ECO3_DIR)/synth/$(DESIGN_NAME).synth.v EQUIV_GATES_AS_ENABLES=1 \
  EQUIV_HINTS=$(ECO3_DIR)/synth/stages VIEWS_DIR=$(ECO3_DIR)/views CHECKS_DIR=$(ECO3_DIR)/checks \
  POWER_REPORTS=$(ECO3_DIR)/power SIGNOFF_CONFIG=$(ECO3_CONFIG) OWN_CHECKS_KEY=eco3-
.PHONY: eco3-signoff eco3-equiv eco3-compare-views

eco3-signoff:
	$(MAKE) --keep-going $(ECO3_CHECKS) configuration-signoff; checks=$$?; \
	  $(MAKE) --no-print-directory eco3-cases; cases=$$?; \
	  [ $$checks = 0 ] && [ $$cases = 0 ]

eco3-equiv:
	$(MAKE) $(ECO3_CHECKS) own-checks OWN_CHECKS=equiv

# the testbench on the patched RTL, through the sign-off command with ECO 3's configuration
eco3-bench: eco3-src
	signoff run $(ECO3_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco3_bench

# ECO 3's abstract, pin order and models against release 1.3's, with the obstructions from TopVia1 up held equal;
# make eco2-signoff builds release 1.3's views
eco3-compare-views:
	$(PYTHON_EXE) scripts/compare_views.py --old $(ECO2_DIR)/views --new $(ECO3_DIR)/views --corners $(VIEW_CORNERS) \
	  --design $(DESIGN_NAME) --same-obstructions TopVia1 TopMetal1 TopVia2 TopMetal2 \
	  --out $(ECO3_DIR)/views/compare_1_3.tsv 2>&1 | tee $(ECO3_DIR)/views/compare_1_3.txt

# ECO 4, the order of the BIST status at the fall of rst_n: its patch applied after those of ECO 1, ECO 2 and ECO 3
# to a copy of the sources, and the patched RTL synthesized with the release's settings
ECO4_DIR = $(BUILD)/eco4
ECO4_PATCH = eco/eco4.patch
ECO4_DESIGN = $(ECO4_DIR)/design.json
ECO4_CONFIG = signoff/$(DESIGN_NAME)_eco4.toml
.PHONY: eco4-src eco4-synth eco4-bench eco4-cases

eco4-src: $(ECO1_PATCH) $(ECO2_PATCH) $(ECO3_PATCH) $(ECO4_PATCH)
	$(call stage,$(ECO4_DIR)/src.sha,$(ECO1_PATCH) $(ECO2_PATCH) $(ECO3_PATCH) $(ECO4_PATCH) \
	  $(sort $(shell find rtl tb tests -type f)) design.json scripts/eco_design.py,,\
	  rm -rf $(ECO4_DIR)/src $(ECO4_DESIGN) && mkdir -p $(ECO4_DIR)/src && cp -a rtl tb tests design.json $(ECO4_DIR)/src/ \
	  && patch -p1 --fuzz=0 --force --no-backup-if-mismatch -d $(ECO4_DIR)/src < $(ECO1_PATCH) \
	  && patch -p1 --fuzz=0 --force --no-backup-if-mismatch -d $(ECO4_DIR)/src < $(ECO2_PATCH) \
	  && patch -p1 --fuzz=0 --force --no-backup-if-mismatch -d $(ECO4_DIR)/src < $(ECO3_PATCH) \
	  && patch -p1 --fuzz=0 --force --no-backup-if-mismatch -d $(ECO4_DIR)/src < $(ECO4_PATCH) \
	  && python3 scripts/eco_design.py $(ECO4_DIR)/src/design.json $(ECO4_DIR)/src $(ECO4_DESIGN),$(ECO4_DESIGN))

eco4-synth: eco4-src
	$(call stage,$(ECO4_DIR)/synth/synth.sha,$(call design_files,$(ECO4_DESIGN)) tools/synth.tcl tools/synth_eco.tcl tools/eco.mk \
	  tools/tools.mk $(CONSTRAINTS),,\
	  mkdir -p $(ECO4_DIR)/synth && $(SYNTH_ECO_RUN) $(ECO4_DIR)/synth $(call design_files,$(ECO4_DESIGN)) \
	  > $(ECO4_DIR)/synth/synth.log 2>&1 && grep -h "FLOW-040" $(ECO4_DIR)/synth/synth.log,$(ECO4_DIR)/synth/$(DESIGN_NAME).hier.v)

# eco4-layout: the change on release 1.4's routed layout, its stages in flow/eco4.mk
include flow/eco4.mk

# The views, checks, power and sign-off of ECO 4's layout in its own folders, under keys of their own. The layout's
# equivalence compares gated registers by their next state, as ECO 3's does. Synthesis of ECO 4's RTL takes no clock
# gate for the fail bits, whose reset is no longer the core reset, and gives them enables instead, so the layout holds
# their four clock gates more than synthesis.
ECO4_CHECKS = LAYOUT_TARGET=eco4-layout DESIGN_JSON=$(ECO4_DESIGN) CHECK_SYNTH_DIR=$(ECO4_DIR)/synth \
  FINAL_DIR=$(ECO4_DIR)/flow/final SCAN_CHAIN_LIST=$(ECO4_DIR)/flow/reports/scan_chains.txt \
  EQUIV_NETLIST=$(ECO4_DIR)/flow/final/$(DESIGN_NAME).v EQUIV_SYNTH=$(ECO4_DIR)/synth/$(DESIGN_NAME).synth.v EQUIV_GATES_AS_ENABLES=1 \
  EQUIV_EXTRA_LAYOUT_GATES=4 \
  EQUIV_HINTS=$(ECO4_DIR)/synth/stages VIEWS_DIR=$(ECO4_DIR)/views CHECKS_DIR=$(ECO4_DIR)/checks \
  POWER_REPORTS=$(ECO4_DIR)/power SIGNOFF_CONFIG=$(ECO4_CONFIG) OWN_CHECKS_KEY=eco4-
.PHONY: eco4-signoff eco4-equiv eco4-compare-views

eco4-signoff:
	$(MAKE) --keep-going $(ECO4_CHECKS) configuration-signoff; checks=$$?; \
	  $(MAKE) --no-print-directory eco4-cases; cases=$$?; \
	  [ $$checks = 0 ] && [ $$cases = 0 ]

eco4-equiv:
	$(MAKE) $(ECO4_CHECKS) own-checks OWN_CHECKS=equiv

# the testbench on the patched RTL, through the sign-off command with ECO 4's configuration
eco4-bench: eco4-src
	signoff run $(ECO4_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco4_bench

# ECO 4's abstract, pin order and models against release 1.4's, with the obstructions from TopVia1 up held equal;
# make eco3-signoff builds release 1.4's views
eco4-compare-views:
	$(PYTHON_EXE) scripts/compare_views.py --old $(ECO3_DIR)/views --new $(ECO4_DIR)/views --corners $(VIEW_CORNERS) \
	  --design $(DESIGN_NAME) --same-obstructions TopVia1 TopMetal1 TopVia2 TopMetal2 \
	  --out $(ECO4_DIR)/views/compare_1_4.tsv 2>&1 | tee $(ECO4_DIR)/views/compare_1_4.txt

# Release 1.2: release 1.1's routed layout with spare-cell groups, its stages in flow/spare.mk
include flow/spare.mk
SPARE_CONFIG = signoff/$(DESIGN_NAME)_spare.toml

# The views, checks, power and sign-off of release 1.2 in its own folders, under keys of their own. Its function
# is release 1.1's, so it takes the patched sources and their synthesis.
SPARE_CHECKS = LAYOUT_TARGET=spare-layout DESIGN_JSON=$(ECO1_DESIGN) CHECK_SYNTH_DIR=$(ECO1_DIR)/synth \
  FINAL_DIR=$(SPARE_FLOW)/final SCAN_CHAIN_LIST=$(SPARE_FLOW)/reports/scan_chains.txt \
  EQUIV_NETLIST=$(SPARE_FLOW)/final/$(DESIGN_NAME).v EQUIV_SYNTH=$(ECO1_DIR)/synth/$(DESIGN_NAME).synth.v \
  EQUIV_HINTS=$(ECO1_DIR)/synth/stages VIEWS_DIR=$(SPARE_DIR)/views CHECKS_DIR=$(SPARE_DIR)/checks \
  POWER_REPORTS=$(SPARE_DIR)/power SIGNOFF_CONFIG=$(SPARE_CONFIG) OWN_CHECKS_KEY=spare-
.PHONY: spare-signoff spare-equiv spare-bench spare-compare-views

spare-signoff:
	$(MAKE) --keep-going $(SPARE_CHECKS) configuration-signoff; checks=$$?; \
	  $(MAKE) --no-print-directory spare-report; report=$$?; \
	  $(MAKE) --no-print-directory spare-compare-views; views=$$?; \
	  [ $$checks = 0 ] && [ $$report = 0 ] && [ $$views = 0 ]

spare-equiv:
	$(MAKE) $(SPARE_CHECKS) own-checks OWN_CHECKS=equiv

# the testbench on the patched RTL, through the sign-off command with release 1.2's configuration
spare-bench: eco1-src
	signoff run $(SPARE_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/spare_bench

# Release 1.2's abstract, pin order and models against release 1.1's. The spares' ties change Metal1 to Metal3
# only, so the obstructions from Via3 up must be equal, and the models' arcs within the views' tolerance.
spare-compare-views:
	@mkdir -p $(SPARE_DIR)/views
	$(PYTHON_EXE) scripts/compare_views.py --old $(ECO1_DIR)/views --new $(SPARE_DIR)/views --corners $(VIEW_CORNERS) \
	  --design $(DESIGN_NAME) --same-obstructions Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2 \
	  --arc-tolerance $(VIEWS_TOLERANCE)e-3 --out $(SPARE_DIR)/views/compare_1_1.tsv 2>&1 \
	  | tee $(SPARE_DIR)/views/compare_1_1.txt

# ECO 2's abstract, pin order and models against release 1.2's. The change rewires Metal1 to Metal5, so only the
# obstructions from TopVia1 up must be equal. Its arcs change where the change's logic lies on a port's path, so
# they are listed rather than held to the views' tolerance.
.PHONY: eco2-compare-views
eco2-compare-views:
	$(PYTHON_EXE) scripts/compare_views.py --old $(SPARE_DIR)/views --new $(ECO2_DIR)/views --corners $(VIEW_CORNERS) \
	  --design $(DESIGN_NAME) --same-obstructions TopVia1 TopMetal1 TopVia2 TopMetal2 \
	  --out $(ECO2_DIR)/views/compare_1_2.tsv 2>&1 | tee $(ECO2_DIR)/views/compare_1_2.txt

# Release 2.0: release 1.1's function, the patched sources of ECO 1, laid out anew in release 1.1's footprint,
# with the settings of flow/v2.mk over the release's, in folders of its own
V2_DIR ?= $(BUILD)/v2
V2_SETTINGS = flow/v2.mk
V2_CONFIG = signoff/$(DESIGN_NAME)_v2.toml
V2_LAYOUT = LAYOUT_SETTINGS=$(V2_SETTINGS) SYNTH_DIR=$(V2_DIR)/synth FLOW_DIR=$(V2_DIR)/flow \
  RTL="$(call design_files,$(ECO1_DESIGN))"
.PHONY: v2-layout v2-place
# The release's floorplan gives release 2.0 its pins, so it is made first, without release 2.0's settings.
v2-layout: eco1-src
	$(MAKE) --no-print-directory LAYOUT_SETTINGS= floorplan
	$(MAKE) --no-print-directory $(V2_LAYOUT) final
v2-place: eco1-src
	$(MAKE) --no-print-directory LAYOUT_SETTINGS= floorplan
	$(MAKE) --no-print-directory $(V2_LAYOUT) place

# The views, checks, power and sign-off of release 2.0 in its own folders, under keys of their own. The
# checks read the layout's settings, such as the keep-out and the utilization range, from the environment,
# so they take release 2.0's settings file too.
V2_CHECKS = LAYOUT_TARGET=v2-layout LAYOUT_SETTINGS=$(V2_SETTINGS) DESIGN_JSON=$(ECO1_DESIGN) \
  CHECK_SYNTH_DIR=$(V2_DIR)/synth FINAL_DIR=$(V2_DIR)/flow/final SCAN_CHAIN_LIST=$(V2_DIR)/flow/reports/scan_chains.txt \
  EQUIV_NETLIST=$(V2_DIR)/flow/final/$(DESIGN_NAME).v EQUIV_SYNTH=$(V2_DIR)/synth/$(DESIGN_NAME).synth.v \
  EQUIV_HINTS=$(V2_DIR)/synth/stages VIEWS_DIR=$(V2_DIR)/views CHECKS_DIR=$(V2_DIR)/checks \
  POWER_REPORTS=$(V2_DIR)/power SIGNOFF_CONFIG=$(V2_CONFIG) OWN_CHECKS_KEY=v2-
.PHONY: v2-signoff v2-equiv v2-bench v2-early

# Build the routed release 1.1 layout, the [frozen] table's start, in a make of its own first: a make with
# release 2.0's settings would rebuild the release layout under them.
v2-signoff:
	$(MAKE) --no-print-directory eco1-layout; start=$$?; \
	  $(MAKE) --keep-going $(V2_CHECKS) configuration-signoff; checks=$$?; \
	  $(MAKE) --no-print-directory v2-compare-views; views=$$?; \
	  [ $$start = 0 ] && [ $$checks = 0 ] && [ $$views = 0 ]

v2-equiv:
	$(MAKE) $(V2_CHECKS) own-checks OWN_CHECKS=equiv

# the testbench on the patched RTL, through the sign-off command with release 2.0's configuration
v2-bench: eco1-src
	signoff run $(V2_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/v2_bench

# The early sign-off check and the floorplan check on release 2.0's placement, with its folders and settings.
# CHECK_DEF is given again because this make exports the release's placement under that name, and the
# floorplan check would read it.
v2-early: eco1-src
	$(MAKE) --no-print-directory $(V2_LAYOUT) CHECK_DEF=$(V2_DIR)/flow/7_detail.def SIGNOFF_CONFIG=$(V2_CONFIG) \
	  EARLY_OUT=$(BUILD)/signoff/v2_early early check-floorplan

# the release, ECO 1 and release 1.2 in a row beside release 2.0, each session on the threads that the
# tools' settings give it, and then ECO 2 on release 1.2
.PHONY: ci-layouts
ci-layouts:
	$(MAKE) floorplan
	$(MAKE) -j2 spare-layout v2-layout
	$(MAKE) eco2-layout
	$(MAKE) eco3-layout
	$(MAKE) eco4-layout

# every check of CI, each one run even when another has failed, and the call failing if any did; release
# 2.0's power simulation stays out, to keep CI near 30 minutes
ci:
	$(MAKE) --keep-going bench ci-layouts early check-floorplan own-checks eco1-equiv eco1-bench \
	  spare-equiv spare-bench v2-early v2-equiv v2-bench eco2-equiv eco2-bench eco3-equiv eco3-bench \
	  eco4-equiv eco4-bench

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(VIEWS_DIR) $(ECO1_DIR) $(SPARE_DIR) $(V2_DIR) $(ECO2_DIR) $(ECO3_DIR) $(ECO4_DIR)

# any OpenROAD script with the flow's settings, for reports on a saved stage
report:
	$(PNR_RUN) $(SCRIPT)

# timing of a saved stage at one corner in one mode, as sign-off reads it
REPORT_STAGE ?= final/$(DESIGN_NAME)
REPORT_CORNER ?= slow
REPORT_SDC ?= flow/constraints/func.sdc
timing-report:
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	REPORT_STAGE=$(REPORT_STAGE) REPORT_CORNER=$(REPORT_CORNER) REPORT_SDC=$(REPORT_SDC) \
	  $(CHECK_RUN) flow/scripts/timing_report.tcl 2>&1 | tee $(FLOW_DIR)/logs/timing_report.log | grep -v '^\[INFO'

# the tool's own lines left out of the reports below
REPORT_FILTER = grep -v -E '^(read |generated-by|wrote |\[INFO|\[WARNING)'

# clock trees, and SRAM clock insertion beside that of their registers, at the slow, fast and typical
# corners, on the final layout or on a stage such as CLOCK_REPORT_FROM=8_cts
CLOCK_REPORT_FROM ?= final
.PHONY: report-macro-clocks report-cells
report-macro-clocks:
	@mkdir -p $(FLOW_DIR)/reports
	for corner in slow fast typ; do \
	  CLOCK_REPORT_FROM=$(CLOCK_REPORT_FROM) CLOCK_REPORT_CORNER=$$corner $(CHECK_RUN) scripts/report_macro_clocks.tcl 2>&1 \
	    | $(REPORT_FILTER) | tee $(FLOW_DIR)/reports/macro_clocks_$(CLOCK_REPORT_FROM)_$$corner.txt || exit 1; \
	done

# scan enable settling from the scan_en pin to every scan and test enable, at the slow, typical and fast
# corners, on the final layout and its views or on another layout folder and its parasitics
SCAN_REPORT_LAYOUT ?= $(FINAL_DIR)
SCAN_REPORT_PARASITICS ?= $(VIEWS_DIR)
SCAN_REPORT_DIR ?= $(patsubst %/final,%,$(SCAN_REPORT_LAYOUT))/reports
.PHONY: report-scan-enable
report-scan-enable:
	@mkdir -p $(SCAN_REPORT_DIR)
	for corner in slow typ fast; do \
	  SCAN_REPORT_LAYOUT=$(SCAN_REPORT_LAYOUT) SCAN_REPORT_PARASITICS=$(SCAN_REPORT_PARASITICS) SCAN_REPORT_CORNER=$$corner \
	    $(CHECK_RUN) scripts/report_scan_enable.tcl 2>&1 | $(REPORT_FILTER) \
	    | tee $(SCAN_REPORT_DIR)/scan_enable_$$corner.txt || exit 1; \
	done

# placed cells by class, on the final DEF or any DEF or database given as CELLS_LAYOUT
CELLS_LAYOUT ?= $(FINAL_DIR)/$(DESIGN_NAME).def
report-cells:
	@mkdir -p $(FLOW_DIR)/reports
	CELLS_LAYOUT=$(CELLS_LAYOUT) $(CHECK_RUN) scripts/report_cells.tcl 2>&1 | $(REPORT_FILTER) \
	  | tee $(FLOW_DIR)/reports/cells_$(notdir $(basename $(CELLS_LAYOUT))).txt

# the kit's whole DRC deck, its extra rules included, once on a release layout
# Sign-off leaves the extra rules out at this size. The rule tables and the density rules run in
# four parts; the extra rule deck (the kit's "maximal" set), the longest part, runs alone after them
# on EXTRA_DRC_THREADS threads. Each part's result database is <gds>_<top>_<part>.lyrdb.
EXTRA_DRC_DIR = $(BUILD)/extra_drc
EXTRA_DRC_THREADS ?= 8
KIT_DRC_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
KIT_DRC = $(KIT_DRC_DIR)/run_drc.py
EXTRA_DRC_STEM = $(abspath $(EXTRA_DRC_DIR))/$(basename $(notdir $(LAYOUT_GDS)))_$(DESIGN_NAME)
.PHONY: extra-drc extra-drc-tables extra-drc-maximal
extra-drc: extra-drc-tables extra-drc-maximal
extra-drc-tables:
	@mkdir -p $(EXTRA_DRC_DIR)
	$(PYTHON_EXE) $(KIT_DRC) --path=$(abspath $(LAYOUT_GDS)) --topcell=$(DESIGN_NAME) --run_dir=$(abspath $(EXTRA_DRC_DIR)) \
	  --mp=4 --disable_extra_rules > $(EXTRA_DRC_DIR)/tables.log 2>&1
extra-drc-maximal:
	@mkdir -p $(EXTRA_DRC_DIR)
	klayout -b -r $(KIT_DRC_DIR)/rule_decks/sg13g2_maximal.drc -rd input=$(abspath $(LAYOUT_GDS)) \
	  -rd topcell=$(DESIGN_NAME) -rd run_mode=deep -rd threads=$(EXTRA_DRC_THREADS) -rd no_recommended=false \
	  -rd tables=sg13g2_maximal -rd report=$(EXTRA_DRC_STEM)_sg13g2_maximal.lyrdb \
	  -rd log=$(EXTRA_DRC_STEM)_sg13g2_maximal.log > $(EXTRA_DRC_DIR)/maximal.log 2>&1
