# ECO 1: revision 02 of the top, made in metal on release 1.2's routed top with its spare cells
#
# The partitions and the top's release database stay as they are; the ECO reads them and writes only
# under $(ECO1). Its reference netlist and patched sources come from flow/eco1_sources.mk.

.PHONY: eco1 eco1-layout eco1-timing eco1-endpoints signoff-top-eco1 image-route-eco1
ALL_TARGETS += eco1

ECO1_LIB := $(CELL_LIB_SLOW)

# Nets and pins that the change touches, found in the release's final netlist
$(ECO1)/stamps/find: $(TOP)/6_final.odb FORCE
	$(call content_stamp,$@,$(TOP)/6_final.v eco/eco1/find_nets.py $(ECO1_LIB),)
$(ECO1)/eco_nets.tcl: $(ECO1)/stamps/find
	@mkdir -p $(ECO1)/logs
	python3 eco/eco1/find_nets.py --netlist $(TOP)/6_final.v --liberty $(ECO1_LIB) --out $@.new \
	    > $(ECO1)/logs/find_nets.log 2>&1 || { cat $(ECO1)/logs/find_nets.log; exit 1; }
	@cat $(ECO1)/logs/find_nets.log
	mv $@.new $@

# Spares connected and the touched nets routed again on the release's final database
$(ECO1)/stamps/eco: $(TOP)/6_final.odb $(TOP)/6_final.slow.spef $(TOP)/6_final.fast.spef $(ECO1)/eco_nets.tcl FORCE
	$(call content_stamp,$@,$(TOP)/6_final.odb $(TOP)/6_final.slow.spef $(TOP)/6_final.fast.spef $(ECO1)/eco_nets.tcl \
	    eco/eco1/eco.tcl $(ECO_HOOKS) $(TOP_SCENES) $(TOP_FLOW) $(TOP_CONSTRAINTS),$(PNR_VERSION))
ECO1_FILES := $(addprefix $(ECO1)/6_final.,odb def v)
$(ECO1_FILES) &: export BASE_DB := $(TOP)/6_final.odb
$(ECO1_FILES) &: export ECO_HOOKS := $(ECO_HOOKS)
$(ECO1_FILES) &: $(ECO1)/stamps/eco
	$(call run_stage,eco/eco1/eco.tcl,$(ECO1),lsm_top,$(TOP_SDC),$(ECO1)/logs/6_final.log)
	@grep -E "^eco: " $(ECO1)/logs/6_final.log
eco1-layout: $(ECO1)/6_final.odb

# Parasitics and timing of the ECO's layout, as for the release's routed stages
$(eval $(call extract_stage,$(ECO1),6_final,$(QUAD_LEF)))
$(eval $(call time_stage,$(ECO1),6_final,lsm_top,$(TOP_CONSTRAINTS) $(QUAD_VIEW_FILES),REPORT_WITH_QUAD=1))
ECO1_TIMING := $(ECO1)/reports/6_final_timing.rpt
eco1-timing: $(ECO1_TIMING)

# Setup and hold of the changed endpoints, on the release's layout and on the ECO's
$(ECO1)/reports/eco1_endpoints.rpt: $(TOP)/6_final.odb $(TOP)/6_final.slow.spef $(TOP)/6_final.fast.spef \
        $(ECO1)/6_final.odb $(ECO1)/6_final.slow.spef $(ECO1)/6_final.fast.spef eco/eco1/endpoints.tcl $(TOP_CONSTRAINTS)
	@mkdir -p $(dir $@)
	for layout in $(TOP) $(ECO1); do \
	    ENDPOINT_DB=$$layout/6_final ENDPOINT_REPORT=$$layout/reports/eco1_endpoints.part RESULTS_DIR=$(ECO1) \
	    SDC_FILE=$(TOP_SDC) NUM_CORES=$(THREADS) $(PNR) -exit -no_splash eco/eco1/endpoints.tcl \
	    > $(ECO1)/logs/endpoints_$$(basename $$layout).log 2>&1 || { tail -5 $(ECO1)/logs/endpoints_$$(basename $$layout).log; exit 1; }; \
	done
	{ echo "release 1.2 ($(TOP))"; cat $(TOP)/reports/eco1_endpoints.part; \
	  echo "revision 02 ($(ECO1))"; cat $(ECO1)/reports/eco1_endpoints.part; } > $@
	rm -f $(TOP)/reports/eco1_endpoints.part $(ECO1)/reports/eco1_endpoints.part
	@cat $@
eco1-endpoints: $(ECO1)/reports/eco1_endpoints.rpt

