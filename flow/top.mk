# Top stages: partition views, floorplan, power grid and placement of lsm_top

# Every top stage reads the partition views, so their content is part of each stage's stamp
TOP_FLOW = flow/top_settings.tcl $(GRADE_TOP_FLOW) $(FLOW_COMMON) $(QUAD_VIEW_FILES)
TOP_SDC := constraints/$(TOP_CONFIG).func.sdc
TOP_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

.PHONY: views-quad floorplan-top place-top cts-top grt-top route-top eco-top finish-top signoff-top image-top image-route-top clean-top \
        checks-top checks-top-bad check-fill-slits-bad check-tm2 check-tm2-bad check-spares-top check-antenna-top check-antenna-top-bad \
        check-level-clocks check-level-clocks-bad check-flat check-flat-bad timing-top
ALL_TARGETS += finish-top

# Early partition views, one corner a session, from the partition's clock tree once it has one
QUAD_EARLY_VIEWS := $(QUAD)/abstract
QUAD_VIEW_STAGE ?= $(if $(wildcard $(QUAD)/4_cts.odb),4_cts,3_place)
$(QUAD)/stamps/views: $(QUAD)/$(QUAD_VIEW_STAGE).odb FORCE
	$(call content_stamp,$@,$(QUAD)/$(QUAD_VIEW_STAGE).odb flow/top_abstract.tcl $(FLOW_COMMON) $(QUAD_CONSTRAINTS),$(PNR_VERSION))
$(QUAD_EARLY_VIEWS)/%: export VIEW_STAGE := $(QUAD_VIEW_STAGE)

$(QUAD_EARLY_VIEWS)/$(QUAD_MODULE).lef: export VIEW_CORNER := slow
$(QUAD_EARLY_VIEWS)/$(QUAD_MODULE).slow.lib: export VIEW_CORNER := slow
$(QUAD_EARLY_VIEWS)/$(QUAD_MODULE).lef $(QUAD_EARLY_VIEWS)/$(QUAD_MODULE).slow.lib &: $(QUAD)/stamps/views
	$(call run_stage,flow/top_abstract.tcl,$(QUAD),$(QUAD_MODULE),$(QUAD_SDC),$(QUAD)/logs/views_slow.log)

$(QUAD_EARLY_VIEWS)/$(QUAD_MODULE).typ.lib: export VIEW_CORNER := typ
$(QUAD_EARLY_VIEWS)/$(QUAD_MODULE).typ.lib: $(QUAD)/stamps/views
	$(call run_stage,flow/top_abstract.tcl,$(QUAD),$(QUAD_MODULE),$(QUAD_SDC),$(QUAD)/logs/views_typ.log)

$(QUAD_EARLY_VIEWS)/$(QUAD_MODULE).fast.lib: export VIEW_CORNER := fast
$(QUAD_EARLY_VIEWS)/$(QUAD_MODULE).fast.lib: $(QUAD)/stamps/views
	$(call run_stage,flow/top_abstract.tcl,$(QUAD),$(QUAD_MODULE),$(QUAD_SDC),$(QUAD)/logs/views_fast.log)
views-quad: $(addprefix $(QUAD_EARLY_VIEWS)/$(QUAD_MODULE).,lef slow.lib typ.lib fast.lib)

# Views that the top is built with: the routed partition's own, which make builds first; EARLY_VIEWS=1
# builds the top on the early views, to work on it before the partition is routed
QUAD_VIEWS ?= $(if $(EARLY_VIEWS),$(QUAD_EARLY_VIEWS),$(QUAD)/views)
QUAD_VIEW_FILES := $(addprefix $(QUAD_VIEWS)/$(QUAD_MODULE).,lef slow.lib typ.lib fast.lib)
export QUAD_LEF := $(QUAD_VIEWS)/$(QUAD_MODULE).lef
export QUAD_LIB_SLOW := $(QUAD_VIEWS)/$(QUAD_MODULE).slow.lib
export QUAD_LIB_FAST := $(QUAD_VIEWS)/$(QUAD_MODULE).fast.lib

