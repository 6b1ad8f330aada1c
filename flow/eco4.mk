# ECO 4: the order of the BIST status at the fall of rst_n, made on the routed layout of release 1.4 with its remaining spares

ECO4_FLOW = $(ECO4_DIR)/flow
ECO4_EDITS = eco/eco4_netlist.tcl
ECO4_BASE = $(ECO3_FLOW)
ECO4_LOADER = flow/scripts/eco1_load.tcl flow/scripts/corners.tcl flow/config.mk tools/tools.mk $(CONSTRAINTS)
ECO4_PATCH_VARS = CTS_CLUSTER_SIZE GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER FILL_CELLS
ECO4_SESSION = FLOW_DIR=$(ECO4_FLOW) ECO_NAME=eco4 ECO_BASE_DB=$(ECO4_BASE)/final/$(DESIGN_NAME).odb ECO_EDITS=$(ECO4_EDITS) \
  ECO_BASE_CHAINS=$(ECO4_BASE)/reports/scan_chains.txt

# the netlist of the change alone, before any routing, for its equivalence check
.PHONY: eco4-netlist
eco4-netlist: eco3-layout
	@mkdir -p $(ECO4_FLOW)/logs $(ECO4_FLOW)/reports
	$(call stage,$(ECO4_FLOW)/eco4_0_netlist.sha,flow/scripts/metal_eco.tcl $(ECO4_EDITS) $(ECO4_LOADER) $(ECO4_BASE)/final/final.sha,\
	  $(ECO4_PATCH_VARS),\
	  $(ECO4_SESSION) ECO_NETLIST_ONLY=$(ECO4_FLOW)/eco4_0_netlist.v ECO_REMOVE_CELLS="$(FILL_CELLS)" \
	  $(PNR_RUN) flow/scripts/metal_eco.tcl 2>&1 | tee $(ECO4_FLOW)/logs/eco4_0_netlist.log > /dev/null,\
	  $(ECO4_FLOW)/eco4_0_netlist.v)

# the change routed on release 1.4's layout, its timing at each corner, the final views and the GDS
.PHONY: eco4-layout
eco4-layout: eco3-layout eco4-synth
	@mkdir -p $(ECO4_FLOW)/logs $(ECO4_FLOW)/reports
	$(call stage,$(ECO4_FLOW)/eco4_1_patch.sha,flow/scripts/metal_eco.tcl $(ECO4_EDITS) $(ECO4_LOADER) $(ECO4_BASE)/final/final.sha,\
	  $(ECO4_PATCH_VARS),\
	  $(ECO4_SESSION) $(PNR_RUN) flow/scripts/metal_eco.tcl 2>&1 | tee $(ECO4_FLOW)/logs/eco4_1_patch.log > /dev/null,\
	  $(ECO4_FLOW)/eco4_1_patch.odb)
	$(call stage,$(ECO4_FLOW)/final/final.sha,flow/scripts/final.tcl $(LOADER) $(ECO4_FLOW)/eco4_1_patch.sha,FILL_CELLS,\
	  mkdir -p $(ECO4_FLOW)/final && FLOW_DIR=$(ECO4_FLOW) FINAL_FROM=eco4_1_patch \
	  $(PNR_RUN) flow/scripts/final.tcl 2>&1 | tee $(ECO4_FLOW)/logs/final.log > /dev/null,\
	  $(ECO4_FLOW)/final/$(DESIGN_NAME).def)
	$(call stage,$(ECO4_FLOW)/final/gds.sha,flow/scripts/merge_gds.py $(ECO4_FLOW)/final/final.sha,,\
	  $(PYTHON_EXE) flow/scripts/merge_gds.py $(ECO4_FLOW)/final/$(DESIGN_NAME).def $(ECO4_FLOW)/final/$(DESIGN_NAME).gds \
	  $(LAYER_MAP) $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) -- $(CELL_GDS) 2>&1 | tee $(ECO4_FLOW)/logs/merge_gds.log,\
	  $(ECO4_FLOW)/final/$(DESIGN_NAME).gds)

# pictures of ECO 4's layout and of the change over the die: spares taken, ties and rerouted nets
.PHONY: eco4-image
eco4-image: eco4-layout
	IMAGE_DEF=$(ECO4_FLOW)/final/$(DESIGN_NAME).def IMAGE_PNG=$(abspath $(ECO4_FLOW)/final.png) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/scripts/image.tcl 2>&1 | tee $(ECO4_FLOW)/logs/image.log
	python3 flow/scripts/palette_png.py $(ECO4_FLOW)/final.png runs/its_scrubber_eco4.png
	python3 scripts/metal_eco_picture.py --final $(ECO4_FLOW)/final/$(DESIGN_NAME).def \
	  --cells $(ECO4_FLOW)/reports/eco4_cells.txt --nets $(ECO4_FLOW)/reports/eco4_nets.txt \
	  $(foreach f,$(SC_LEF) $(MACRO_LEFS),--lef $(f)) --out $(ECO4_FLOW)/change.png
	python3 flow/scripts/palette_png.py $(ECO4_FLOW)/change.png runs/eco4_change.png

# The fault's case of the crossing race bench, on release 1.4's RTL with ECO 4's bench, where it must fail with the
# bench's verdict, and on the patched RTL, where it must pass
ECO4_CASES = run_race.sh:status_reset
.PHONY: eco4-cases
eco4-cases: eco4-src eco3-src
	rm -rf $(ECO4_DIR)/cases_1_4 && cp -a $(ECO4_DIR)/src $(ECO4_DIR)/cases_1_4 && rm -rf $(ECO4_DIR)/cases_1_4/rtl \
	  && cp -a $(ECO3_DIR)/src/rtl $(ECO4_DIR)/cases_1_4/rtl
	@failed=0; \
	for tree in cases_1_4 src; do \
	  for case in $(ECO4_CASES); do \
	    script=$${case%%:*}; test=$${case#*:}; log=$(ECO4_DIR)/$$tree.$$test.log; \
	    echo "eco4-cases: $$test on $$tree"; \
	    (cd $(ECO4_DIR)/$$tree && UNIT_SIM=$(CURDIR)/tools/unit_sim.sh sh tb/$$script +test=$$test) > $$log 2>&1; status=$$?; \
	    if [ $$status = 0 ] && grep -q '^PASS: ' $$log; then result=pass; \
	    elif [ $$status != 0 ] && grep -q '^FAIL: ' $$log; then result=fail; else result="no verdict"; fi; \
	    expected=$$( [ $$tree = src ] && echo pass || echo fail ); \
	    grep -h -E "PASS|FAIL|Error|error:" $$log | grep -v SPECIFY | tail -n 2 | sed 's/^/  /'; \
	    if [ $$result = $$expected ]; then echo "eco4-cases: $$test $$result on $$tree, as it must"; \
	    else echo "eco4-cases: $$test $$result on $$tree, where it must $$expected"; failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	[ $$failed = 0 ]
