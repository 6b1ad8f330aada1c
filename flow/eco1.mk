# ECO 1: the error log's holding register, made on the routed layout of release 1.0

ECO1_DIR ?= $(BUILD)/eco1
ECO1_FLOW = $(ECO1_DIR)/flow
ECO1_SYNTH = $(ECO1_DIR)/synth
ECO1_NETLIST_PATCH = $(ECO1_FLOW)/eco1_netlist_patch.tcl
ECO1_LOADER = flow/scripts/eco1_load.tcl flow/scripts/corners.tcl flow/config.mk tools/tools.mk $(CONSTRAINTS)
ECO1_PATCH_VARS = CTS_CLUSTER_SIZE CTS_BUF_LIST GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER FILL_CELLS

# The holding register is its own module in the changed RTL. Its outputs take over the nets that they stand
# for: the log's upper read word, the read valid and the read request.
ECO1_MODULE = its_log_hold
ECO1_STANDS_FOR = read_upper_word=done_upper read_valid=done port_request=read_request

# one repair pass of the ECO: $(1) stage, $(2) previous stage, $(3) corner, $(4) setup or hold
define eco1_pass
	$(call stage,$(ECO1_FLOW)/$(1).sha,flow/scripts/eco1_repair.tcl $(ROUTED_REPAIR) $(ECO1_LOADER) $(ECO1_FLOW)/$(2).sha,$(ECO_VARS),\
	  FLOW_DIR=$(ECO1_FLOW) ECO_STAGE=$(1) ECO_FROM=$(2) ECO_CORNER=$(3) ECO_PASS=$(4) \
	  $(PNR_RUN) flow/scripts/eco1_repair.tcl 2>&1 | tee $(ECO1_FLOW)/logs/$(1).log > /dev/null,\
	  $(ECO1_FLOW)/$(1).odb)
endef

.PHONY: eco1-layout
eco1-layout: final eco1-synth
	@mkdir -p $(ECO1_FLOW)/logs
	$(call stage,$(ECO1_FLOW)/eco1_0_netlist.sha,scripts/eco_netlist.py $(ECO1_SYNTH)/synth.sha $(FLOW_DIR)/final/final.sha,ECO1_MODULE ECO1_STANDS_FOR,\
	  python3 scripts/eco_netlist.py --patched $(ECO1_SYNTH)/$(DESIGN_NAME).hier.v --base $(FLOW_DIR)/final/$(DESIGN_NAME).v \
	    --module $(ECO1_MODULE) $(foreach rule,$(ECO1_STANDS_FOR),--stands-for $(rule)) --clock clk \
	    --out $(ECO1_NETLIST_PATCH) > $(ECO1_FLOW)/logs/eco1_0_netlist.log 2>&1 \
	  || { tail -n 5 $(ECO1_FLOW)/logs/eco1_0_netlist.log; false; },$(ECO1_NETLIST_PATCH))
	$(call stage,$(ECO1_FLOW)/eco1_1_patch.sha,flow/scripts/eco1_patch.tcl $(ECO1_LOADER) $(ECO1_FLOW)/eco1_0_netlist.sha,$(ECO1_PATCH_VARS),\
	  FLOW_DIR=$(ECO1_FLOW) ECO_BASE_DB=$(FLOW_DIR)/final/$(DESIGN_NAME).odb ECO_PATCH=$(ECO1_NETLIST_PATCH) \
	  ECO_BASE_CHAINS=$(FLOW_DIR)/reports/scan_chains.txt \
	  $(PNR_RUN) flow/scripts/eco1_patch.tcl 2>&1 | tee $(ECO1_FLOW)/logs/eco1_1_patch.log > /dev/null,\
	  $(ECO1_FLOW)/eco1_1_patch.odb)
	$(call eco1_pass,eco1_2_setup,eco1_1_patch,slow,setup)
	$(call eco1_pass,eco1_3_hold,eco1_2_setup,fast,hold)
	$(call eco1_pass,eco1_4_setup,eco1_3_hold,slow,setup)
	$(call stage,$(ECO1_FLOW)/eco1_5_fill.sha,flow/scripts/eco1_fill.tcl $(ECO1_LOADER) $(ECO1_FLOW)/eco1_4_setup.sha,FILL_CELLS,\
	  FLOW_DIR=$(ECO1_FLOW) ECO_FROM=eco1_4_setup \
	  $(PNR_RUN) flow/scripts/eco1_fill.tcl 2>&1 | tee $(ECO1_FLOW)/logs/eco1_5_fill.log > /dev/null,\
	  $(ECO1_FLOW)/eco1_5_fill.odb)
	$(call stage,$(ECO1_FLOW)/final/final.sha,flow/scripts/final.tcl $(LOADER) $(ECO1_FLOW)/eco1_5_fill.sha,FILL_CELLS,\
	  mkdir -p $(ECO1_FLOW)/final && FLOW_DIR=$(ECO1_FLOW) FINAL_FROM=eco1_5_fill \
	  $(PNR_RUN) flow/scripts/final.tcl 2>&1 | tee $(ECO1_FLOW)/logs/final.log > /dev/null,\
	  $(ECO1_FLOW)/final/$(DESIGN_NAME).def)
	$(call stage,$(ECO1_FLOW)/final/gds.sha,flow/scripts/merge_gds.py $(ECO1_FLOW)/final/final.sha,,\
	  $(PYTHON_EXE) flow/scripts/merge_gds.py $(ECO1_FLOW)/final/$(DESIGN_NAME).def $(ECO1_FLOW)/final/$(DESIGN_NAME).gds \
	  $(LAYER_MAP) $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) -- $(CELL_GDS) 2>&1 | tee $(ECO1_FLOW)/logs/merge_gds.log,\
	  $(ECO1_FLOW)/final/$(DESIGN_NAME).gds)

# pictures of the ECO's layout and of the region that it changed
.PHONY: eco1-image
eco1-image: eco1-layout
	IMAGE_DEF=$(ECO1_FLOW)/final/$(DESIGN_NAME).def IMAGE_PNG=$(abspath $(ECO1_FLOW)/final.png) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/scripts/image.tcl 2>&1 | tee $(ECO1_FLOW)/logs/image.log
	python3 flow/scripts/palette_png.py $(ECO1_FLOW)/final.png runs/its_scrubber_eco1.png
	python3 scripts/eco_picture.py --start $(FLOW_DIR)/final/$(DESIGN_NAME).def --final $(ECO1_FLOW)/final/$(DESIGN_NAME).def \
	  --patch-cells $(ECO1_FLOW)/reports/eco1_cells.txt --taken $(ECO1_NETLIST_PATCH) \
	  $(foreach f,$(SC_LEF) $(MACRO_LEFS),--lef $(f)) --out $(ECO1_FLOW)/region.png
	python3 flow/scripts/palette_png.py $(ECO1_FLOW)/region.png runs/eco1_region.png