# Top floorplan: outline, partitions, pins and regions
$(TOP)/stamps/floorplan: $(TOP)/1_synth.v $(QUAD_VIEW_FILES) FORCE
	$(call content_stamp,$@,$(TOP)/1_synth.v $(QUAD_VIEW_FILES) flow/top_floorplan.tcl $(TOP_FLOW) $(TOP_CONSTRAINTS),$(PNR_VERSION))
$(TOP)/2_1_floorplan.odb: $(TOP)/stamps/floorplan
	$(call run_stage,flow/top_floorplan.tcl,$(TOP),$(TOP_MODULE),$(TOP_SDC),$(TOP)/logs/2_1_floorplan.log)

# Scan flip-flops, swapped as in the partition
$(TOP)/stamps/scan: $(TOP)/2_1_floorplan.odb FORCE
	$(call content_stamp,$@,$(TOP)/2_1_floorplan.odb flow/scan_replace.tcl $(TOP_FLOW),$(PNR_VERSION))
$(TOP)/2_2_scan.odb: $(TOP)/stamps/scan
	$(call run_stage,flow/scan_replace.tcl,$(TOP),$(TOP_MODULE),$(TOP_SDC),$(TOP)/logs/2_2_scan.log)

# Power grid: bands, bars, taps, trunks and the top's own rows
$(TOP)/stamps/pdn: $(TOP)/2_2_scan.odb FORCE
	$(call content_stamp,$@,$(TOP)/2_2_scan.odb flow/top_pdn.tcl $(TOP_FLOW),$(PNR_VERSION))
$(TOP)/2_3_pdn.odb: $(TOP)/stamps/pdn
	$(call run_stage,flow/top_pdn.tcl,$(TOP),$(TOP_MODULE),$(TOP_SDC),$(TOP)/logs/2_3_pdn.log)
floorplan-top: $(TOP)/2_3_pdn.odb

# Placement of the top's own logic
$(TOP)/stamps/place: $(TOP)/2_3_pdn.odb FORCE
	$(call content_stamp,$@,$(TOP)/2_3_pdn.odb flow/top_place.tcl $(TOP_FLOW) $(TOP_CONSTRAINTS),$(PNR_VERSION))
$(TOP)/3_place.odb: $(TOP)/stamps/place
	$(call run_stage,flow/top_place.tcl,$(TOP),$(TOP_MODULE),$(TOP_SDC),$(TOP)/logs/3_place.log)
	@grep -E "^place: WNS" $(TOP)/logs/3_place.log
place-top: $(TOP)/3_place.odb

# Clock trees, spare cells and the repair of setup and hold
TOP_SCENES := flow/top_scenes.tcl $(TOP_FAST_LIBS)
# D512's own script delays the partitions' clock pins by the lead of their flip-flop mean over their view
TOP_CTS_SCRIPT := $(if $(filter d512,$(GRADE)),flow/d512/top_cts.tcl,flow/top_cts.tcl)
$(TOP)/stamps/cts: $(TOP)/3_place.odb FORCE
	$(call content_stamp,$@,$(TOP)/3_place.odb $(TOP_CTS_SCRIPT) $(TOP_SCENES) $(TOP_FLOW) $(TOP_CONSTRAINTS),$(PNR_VERSION))
$(TOP)/4_cts.odb: $(TOP)/stamps/cts
	$(call run_stage,$(TOP_CTS_SCRIPT),$(TOP),$(TOP_MODULE),$(TOP_SDC),$(TOP)/logs/4_cts.log)
	@grep -E "^cts: " $(TOP)/logs/4_cts.log
cts-top: $(TOP)/4_cts.odb

# Antenna diodes at the partitions, global route, timing and antenna repair, decap
$(TOP)/stamps/grt: $(TOP)/4_cts.odb FORCE
	$(call content_stamp,$@,$(TOP)/4_cts.odb flow/top_grt.tcl $(TOP_SCENES) $(TOP_FLOW) $(TOP_CONSTRAINTS),$(PNR_VERSION))
$(TOP)/5_1_grt.odb: $(TOP)/stamps/grt
	$(call run_stage,flow/top_grt.tcl,$(TOP),$(TOP_MODULE),$(TOP_SDC),$(TOP)/logs/5_1_grt.log)
	@grep -E "^grt: " $(TOP)/logs/5_1_grt.log
grt-top: $(TOP)/5_1_grt.odb