# Merged and filled GDS, by the release's scripts and settings
$(ECO1)/6_1_merged.gds: $(ECO1)/6_final.odb $(QUAD_GDS) flow/top_gds.py
	DESIGN_NAME=lsm_top PARTITION_NAME=lsm_quad LAYOUT_DEF=$(ECO1)/6_final.def LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	    LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(QUAD_VIEWS)/lsm_quad.lef" GDS_FILES="$(TOP_GDS_LIBS) $(QUAD_GDS)" \
	    LAYOUT_GDS=$@ python3 flow/top_gds.py > $(ECO1)/logs/6_1_merged.log 2>&1 || { tail -20 $(ECO1)/logs/6_1_merged.log; exit 1; }
	@grep -E "^gds: " $(ECO1)/logs/6_1_merged.log
$(ECO1)/6_2_filled.gds: $(ECO1)/6_1_merged.gds flow/top_fill.py
	DESIGN_NAME=lsm_top PARTITION_NAME=lsm_quad LAYOUT_GDS=$< FILLED_GDS=$@ $(TOP_FILL_SETTINGS) \
	    python3 flow/top_fill.py > $(ECO1)/logs/6_final_fill.log 2>&1 || { tail -20 $(ECO1)/logs/6_final_fill.log; exit 1; }
	@grep -E "^fill: " $(ECO1)/logs/6_final_fill.log

# Metal1 to Metal5 filled again by the kit's filler rules, and slits cut into TopMetal2 over 30 um wide
$(ECO1)/6_3_filled.gds: $(ECO1)/6_2_filled.gds flow/top_fill_rules.py
	DESIGN_NAME=lsm_top PARTITION_NAME=lsm_quad LAYOUT_GDS=$< FILLED_GDS=$@ $(TOP_FILL_SETTINGS) \
	    python3 flow/top_fill_rules.py > $(ECO1)/logs/6_3_fill_rules.log 2>&1 || { tail -20 $(ECO1)/logs/6_3_fill_rules.log; exit 1; }
	@grep -E "^fill_rules: " $(ECO1)/logs/6_3_fill_rules.log

# Release 1.2's Activ and GatPoly fill in place of the new one
# The fill script keeps front-end fill off every instance's outline, via instances of the DEF among them,
# so new wiring moves a few Activ and GatPoly fill squares; a metal-only change keeps the release's.
$(ECO1)/6_final.gds: $(ECO1)/6_3_filled.gds $(TOP)/6_final.gds eco/eco1/keep_base_fill.py
	RELEASE_GDS=$(TOP)/6_final.gds FILLED_GDS=$< LAYOUT_GDS=$@.new python3 eco/eco1/keep_base_fill.py \
	    > $(ECO1)/logs/6_final_base_fill.log 2>&1 || { tail -20 $(ECO1)/logs/6_final_base_fill.log; exit 1; }
	@cat $(ECO1)/logs/6_final_base_fill.log
	mv $@.new $@
eco1: $(ECO1)/6_final.gds $(ECO1_TIMING) $(ECO1)/reports/eco1_endpoints.rpt

# Full sign-off of revision 02, after the release's top
signoff-top-eco1: eco1 eco1-sources $(ECO1)/1_synth.v $(TOP)/quad_signoff/report.json $(SRAM_KIT_COPY)
	signoff run signoff/lsm_top_eco1.toml -j $(THREADS) --out $(ECO1)/signoff

# Picture of the changed area: the nets routed again selected and the spares taken highlighted
$(ECO1)/reports/eco1_area.png: $(ECO1)/6_final.odb eco/eco1/image.tcl
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) QUAD_LEF=$(QUAD_LEF) LAYOUT_DEF=$(ECO1)/6_final.def \
	    ECO_NETS=$(ECO1)/reports/eco1_nets.rpt ECO_SPARES=$(ECO1)/reports/eco1_spares.rpt \
	    IMAGE=$@ IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash eco/eco1/image.tcl \
	    > $(ECO1)/logs/eco1_area_image.log 2>&1 || { tail -20 $(ECO1)/logs/eco1_area_image.log; exit 1; }
	@test -s $@ || { echo "image: $@ was not written"; exit 1; }
runs/lsm_top_eco1_area.png: $(ECO1)/reports/eco1_area.png
	convert $< -colors 64 -strip PNG8:$@
image-route-eco1: runs/lsm_top_eco1_area.png

# The flow's timing of the ECO's layout against its sign-off run, within 25 ps in every mode at both corners
.PHONY: flow-timing-eco1
flow-timing-eco1: $(ECO1_TIMING)
	python3 scripts/flow_timing.py --flow $(ECO1_TIMING) --signoff $(ECO1)/signoff/report.json --compare 6_final \
	    --out $(ECO1)/reports/flow_timing.txt
