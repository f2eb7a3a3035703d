# Revision 03 sources, reference netlist, bench and reset-crossing check

# The models, netlists and expect_exit come from flow/checks.mk and flow/bist.mk, which must be included first

.PHONY: eco2-sources synth-eco2 eco2-bench eco2-bench-bad eco2-comma-bad check-rdc-eco2 check-rdc-bad

ECO2_SOURCES := $(BUILD)/eco2
ECO2 := $(BUILD)/lsm_top_eco2
ECO2_DESIGN := designs/lsm_top_eco2.json
ECO2_PATCHES := eco/eco1/rtl.patch eco/eco1/bench.patch eco/eco2/rtl.patch eco/eco2/bench.patch
ECO2_RTL := $(call design_files,$(ECO2_DESIGN))
ECO2_PATCHED := $(addprefix $(ECO2_SOURCES)/,$(wildcard rtl/*.sv tb/*.sv))
ECO2_VERIF := $(VERIF)/eco2

# Copy rtl/ and tb/ and apply revision 02's patches and revision 03's; a hunk that needs fuzz, lands at an
# offset or is rejected fails
$(ECO2_PATCHED) &: $(wildcard rtl/*.sv tb/*.sv) $(ECO2_PATCHES) scripts/apply_patches.py
	python3 scripts/apply_patches.py --copy rtl --copy tb $(foreach patch,$(ECO2_PATCHES),--patch $(patch)) \
	    --out $(ECO2_SOURCES)
	@for file in $(ECO2_PATCHED); do \
	    test -f $$file || { echo "eco2-sources: the patches made no $$file"; exit 1; }; touch $$file; done
eco2-sources: $(ECO2_PATCHED)

# Reference netlist of the top: the patched RTL synthesized with the release's script and settings
$(ECO2)/stamps/synth: $(ECO2_PATCHED) FORCE
	$(call content_stamp,$@,$(ECO2_RTL) $(TOP_CONSTRAINTS) tools/synth.tcl $(ECO2_DESIGN) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW),$(SYNTH_VERSION))
$(ECO2)/1_synth.v: $(ECO2)/stamps/synth
	$(call synthesize,lsm_top,$(ECO2)/synth,constraints/lsm_top.func.sdc,$(ECO2_RTL),lsm_quad)
	cp $(ECO2)/synth/synth.v $@
synth-eco2: $(ECO2)/1_synth.v

# Every run of the patched bench on the patched RTL
ECO2_BENCH_RUN = python3 scripts/bench_runs.py --design $(ECO2_DESIGN) $(SIM_CELLS) $(SRAM_FAULT_MODELS)
eco2-bench: $(ECO2_PATCHED) $(SRAM_KIT_COPY)
	$(ECO2_BENCH_RUN) --work $(ECO2_VERIF)/bench

# The patched bench must refuse revision 02's RTL by its ID and by a trigger accepted on a link that had
# written one word since its re-arm
eco2-bench-bad: $(ECO2_PATCHED) $(ECO1_PATCHED) $(SRAM_KIT_COPY)
	$(call expect_exit,eco2-bench-bad identity,1,$(ECO2_BENCH_RUN) --rtl-design $(ECO1_DESIGN) --run ahb \
	    --work $(ECO2_VERIF)/bench_bad,register 000 reads 4c534d02$(comma) expected 4c534d03)
	$(call expect_exit,eco2-bench-bad fill,1,$(ECO2_BENCH_RUN) --rtl-design $(ECO1_DESIGN) --run refused \
	    --work $(ECO2_VERIF)/bench_bad,had written 1 words since its re-arm)

# The comma run must refuse link 2 of each partition blind to either K28.5 form at one window position:
# the RTL of revision 03 with the files of each bad case in place of the project's
ECO2_COMMA_BAD := $(ECO2_VERIF)/comma_bad
ECO2_COMMA_FILES := rtl/lsm_comma_detect.sv rtl/lsm_lane.sv rtl/lsm_quad.sv
eco2_comma_rtl = $(foreach file,$(ECO2_RTL),--netlist $(if $(filter $(ECO2_COMMA_FILES),$(file)),$(ECO2_COMMA_BAD)/$(1)/$(file),$(file)))
eco2-comma-bad: $(ECO2_PATCHED) $(SRAM_KIT_COPY)
	@for form in minus plus; do \
	    python3 scripts/apply_patches.py --copy rtl --patch tests/cases/r03_comma_$${form}_blind.patch \
	        --out $(ECO2_COMMA_BAD)/$$form || exit 1; done
	$(call expect_exit,eco2-comma-bad negative,1,$(ECO2_BENCH_RUN) --run comma $(call eco2_comma_rtl,minus) \
	    --work $(ECO2_COMMA_BAD)/minus_run)
	$(call expect_exit,eco2-comma-bad positive,1,$(ECO2_BENCH_RUN) --run comma $(call eco2_comma_rtl,plus) \
	    --work $(ECO2_COMMA_BAD)/plus_run)
	@for form in minus plus; do \
	    log="$(ECO2_COMMA_BAD)/$${form}_run/test=comma,seed=1.log"; \
	    grep -F 'single-form commas: links 4444 not locked at 1 of 80' "$$log" || \
	        { echo "eco2-comma-bad $$form: FAIL, the single-form phase did not miss links 2, 6, 10 and 14 in $$log"; exit 1; }; \
	    echo "eco2-comma-bad $$form: PASS, the single-form phase refused it"; done

# Reset crossings of the patched top, with the two held registers of the bridge waived for their reasons
check-rdc-eco2: $(ECO2)/1_synth.v
	@mkdir -p $(ECO2)/reports
	$(RDC_CHECK) $(RDC_TOP) --waivers eco/eco2/rdc.waivers --netlist $< | tee $(ECO2)/reports/reset_crossings.txt

# Revision 02's top must fail, on the AHB reset reaching the register bank
check-rdc-bad: $(ECO1)/1_synth.v
	@mkdir -p $(ECO2_VERIF)
	$(call expect_exit,check-rdc-bad,1,$(RDC_CHECK) $(RDC_TOP) --netlist $<,source register u_ahb_regs.access_wdata)
