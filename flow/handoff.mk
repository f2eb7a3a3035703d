# Hand-off of the top: views, parasitics, standalone constraints and reports from the final layouts

# Each speed grade has its own hand-off folder. At 137.5 MHz the views are of revision 02, the ECO of release
# 1.2's top (release 1.2's own views come from its commit); at S150 (GRADE=s150) they are of revision 02 laid
# out again for 150 MHz, on the S150 partition; derivative D512 (GRADE=d512) hands off its own two levels,
# and every file is named by its cells, lsm_top_d512 and lsm_quad_d512.
HANDOFF := $(BUILD)/handoff$(if $(GRADE),_$(GRADE))
HANDOFF_TOP := $(if $(GRADE),$(TOP),$(ECO1))
HANDOFF_REVISION := $(if $(filter d512,$(GRADE)),derivative D512 (137.5 MHz): revision 03 with 512-word capture buffers \
    (ID 32'h4C53_4D83)$(comma) laid out at both levels,$(if $(GRADE),speed grade S150 (150 MHz): revision 02 (ID 32'h4C53_4D02) \
    laid out again at both levels,\
    speed grade 137.5 MHz: revision 02 (ECO 1$(comma) ID 32'h4C53_4D02)$(comma) the metal-only ECO of release 1.2's lsm_top))
HANDOFF_CORNERS := slow typ fast
export QUAD_LIB_TYP := $(QUAD_VIEWS)/$(QUAD_MODULE).typ.lib
# D512's cells are named apart from those that the released scripts hard-code: those scripts run through its
# stage runner, which renames them, or through its runner for a script that reads no settings, and the
# reports are given the names
HANDOFF_RENAMED := $(filter d512,$(GRADE))
HANDOFF_RUNNER := $(if $(HANDOFF_RENAMED),$(STAGE_RUNNER))
HANDOFF_NAMES_RUNNER := $(if $(HANDOFF_RENAMED),flow/$(GRADE)/names_stage.tcl)

.PHONY: handoff handoff-grade handoff-views handoff-parasitics handoff-arcs handoff-sdc handoff-reports handoff-checks-bad

# Parasitics of both levels at each corner: the flow's OpenROAD extraction of the final layouts
# (flow/extract.tcl), which the sign-off runs equal. The slow corner takes maximum RC and the fast one
# minimum, as sign-off times them: the extracted capacitance scaled by 1.12 and 0.88; typical is nominal.
HANDOFF_SPEF_slow := 6_final.slow.spef
HANDOFF_SPEF_typ := 6_final.spef
HANDOFF_SPEF_fast := 6_final.fast.spef
$(HANDOFF)/$(TOP_MODULE).%.spef: $(HANDOFF_TOP)/6_final.slow.spef $(HANDOFF_TOP)/6_final.fast.spef
	@mkdir -p $(dir $@)
	cp $(HANDOFF_TOP)/$(HANDOFF_SPEF_$*) $@
$(HANDOFF)/$(QUAD_MODULE).%.spef: $(QUAD)/6_final.slow.spef $(QUAD)/6_final.fast.spef
	@mkdir -p $(dir $@)
	cp $(QUAD)/$(HANDOFF_SPEF_$*) $@
HANDOFF_SPEF := $(foreach level,$(TOP_MODULE) $(QUAD_MODULE),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level).$(corner).spef))

# Final netlists and the merged, filled GDS
$(HANDOFF)/$(TOP_MODULE).v: $(HANDOFF_TOP)/6_final.odb
	@mkdir -p $(dir $@)
	cp $(HANDOFF_TOP)/6_final.v $@
$(HANDOFF)/$(QUAD_MODULE).v: $(QUAD)/6_final.odb
	@mkdir -p $(dir $@)
	cp $(QUAD)/6_final.v $@
$(HANDOFF)/$(TOP_MODULE).gds: $(HANDOFF_TOP)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@
handoff-parasitics: $(HANDOFF_SPEF) $(HANDOFF)/$(TOP_MODULE).v $(HANDOFF)/$(QUAD_MODULE).v

