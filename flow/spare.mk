# Release 1.2: spare-cell groups on the routed release 1.1

# the mix of one group, ROLE:CELL:COUNT
SPARE_MIX = flop:sg13g2_sdfrbpq_1:2 gate:sg13g2_slgcp_1:1 clkbuf:sg13g2_buf_4:1 mux:sg13g2_mux2_1:2 \
  nand:sg13g2_nand2_1:2 nor:sg13g2_nor2_1:2 xnor:sg13g2_xnor2_1:1 aoi:sg13g2_a22oi_1:1 oai:sg13g2_o21ai_1:1 \
  inv:sg13g2_inv_1:2 buf:sg13g2_buf_1:1

# inputs whose tie value is fixed: the flops held in reset with the clock low, the clock gate's clock low;
# every other input takes the value of least leakage at the typical corner
SPARE_HELD = sg13g2_sdfrbpq_1:RESET_B=0 sg13g2_sdfrbpq_1:CLK=0 sg13g2_slgcp_1:CLK=0

# ties, eight inputs each at most, as the library's fanout limit allows
SPARE_TIE_LOW = sg13g2_tielo
SPARE_TIE_HIGH = sg13g2_tiehi
SPARE_TIE_FANOUT = 8

# grid pitch in um at most, how far a group's cells may lie from its site, wider at the site itself where
# rows are full, and how near another group a moved group may land
SPARE_PITCH = 200
SPARE_REACH = 20
SPARE_SITE_REACH = 20 30 40
SPARE_APART = 100

# fenced regions that hold a column of groups of their own
SPARE_FENCES = root_copy_0 root_copy_1 root_copy_2

export SPARE_MIX SPARE_HELD SPARE_TIE_LOW SPARE_TIE_HIGH SPARE_TIE_FANOUT SPARE_PITCH SPARE_REACH \
  SPARE_SITE_REACH SPARE_APART SPARE_FENCES

SPARE_DIR ?= $(BUILD)/spare
SPARE_FLOW = $(SPARE_DIR)/flow
SPARE_LOADER = flow/scripts/eco1_load.tcl flow/scripts/corners.tcl flow/config.mk flow/spare.mk tools/tools.mk tools/spare.mk \
  $(SPARE_HOOKS) $(CONSTRAINTS)
SPARE_VARS = SPARE_MIX SPARE_HELD SPARE_TIE_LOW SPARE_TIE_HIGH SPARE_TIE_FANOUT SPARE_PITCH SPARE_REACH \
  SPARE_SITE_REACH SPARE_APART SPARE_FENCES FILL_CELLS

