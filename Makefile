# Link spy-and-capture monitor build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Kit views, from the flow platform's copy of the kit that the sign-off command reads too
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
# Derivative D512 (GRADE=d512) has its own cell names and the 512x64 SRAM; every other level the 256x48
SRAM_NAME := RM_IHPSG13_1P_$(if $(filter d512,$(GRADE)),512x64,256x48)_c2_bm_bist
QUAD_MODULE := lsm_quad$(if $(filter d512,$(GRADE)),_d512)
TOP_MODULE := lsm_top$(if $(filter d512,$(GRADE)),_d512)
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF := $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef
CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
# The SRAM's Liberty is the kit's own, whose A_DOUT load limit is 0.064 pF; the platform's copy has 6.4e-14.
SRAM_LIB_SLOW := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
SRAM_LIB_FAST := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
SRAM_LIB_TYP := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS := $(PLATFORM_DIR)/gds/$(SRAM_NAME).gds

# Threads are pinned, so that every run repeats exactly
THREADS := 4

BUILD := build
# Speed grade: empty for the released 137.5 MHz levels; GRADE=s150 builds and judges the S150 levels
# (flow/s150.mk), whose constraints, description and sign-off configuration carry the grade in their name and
# whose settings in flow/s150/ lie over the released ones. make signoff calls make again with GRADE=s150.
# GRADE=r03 and GRADE=s150_r03 build revision 03 at 137.5 MHz and at S150 (flow/r03.mk).
GRADE ?=
QUAD_CONFIG := lsm_quad$(if $(GRADE),_$(GRADE))
TOP_CONFIG := lsm_top$(if $(GRADE),_$(GRADE))
QUAD := $(BUILD)/$(QUAD_CONFIG)
TOP := $(BUILD)/$(TOP_CONFIG)
QUAD_DESIGN := designs/$(QUAD_CONFIG).json
TOP_DESIGN := $(if $(GRADE),designs/$(TOP_CONFIG).json,design.json)
QUAD_SDC := constraints/$(QUAD_CONFIG).func.sdc
# A grade's settings files and its stage runner, which runs the released stage scripts with those settings
# Revision 03 at S150 lays its settings over S150's, through revision 03's runner.
GRADE_BASE := $(if $(filter s150_r03,$(GRADE)),s150)
GRADE_FLOW := $(if $(GRADE),$(if $(GRADE_BASE),flow/$(GRADE_BASE)/settings.tcl flow/r03/stage.tcl) \
    flow/$(GRADE)/settings.tcl flow/$(GRADE)/stage.tcl)
GRADE_TOP_FLOW := $(if $(GRADE),$(if $(GRADE_BASE),flow/$(GRADE_BASE)/top_settings.tcl) flow/$(GRADE)/top_settings.tcl)
STAGE_RUNNER := $(if $(GRADE),flow/$(GRADE)/stage.tcl)
QUAD_SETTINGS := --settings flow/settings.tcl $(if $(GRADE_BASE),--settings flow/$(GRADE_BASE)/settings.tcl) \
    $(if $(GRADE),--settings flow/$(GRADE)/settings.tcl)
# D512 and both grades of revision 03 take S150's ECO stages
ECO_GRADE := $(if $(filter d512 r03 s150_r03,$(GRADE)),s150,$(GRADE))
# Revision 02 of the top (ECO 1): its patched sources, and its layout made from release 1.2's
ECO1_SOURCES := $(BUILD)/eco1
ECO1 := $(BUILD)/lsm_top_eco1
# The SRAM's simulation model wraps this renamed copy of the kit's (flow/bist.mk), which every sign-off run reads
SRAM_KIT_COPY := $(BUILD)/sram_model/RM_IHPSG13_1P_256x48_c2_bm_bist_kit.v