# Detailed route and fill cells
$(TOP)/stamps/route: $(TOP)/5_1_grt.odb FORCE
	$(call content_stamp,$@,$(TOP)/5_1_grt.odb flow/top_route.tcl $(TOP_SCENES) $(TOP_FLOW) $(TOP_CONSTRAINTS),$(PNR_VERSION))
$(TOP)/5_2_route.odb: $(TOP)/stamps/route
	$(call run_stage,flow/top_route.tcl,$(TOP),$(TOP_MODULE),$(TOP_SDC),$(TOP)/logs/5_2_route.log)
	@grep -E "^route: " $(TOP)/logs/5_2_route.log
route-top: $(TOP)/5_2_route.odb

# Hold repair on the extracted routed top, as an ECO; S150's own script repairs setup there too, and D512 and
# revision 03 take it
TOP_ECO_SCRIPT := $(if $(GRADE),flow/$(ECO_GRADE)/top_eco.tcl,flow/top_eco.tcl)
$(TOP)/stamps/eco: $(TOP)/5_2_route.odb $(TOP)/5_2_route.slow.spef $(TOP)/5_2_route.fast.spef FORCE
	$(call content_stamp,$@,$(TOP)/5_2_route.odb $(TOP)/5_2_route.slow.spef $(TOP)/5_2_route.fast.spef $(TOP_ECO_SCRIPT) $(TOP_SCENES) $(TOP_FLOW) $(TOP_CONSTRAINTS),$(PNR_VERSION))
$(TOP)/5_3_eco.odb: $(TOP)/stamps/eco
	$(call run_stage,$(TOP_ECO_SCRIPT),$(TOP),$(TOP_MODULE),$(TOP_SDC),$(TOP)/logs/5_3_eco.log)
	@grep -E "^eco: " $(TOP)/logs/5_3_eco.log
eco-top: $(TOP)/reports/5_3_eco_timing.rpt

# Parasitics and timing of the routed stages, one session for each mode and corner (flow/timing.mk)
$(foreach stage,$(ROUTED_STAGES),$(eval $(call extract_stage,$(TOP),$(stage),$(QUAD_LEF))))
$(foreach stage,$(ROUTED_STAGES),$(eval $(call time_stage,$(TOP),$(stage),$(TOP_MODULE),$(TOP_CONSTRAINTS) $(QUAD_VIEW_FILES),REPORT_WITH_QUAD=1,$(TOP_CONFIG))))
timing-top: $(TOP_TIMING)

# Final database, netlist and parasitics
$(TOP)/stamps/finish: $(TOP)/5_3_eco.odb FORCE
	$(call content_stamp,$@,$(TOP)/5_3_eco.odb flow/top_finish.tcl $(TOP_SCENES) $(TOP_FLOW) $(TOP_CONSTRAINTS),$(PNR_VERSION))
$(TOP)/6_final.odb: $(TOP)/stamps/finish
	$(call run_stage,flow/top_finish.tcl,$(TOP),$(TOP_MODULE),$(TOP_SDC),$(TOP)/logs/6_final.log)
	@grep -E "^finish: " $(TOP)/logs/6_final.log

# Merged GDS: the top streamed with the kit's cells, the SRAMs and the partition's own GDS
QUAD_GDS ?= $(QUAD)/6_final.gds
TOP_GDS_LIBS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SRAM_NAME).gds
$(TOP)/6_1_merged.gds: $(TOP)/6_final.odb $(QUAD_GDS) flow/top_gds.py
	DESIGN_NAME=$(TOP_MODULE) PARTITION_NAME=$(QUAD_MODULE) LAYOUT_DEF=$(TOP)/6_final.def LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	    LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(QUAD_VIEWS)/$(QUAD_MODULE).lef" GDS_FILES="$(TOP_GDS_LIBS) $(QUAD_GDS)" \
	    LAYOUT_GDS=$@ python3 flow/top_gds.py > $(TOP)/logs/6_1_merged.log 2>&1 || { tail -20 $(TOP)/logs/6_1_merged.log; exit 1; }
	@grep -E "^gds: " $(TOP)/logs/6_1_merged.log

