# ECO 3: the order of the BIST status at a start, made on the routed layout of release 1.3 with its remaining spares

ECO3_FLOW = $(ECO3_DIR)/flow
ECO3_EDITS = eco/eco3_netlist.tcl
ECO3_BASE = $(ECO2_FLOW)
ECO3_LOADER = flow/scripts/eco1_load.tcl flow/scripts/corners.tcl flow/config.mk tools/tools.mk $(CONSTRAINTS)
ECO3_PATCH_VARS = CTS_CLUSTER_SIZE GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER FILL_CELLS
ECO3_SESSION = FLOW_DIR=$(ECO3_FLOW) ECO_NAME=eco3 ECO_BASE_DB=$(ECO3_BASE)/final/$(DESIGN_NAME).odb ECO_EDITS=$(ECO3_EDITS) \
  ECO_BASE_CHAINS=$(ECO3_BASE)/reports/scan_chains.txt

# the netlist of the change alone, before any routing, for its equivalence check
.PHONY: eco3-netlist
eco3-netlist: eco2-layout
	@mkdir -p $(ECO3_FLOW)/logs $(ECO3_FLOW)/reports
	$(call stage,$(ECO3_FLOW)/eco3_0_netlist.sha,flow/scripts/metal_eco.tcl $(ECO3_EDITS) $(ECO3_LOADER) $(ECO3_BASE)/final/final.sha,\
	  $(ECO3_PATCH_VARS),\
	  $(ECO3_SESSION) ECO_NETLIST_ONLY=$(ECO3_FLOW)/eco3_0_netlist.v ECO_REMOVE_CELLS="$(FILL_CELLS)" \
	  $(PNR_RUN) flow/scripts/metal_eco.tcl 2>&1 | tee $(ECO3_FLOW)/logs/eco3_0_netlist.log > /dev/null,\
	  $(ECO3_FLOW)/eco3_0_netlist.v)

# the change routed on release 1.3's layout, its timing at each corner, the final views and the GDS
.PHONY: eco3-layout
eco3-layout: eco2-layout eco3-synth
	@mkdir -p $(ECO3_FLOW)/logs $(ECO3_FLOW)/reports
	$(call stage,$(ECO3_FLOW)/eco3_1_patch.sha,flow/scripts/metal_eco.tcl $(ECO3_EDITS) $(ECO3_LOADER) $(ECO3_BASE)/final/final.sha,\
	  $(ECO3_PATCH_VARS),\
	  $(ECO3_SESSION) $(PNR_RUN) flow/scripts/metal_eco.tcl 2>&1 | tee $(ECO3_FLOW)/logs/eco3_1_patch.log > /dev/null,\
	  $(ECO3_FLOW)/eco3_1_patch.odb)
	$(call stage,$(ECO3_FLOW)/final/final.sha,flow/scripts/final.tcl $(LOADER) $(ECO3_FLOW)/eco3_1_patch.sha,FILL_CELLS,\
	  mkdir -p $(ECO3_FLOW)/final && FLOW_DIR=$(ECO3_FLOW) FINAL_FROM=eco3_1_patch \
	  $(PNR_RUN) flow/scripts/final.tcl 2>&1 | tee $(ECO3_FLOW)/logs/final.log > /dev/null,\
	  $(ECO3_FLOW)/final/$(DESIGN_NAME).def)
	$(call stage,$(ECO3_FLOW)/final/gds.sha,flow/scripts/merge_gds.py $(ECO3_FLOW)/final/final.sha,,\
	  $(PYTHON_EXE) flow/scripts/merge_gds.py $(ECO3_FLOW)/final/$(DESIGN_NAME).def $(ECO3_FLOW)/final/$(DESIGN_NAME).gds \
	  $(LAYER_MAP) $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) -- $(CELL_GDS) 2>&1 | tee $(ECO3_FLOW)/logs/merge_gds.log,\
	  $(ECO3_FLOW)/final/$(DESIGN_NAME).gds)

# pictures of ECO 3's layout and of the change over the die: spares taken, ties and rerouted nets
.PHONY: eco3-image
eco3-image: eco3-layout
	IMAGE_DEF=$(ECO3_FLOW)/final/$(DESIGN_NAME).def IMAGE_PNG=$(abspath $(ECO3_FLOW)/final.png) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/scripts/image.tcl 2>&1 | tee $(ECO3_FLOW)/logs/image.log
	python3 flow/scripts/palette_png.py $(ECO3_FLOW)/final.png runs/its_scrubber_eco3.png
	python3 scripts/metal_eco_picture.py --final $(ECO3_FLOW)/final/$(DESIGN_NAME).def \
	  --cells $(ECO3_FLOW)/reports/eco3_cells.txt --nets $(ECO3_FLOW)/reports/eco3_nets.txt \
	  $(foreach f,$(SC_LEF) $(MACRO_LEFS),--lef $(f)) --out $(ECO3_FLOW)/change.png
	python3 flow/scripts/palette_png.py $(ECO3_FLOW)/change.png runs/eco3_change.png

# The fault's case of the crossing race bench, on release 1.3's RTL with ECO 3's bench, where it must fail with the
# bench's verdict, and on the patched RTL, where it must pass
ECO3_CASES = run_race.sh:status_start
.PHONY: eco3-cases
eco3-cases: eco3-src eco2-src
	rm -rf $(ECO3_DIR)/cases_1_3 && cp -a $(ECO3_DIR)/src $(ECO3_DIR)/cases_1_3 && rm -rf $(ECO3_DIR)/cases_1_3/rtl \
	  && cp -a $(ECO2_DIR)/src/rtl $(ECO3_DIR)/cases_1_3/rtl
	@failed=0; \
	for tree in cases_1_3 src; do \
	  for case in $(ECO3_CASES); do \
	    script=$${case%%:*}; test=$${case#*:}; log=$(ECO3_DIR)/$$tree.$$test.log; \
	    echo "eco3-cases: $$test on $$tree"; \
	    (cd $(ECO3_DIR)/$$tree && UNIT_SIM=$(CURDIR)/tools/unit_sim.sh sh tb/$$script +test=$$test) > $$log 2>&1; status=$$?; \
	    if [ $$status = 0 ] && grep -q '^PASS: ' $$log; then result=pass; \
	    elif [ $$status != 0 ] && grep -q '^FAIL: ' $$log; then result=fail; else result="no verdict"; fi; \
	    expected=$$( [ $$tree = src ] && echo pass || echo fail ); \
	    grep -h -E "PASS|FAIL|Error|error:" $$log | grep -v SPECIFY | tail -n 2 | sed 's/^/  /'; \
	    if [ $$result = $$expected ]; then echo "eco3-cases: $$test $$result on $$tree, as it must"; \
	    else echo "eco3-cases: $$test $$result on $$tree, where it must $$expected"; failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	[ $$failed = 0 ]
