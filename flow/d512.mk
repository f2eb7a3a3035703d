# Derivative D512: revision 02 with 512-word capture buffers on the 512x64 SRAM, at 137.5 MHz
#
# The D512 levels are built and judged by this Makefile's own rules with GRADE=d512 (see the top of the
# Makefile): build/lsm_quad_d512 and build/lsm_top_d512, from the patched sources in build/d512
# (flow/d512_sources.mk), constraints/lsm_*_d512.*.sdc, designs/lsm_*_d512.json and
# signoff/lsm_*_d512.toml, with the settings and stage scripts of flow/d512/. The cells are named
# lsm_quad_d512 and lsm_top_d512. The netlist checks are in flow/d512_checks.mk.

.PHONY: signoff-d512 release-d512 handoff-d512 layout-d512 checks-d512 check-utilization-d512-bad

D512_MAKE := $(MAKE) --no-print-directory GRADE=d512
D512_QUAD := $(BUILD)/lsm_quad_d512
D512_TOP := $(BUILD)/lsm_top_d512

# Both levels from the sources to their sign-off runs
layout-d512: d512-sources $(D512_SRAM_KIT_COPY)
	$(D512_MAKE) signoff-quad
	$(D512_MAKE) signoff-top

# The project's checks of the D512 layouts: utilization, decap and spares of the partition (and the
# utilization check's refusal of a D512 partition ten rows taller), TM2.bR, spares and decap of the top,
# clocks across the levels, flat timing in every mode, the stricter antenna deck, flow timing against
# sign-off, the cell counts, and the netlist checks (flow/d512_checks.mk), each with its bad cases
checks-d512:
	$(D512_MAKE) checks-quad check-utilization-d512-bad checks-top flow-timing cell-counts
	$(MAKE) --no-print-directory netlist-checks-d512 netlist-checks-d512-bad sram-fault-runs-d512 sram-fault-runs-d512-bad

# A D512 partition with ten rows more than its outline, which the utilization check refuses; its log stays
# in D512's own folder, since the released chain's bad cases run beside it
check-utilization-d512-bad: VERIF := $(BUILD)/verif_d512
check-utilization-d512-bad:
	@mkdir -p $(BUILD)/verif_d512
	python3 tests/cases/extra_rows.py --def $(D512_QUAD)/6_final.def --rows 10 --out $(BUILD)/verif_d512/extra_rows.def
	$(call expect_exit,$@,1,python3 scripts/check_utilization.py --def $(BUILD)/verif_d512/extra_rows.def \
	    --settings flow/settings.tcl --settings flow/d512/settings.tcl $(ROUTED_LEFS),FAIL  utilization)

# Layout, sign-off runs and checks of the D512 levels
signoff-d512: layout-d512
	$(MAKE) --no-print-directory checks-d512

# Views and reports of derivative D512, in build/handoff_d512
handoff-d512:
	$(D512_MAKE) handoff-grade

# The release bars of both D512 levels, on the layouts that signoff-d512 judged
release-d512: d512-sources $(D512_SRAM_KIT_COPY)
	signoff run signoff/lsm_quad_d512.toml --release -j $(THREADS) --out $(D512_QUAD)/release
	signoff run signoff/lsm_top_d512.toml --release -j $(THREADS) --out $(D512_TOP)/release