# Partition views of each RC corner, which the top's views of that corner are built on
# The partition's own hand-off views read the flow's nominal parasitics at every corner.
$(HANDOFF)/quad/$(QUAD_MODULE).%.lib: export VIEW_CORNER = $*
$(HANDOFF)/quad/$(QUAD_MODULE).%.lib: export VIEW_SPEF = $(HANDOFF)/$(QUAD_MODULE).$*.spef
$(HANDOFF)/quad/$(QUAD_MODULE).%.lib: export VIEW_DIR = $(HANDOFF)/quad
$(HANDOFF)/quad/$(QUAD_MODULE).%.lib: $(HANDOFF)/$(QUAD_MODULE).%.spef $(QUAD)/6_final.odb flow/quad_views.tcl
	$(call run_stage,flow/quad_views.tcl,$(QUAD),$(QUAD_MODULE),$(QUAD_SDC),$(HANDOFF)/logs/quad_views_$*.log)

# Timing views of the top at each corner, one corner a session, and its abstract with the slow one
$(HANDOFF)/$(TOP_MODULE).%.lib: export VIEW_CORNER = $*
$(HANDOFF)/$(TOP_MODULE).%.lib: export VIEW_SPEF = $(HANDOFF)/$(TOP_MODULE).$*.spef
$(HANDOFF)/$(TOP_MODULE).%.lib: export VIEW_QUAD_LIB = $(HANDOFF)/quad/$(QUAD_MODULE).$*.lib
$(HANDOFF)/$(TOP_MODULE).%.lib: export VIEW_DIR = $(HANDOFF)
$(HANDOFF)/$(TOP_MODULE).lef: export VIEW_CORNER = slow
$(HANDOFF)/$(TOP_MODULE).lef: export VIEW_SPEF = $(HANDOFF)/$(TOP_MODULE).slow.spef
$(HANDOFF)/$(TOP_MODULE).lef: export VIEW_QUAD_LIB = $(HANDOFF)/quad/$(QUAD_MODULE).slow.lib
$(HANDOFF)/$(TOP_MODULE).lef: export VIEW_DIR = $(HANDOFF)
$(HANDOFF)/$(TOP_MODULE).slow.lib $(HANDOFF)/$(TOP_MODULE).lef &: $(HANDOFF)/$(TOP_MODULE).slow.spef \
        $(HANDOFF)/quad/$(QUAD_MODULE).slow.lib $(QUAD_VIEW_FILES) flow/top_views.tcl
	$(call run_stage,flow/top_views.tcl,$(HANDOFF_TOP),$(TOP_MODULE),$(TOP_SDC),$(HANDOFF)/logs/views_slow.log)
	@grep -E "^views: " $(HANDOFF)/logs/views_slow.log
$(HANDOFF)/$(TOP_MODULE).typ.lib $(HANDOFF)/$(TOP_MODULE).fast.lib: $(HANDOFF)/$(TOP_MODULE).%.lib: \
        $(HANDOFF)/$(TOP_MODULE).%.spef $(HANDOFF)/quad/$(QUAD_MODULE).%.lib $(QUAD_VIEW_FILES) flow/top_views.tcl
	$(call run_stage,flow/top_views.tcl,$(HANDOFF_TOP),$(TOP_MODULE),$(TOP_SDC),$(HANDOFF)/logs/views_$*.log)
	@grep -E "^views: " $(HANDOFF)/logs/views_$*.log
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(TOP_MODULE).,lef gds $(addsuffix .lib,$(HANDOFF_CORNERS)))
handoff-views: $(HANDOFF_VIEWS)

# Port timing of the view against flat timing over both levels, and the clocks' arrivals, at each corner
# The view's run applies the functional mode's derates as an integrator's constraints would.
ARC_LIBS_slow := $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
ARC_LIBS_typ := $(CELL_LIB_TYP) $(SRAM_LIB_TYP)
ARC_LIBS_fast := $(CELL_LIB_FAST) $(SRAM_LIB_FAST)
HANDOFF_ARCS_RUN := $(if $(HANDOFF_NAMES_RUNNER),STAGE_SCRIPT=flow/handoff_arcs.tcl) $(PNR) -exit -no_splash \
    $(or $(HANDOFF_NAMES_RUNNER),flow/handoff_arcs.tcl)
ARCS := $(HANDOFF)/arcs
$(ARCS)/$(TOP_MODULE)_model.v: $(HANDOFF_TOP)/6_final.odb scripts/port_arcs.py
	@mkdir -p $(dir $@)
	python3 scripts/port_arcs.py wrapper --netlist $(HANDOFF_TOP)/6_final.v $(if $(HANDOFF_RENAMED),--top $(TOP_MODULE)) --out $@
