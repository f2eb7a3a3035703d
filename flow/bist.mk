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

# Copy the kit's SRAM model under new names for the project's fault model to wrap. Both sign-off
# configurations name this path (SRAM_KIT_COPY) as the SRAM's model, so it must exist before any sign-off run.
SRAM_KIT_SOURCES := $(PLATFORM_DIR)/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
.PHONY: sram-model
sram-model: $(SRAM_KIT_COPY)
$(SRAM_KIT_COPY): $(SRAM_KIT_SOURCES)
	@mkdir -p $(dir $@)
	sed -e 's/^module RM_IHPSG13_1P_256x48_c2_bm_bist (/module RM_IHPSG13_1P_256x48_c2_bm_bist_kit (/' \
	    -e 's/^\( *\)SRAM_1P_behavioral_bm_bist #(/\1SRAM_1P_behavioral_bm_bist_kit #(/' $(word 1,$^) > $@.new
	sed 's/^module SRAM_1P_behavioral_bm_bist (/module SRAM_1P_behavioral_bm_bist_kit (/' $(word 2,$^) >> $@.new
	@test "$$(grep -c '^module RM_IHPSG13_1P_256x48_c2_bm_bist_kit (' $@.new)" = 1 \
	    && test "$$(grep -c '^ *SRAM_1P_behavioral_bm_bist_kit #(' $@.new)" = 2 \
	    && test "$$(grep -c '^module SRAM_1P_behavioral_bm_bist_kit (' $@.new)" = 1 \
	    && ! grep -qE '(^|[^_[:alnum:]])(RM_IHPSG13_1P_256x48_c2_bm_bist|SRAM_1P_behavioral_bm_bist) *[(#]' $@.new \
	    || { echo "sram-model: the kit's model was not renamed as expected"; exit 1; }
	mv $@.new $@

# The bench's runs with failing SRAMs in the simulator, in four states, on the RTL and on the synthesized and
# final netlists of both levels; with the kit's model in place of the project's they must fail
.PHONY: sram-fault-runs sram-fault-runs-bad
SRAM_FAULT_RUN = python3 scripts/sram_fault_runs.py $(SIM_CELLS)
SRAM_FAULT_MODELS := --model tb/lsm_sram_model.sv --model $(SRAM_KIT_COPY)
sram-fault-runs: $(SRAM_KIT_COPY)
	$(SRAM_FAULT_RUN) $(SRAM_FAULT_MODELS) --work $(VERIF)/sram_fault_runs/rtl
	$(SRAM_FAULT_RUN) $(SRAM_FAULT_MODELS) --netlist $(TOP)/1_synth.v --netlist $(QUAD)/1_synth.v \
	    --work $(VERIF)/sram_fault_runs/synth
	$(SRAM_FAULT_RUN) $(SRAM_FAULT_MODELS) --netlist $(TOP_NETLIST) --netlist $(QUAD_NETLIST) \
	    --work $(VERIF)/sram_fault_runs/final

sram-fault-runs-bad:
	$(call expect_exit,sram-fault-runs-bad kit_model,1,$(SRAM_FAULT_RUN) --model $(SRAM_MODEL) \
	    --work $(VERIF)/sram_fault_runs/bad,first run: mbist_fail 0 with mbist_done)

