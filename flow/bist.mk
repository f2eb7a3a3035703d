# Memory BIST runs with a faulty SRAM

# The models, netlists and expect_exit come from flow/checks.mk, which must be included first

.PHONY: bist-fault-rtl bist-fault-netlist bist-fault-bad bist-fault

BIST_FAULT := $(VERIF)/bist_fault
BIST_CASES := tests/cases/bist_faults.csv
BIST_CASES_BAD := tests/cases/bist_faults_bad.csv

# The kit's SRAM model under a new name, for the faulty wrapper to instantiate
$(BIST_FAULT)/sram_kit.v: $(SRAM_MODEL)
	@mkdir -p $(dir $@)
	sed 's/^module RM_IHPSG13_1P_256x48_c2_bm_bist (/module RM_IHPSG13_1P_256x48_c2_bm_bist_kit (/' $< > $@
	@grep -q '^module RM_IHPSG13_1P_256x48_c2_bm_bist_kit (' $@ || { echo "bist-fault: the kit's model was not renamed"; exit 1; }

BIST_FAULT_RUN = python3 scripts/bist_fault.py --fault-model tests/cases/sram_fault.sv \
    $(SIM_CELLS) --model $(BIST_FAULT)/sram_kit.v

# Every fault of the table on the RTL, then on both levels' final netlists
bist-fault-rtl: $(BIST_FAULT)/sram_kit.v
	$(BIST_FAULT_RUN) --cases $(BIST_CASES) --work $(BIST_FAULT)/rtl
bist-fault-netlist: $(BIST_FAULT)/sram_kit.v
	$(BIST_FAULT_RUN) --cases $(BIST_CASES) --netlist $(TOP_NETLIST) --netlist $(QUAD_NETLIST) --work $(BIST_FAULT)/netlist

# A flag expected on the wrong link, and a flag expected from a model without the fault
bist-fault-bad: $(BIST_FAULT)/sram_kit.v
	$(call expect_exit,bist-fault-bad wrong_flag,1,$(BIST_FAULT_RUN) --cases $(BIST_CASES_BAD) --only wrong_flag \
	    --work $(BIST_FAULT)/bad,first run: BIST_FAIL: register 040 reads 00000040$(comma) expected 00000080)
	$(call expect_exit,bist-fault-bad missing_fault,1,$(BIST_FAULT_RUN) --cases $(BIST_CASES_BAD) --only missing_fault \
	    --work $(BIST_FAULT)/bad,first run: mbist_fail 0 with mbist_done)
	$(call expect_exit,bist-fault-bad missing,2,$(BIST_FAULT_RUN) --cases $(BIST_CASES) --netlist $(VERIF)/missing.v \
	    --work $(BIST_FAULT)/bad,does not exist)

bist-fault: bist-fault-rtl bist-fault-netlist

# The extra bench of the sign-off configurations, whose failing SRAMs are bound to the kit's model
# (tb/lsm_sram_defect.sv), on the RTL and on the synthesized and final netlists of both levels
.PHONY: extra-bench extra-bench-bad
EXTRA_BENCH_RUN = python3 scripts/extra_bench.py --config signoff/lsm_top.toml $(SIM_MODELS)
extra-bench:
	$(EXTRA_BENCH_RUN) --work $(VERIF)/extra_bench/rtl
	$(EXTRA_BENCH_RUN) --netlist $(TOP)/1_synth.v --netlist $(QUAD)/1_synth.v --work $(VERIF)/extra_bench/synth
	$(EXTRA_BENCH_RUN) --netlist $(TOP_NETLIST) --netlist $(QUAD_NETLIST) --work $(VERIF)/extra_bench/final

# Without the bound module no SRAM fails, and the runs must fail
extra-bench-bad:
	$(call expect_exit,extra-bench-bad no_fault,1,$(EXTRA_BENCH_RUN) --drop tb/lsm_sram_defect.sv \
	    --work $(VERIF)/extra_bench/bad,first run: mbist_fail 0 with mbist_done)