$(ARCS)/model_%.tsv: $(HANDOFF)/$(TOP_MODULE).%.lib $(ARCS)/$(TOP_MODULE)_model.v flow/handoff_arcs.tcl $(HANDOFF_NAMES_RUNNER)
	ARC_SOURCE=model ARC_CORNER=$* ARC_DERATES=1 ARC_LIBS="$(ARC_LIBS_$*) $<" ARC_WRAPPER=$(ARCS)/$(TOP_MODULE)_model.v \
	    ARC_TABLE=$@ NUM_CORES=$(THREADS) $(HANDOFF_ARCS_RUN) > $(ARCS)/model_$*.log 2>&1 \
	    || { tail -5 $(ARCS)/model_$*.log; exit 1; }
$(ARCS)/flat_%.tsv $(ARCS)/clocks_%.txt &: $(HANDOFF)/$(TOP_MODULE).%.spef $(HANDOFF)/$(QUAD_MODULE).%.spef flow/handoff_arcs.tcl \
        $(HANDOFF_NAMES_RUNNER)
	@mkdir -p $(ARCS)
	ARC_SOURCE=flat ARC_CORNER=$* ARC_DERATES=1 ARC_LIBS="$(ARC_LIBS_$*)" TOP_NETLIST=$(HANDOFF_TOP)/6_final.v QUAD_NETLIST=$(QUAD)/6_final.v \
	    TOP_SPEF=$(HANDOFF)/$(TOP_MODULE).$*.spef QUAD_SPEF=$(HANDOFF)/$(QUAD_MODULE).$*.spef ARC_TABLE=$(ARCS)/flat_$*.tsv \
	    ARC_CLOCKS=$(ARCS)/clocks_$*.txt NUM_CORES=$(THREADS) $(HANDOFF_ARCS_RUN) \
	    > $(ARCS)/flat_$*.log 2>&1 || { tail -5 $(ARCS)/flat_$*.log; exit 1; }
$(ARCS)/compare_%.tsv: $(ARCS)/model_%.tsv $(ARCS)/flat_%.tsv scripts/port_arcs.py
	python3 scripts/port_arcs.py compare --model $(ARCS)/model_$*.tsv --flat $(ARCS)/flat_$*.tsv --corner $* --out $@

# The view's output arcs carry no derate of their own: show what they give where none is applied
$(ARCS)/bare_%.tsv: $(HANDOFF)/$(TOP_MODULE).%.lib $(ARCS)/$(TOP_MODULE)_model.v flow/handoff_arcs.tcl $(HANDOFF_NAMES_RUNNER)
	ARC_SOURCE=model ARC_CORNER=$* ARC_DERATES=0 ARC_LIBS="$(ARC_LIBS_$*) $<" ARC_WRAPPER=$(ARCS)/$(TOP_MODULE)_model.v \
	    ARC_TABLE=$@ NUM_CORES=$(THREADS) $(HANDOFF_ARCS_RUN) > $(ARCS)/bare_$*.log 2>&1 \
	    || { tail -5 $(ARCS)/bare_$*.log; exit 1; }
$(ARCS)/compare_bare_%.tsv: $(ARCS)/bare_%.tsv $(ARCS)/flat_%.tsv scripts/port_arcs.py
	python3 scripts/port_arcs.py compare --model $(ARCS)/bare_$*.tsv --flat $(ARCS)/flat_$*.tsv --corner $* --out $@
ARC_FILES := $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(ARCS)/,model_$(corner).tsv bare_$(corner).tsv flat_$(corner).tsv \
    clocks_$(corner).txt compare_$(corner).tsv compare_bare_$(corner).tsv))
.SECONDARY: $(ARC_FILES)
handoff-arcs: $(ARC_FILES)

# Standalone constraints of each mode, timed against the originals at every corner
# sdc_timing(mode, corner, constraints, log, more variables)
define sdc_timing
	SDC_MODE=$(1) SDC_CORNER=$(2) SDC_FILE=$(3) SDC_SPEF=$(HANDOFF)/$(TOP_MODULE).$(2).spef $(5) RESULTS_DIR=$(HANDOFF_TOP) \
	    DESIGN_NAME=$(TOP_MODULE) NUM_CORES=$(THREADS) $(if $(HANDOFF_RUNNER),STAGE_SCRIPT=flow/handoff_sdc.tcl) $(PNR) -exit -no_splash \
	    $(or $(HANDOFF_RUNNER),flow/handoff_sdc.tcl) > $(4) 2>&1 \
	    || { tail -5 $(4); exit 1; }
	@grep -E "^sdc: " $(4)