# Metal fill of the top's own area on every layer the kit fills, and TopMetal2 over the whole die
# Fill keeps 2 um off the die edge and 0.45 um off drawn metal, and TopMetal2 stays under 66% of the die.
TOP_FILL_SETTINGS := FILL_EDGE=2.0 FILL_METAL_CLEARANCE=0.45 FILL_TM2_CAP=66
$(TOP)/6_2_filled.gds: $(TOP)/6_1_merged.gds flow/top_fill.py
	DESIGN_NAME=$(TOP_MODULE) PARTITION_NAME=$(QUAD_MODULE) LAYOUT_GDS=$< FILLED_GDS=$@ $(TOP_FILL_SETTINGS) \
	    python3 flow/top_fill.py > $(TOP)/logs/6_2_fill.log 2>&1 || { tail -20 $(TOP)/logs/6_2_fill.log; exit 1; }
	@grep -E "^fill: " $(TOP)/logs/6_2_fill.log

# Metal1 to Metal5 filled again by the kit's filler rules, and slits cut into TopMetal2 over 30 um wide
$(TOP)/6_final.gds: $(TOP)/6_2_filled.gds flow/top_fill_rules.py
	DESIGN_NAME=$(TOP_MODULE) PARTITION_NAME=$(QUAD_MODULE) LAYOUT_GDS=$< FILLED_GDS=$@ $(TOP_FILL_SETTINGS) \
	    python3 flow/top_fill_rules.py > $(TOP)/logs/6_final_fill_rules.log 2>&1 || { tail -20 $(TOP)/logs/6_final_fill_rules.log; exit 1; }
	@grep -E "^fill_rules: " $(TOP)/logs/6_final_fill_rules.log
finish-top: $(TOP)/6_final.gds

# Own checks of the finished top
# Flat runs read both levels' final netlists and parasitics, the partition's once for each instance.
TOP_CHECKS := $(TOP)/checks
FLAT_LIBS_slow := $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
FLAT_LIBS_fast := $(TOP_FAST_LIBS)
# Each corner reads that corner's parasitics of both levels (flow/extract.tcl).
# Revision 02's flat checks share the recipes below with their own top folder and checks folder.
FLAT_LEVEL = $(TOP)
FLAT_CHECKS = $(TOP_CHECKS)
flat_inputs = TOP_NETLIST=$(FLAT_LEVEL)/6_final.v TOP_SPEF=$(FLAT_LEVEL)/6_final.$(1).spef \
    QUAD_NETLIST=$(QUAD)/6_final.v QUAD_SPEF=$(QUAD)/6_final.$(1).spef NUM_CORES=$(THREADS) $(if $(filter d512,$(GRADE)),TOP_MODULE=$(TOP_MODULE) QUAD_MODULE=$(QUAD_MODULE))
FLAT_FILES := $(TOP)/6_final.v $(QUAD)/6_final.v $(foreach level,$(TOP) $(QUAD),$(foreach corner,slow fast,$(level)/6_final.$(corner).spef))
LEVEL_LIMITS := LEVEL_OFFSET_NS=0.15 LEVEL_WINDOW_NS=0.30
# D512's flat runs also report the paths through the northern partition's scan ports (review H4)
FLAT_THROUGH_PINS := $(if $(filter d512,$(GRADE)),FLAT_THROUGH="u_quad0/scan_in* u_quad0/scan_out*")

# refuse(name, command): passes only where the command refuses its bad input with exit code 1
define refuse
	@echo "$(1): the check must refuse its bad input"
	@( $(2) ); status=$$?; \
	if [ $$status -eq 1 ]; then echo "$(1): PASS, the bad input was refused"; \
	else echo "$(1): FAIL, the check ended with $$status instead of refusing the input"; exit 1; fi
endef

# TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side for over 50 um (TM2.bR)
check-tm2: $(TOP)/6_final.gds
	python3 scripts/check_tm2_spacing.py --gds $< --top $(TOP_MODULE)
check-tm2-bad:
	$(call refuse,$@,python3 scripts/check_tm2_spacing.py --gds tests/cases/bad_tm2_spacing.txt --top lsm_top)

# Stricter antenna deck on the merged GDS; it can take half an hour
check-antenna-top: $(TOP)/6_final.gds
	python3 scripts/check_antenna_strict.py --gds $< --top $(TOP_MODULE) --work $(TOP_CHECKS)/antenna --threads $(THREADS)