# Sources, from the design descriptions
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
QUAD_RTL := $(call design_files,$(QUAD_DESIGN))
TOP_RTL := $(call design_files,$(TOP_DESIGN))
# Each level's stages name only that level's constraints, so a change to one level leaves the other's stages
GRADE_CONSTRAINTS := $(if $(GRADE),$(wildcard constraints/$(GRADE)/*.sdc))
QUAD_CONSTRAINTS := $(sort $(wildcard constraints/$(QUAD_CONFIG).*.sdc constraints/quad/*.sdc constraints/clocks/*.sdc) $(GRADE_CONSTRAINTS))
TOP_CONSTRAINTS := $(sort $(wildcard constraints/$(TOP_CONFIG).*.sdc constraints/top/*.sdc constraints/clocks/*.sdc) $(GRADE_CONSTRAINTS))
FLOW_COMMON := flow/settings.tcl flow/kit.tcl $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(GRADE_FLOW)
FLOW_SCENES := flow/kit_scenes.tcl $(CELL_LIB_FAST) $(SRAM_LIB_FAST)

include tools/tools.mk

# content_stamp(stamp, files, tool version): rewrites the stamp only when the inputs' content changes,
# so that a stage is redone for a new content and not for a new date
define content_stamp
	@mkdir -p $(dir $(1))
	@{ echo "$(3)"; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(notdir $(1)) changed"; fi
endef

.PHONY: ci signoff release all synth-quad synth-top floorplan-quad place-quad equiv-quad early-quad early-top \
        check-floorplan check-floorplan-bad image-quad ci-flow clean-quad FORCE \
        cts-quad route-quad eco-quad finish-quad handoff-quad image-route-quad signoff-quad checks-quad checks-quad-bad \
        equiv-final-quad cell-counts timing-quad flow-timing flow-timing-bad
FORCE:

# Targets of make all; flow/top.mk adds the top's stages to ALL_TARGETS
.DEFAULT_GOAL := all
ALL_TARGETS := place-quad synth-top
-include flow/timing.mk
-include flow/top.mk
-include flow/checks.mk
-include flow/bist.mk
-include flow/handoff.mk
# Revision 02 (ECO 1): patched sources and reference netlist, the metal-only ECO of the top, and its checks
-include flow/eco1_sources.mk
-include flow/eco1.mk
-include flow/eco1_checks.mk
# Revision 03: patched sources of the fill and reset-crossing mends, their bench and reference netlist
-include flow/eco2_sources.mk
# Reset-domain crossings of the synthesized tops
-include flow/rdc.mk
# Speed grade S150: both levels laid out again for 150 MHz
-include flow/s150.mk
# Derivative D512: 512-word buffers on the 512x64 SRAM, both levels laid out from synthesis
-include flow/d512_sources.mk
-include flow/d512.mk
-include flow/d512_checks.mk
# Revision 03 at 137.5 MHz and at S150: both levels laid out again from synthesis with the released outlines
-include flow/r03.mk
all: $(ALL_TARGETS)

# Partition synthesis
$(QUAD)/stamps/synth: $(filter $(BUILD)/%,$(QUAD_RTL)) FORCE
	$(call content_stamp,$@,$(QUAD_RTL) $(QUAD_CONSTRAINTS) tools/synth.tcl $(QUAD_DESIGN) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW),$(SYNTH_VERSION))
$(QUAD)/1_synth.v: $(QUAD)/stamps/synth
	$(call synthesize,$(QUAD_MODULE),$(QUAD)/synth,$(QUAD_SDC),$(QUAD_RTL),)
	cp $(QUAD)/synth/synth.v $@
synth-quad: $(QUAD)/1_synth.v

# Top synthesis, with the partition as a black box
$(TOP)/stamps/synth: $(filter $(BUILD)/%,$(TOP_RTL)) FORCE
	$(call content_stamp,$@,$(TOP_RTL) $(TOP_CONSTRAINTS) tools/synth.tcl $(TOP_DESIGN) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW),$(SYNTH_VERSION))
$(TOP)/1_synth.v: $(TOP)/stamps/synth
	$(call synthesize,$(TOP_MODULE),$(TOP)/synth,$(TOP_SDC),$(TOP_RTL),$(QUAD_MODULE))
	cp $(TOP)/synth/synth.v $@
synth-top: $(TOP)/1_synth.v

# Partition floorplan, scan swap and power grid
$(QUAD)/stamps/floorplan: $(QUAD)/1_synth.v FORCE
	$(call content_stamp,$@,$(QUAD)/1_synth.v flow/quad_floorplan.tcl $(FLOW_COMMON) $(QUAD_CONSTRAINTS),$(PNR_VERSION))
$(QUAD)/2_1_floorplan.odb: $(QUAD)/stamps/floorplan
	$(call run_stage,flow/quad_floorplan.tcl,$(QUAD),$(QUAD_MODULE),$(QUAD_SDC),$(QUAD)/logs/2_1_floorplan.log)

$(QUAD)/stamps/scan: $(QUAD)/2_1_floorplan.odb FORCE
	$(call content_stamp,$@,$(QUAD)/2_1_floorplan.odb flow/scan_replace.tcl $(FLOW_COMMON),$(PNR_VERSION))
$(QUAD)/2_2_scan.odb: $(QUAD)/stamps/scan
	$(call run_stage,flow/scan_replace.tcl,$(QUAD),$(QUAD_MODULE),$(QUAD_SDC),$(QUAD)/logs/2_2_scan.log)

$(QUAD)/stamps/pdn: $(QUAD)/2_2_scan.odb FORCE
	$(call content_stamp,$@,$(QUAD)/2_2_scan.odb flow/quad_pdn.tcl $(FLOW_COMMON),$(PNR_VERSION))
$(QUAD)/2_3_pdn.odb: $(QUAD)/stamps/pdn
	$(call run_stage,flow/quad_pdn.tcl,$(QUAD),$(QUAD_MODULE),$(QUAD_SDC),$(QUAD)/logs/2_3_pdn.log)
floorplan-quad: $(QUAD)/2_3_pdn.odb

# Partition placement
$(QUAD)/stamps/place: $(QUAD)/2_3_pdn.odb FORCE
	$(call content_stamp,$@,$(QUAD)/2_3_pdn.odb flow/quad_place.tcl $(FLOW_COMMON) $(QUAD_CONSTRAINTS),$(PNR_VERSION))
$(QUAD)/3_place.odb: $(QUAD)/stamps/place
	$(call run_stage,flow/quad_place.tcl,$(QUAD),$(QUAD_MODULE),$(QUAD_SDC),$(QUAD)/logs/3_place.log)
place-quad: $(QUAD)/3_place.odb

# Partition clock tree, spare cells and hold repair at both corners
# D512's own script schedules the skew of the SRAMs' read path in place of the released balance
QUAD_CTS_SCRIPT := $(if $(filter d512,$(GRADE)),flow/d512/quad_cts.tcl,flow/quad_cts.tcl)
$(QUAD)/stamps/cts: $(QUAD)/3_place.odb FORCE
	$(call content_stamp,$@,$(QUAD)/3_place.odb $(QUAD_CTS_SCRIPT) $(FLOW_COMMON) $(FLOW_SCENES) $(QUAD_CONSTRAINTS),$(PNR_VERSION))
$(QUAD)/4_cts.odb: $(QUAD)/stamps/cts
	$(call run_stage,$(QUAD_CTS_SCRIPT),$(QUAD),$(QUAD_MODULE),$(QUAD_SDC),$(QUAD)/logs/4_cts.log)
	@grep -E "^cts: (func|shift)_" $(QUAD)/logs/4_cts.log
cts-quad: $(QUAD)/4_cts.odb

# Partition routing: diodes, global route, antenna and timing repair, decap, detailed route and fill
$(QUAD)/stamps/route: $(QUAD)/4_cts.odb FORCE
	$(call content_stamp,$@,$(QUAD)/4_cts.odb flow/quad_route.tcl $(FLOW_COMMON) $(FLOW_SCENES) $(QUAD_CONSTRAINTS),$(PNR_VERSION))
$(QUAD)/5_2_route.odb: $(QUAD)/stamps/route
	$(call run_stage,flow/quad_route.tcl,$(QUAD),$(QUAD_MODULE),$(QUAD_SDC),$(QUAD)/logs/5_route.log)
	@grep -E "^route: " $(QUAD)/logs/5_route.log
route-quad: $(QUAD)/5_2_route.odb

# Routing ECO: the routing and antenna violations that the route left, on the routed database; S150's own
# script also repairs hold on the route's extraction and spreads the cells at a violation that rerouting leaves
# D512 and revision 03 take S150's script, with their own hold margin
QUAD_ECO_SCRIPT := $(if $(GRADE),flow/$(ECO_GRADE)/quad_eco.tcl,flow/quad_eco.tcl)
QUAD_ECO_INPUTS := $(QUAD)/5_2_route.odb $(if $(GRADE),$(QUAD)/5_2_route.slow.spef $(QUAD)/5_2_route.fast.spef)
$(QUAD)/stamps/eco: $(QUAD_ECO_INPUTS) FORCE
	$(call content_stamp,$@,$(QUAD_ECO_INPUTS) $(QUAD_ECO_SCRIPT) $(FLOW_COMMON) $(FLOW_SCENES) $(QUAD_CONSTRAINTS),$(PNR_VERSION))
$(QUAD)/5_3_eco.odb: $(QUAD)/stamps/eco
	$(call run_stage,$(QUAD_ECO_SCRIPT),$(QUAD),$(QUAD_MODULE),$(QUAD_SDC),$(QUAD)/logs/5_3_eco.log)
	@grep -E "^eco: " $(QUAD)/logs/5_3_eco.log
eco-quad: $(QUAD)/5_3_eco.odb

# Final database, netlist, constraints and parasitics
$(QUAD)/stamps/finish: $(QUAD)/5_3_eco.odb FORCE
	$(call content_stamp,$@,$(QUAD)/5_3_eco.odb flow/quad_finish.tcl $(FLOW_COMMON) $(FLOW_SCENES) $(QUAD_CONSTRAINTS),$(PNR_VERSION))
FINAL_FILES := $(addprefix $(QUAD)/6_final.,odb def v eq.v)
$(FINAL_FILES) &: export ROUTED_DB := 5_3_eco.odb
$(FINAL_FILES) &: $(QUAD)/stamps/finish
	$(call run_stage,flow/quad_finish.tcl,$(QUAD),$(QUAD_MODULE),$(QUAD_SDC),$(QUAD)/logs/6_final.log)
	@grep -E "^finish: " $(QUAD)/logs/6_final.log
finish-quad: $(QUAD)/6_final.odb

# Parasitics and timing of the routed stages, one session for each mode and corner (flow/timing.mk)
$(foreach stage,$(ROUTED_STAGES),$(eval $(call extract_stage,$(QUAD),$(stage),)))
$(foreach stage,$(ROUTED_STAGES),$(eval $(call time_stage,$(QUAD),$(stage),$(QUAD_MODULE),$(QUAD_CONSTRAINTS),,$(QUAD_CONFIG))))
timing-quad: $(QUAD_TIMING)

# GDS merged with the kit's cells and SRAMs, then filled
# KLayout's batch mode ends with 0 even where a script stops on an error, so each step removes its
# output first and must have written it again.
$(QUAD)/6_final.gds: $(QUAD)/6_final.def flow/quad_gds.py flow/quad_fill.py flow/settings.tcl $(GRADE_FLOW) $(CELL_GDS) $(SRAM_GDS)
	rm -f $(QUAD)/6_final.nofill.gds $(QUAD)/6_final.tmp.gds
	DESIGN_NAME=$(QUAD_MODULE) LAYOUT_DEF=$(QUAD)/6_final.def LAYOUT_GDS=$(QUAD)/6_final.nofill.gds \
	    LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map LEF_FILES="$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF))" \
	    GDS_FILES="$(CELL_GDS) $(SRAM_GDS)" klayout -b -r flow/quad_gds.py > $(QUAD)/logs/6_gds.log 2>&1 \
	    || { tail -20 $(QUAD)/logs/6_gds.log; exit 1; }
	@test -s $(QUAD)/6_final.nofill.gds || { tail -20 $(QUAD)/logs/6_gds.log; echo "gds: no layout written"; exit 1; }
	DESIGN_NAME=$(QUAD_MODULE) LAYOUT_GDS=$(QUAD)/6_final.nofill.gds FILLED_GDS=$(QUAD)/6_final.tmp.gds \
	    klayout -b -r flow/quad_fill.py > $(QUAD)/logs/6_fill.log 2>&1 || { tail -20 $(QUAD)/logs/6_fill.log; exit 1; }
	@test -s $(QUAD)/6_final.tmp.gds || { tail -20 $(QUAD)/logs/6_fill.log; echo "fill: no layout written"; exit 1; }
	@grep -E "^fill: " $(QUAD)/logs/6_fill.log
	mv $(QUAD)/6_final.tmp.gds $@

# Timing views and abstract for the top, one corner a session
QUAD_FINAL_VIEWS := $(QUAD)/views
$(QUAD_FINAL_VIEWS)/$(QUAD_MODULE).slow.lib $(QUAD_FINAL_VIEWS)/$(QUAD_MODULE).lef &: export VIEW_CORNER := slow
$(QUAD_FINAL_VIEWS)/$(QUAD_MODULE).slow.lib $(QUAD_FINAL_VIEWS)/$(QUAD_MODULE).lef &: $(QUAD)/6_final.odb $(QUAD)/6_final.slow.spef flow/quad_views.tcl
	$(call run_stage,flow/quad_views.tcl,$(QUAD),$(QUAD_MODULE),$(QUAD_SDC),$(QUAD)/logs/6_views_slow.log)
$(QUAD_FINAL_VIEWS)/$(QUAD_MODULE).%.lib: export VIEW_CORNER = $*
$(QUAD_FINAL_VIEWS)/$(QUAD_MODULE).typ.lib $(QUAD_FINAL_VIEWS)/$(QUAD_MODULE).fast.lib: $(QUAD_FINAL_VIEWS)/$(QUAD_MODULE).%.lib: $(QUAD)/6_final.odb \
        $(QUAD)/6_final.spef $(QUAD)/6_final.fast.spef flow/quad_views.tcl
	$(call run_stage,flow/quad_views.tcl,$(QUAD),$(QUAD_MODULE),$(QUAD_SDC),$(QUAD)/logs/6_views_$*.log)

# Hand-off: GDS, netlist, parasitics and the views
handoff-quad: $(QUAD)/6_final.gds $(QUAD)/6_final.v $(QUAD)/6_final.spef \
              $(addprefix $(QUAD_FINAL_VIEWS)/$(QUAD_MODULE).,lef slow.lib typ.lib fast.lib)

# Picture of the routed partition
# D512's picture reads its own SRAM's LEF, so its script runs through the stage runner
IMAGE_RUNNER := $(if $(filter d512,$(GRADE)),$(STAGE_RUNNER))
$(QUAD)/reports/6_final.png: $(QUAD)/6_final.def flow/quad_route_image.tcl
	@mkdir -p $(dir $@)
	LAYOUT_DEF=$(QUAD)/6_final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen $(if $(IMAGE_RUNNER),STAGE_SCRIPT=flow/quad_route_image.tcl) \
	    openroad -exit -no_splash $(or $(IMAGE_RUNNER),flow/quad_route_image.tcl) \
	    > $(QUAD)/logs/6_final_image.log 2>&1 || { tail -20 $(QUAD)/logs/6_final_image.log; exit 1; }
runs/$(QUAD_CONFIG)_route.png: $(QUAD)/reports/6_final.png
	convert $< -resize 720x -colors 32 -strip PNG8:$@
image-route-quad: runs/$(QUAD_CONFIG)_route.png

# Layout picture of the placed partition
$(QUAD)/reports/3_place.png: $(QUAD)/3_place.odb flow/quad_image.tcl
	@mkdir -p $(dir $@)
	RESULTS_DIR=$(QUAD) IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/quad_image.tcl \
	    > $(QUAD)/logs/3_place_image.log 2>&1 || { tail -20 $(QUAD)/logs/3_place_image.log; exit 1; }
image-quad: $(QUAD)/reports/3_place.png

# Equivalence of the placed netlist with the RTL, scan enable held low and scan outputs removed
$(QUAD)/eq/reference.v: $(QUAD)/stamps/synth
	$(call reference,$(QUAD_MODULE),$@,$(QUAD_RTL),scan_out)
equiv-quad: $(QUAD)/3_place.odb $(QUAD)/eq/reference.v
	$(call prove_equal,$(QUAD)/eq/run,$(QUAD_MODULE),$(QUAD)/eq/reference.v,$(QUAD)/3_place.eq.v,clk_core,scan_en: 0,$(QUAD)/synth/stages)

# Equivalence of the routed netlist with the RTL, as for the placed one
equiv-final-quad: $(QUAD)/6_final.eq.v $(QUAD)/eq/reference.v
	$(call prove_equal,$(QUAD)/eq/final,$(QUAD_MODULE),$(QUAD)/eq/reference.v,$(QUAD)/6_final.eq.v,clk_core,scan_en: 0,$(QUAD)/synth/stages)

# Floorplan targets of the placed partition
check-floorplan: $(QUAD)/3_place.odb
	python3 scripts/check_floorplan.py --def $(QUAD)/3_place.def $(QUAD_SETTINGS) \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --netlist $(QUAD)/1_synth.v

# Show that the floorplan check fails on a known bad layout
check-floorplan-bad:
	@echo "check-floorplan-bad: tests/cases/bad_quad_floorplan.def must be refused"
	@python3 scripts/check_floorplan.py --def tests/cases/bad_quad_floorplan.def --settings flow/settings.tcl \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF); status=$$?; \
	if [ $$status -eq 1 ]; then echo "check-floorplan-bad: PASS, the bad layout was refused"; \
	else echo "check-floorplan-bad: FAIL, the check ended with $$status instead of refusing the layout"; exit 1; fi

# Own checks of the routed partition: utilization, decap share and spare cells
ROUTED_LEFS := --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF)
checks-quad: $(QUAD)/6_final.def
	python3 scripts/check_utilization.py --def $< $(QUAD_SETTINGS) $(ROUTED_LEFS)
	python3 scripts/check_decap.py --def $< $(ROUTED_LEFS)
	python3 scripts/check_spares.py --def $< $(ROUTED_LEFS)

# Show that each of those checks refuses its bad case with exit code 1
# refuses(name, command): passes only when the command ends with exit code 1
define refuses
	@echo "checks-quad-bad: $(1) must be refused"
	@$(2); status=$$?; \
	if [ $$status -eq 1 ]; then echo "checks-quad-bad: PASS, $(1) was refused"; \
	else echo "checks-quad-bad: FAIL, the check ended with $$status instead of refusing $(1)"; exit 1; fi
endef
checks-quad-bad:
	$(call refuses,tests/cases/bad_quad_utilization.def,python3 scripts/check_utilization.py \
	    --def tests/cases/bad_quad_utilization.def --settings flow/settings.tcl $(ROUTED_LEFS))
	$(call refuses,tests/cases/bad_quad_decap.def,python3 scripts/check_decap.py --def tests/cases/bad_quad_decap.def $(ROUTED_LEFS))
	$(call refuses,tests/cases/bad_quad_spares.def,python3 scripts/check_spares.py --def tests/cases/bad_quad_spares.def $(ROUTED_LEFS))

# Full sign-off of the routed partition and its own checks
signoff-quad: handoff-quad checks-quad equiv-final-quad timing-quad $(SRAM_KIT_COPY)
	signoff run signoff/$(QUAD_CONFIG).toml -j $(THREADS) --out $(QUAD)/signoff

# Early sign-off of both levels' constraints
early-quad: $(QUAD)/3_place.odb $(SRAM_KIT_COPY)
	signoff run signoff/$(QUAD_CONFIG).toml --early $(QUAD)/3_place.def --out $(QUAD)/early
early-top: $(TOP)/1_synth.v $(SRAM_KIT_COPY)
	signoff run signoff/$(TOP_CONFIG).toml --early $(TOP)/1_synth.v --out $(TOP)/early

# Flow run by CI on every landing: the D512 partition through global placement, with its floorplan and scan
# check and the equivalence of its netlist, and the D512 top's synthesis, then the early sign-off of both D512
# levels. The released and S150 partitions' flows are left to make signoff, whose GDS check holds their bytes.
D512_MAKE_CI := $(MAKE) --no-print-directory GRADE=d512
ci-flow:
	@start=$$(date +%s); \
	$(D512_MAKE_CI) place-quad synth-top && \
	$(D512_MAKE_CI) check-floorplan && \
	$(MAKE) --no-print-directory check-floorplan-bad && \
	$(D512_MAKE_CI) equiv-quad && \
	$(D512_MAKE_CI) early-quad early-top; status=$$?; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

# Early sign-off of the released, S150 and revision 03 levels on their synthesized netlists, where CI places nothing
.PHONY: early-released
early-released: $(QUAD)/1_synth.v $(TOP)/1_synth.v $(ECO1)/1_synth.v $(SRAM_KIT_COPY) eco2-sources
	signoff run signoff/lsm_quad.toml --early $(QUAD)/1_synth.v --out $(QUAD)/early
	signoff run signoff/lsm_top.toml --early $(TOP)/1_synth.v --out $(TOP)/early
	signoff run signoff/lsm_top_eco1.toml --early $(ECO1)/1_synth.v --out $(ECO1)/early
	$(S150_MAKE) synth-quad synth-top
	signoff run signoff/lsm_quad_s150.toml --early $(BUILD)/lsm_quad_s150/1_synth.v --out $(BUILD)/lsm_quad_s150/early
	signoff run signoff/lsm_top_s150.toml --early $(BUILD)/lsm_top_s150/1_synth.v --out $(BUILD)/lsm_top_s150/early
	$(MAKE) --no-print-directory GRADE=r03 synth-quad synth-top
	signoff run signoff/lsm_quad_r03.toml --early $(BUILD)/lsm_quad_r03/1_synth.v --out $(BUILD)/lsm_quad_r03/early
	signoff run signoff/lsm_top_r03.toml --early $(BUILD)/lsm_top_r03/1_synth.v --out $(BUILD)/lsm_top_r03/early
	$(MAKE) --no-print-directory GRADE=s150_r03 synth-quad synth-top
	signoff run signoff/lsm_quad_s150_r03.toml --early $(BUILD)/lsm_quad_s150_r03/1_synth.v --out $(BUILD)/lsm_quad_s150_r03/early
	signoff run signoff/lsm_top_s150_r03.toml --early $(BUILD)/lsm_top_s150_r03/1_synth.v --out $(BUILD)/lsm_top_s150_r03/early

clean-quad:
	rm -rf $(QUAD)

# Checks of every landing: the D512 flow through placement, the early sign-off of every level, the lock of
# every configuration, revision 03's bench and reset-crossing checks, and D512's bench, coverage and mutants
# at both levels, side by side. The released and
# S150 configurations' RTL and bench are locked, so their bench, coverage and mutants are left to make signoff.
CI_OUT := $(BUILD)/ci
ci: $(SRAM_KIT_COPY) $(D512_SRAM_KIT_COPY) d512-sources eco2-sources
	@echo "ci: D512's bench, coverage and mutants at both levels, beside the flow"
	@mkdir -p $(CI_OUT)
	@start=$$(date +%s); \
	signoff run signoff/lsm_quad_d512.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(CI_OUT)/lsm_quad_d512 > $(CI_OUT)/lsm_quad_d512.log 2>&1 & quad=$$!; \
	signoff run signoff/lsm_top_d512.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(CI_OUT)/lsm_top_d512 > $(CI_OUT)/lsm_top_d512.log 2>&1 & top=$$!; \
	echo "ci: flow of the D512 partition through placement, equivalence and early sign-off of both D512 levels"; \
	$(MAKE) --no-print-directory ci-flow; flow=$$?; \
	echo "ci: early sign-off of the released, S150 and revision 03 levels on their synthesized netlists"; \
	$(MAKE) --no-print-directory eco1-sources early-released; early=$$?; \
	echo "ci: four-state reset check on the RTL, and its refusal of a bad copy; the patches' bad cases"; \
	$(MAKE) --no-print-directory reset-xcheck-rtl reset-xcheck-bad eco1-sources-bad; checks=$$?; \
	echo "ci: revision 03's bench, its refusal of revision 02 and of a comma search blind to one K28.5 form at one position, and the reset-crossing check with its bad cases"; \
	$(MAKE) --no-print-directory eco2-bench eco2-bench-bad eco2-comma-bad check-rdc-cases check-rdc-eco2 check-rdc-bad \
	    check-rdc-d512 || checks=1; \
	echo "ci: the lock of every configuration"; locks=0; \
	for config in lsm_quad lsm_top lsm_top_eco1 lsm_quad_s150 lsm_top_s150 lsm_quad_r03 lsm_top_r03 lsm_quad_s150_r03 \
	    lsm_top_s150_r03; do \
	    signoff run signoff/$$config.toml --only lock --out $(CI_OUT)/$$config || locks=1; done; \
	wait $$quad; quad_status=$$?; wait $$top; top_status=$$?; \
	grep -E "^(PASS|FAIL|SIGNOFF|ERROR)" $(CI_OUT)/lsm_quad_d512.log $(CI_OUT)/lsm_top_d512.log; \
	echo "ci: flow $$flow, early $$early, checks $$checks, locks $$locks, D512 partition $$quad_status," \
	    "D512 top $$top_status, $$(( $$(date +%s) - start )) s"; \
	test $$flow -eq 0 && test $$early -eq 0 && test $$checks -eq 0 && test $$locks -eq 0 && \
	    test $$quad_status -eq 0 && test $$top_status -eq 0

# The flow's timing of the routed stages of each level against its sign-off run of the same layout: the
# stages after the ECO must agree within 25 ps in every mode at the slow and the fast corner
FLOW_TIMING_COMPARE := --compare 5_3_eco --compare 6_final
flow-timing: $(QUAD_TIMING) $(TOP_TIMING)
	python3 scripts/flow_timing.py $(foreach report,$(QUAD_TIMING),--flow $(report)) --signoff $(QUAD)/signoff/report.json \
	    $(FLOW_TIMING_COMPARE) --out $(QUAD)/reports/flow_timing.txt
	python3 scripts/flow_timing.py $(foreach report,$(TOP_TIMING),--flow $(report)) --signoff $(TOP)/signoff/report.json \
	    $(FLOW_TIMING_COMPARE) --out $(TOP)/reports/flow_timing.txt
# A report whose fast hold reads 0.05 ns better than its sign-off figures
flow-timing-bad:
	@mkdir -p $(BUILD)
	$(call refuse,$@,python3 scripts/flow_timing.py --flow tests/cases/bad_flow_timing.rpt \
	    --signoff tests/cases/flow_timing_signoff.json --compare 6_final --out $(BUILD)/bad_flow_timing.txt)

# Placed cells of both levels and in total, fill, decap and ties left out
cell-counts: $(QUAD)/6_final.def $(TOP)/6_final.def
	python3 scripts/count_cells.py --quad $(QUAD)/6_final.def --top $(TOP)/6_final.def

# The release bars of every level, of revision 02 in both grades, of D512 and of revision 03 in both grades,
# on the layouts that make signoff judged; each top reads its partition's sign-off report copied by
# signoff-top. The S150 and D512 levels, and the revision 03 levels, run beside the released ones in the
# chains of make signoff, and write their logs to build/logs.
.PHONY: release-released
release-released: $(SRAM_KIT_COPY) eco1-sources
	signoff run signoff/lsm_quad.toml --release -j $(THREADS) --out $(QUAD)/release
	signoff run signoff/lsm_top.toml --release -j $(THREADS) --out $(TOP)/release
	signoff run signoff/lsm_top_eco1.toml --release -j $(THREADS) --out $(ECO1)/release
RELEASE_S150_LOG := $(BUILD)/logs/release_s150.log
RELEASE_D512_LOG := $(BUILD)/logs/release_d512.log
RELEASE_R03_LOG := $(BUILD)/logs/release_r03.log
release: $(SRAM_KIT_COPY) eco1-sources eco2-sources d512-sources $(D512_SRAM_KIT_COPY)
	@mkdir -p $(dir $(RELEASE_S150_LOG))
	@start=$$(date +%s); \
	{ $(MAKE) --no-print-directory release-s150 > $(RELEASE_S150_LOG) 2>&1; echo $$? > $(RELEASE_S150_LOG).status; \
	  $(MAKE) --no-print-directory release-d512 > $(RELEASE_D512_LOG) 2>&1; echo $$? > $(RELEASE_D512_LOG).status; } & grades=$$!; \
	{ $(MAKE) --no-print-directory release-r03 release-s150_r03 > $(RELEASE_R03_LOG) 2>&1; \
	  echo $$? > $(RELEASE_R03_LOG).status; } & revision=$$!; \
	$(MAKE) --no-print-directory release-released; released=$$?; \
	wait $$grades; wait $$revision; \
	status() { cat $$1.status 2>/dev/null || echo missing; }; \
	grep -E "^SIGNOFF " $(RELEASE_S150_LOG) $(RELEASE_D512_LOG) $(RELEASE_R03_LOG); \
	echo "release: released levels exit $$released, S150 levels exit $$(status $(RELEASE_S150_LOG))," \
	    "D512 levels exit $$(status $(RELEASE_D512_LOG)), revision 03 exit $$(status $(RELEASE_R03_LOG))," \
	    "$$(( $$(date +%s) - start )) s"; \
	test $$released -eq 0 && test "$$(status $(RELEASE_S150_LOG))" = 0 && test "$$(status $(RELEASE_D512_LOG))" = 0 && \
	    test "$$(status $(RELEASE_R03_LOG))" = 0

# The released levels from the sources to their sign-off, then the project's own checks on the final layouts,
# then revision 02: the ECO of the top, its sign-off and the same checks on its layout with the patched bench
.PHONY: signoff-released
signoff-released:
	$(MAKE) --no-print-directory signoff-quad
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory checks-top netlist-checks bist-fault bist-fault-bad sram-fault-runs sram-fault-runs-bad cell-counts \
	    flow-timing flow-timing-bad
	$(MAKE) --no-print-directory signoff-top-eco1
	$(MAKE) --no-print-directory checks-top-eco1 checks-top-eco1-bad eco1-sources-bad eco1-bench-bad netlist-checks-eco1 sram-fault-runs-eco1 \
	    flow-timing-eco1

# All eleven configurations in three chains at the pinned thread count: the released levels; beside them the
# S150 levels followed by D512; and revision 03 at 137.5 MHz followed by revision 03 at S150, whose sign-off
# runs hold them to the released layouts. Those released layouts are built first, so that no two chains build
# one file. Then the five released GDS are checked against their release's bytes. Every chain's log is in
# build/logs; a fourth sign-off run beside three chains was once killed for lack of memory (the release 1.5
# record).
SIGNOFF_LAYOUT_LOG := $(BUILD)/logs/signoff_layouts.log
SIGNOFF_S150_LOG := $(BUILD)/logs/signoff_s150.log
SIGNOFF_D512_LOG := $(BUILD)/logs/signoff_d512.log
SIGNOFF_R03_LOG := $(BUILD)/logs/signoff_r03.log
SIGNOFF_S150_R03_LOG := $(BUILD)/logs/signoff_s150_r03.log
signoff: $(SRAM_KIT_COPY) eco1-sources eco2-sources d512-sources $(D512_SRAM_KIT_COPY)
	@mkdir -p $(dir $(SIGNOFF_S150_LOG))
	@echo "signoff: the released and S150 layouts first (log $(SIGNOFF_LAYOUT_LOG)), then the released levels here," \
	    "the S150 and D512 levels and the revision 03 levels beside them (logs in $(dir $(SIGNOFF_S150_LOG)))"
	@start=$$(date +%s); \
	{ $(S150_MAKE) handoff-quad && $(S150_MAKE) finish-top; } > $(SIGNOFF_LAYOUT_LOG) 2>&1 & s150_layouts=$$!; \
	{ $(MAKE) --no-print-directory handoff-quad && $(MAKE) --no-print-directory eco1; } \
	    > $(SIGNOFF_LAYOUT_LOG).released 2>&1; released_layouts=$$?; \
	wait $$s150_layouts; s150_layouts=$$?; \
	if [ $$released_layouts -ne 0 ] || [ $$s150_layouts -ne 0 ]; then \
	    tail -n 30 $(SIGNOFF_LAYOUT_LOG).released $(SIGNOFF_LAYOUT_LOG); \
	    echo "signoff: released layouts exit $$released_layouts, S150 layouts exit $$s150_layouts"; exit 1; fi; \
	{ $(MAKE) --no-print-directory signoff-s150 > $(SIGNOFF_S150_LOG) 2>&1; echo $$? > $(SIGNOFF_S150_LOG).status; \
	  $(MAKE) --no-print-directory signoff-d512 > $(SIGNOFF_D512_LOG) 2>&1; echo $$? > $(SIGNOFF_D512_LOG).status; } & grades=$$!; \
	{ $(MAKE) --no-print-directory signoff-r03 > $(SIGNOFF_R03_LOG) 2>&1; echo $$? > $(SIGNOFF_R03_LOG).status; \
	  $(MAKE) --no-print-directory signoff-s150_r03 > $(SIGNOFF_S150_R03_LOG) 2>&1; echo $$? > $(SIGNOFF_S150_R03_LOG).status; } & \
	    revision=$$!; \
	$(MAKE) --no-print-directory signoff-released; released=$$?; \
	wait $$grades; wait $$revision; \
	status() { cat $$1.status 2>/dev/null || echo missing; }; \
	for log in $(SIGNOFF_S150_LOG) $(SIGNOFF_D512_LOG) $(SIGNOFF_R03_LOG) $(SIGNOFF_S150_R03_LOG); do \
	    echo "signoff: $$log"; grep -E "SIGNOFF (PASS|FAIL|OPEN|PARTIAL|ERROR)|FAIL|Error" $$log | tail -n 30; done; \
	$(MAKE) --no-print-directory check-released-gds check-released-gds-bad; gds=$$?; \
	echo "signoff: released levels exit $$released, S150 levels exit $$(status $(SIGNOFF_S150_LOG))," \
	    "D512 levels exit $$(status $(SIGNOFF_D512_LOG)), revision 03 exit $$(status $(SIGNOFF_R03_LOG))," \
	    "revision 03 at S150 exit $$(status $(SIGNOFF_S150_R03_LOG)), released GDS exit $$gds, $$(( $$(date +%s) - start )) s"; \
	test $$released -eq 0 && test "$$(status $(SIGNOFF_S150_LOG))" = 0 && test "$$(status $(SIGNOFF_D512_LOG))" = 0 && \
	    test "$$(status $(SIGNOFF_R03_LOG))" = 0 && test "$$(status $(SIGNOFF_S150_R03_LOG))" = 0 && test $$gds -eq 0

# Hand-off views and reports of both grades of revision 02, of D512 and of both grades of revision 03:
# build/handoff (137.5 MHz, revision 02), build/handoff_s150, build/handoff_d512, build/handoff_r03 and
# build/handoff_s150_r03
handoff: handoff-grade $(if $(GRADE),,handoff-s150 handoff-d512 handoff-r03 handoff-s150_r03)
