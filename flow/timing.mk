# Timing of the routed stages of both levels
#
# Each routed stage is extracted by OpenROAD (flow/extract.tcl), and then timed in one session for each mode
# and corner on that corner's parasitics (flow/report_scene.tcl), as the sign-off command times a layout.

# The sign-off command's slow corner takes the kit's maximum RC and its fast corner the minimum, about 11%
# from nominal ('signoff help timing'); the flow scales the extracted capacitance by the same factors.
RC_CAP_SLOW := 1.12
RC_CAP_FAST := 0.88
TIMING_MODES := func shift mbist
TIMING_CORNERS := slow fast
EXTRACT_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# extract_stage(level folder, stage, more LEFs): nominal, slow and fast parasitics of a stage
define extract_stage
$(1)/$(2).spef $(1)/$(2).slow.spef $(1)/$(2).fast.spef &: $(1)/$(2).odb flow/extract.tcl $(3)
	@mkdir -p $(1)/logs
	@echo "extract: $(1)/$(2)"
	LAYOUT_DEF=$(1)/$(2).def LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(3)" EXTRACT_RULES=$(EXTRACT_RULES) \
	    RC_CAP_SLOW=$(RC_CAP_SLOW) RC_CAP_FAST=$(RC_CAP_FAST) SPEF_OUT=$(1)/$(2) \
	    openroad -no_splash -exit -threads $(THREADS) flow/extract.tcl > $(1)/logs/$(2)_extract.log 2>&1 \
	    || { tail -20 $(1)/logs/$(2)_extract.log; exit 1; }
	@grep -E "^extract: " $(1)/logs/$(2)_extract.log
endef

# time_stage(level folder, stage, design, more prerequisites, more variables, configuration): worst setup and
# hold of a stage in each mode at each corner, six sessions side by side with two threads each; the modes'
# constraints are the configuration's, by default the design's own
define time_stage
$(1)/reports/$(2)_timing.rpt: $(1)/$(2).slow.spef $(1)/$(2).fast.spef $(1)/$(2).odb flow/report_scene.tcl $(4)
	@mkdir -p $(1)/reports $(1)/logs
	@echo "timing: $(1)/$(2), one session for each mode and corner"
	@rm -f $(foreach m,$(TIMING_MODES),$(foreach c,$(TIMING_CORNERS),$(1)/reports/$(2).$(m)_$(c).rpt))
	@pids=""; for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	    RESULTS_DIR=$(1) DESIGN_NAME=$(3) REPORT_STAGE=$(2) REPORT_MODE=$$$$mode REPORT_CORNER=$$$$corner \
	    REPORT_SDC=constraints/$(or $(6),$(3)).$$$$mode.sdc NUM_CORES=2 $(5) $(if $(TIMING_RUNNER),STAGE_SCRIPT=flow/report_scene.tcl) $(PNR) -exit -no_splash $(or $(TIMING_RUNNER),flow/report_scene.tcl) \
	    > $(1)/logs/$(2).$$$${mode}_$$$$corner.log 2>&1 & pids="$$$$pids $$$$!"; done; done; \
	    failed=0; for pid in $$$$pids; do wait $$$$pid || failed=1; done; \
	    if [ $$$$failed -ne 0 ]; then tail -n 3 $(1)/logs/$(2).*_*.log; exit 1; fi
	@if grep -E "\[WARNING STA-[0-9]+\] .* not found" $(1)/logs/$(2).*_*.log; then \
	    echo "timing: a constraint above matches nothing"; exit 1; fi
	@cat $(foreach m,$(TIMING_MODES),$(foreach c,$(TIMING_CORNERS),$(1)/reports/$(2).$(m)_$(c).rpt)) \
	    | grep -E "^$(2): " > $$@.new
	@test $$$$(wc -l < $$@.new) -eq $(words $(foreach m,$(TIMING_MODES),$(foreach c,$(TIMING_CORNERS),$(m)_$(c)_setup $(m)_$(c)_hold))) \
	    || { echo "timing: $$@ lacks a mode, corner or check"; exit 1; }
	@mv $$@.new $$@ && cat $$@
endef

ROUTED_STAGES := 5_2_route 5_3_eco 6_final
# D512's scenes read its own SRAM views, so its timing runs through its stage runner
TIMING_RUNNER := $(if $(filter d512,$(GRADE)),$(STAGE_RUNNER))
QUAD_TIMING := $(foreach stage,$(ROUTED_STAGES),$(QUAD)/reports/$(stage)_timing.rpt)
TOP_TIMING := $(foreach stage,$(ROUTED_STAGES),$(TOP)/reports/$(stage)_timing.rpt)
