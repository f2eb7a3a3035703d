# Hand-off of lsm_top: views, parasitics, standalone constraints and reports from the final layouts

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
export QUAD_LIB_TYP := $(QUAD_VIEWS)/lsm_quad.typ.lib

.PHONY: handoff handoff-views handoff-parasitics handoff-sdc handoff-reports handoff-checks-bad

# Extraction rules of each corner
# The slow corner takes maximum RC and the fast one minimum, as sign-off times them. The kit scales its
# own minimum and maximum rules from its nominal ones by one factor a layer, and the same factors are
# applied to the flow's rules, which the layouts were built and timed with.
KIT_RCX := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
FLOW_RCX := $(PLATFORM_DIR)/rcx_patterns.rules
RC_CORNER_slow := max
RC_CORNER_fast := min
$(HANDOFF)/rules/typ.rules: $(FLOW_RCX)
	@mkdir -p $(dir $@)
	cp $< $@
$(HANDOFF)/rules/slow.rules $(HANDOFF)/rules/fast.rules: $(HANDOFF)/rules/%.rules: $(FLOW_RCX) scripts/scale_rc_rules.py
	@mkdir -p $(dir $@)
	python3 scripts/scale_rc_rules.py --rules $(FLOW_RCX) --kit-nominal $(KIT_RCX)/ihp-sg13g2.nom.magic.rules \
	    --kit-corner $(KIT_RCX)/ihp-sg13g2.$(RC_CORNER_$*).magic.rules --out $@

# Parasitics of both levels at each corner, from the final databases
$(HANDOFF)/lsm_top.%.spef: export EXTRACT_CORNER = $*
$(HANDOFF)/lsm_top.%.spef: export EXTRACT_RULES = $(HANDOFF)/rules/$*.rules
$(HANDOFF)/lsm_top.%.spef: export EXTRACT_SPEF = $@
$(HANDOFF)/lsm_top.%.spef: $(TOP)/6_final.odb $(QUAD_VIEW_FILES) $(HANDOFF)/rules/%.rules flow/handoff_extract.tcl
	$(call run_stage,flow/handoff_extract.tcl,$(TOP),lsm_top,$(TOP_SDC),$(HANDOFF)/logs/extract_top_$*.log)
	@grep -E "^extract: " $(HANDOFF)/logs/extract_top_$*.log
$(HANDOFF)/lsm_quad.%.spef: export EXTRACT_CORNER = $*
$(HANDOFF)/lsm_quad.%.spef: export EXTRACT_RULES = $(HANDOFF)/rules/$*.rules
$(HANDOFF)/lsm_quad.%.spef: export EXTRACT_SPEF = $@
$(HANDOFF)/lsm_quad.%.spef: $(QUAD)/6_final.odb $(HANDOFF)/rules/%.rules flow/handoff_extract.tcl
	$(call run_stage,flow/handoff_extract.tcl,$(QUAD),lsm_quad,constraints/lsm_quad.func.sdc,$(HANDOFF)/logs/extract_quad_$*.log)
	@grep -E "^extract: " $(HANDOFF)/logs/extract_quad_$*.log
HANDOFF_SPEF := $(foreach level,lsm_top lsm_quad,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level).$(corner).spef))

# Final netlists and the merged, filled GDS
$(HANDOFF)/lsm_top.v: $(TOP)/6_final.odb
	@mkdir -p $(dir $@)
	cp $(TOP)/6_final.v $@
$(HANDOFF)/lsm_quad.v: $(QUAD)/6_final.odb
	@mkdir -p $(dir $@)
	cp $(QUAD)/6_final.v $@
$(HANDOFF)/lsm_top.gds: $(TOP)/6_final.gds
	cp $< $@
handoff-parasitics: $(HANDOFF_SPEF) $(HANDOFF)/lsm_top.v $(HANDOFF)/lsm_quad.v

# Timing views of the top at each corner, one corner a session, and its abstract with the slow one
$(HANDOFF)/lsm_top.%.lib: export VIEW_CORNER = $*
$(HANDOFF)/lsm_top.%.lib: export VIEW_SPEF = $(HANDOFF)/lsm_top.$*.spef
$(HANDOFF)/lsm_top.%.lib: export VIEW_DIR = $(HANDOFF)
$(HANDOFF)/lsm_top.lef: export VIEW_CORNER = slow
$(HANDOFF)/lsm_top.lef: export VIEW_SPEF = $(HANDOFF)/lsm_top.slow.spef
$(HANDOFF)/lsm_top.lef: export VIEW_DIR = $(HANDOFF)
$(HANDOFF)/lsm_top.slow.lib $(HANDOFF)/lsm_top.lef &: $(HANDOFF)/lsm_top.slow.spef $(QUAD_VIEW_FILES) flow/top_views.tcl
	$(call run_stage,flow/top_views.tcl,$(TOP),lsm_top,$(TOP_SDC),$(HANDOFF)/logs/views_slow.log)
	@grep -E "^views: " $(HANDOFF)/logs/views_slow.log
$(HANDOFF)/lsm_top.typ.lib $(HANDOFF)/lsm_top.fast.lib: $(HANDOFF)/lsm_top.%.lib: $(HANDOFF)/lsm_top.%.spef \
        $(QUAD_VIEW_FILES) flow/top_views.tcl
	$(call run_stage,flow/top_views.tcl,$(TOP),lsm_top,$(TOP_SDC),$(HANDOFF)/logs/views_$*.log)
	@grep -E "^views: " $(HANDOFF)/logs/views_$*.log
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/lsm_top.,lef gds $(addsuffix .lib,$(HANDOFF_CORNERS)))
handoff-views: $(HANDOFF_VIEWS)