# the groups on release 1.1's final layout, then its final views and GDS as the release's; the chains stay
# release 1.1's
.PHONY: spare-layout
spare-layout: eco1-layout
	@mkdir -p $(SPARE_FLOW)/logs $(SPARE_FLOW)/reports
	$(call stage,$(SPARE_FLOW)/spare_1_route.sha,flow/scripts/spare_route.tcl flow/scripts/spare_cells.tcl scripts/spare_plan.py \
	  $(SPARE_LOADER) $(ECO1_FLOW)/final/final.sha,$(SPARE_VARS),\
	  FLOW_DIR=$(SPARE_FLOW) SPARE_BASE_DEF=$(ECO1_FLOW)/final/$(DESIGN_NAME).def \
	  $(PNR_RUN) flow/scripts/spare_route.tcl 2>&1 | tee $(SPARE_FLOW)/logs/spare_1_route.log > /dev/null,\
	  $(SPARE_FLOW)/spare_1_route.def)
	$(call stage,$(SPARE_FLOW)/spare_2_place.sha,flow/scripts/spare_place.tcl flow/scripts/spare_cells.tcl $(SPARE_LOADER) \
	  $(SPARE_FLOW)/spare_1_route.sha,FILL_CELLS,\
	  FLOW_DIR=$(SPARE_FLOW) SPARE_BASE_DB=$(ECO1_FLOW)/final/$(DESIGN_NAME).odb \
	  $(PNR_RUN) flow/scripts/spare_place.tcl 2>&1 | tee $(SPARE_FLOW)/logs/spare_2_place.log > /dev/null,\
	  $(SPARE_FLOW)/spare_2_place.odb)
	$(call stage,$(SPARE_FLOW)/spare_3_join.sha,flow/scripts/spare_join.tcl scripts/spare_join.py $(SPARE_LOADER) \
	  $(SPARE_FLOW)/spare_2_place.sha,,\
	  python3 scripts/spare_join.py --placed $(SPARE_FLOW)/spare_2_place.def --routed $(SPARE_FLOW)/spare_1_route.def \
	    --out $(SPARE_FLOW)/spare_3_join_in.def 2>&1 | tee $(SPARE_FLOW)/logs/spare_3_join.log \
	  && FLOW_DIR=$(SPARE_FLOW) $(PNR_RUN) flow/scripts/spare_join.tcl 2>&1 | tee -a $(SPARE_FLOW)/logs/spare_3_join.log > /dev/null,\
	  $(SPARE_FLOW)/spare_3_join.odb)
	cmp -s $(ECO1_FLOW)/reports/scan_chains.txt $(SPARE_FLOW)/reports/scan_chains.txt \
	  || cp $(ECO1_FLOW)/reports/scan_chains.txt $(SPARE_FLOW)/reports/scan_chains.txt
	$(call stage,$(SPARE_FLOW)/final/final.sha,flow/scripts/final.tcl $(LOADER) $(SPARE_FLOW)/spare_3_join.sha,FILL_CELLS,\
	  mkdir -p $(SPARE_FLOW)/final && FLOW_DIR=$(SPARE_FLOW) FINAL_FROM=spare_3_join \
	  $(PNR_RUN) flow/scripts/final.tcl 2>&1 | tee $(SPARE_FLOW)/logs/final.log > /dev/null,\
	  $(SPARE_FLOW)/final/$(DESIGN_NAME).def)
	$(call stage,$(SPARE_FLOW)/final/gds.sha,flow/scripts/merge_gds.py $(SPARE_FLOW)/final/final.sha,,\
	  $(PYTHON_EXE) flow/scripts/merge_gds.py $(SPARE_FLOW)/final/$(DESIGN_NAME).def $(SPARE_FLOW)/final/$(DESIGN_NAME).gds \
	  $(LAYER_MAP) $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) -- $(CELL_GDS) 2>&1 | tee $(SPARE_FLOW)/logs/merge_gds.log,\
	  $(SPARE_FLOW)/final/$(DESIGN_NAME).gds)

# the spare report of the layout: groups, types, reach, free tracks, the router's access to every spare pin and a
# picture; it fails on a spare pin that the router cannot enter
SPARE_REPORT_DIR ?= $(SPARE_FLOW)/reports
.PHONY: spare-report
spare-report: spare-layout
	@mkdir -p $(SPARE_REPORT_DIR)
	rm -f $(SPARE_REPORT_DIR)/spare_report_access.tsv
	SPARE_REPORT_DEF=$(SPARE_FLOW)/final/$(DESIGN_NAME).def SPARE_REPORT_DIR=$(SPARE_REPORT_DIR) \
	  $(CHECK_RUN) flow/scripts/spare_access.tcl 2>&1 | tee $(SPARE_REPORT_DIR)/spare_report_access.log | grep --line-buffered '^spare_access:'
	python3 scripts/spare_report.py --def $(SPARE_FLOW)/final/$(DESIGN_NAME).def \
	  $(foreach f,$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS),--lef $(f)) --plan $(SPARE_FLOW)/reports/spare_plan.tsv \
	  --checked $(SPARE_FLOW)/reports/spare_checked.txt --excluded $(SPARE_FLOW)/reports/spare_excluded.txt \
	  --access $(SPARE_REPORT_DIR)/spare_report_access.tsv --fences $(SPARE_FENCES) --out $(SPARE_REPORT_DIR)/spare_report

# picture of release 1.2's final layout
.PHONY: spare-image
spare-image: spare-layout
	IMAGE_DEF=$(SPARE_FLOW)/final/$(DESIGN_NAME).def IMAGE_PNG=$(abspath $(SPARE_FLOW)/final.png) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/scripts/image.tcl 2>&1 | tee $(SPARE_FLOW)/logs/image.log
	python3 flow/scripts/palette_png.py $(SPARE_FLOW)/final.png runs/its_scrubber_spare.png