endef
SDC_WORK := $(HANDOFF)/sdc
$(HANDOFF)/$(TOP_MODULE).%.sdc: constraints/$(TOP_CONFIG).%.sdc $(TOP_CONSTRAINTS) \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP_MODULE).$(corner).spef) \
        $(QUAD_VIEW_FILES) flow/handoff_sdc.tcl scripts/standalone_sdc.py $(HANDOFF_RUNNER)
	@mkdir -p $(SDC_WORK)
	$(call sdc_timing,$*,slow,$<,$(SDC_WORK)/$*_slow.original.log,SDC_ARRIVALS=$(SDC_WORK)/$*_slow.arrivals)
	$(call sdc_timing,$*,typ,$<,$(SDC_WORK)/$*_typ.original.log,SDC_ARRIVALS=$(SDC_WORK)/$*_typ.arrivals)
	$(call sdc_timing,$*,fast,$<,$(SDC_WORK)/$*_fast.original.log,SDC_ARRIVALS=$(SDC_WORK)/$*_fast.arrivals)
	python3 scripts/standalone_sdc.py expand $(if $(HANDOFF_RENAMED),--design $(TOP_MODULE)) --sdc $< --arrivals slow=$(SDC_WORK)/$*_slow.arrivals \
	    --arrivals typ=$(SDC_WORK)/$*_typ.arrivals --arrivals fast=$(SDC_WORK)/$*_fast.arrivals --out $(SDC_WORK)/$(TOP_MODULE).$*.sdc
	$(call sdc_timing,$*,slow,$(SDC_WORK)/$(TOP_MODULE).$*.sdc,$(SDC_WORK)/$*_slow.standalone.log)
	$(call sdc_timing,$*,typ,$(SDC_WORK)/$(TOP_MODULE).$*.sdc,$(SDC_WORK)/$*_typ.standalone.log)
	$(call sdc_timing,$*,fast,$(SDC_WORK)/$(TOP_MODULE).$*.sdc,$(SDC_WORK)/$*_fast.standalone.log)
	python3 scripts/standalone_sdc.py compare $(foreach corner,$(HANDOFF_CORNERS),--original $(SDC_WORK)/$*_$(corner).original.log \
	    --standalone $(SDC_WORK)/$*_$(corner).standalone.log)
	cp $(SDC_WORK)/$(TOP_MODULE).$*.sdc $@
HANDOFF_SDC := $(foreach mode,func shift mbist,$(HANDOFF)/$(TOP_MODULE).$(mode).sdc)
handoff-sdc: $(HANDOFF_SDC)

# Abstract of the top against its layout: outline, pins as placed on the edge, taps, obstructions
REPORTS := $(HANDOFF)/reports
$(REPORTS)/abstract.txt: $(HANDOFF)/$(TOP_MODULE).lef $(HANDOFF_TOP)/6_final.odb scripts/check_abstract.py
	@mkdir -p $(dir $@)
	python3 scripts/check_abstract.py --lef $< --def $(HANDOFF_TOP)/6_final.def $(if $(HANDOFF_RENAMED),--macro $(TOP_MODULE)) > $@.log; status=$$?; cat $@.log; \
	    [ $$status -eq 0 ] && mv $@.log $@

# Pin edges by link and interface, read from the layout
$(REPORTS)/pins.txt: $(HANDOFF_TOP)/6_final.odb scripts/pin_edges.py
	@mkdir -p $(dir $@)
	python3 scripts/pin_edges.py --def $(HANDOFF_TOP)/6_final.def --out $@

# Supply taps, read from the layout, with the current of each at the closing run's power
$(REPORTS)/taps.txt: $(HANDOFF_TOP)/6_final.odb scripts/power_taps.py
	@mkdir -p $(dir $@)
	python3 scripts/power_taps.py --def $(HANDOFF_TOP)/6_final.def --out $@