check-antenna-top-bad:
	$(call refuse,$@,python3 scripts/check_antenna_strict.py --gds tests/cases/bad_antenna.txt --top lsm_top \
	    --work $(TOP_CHECKS)/antenna_bad --threads $(THREADS))

# Skew and insertion delay of clk_core over both levels, at the slow and the fast corner
check-level-clocks: $(FLAT_FILES)
check-level-clocks check-level-clocks-eco1:
	@mkdir -p $(FLAT_CHECKS)
	@for corner in slow fast; do \
	    $(call flat_inputs,$$corner) $(LEVEL_LIMITS) FLAT_CORNER=$$corner FLAT_SDC=$(TOP_SDC) \
	    FLAT_LIBS="$$( [ $$corner = slow ] && echo '$(FLAT_LIBS_slow)' || echo '$(FLAT_LIBS_fast)' )" \
	    FLAT_REPORT=$(FLAT_CHECKS)/level_clocks_$$corner.rpt \
	    $(PNR) -exit -no_splash scripts/check_level_clocks.tcl > $(FLAT_CHECKS)/level_clocks_$$corner.log 2>&1; \
	    status=$$?; grep -E "^clocks: " $(FLAT_CHECKS)/level_clocks_$$corner.log; \
	    if [ $$status -ne 0 ]; then tail -3 $(FLAT_CHECKS)/level_clocks_$$corner.log; exit 1; fi; \
	done
check-level-clocks-bad: $(FLAT_FILES)
	@mkdir -p $(TOP_CHECKS)
	$(call refuse,$@,$(call flat_inputs,slow) $(LEVEL_LIMITS) FLAT_CORNER=slow FLAT_SDC=$(TOP_SDC) FLAT_LIBS="$(FLAT_LIBS_slow)" \
	    FLAT_EXTRA=tests/cases/bad_level_clocks.tcl FLAT_REPORT=$(TOP_CHECKS)/level_clocks_bad.rpt \
	    $(PNR) -exit -no_splash scripts/check_level_clocks.tcl > $(TOP_CHECKS)/level_clocks_bad.log 2>&1 \
	    || { grep -E "^clocks: " $(TOP_CHECKS)/level_clocks_bad.log; grep -q "^clocks: FAIL" $(TOP_CHECKS)/level_clocks_bad.log \
	    && exit 1 || exit 2; })

# Setup and hold over both levels in every mode, at the slow and the fast corner
check-flat: $(FLAT_FILES)
check-flat check-flat-eco1:
	@mkdir -p $(FLAT_CHECKS)
	@failed=0; for mode in func shift mbist; do for corner in slow fast; do \
	    $(call flat_inputs,$$corner) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/$(TOP_CONFIG).$$mode.sdc \
	    FLAT_LIBS="$$( [ $$corner = slow ] && echo '$(FLAT_LIBS_slow)' || echo '$(FLAT_LIBS_fast)' )" \
	    FLAT_REPORT=$(FLAT_CHECKS)/flat_$${mode}_$$corner.rpt $(FLAT_THROUGH_PINS) \
	    $(PNR) -exit -no_splash scripts/check_flat_timing.tcl > $(FLAT_CHECKS)/flat_$${mode}_$$corner.log 2>&1; \
	    status=$$?; grep -E "^flat: " $(FLAT_CHECKS)/flat_$${mode}_$$corner.log; \
	    if [ $$status -ne 0 ]; then tail -2 $(FLAT_CHECKS)/flat_$${mode}_$$corner.log; failed=1; fi; \
	done; done; exit $$failed
check-flat-bad: $(FLAT_FILES)
	@mkdir -p $(TOP_CHECKS)
	$(call refuse,$@,$(call flat_inputs,slow) FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=$(TOP_SDC) FLAT_LIBS="$(FLAT_LIBS_slow)" \
	    FLAT_EXTRA=tests/cases/bad_flat_timing.tcl FLAT_REPORT=$(TOP_CHECKS)/flat_bad.rpt \
	    $(PNR) -exit -no_splash scripts/check_flat_timing.tcl > $(TOP_CHECKS)/flat_bad.log 2>&1 \
	    || { grep -E "^flat: " $(TOP_CHECKS)/flat_bad.log; grep -q "^flat: FAIL" $(TOP_CHECKS)/flat_bad.log && exit 1 || exit 2; })

