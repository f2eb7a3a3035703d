# Revision 03 at 137.5 MHz and at speed grade S150

.PHONY: layout-r03 layout-s150_r03 checks-r03 checks-s150_r03 signoff-r03 signoff-s150_r03 release-r03 \
        release-s150_r03 handoff-r03 handoff-s150_r03 netlist-checks-r03 netlist-checks-s150_r03 \
        sram-fault-runs-r03 sram-fault-runs-s150_r03

R03_GRADES := r03 s150_r03
r03_make = $(MAKE) --no-print-directory GRADE=$(1)

# Released layouts whose ports, pins, pin order and outline each grade's sign-off holds it to; the 137.5 MHz
# top is held to revision 02's, which ECO 1 writes apart from release 1.2's
R03_STARTS_r03 := $(BUILD)/lsm_quad/6_final.def $(BUILD)/lsm_top_eco1/6_final.def
R03_STARTS_s150_r03 := $(BUILD)/lsm_quad_s150/6_final.def $(BUILD)/lsm_top_s150/6_final.def

# Both levels from the sources to their sign-off runs
layout-r03 layout-s150_r03: layout-%: eco2-sources $(SRAM_KIT_COPY)
	$(call r03_make,$*) r03-starts
	$(call r03_make,$*) signoff-quad
	$(call r03_make,$*) signoff-top

# The project's checks of the layouts, as for S150, with revision 03's bench in the netlist checks
checks-r03 checks-s150_r03: checks-%:
	$(call r03_make,$*) checks-quad r03-check-utilization-bad checks-top flow-timing cell-counts
	$(call r03_make,$*) r03-netlist-checks r03-sram-fault-runs

netlist-checks-r03 netlist-checks-s150_r03: netlist-checks-%: eco2-sources $(SRAM_KIT_COPY)
	$(call r03_make,$*) r03-netlist-checks
sram-fault-runs-r03 sram-fault-runs-s150_r03: sram-fault-runs-%: eco2-sources $(SRAM_KIT_COPY)
	$(call r03_make,$*) r03-sram-fault-runs

# Layout, sign-off runs and checks
signoff-r03 signoff-s150_r03: signoff-%: layout-%
	$(MAKE) --no-print-directory checks-$*

# The release bars of both levels, on the layouts that the sign-off runs judged
release-r03 release-s150_r03: release-%: eco2-sources $(SRAM_KIT_COPY)
	signoff run signoff/lsm_quad_$*.toml --release -j $(THREADS) --out $(BUILD)/lsm_quad_$*/release
	signoff run signoff/lsm_top_$*.toml --release -j $(THREADS) --out $(BUILD)/lsm_top_$*/release

# Views and reports, in build/handoff_r03 and build/handoff_s150_r03
handoff-r03 handoff-s150_r03: handoff-%:
	$(call r03_make,$*) handoff-grade

# Targets of one grade, made with its GRADE by the targets above
ifneq ($(filter $(R03_GRADES),$(GRADE)),)
.PHONY: r03-starts r03-check-utilization-bad r03-scan-flush r03-reset-xcheck r03-netlist-latency r03-bist-fault \
        r03-change-netlist r03-netlist-checks r03-sram-fault-runs

