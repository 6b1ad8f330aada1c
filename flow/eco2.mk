# ECO 2: four mends of release 1.1's function, made on the routed layout of release 1.2 with its spare cells

ECO2_FLOW = $(ECO2_DIR)/flow
ECO2_EDITS = eco/eco2_netlist.tcl
ECO2_LOADER = flow/scripts/eco1_load.tcl flow/scripts/corners.tcl flow/config.mk tools/tools.mk $(CONSTRAINTS)
ECO2_PATCH_VARS = CTS_CLUSTER_SIZE GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER FILL_CELLS

# the netlist of the change alone, before any routing, for its equivalence check
.PHONY: eco2-netlist
eco2-netlist: spare-layout
	@mkdir -p $(ECO2_FLOW)/logs $(ECO2_FLOW)/reports
	$(call stage,$(ECO2_FLOW)/eco2_0_netlist.sha,flow/scripts/metal_eco.tcl $(ECO2_EDITS) $(ECO2_LOADER) $(SPARE_FLOW)/final/final.sha,\
	  $(ECO2_PATCH_VARS),\
	  FLOW_DIR=$(ECO2_FLOW) ECO_NAME=eco2 ECO_BASE_DB=$(SPARE_FLOW)/final/$(DESIGN_NAME).odb ECO_EDITS=$(ECO2_EDITS) ECO_BASE_CHAINS=$(SPARE_FLOW)/reports/scan_chains.txt \
	  ECO_NETLIST_ONLY=$(ECO2_FLOW)/eco2_0_netlist.v ECO_REMOVE_CELLS="$(FILL_CELLS)" \
	  $(PNR_RUN) flow/scripts/metal_eco.tcl 2>&1 | tee $(ECO2_FLOW)/logs/eco2_0_netlist.log > /dev/null,\
	  $(ECO2_FLOW)/eco2_0_netlist.v)

# the change routed on release 1.2's layout, its timing at each corner, the final views and the GDS
.PHONY: eco2-layout
eco2-layout: spare-layout eco2-synth
	@mkdir -p $(ECO2_FLOW)/logs $(ECO2_FLOW)/reports
	$(call stage,$(ECO2_FLOW)/eco2_1_patch.sha,flow/scripts/metal_eco.tcl $(ECO2_EDITS) $(ECO2_LOADER) $(SPARE_FLOW)/final/final.sha,\
	  $(ECO2_PATCH_VARS),\
	  FLOW_DIR=$(ECO2_FLOW) ECO_NAME=eco2 ECO_BASE_DB=$(SPARE_FLOW)/final/$(DESIGN_NAME).odb ECO_EDITS=$(ECO2_EDITS) \
	  ECO_BASE_CHAINS=$(SPARE_FLOW)/reports/scan_chains.txt \
	  $(PNR_RUN) flow/scripts/metal_eco.tcl 2>&1 | tee $(ECO2_FLOW)/logs/eco2_1_patch.log > /dev/null,\
	  $(ECO2_FLOW)/eco2_1_patch.odb)
	$(call stage,$(ECO2_FLOW)/final/final.sha,flow/scripts/final.tcl $(LOADER) $(ECO2_FLOW)/eco2_1_patch.sha,FILL_CELLS,\
	  mkdir -p $(ECO2_FLOW)/final && FLOW_DIR=$(ECO2_FLOW) FINAL_FROM=eco2_1_patch \
	  $(PNR_RUN) flow/scripts/final.tcl 2>&1 | tee $(ECO2_FLOW)/logs/final.log > /dev/null,\
	  $(ECO2_FLOW)/final/$(DESIGN_NAME).def)
	$(call stage,$(ECO2_FLOW)/final/gds.sha,flow/scripts/merge_gds.py $(ECO2_FLOW)/final/final.sha,,\
	  $(PYTHON_EXE) flow/scripts/merge_gds.py $(ECO2_FLOW)/final/$(DESIGN_NAME).def $(ECO2_FLOW)/final/$(DESIGN_NAME).gds \
	  $(LAYER_MAP) $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) -- $(CELL_GDS) 2>&1 | tee $(ECO2_FLOW)/logs/merge_gds.log,\
	  $(ECO2_FLOW)/final/$(DESIGN_NAME).gds)

# pictures of ECO 2's layout and of the change over the die: spares taken, ties and rerouted nets
.PHONY: eco2-image
eco2-image: eco2-layout
	IMAGE_DEF=$(ECO2_FLOW)/final/$(DESIGN_NAME).def IMAGE_PNG=$(abspath $(ECO2_FLOW)/final.png) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/scripts/image.tcl 2>&1 | tee $(ECO2_FLOW)/logs/image.log
	python3 flow/scripts/palette_png.py $(ECO2_FLOW)/final.png runs/its_scrubber_eco2.png
	python3 scripts/metal_eco_picture.py --final $(ECO2_FLOW)/final/$(DESIGN_NAME).def \
	  --cells $(ECO2_FLOW)/reports/eco2_cells.txt --nets $(ECO2_FLOW)/reports/eco2_nets.txt \
	  $(foreach f,$(SC_LEF) $(MACRO_LEFS),--lef $(f)) --out $(ECO2_FLOW)/change.png
	python3 flow/scripts/palette_png.py $(ECO2_FLOW)/change.png runs/eco2_change.png

# Each fault's case of the testbench, on release 1.1's RTL with ECO 2's bench, where it must fail, and on the
# patched RTL, where it must pass
ECO2_CASES = run.sh:bist_drain run.sh:disabled_notice run_race.sh:reset_copies run_race.sh:status_crossing
.PHONY: eco2-cases
eco2-cases: eco2-src eco1-src
	rm -rf $(ECO2_DIR)/cases_1_1 && cp -a $(ECO2_DIR)/src $(ECO2_DIR)/cases_1_1 && rm -rf $(ECO2_DIR)/cases_1_1/rtl \
	  && cp -a $(ECO1_DIR)/src/rtl $(ECO2_DIR)/cases_1_1/rtl
	@failed=0; \
	for tree in cases_1_1 src; do \
	  for case in $(ECO2_CASES); do \
	    script=$${case%%:*}; test=$${case#*:}; log=$(ECO2_DIR)/$$tree.$$test.log; \
	    echo "eco2-cases: $$test on $$tree"; \
	    if (cd $(ECO2_DIR)/$$tree && UNIT_SIM=$(CURDIR)/tools/unit_sim.sh sh tb/$$script +test=$$test) > $$log 2>&1; \
	      then result=pass; else result=fail; fi; \
	    expected=$$( [ $$tree = src ] && echo pass || echo fail ); \
	    grep -h -E "PASS|FAIL|Error|error:" $$log | grep -v SPECIFY | tail -n 2 | sed 's/^/  /'; \
	    if [ $$result = $$expected ]; then echo "eco2-cases: $$test $$result on $$tree, as it must"; \
	    else echo "eco2-cases: $$test $$result on $$tree, where it must $$expected"; failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	[ $$failed = 0 ]