# Spare cells and decap share of the top, by the partition's own checks
TOP_LEFS := --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --lef $(QUAD_LEF)
check-spares-top: $(TOP)/6_final.odb
	python3 scripts/check_spares.py --def $(TOP)/6_final.def $(TOP_LEFS)
	python3 scripts/check_decap.py --def $(TOP)/6_final.def $(TOP_LEFS)

checks-top: check-tm2 check-spares-top check-level-clocks check-flat check-antenna-top
# The filler-rule step refuses TopMetal2 wider than 30 um that it cannot slit: here TopVia2 covers every such plate
check-fill-slits-bad: $(TOP)/6_2_filled.gds
	@mkdir -p $(BUILD)/fill_slits_bad
	python3 tests/cases/tm2_no_slit_room.py $(TOP_MODULE) $< $(BUILD)/fill_slits_bad/$(TOP_MODULE).gds
	$(call refuse,$@,DESIGN_NAME=$(TOP_MODULE) PARTITION_NAME=$(QUAD_MODULE) LAYOUT_GDS=$(BUILD)/fill_slits_bad/$(TOP_MODULE).gds \
	    FILLED_GDS=$(BUILD)/fill_slits_bad/filled.gds $(TOP_FILL_SETTINGS) python3 flow/top_fill_rules.py)

checks-top-bad: check-tm2-bad check-antenna-top-bad check-level-clocks-bad check-flat-bad check-fill-slits-bad

# The partition's sign-off report, copied for the top's run only if it judged the GDS that the top merged
QUAD_SIGNOFF ?= $(QUAD)/signoff
$(TOP)/quad_signoff/report.json: FORCE
	@mkdir -p $(dir $@)
	@python3 -c 'import hashlib, json, sys; report = json.load(open(sys.argv[1])); \
	    gds = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	    sys.exit(0 if report["inputs"].get(sys.argv[2]) == gds else "the partition report is of another GDS than " + sys.argv[2])' \
	    $(QUAD_SIGNOFF)/report.json $(QUAD)/6_final.gds
	cp $(QUAD_SIGNOFF)/report.json $@

# Full sign-off of the top, after the partition's own
signoff-top: finish-top timing-top $(TOP)/quad_signoff/report.json $(SRAM_KIT_COPY)
	signoff run signoff/$(TOP_CONFIG).toml -j $(THREADS) --out $(TOP)/signoff

# Picture of the placed top
$(TOP)/reports/3_place.png: $(TOP)/3_place.odb flow/top_image.tcl
	@mkdir -p $(dir $@)
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) QUAD_LEF=$(QUAD_VIEWS)/$(QUAD_MODULE).lef LAYOUT_DEF=$(TOP)/3_place.def \
	    IMAGE=$@ IMAGE_WIDTH=450 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/top_image.tcl \
	    > $(TOP)/logs/3_place_image.log 2>&1 || { tail -20 $(TOP)/logs/3_place_image.log; exit 1; }
	@test -s $@ || { echo "image: $@ was not written"; exit 1; }
image-top: $(TOP)/reports/3_place.png

# Picture of the routed top
$(TOP)/reports/6_final.png: $(TOP)/6_final.odb flow/top_route_image.tcl
	@mkdir -p $(dir $@)
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) QUAD_LEF=$(QUAD_LEF) LAYOUT_DEF=$(TOP)/6_final.def \
	    IMAGE=$@ IMAGE_WIDTH=450 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/top_route_image.tcl \
	    > $(TOP)/logs/6_final_image.log 2>&1 || { tail -20 $(TOP)/logs/6_final_image.log; exit 1; }
	@test -s $@ || { echo "image: $@ was not written"; exit 1; }
runs/$(TOP_CONFIG)_route.png: $(TOP)/reports/6_final.png
	convert $< -colors 64 -strip PNG8:$@
image-route-top: runs/$(TOP_CONFIG)_route.png

clean-top:
	rm -rf $(TOP)/2_* $(TOP)/3_* $(TOP)/stamps/floorplan $(TOP)/stamps/scan $(TOP)/stamps/pdn $(TOP)/stamps/place \
	    $(TOP)/logs $(TOP)/reports $(QUAD_VIEWS) $(QUAD)/stamps/views