R03_VERIF := $(BUILD)/verif_$(GRADE)
R03_NETLISTS := --netlist $(TOP)/6_final.v --netlist $(QUAD)/6_final.v
HANDOFF_REVISION := speed grade $(if $(filter s150_r03,$(GRADE)),S150 (150 MHz),137.5 MHz): revision 03 \
    (ID 32'h4C53_4D03)$(comma) laid out again at both levels

# Stop before the sign-off runs where a released layout that they compare with is missing
r03-starts:
	@for def in $(R03_STARTS_$(GRADE)); do test -s $$def || \
	    { echo "r03: $$def is missing; build that released layout first"; exit 2; }; done

# A partition with ten rows more than its outline: about 46% utilization, which the check refuses
r03-check-utilization-bad: VERIF := $(R03_VERIF)
r03-check-utilization-bad:
	@mkdir -p $(R03_VERIF)
	python3 tests/cases/extra_rows.py --def $(QUAD)/6_final.def --rows 10 --out $(R03_VERIF)/extra_rows.def
	$(call expect_exit,$@,1,python3 scripts/check_utilization.py --def $(R03_VERIF)/extra_rows.def \
	    $(QUAD_SETTINGS) $(ROUTED_LEFS),FAIL  utilization 46)

# Scan flush of every chain of each level
r03-scan-flush:
	python3 scripts/scan_flush.py --netlist $(QUAD)/6_final.v --top lsm_quad $(SCAN_LIBERTY) $(SIM_MODELS) \
	    --clock clk_core --reset sp_rst_n --work $(R03_VERIF)/scan_flush_quad
	python3 scripts/scan_flush.py $(R03_NETLISTS) --top lsm_top $(SCAN_LIBERTY) $(SIM_MODELS) \
	    --clock clk_core --clock clk_ahb --reset rst_core_n --reset rst_ahb_n --work $(R03_VERIF)/scan_flush_top

# Four-state reset check of both levels, on revision 03's RTL and on the final netlists
r03-reset-xcheck: eco2-sources
	python3 scripts/reset_xcheck.py --level top --design $(TOP_DESIGN) $(SIM_MODELS) --work $(R03_VERIF)/reset_xcheck_rtl_top
	python3 scripts/reset_xcheck.py --level quad --design $(QUAD_DESIGN) $(SIM_MODELS) --work $(R03_VERIF)/reset_xcheck_rtl_quad
	python3 scripts/reset_xcheck.py --level top $(R03_NETLISTS) $(SIM_MODELS) --work $(R03_VERIF)/reset_xcheck_netlist_top
	python3 scripts/reset_xcheck.py --level quad --netlist $(QUAD)/6_final.v $(SIM_MODELS) \
	    --work $(R03_VERIF)/reset_xcheck_netlist_quad

# Link and freeze latencies and the BIST run of revision 03's bench, on the RTL and then the netlists
r03-netlist-latency: eco2-sources
	python3 scripts/netlist_latency.py --design $(TOP_DESIGN) --rtl-too $(R03_NETLISTS) $(SIM_MODELS) \
	    --work $(R03_VERIF)/netlist_latency

# Rename the kit's SRAM model in the grade's own folder, for the faulty model to wrap
$(R03_VERIF)/sram_kit.v: $(SRAM_MODEL)
	@mkdir -p $(dir $@)
	sed 's/^module RM_IHPSG13_1P_256x48_c2_bm_bist (/module RM_IHPSG13_1P_256x48_c2_bm_bist_kit (/' $< > $@.new
	@grep -q '^module RM_IHPSG13_1P_256x48_c2_bm_bist_kit (' $@.new || { echo "r03: the kit's model was not renamed"; exit 1; }
	mv $@.new $@

# BIST with one faulty SRAM on both levels' netlists
r03-bist-fault: eco2-sources $(R03_VERIF)/sram_kit.v
	python3 scripts/bist_fault.py --fault-model tests/cases/sram_fault.sv $(SIM_CELLS) --model $(R03_VERIF)/sram_kit.v \
	    --design $(TOP_DESIGN) --cases $(BIST_CASES) $(R03_NETLISTS) --work $(R03_VERIF)/bist_fault

# Revision 03's own runs on the netlists: the ID, the fill count at a re-arm under a request in every cycle,
# and the comma run with each K28.5 form alone
r03-change-netlist: eco2-sources $(SRAM_KIT_COPY)
	python3 scripts/bench_runs.py --design $(TOP_DESIGN) $(SIM_CELLS) $(SRAM_FAULT_MODELS) --run ahb --run refused --run comma \
	    $(R03_NETLISTS) --work $(R03_VERIF)/change_netlist

r03-netlist-checks: r03-scan-flush r03-reset-xcheck r03-netlist-latency r03-bist-fault r03-change-netlist

# The bench's runs with failing SRAMs on the RTL and on the synthesized and final netlists
r03-sram-fault-runs: eco2-sources $(SRAM_KIT_COPY)
	$(SRAM_FAULT_RUN) --design $(TOP_DESIGN) $(SRAM_FAULT_MODELS) --work $(R03_VERIF)/sram_fault_runs/rtl
	$(SRAM_FAULT_RUN) --design $(TOP_DESIGN) $(SRAM_FAULT_MODELS) --netlist $(TOP)/1_synth.v --netlist $(QUAD)/1_synth.v \
	    --work $(R03_VERIF)/sram_fault_runs/synth
	$(SRAM_FAULT_RUN) --design $(TOP_DESIGN) $(SRAM_FAULT_MODELS) $(R03_NETLISTS) --work $(R03_VERIF)/sram_fault_runs/final
endif