# Fill and density of the merged top GDS by the kit's density deck
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
DENSITY := $(REPORTS)/density
$(REPORTS)/density.txt: $(HANDOFF_TOP)/6_final.gds scripts/density_report.py
	@rm -rf $(DENSITY) && mkdir -p $(DENSITY)
	python3 $(KIT_DRC)/run_drc.py --path=$(abspath $<) --topcell=$(TOP_MODULE) --density_only --density_thr=$(THREADS) \
	    --run_dir=$(abspath $(DENSITY)) > $(DENSITY)/run.log 2>&1; echo "density: the deck ended with $$?"
	python3 scripts/density_report.py --log $$(ls $(DENSITY)/*_density.log) --report $$(ls $(DENSITY)/*_density.lyrdb) --out $@.new
	mv $@.new $@

# Spare cells of both levels
SPARE_LEFS := --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF)
$(REPORTS)/spares_top.txt: $(HANDOFF_TOP)/6_final.odb $(QUAD_VIEW_FILES) scripts/spare_report.py scripts/check_spares.py
	@mkdir -p $(dir $@)
	python3 scripts/spare_report.py --def $(HANDOFF_TOP)/6_final.def $(SPARE_LEFS) --lef $(QUAD_LEF) --level $(TOP_MODULE) \
	    --table $(REPORTS)/spares_top.tsv --summary $@.new
	python3 scripts/check_spares.py --def $(HANDOFF_TOP)/6_final.def $(SPARE_LEFS) --lef $(QUAD_LEF) > $(REPORTS)/spares_top_use.log
	grep -E "^check_spares: (used|[0-9]+ of|pass|FAIL)" $(REPORTS)/spares_top_use.log | sed 's/^check_spares: //' >> $@.new
	mv $@.new $@
$(REPORTS)/spares_quad.txt: $(QUAD)/6_final.odb scripts/spare_report.py scripts/check_spares.py
	@mkdir -p $(dir $@)
	python3 scripts/spare_report.py --def $(QUAD)/6_final.def $(SPARE_LEFS) --level $(QUAD_MODULE) \
	    --table $(REPORTS)/spares_quad.tsv --summary $@

# Static IR drop of each rail and level, from the sign-off runs
IR_QUAD ?= $(QUAD)/signoff/ir
IR_TOP ?= $(HANDOFF_TOP)/signoff/ir
$(REPORTS)/ir.txt: scripts/ir_table.py FORCE
	@mkdir -p $(dir $@)
	python3 scripts/ir_table.py --level $(QUAD_MODULE)=$(IR_QUAD) --level $(TOP_MODULE)=$(IR_TOP) --out $@

handoff-reports: $(addprefix $(REPORTS)/,abstract.txt pins.txt taps.txt spares_top.txt spares_quad.txt ir.txt density.txt)

# Everything an integrator takes, then the reports; the density run takes about five minutes
$(HANDOFF)/REVISION: FORCE
	@mkdir -p $(dir $@)
	@{ echo "$(HANDOFF_REVISION)"; echo "commit $$(git rev-parse HEAD 2>/dev/null || echo unknown)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@cat $@
# One grade's hand-off (handoff-grade); make handoff builds those of both grades and of D512 (Makefile)
handoff-grade: handoff-quad handoff-views handoff-parasitics handoff-sdc handoff-arcs handoff-reports $(HANDOFF)/REVISION

# Show that each check refuses its bad input
handoff-checks-bad:
	$(call refuse,$@ abstract,python3 scripts/check_abstract.py --lef tests/cases/bad_abstract.lef \
	    --def tests/cases/bad_abstract.def --taps 1)
	$(call refuse,$@ standalone constraints,python3 scripts/standalone_sdc.py check tests/cases/bad_standalone.sdc)
	$(call refuse,$@ density,python3 scripts/density_report.py --log tests/cases/bad_density.log \
	    --report tests/cases/bad_density.lyrdb --out $(HANDOFF)/bad_density.txt)
	$(call refuse,$@ missing rail,python3 scripts/ir_table.py --level $(TOP_MODULE)=tests/cases/ir_one_rail \
	    --out $(HANDOFF)/bad_ir.txt)
	$(call refuse,$@ missing ir folder,python3 scripts/ir_table.py --level $(TOP_MODULE)=$(HANDOFF)/no_such_run/ir \
	    --out $(HANDOFF)/bad_ir.txt)

# Port arcs of these views against another revision's hand-off, such as release 1.2's build/handoff/arcs
.PHONY: handoff-arc-changes
RELEASE_ARCS ?=
handoff-arc-changes: $(foreach corner,$(HANDOFF_CORNERS),$(ARCS)/model_$(corner).tsv)
	@test -n "$(RELEASE_ARCS)" || { echo "handoff-arc-changes: give RELEASE_ARCS, the other revision's arcs folder"; exit 2; }
	@mkdir -p $(REPORTS)
	for corner in $(HANDOFF_CORNERS); do \
	    python3 scripts/compare_arcs.py --old $(RELEASE_ARCS)/model_$$corner.tsv --new $(ARCS)/model_$$corner.tsv \
	    --corner $$corner || exit 1; done | tee $(REPORTS)/arc_changes.txt
