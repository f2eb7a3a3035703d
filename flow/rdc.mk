# Reset-domain crossing check of the synthesized tops

# The netlists and expect_exit come from the Makefile and flow/checks.mk, which must be included first

.PHONY: check-rdc-cases check-rdc-d512

# Function mode holds the scan enable and test mode low. The pattern takes the first stage of each
# lsm_sync, such as u_ahb_regs.u_ack_sync.stage1, and of each lsm_reset_sync, whose input is tied high.
RDC_CHECK := python3 scripts/check_reset_crossings.py --liberty $(CELL_LIB_SLOW) --black-box $(QUAD_MODULE) \
    --static scan_en=0 --static test_mode=0 --sync-first-stage '*u_*sync.stage1*'
RDC_TOP := --top $(TOP_MODULE) --reset rst_core_n --reset rst_ahb_n
RDC_CASE := $(RDC_CHECK) --top rdc_case --reset rst_a_n --reset rst_b_n
RDC_VERIF := $(VERIF)/rdc

# A crossing between two reset domains, the same mended, the crossing waived, and three inputs that
# the check must refuse to judge: a missing netlist, a cell that nothing defines and a missing reset port
check-rdc-cases:
	@mkdir -p $(RDC_VERIF)
	$(call expect_exit,check-rdc-cases bad,1,$(RDC_CASE) --netlist tests/cases/rdc_bad.v,<- register u_a_data.q)
	$(call expect_exit,check-rdc-cases good,0,$(RDC_CASE) --netlist tests/cases/rdc_good.v,reset crossings: PASS)
	$(call expect_exit,check-rdc-cases waived,0,$(RDC_CASE) --netlist tests/cases/rdc_bad.v \
	    --waivers tests/cases/rdc_bad.waivers,1 waived)
	$(call expect_exit,check-rdc-cases missing,2,$(RDC_CASE) --netlist $(RDC_VERIF)/missing.v,does not exist)
	sed 's/sg13g2_mux2_1 u_a_reset_mux/sg13g2_mux2_9 u_a_reset_mux/' tests/cases/rdc_bad.v > $(RDC_VERIF)/unknown_cell.v
	$(call expect_exit,check-rdc-cases unknown cell,2,$(RDC_CASE) --netlist $(RDC_VERIF)/unknown_cell.v,sg13g2_mux2_9)
	$(call expect_exit,check-rdc-cases no reset port,2,$(RDC_CHECK) --top rdc_case --reset rst_a_n --reset rst_c_n \
	    --netlist tests/cases/rdc_good.v,no input port rst_c_n)

# Derivative D512's top, whose bridge is revision 03's
check-rdc-d512: $(BUILD)/lsm_top_d512/1_synth.v
	@mkdir -p $(BUILD)/lsm_top_d512/reports
	python3 scripts/check_reset_crossings.py --liberty $(CELL_LIB_SLOW) --black-box lsm_quad_d512 \
	    --static scan_en=0 --static test_mode=0 --sync-first-stage '*u_*sync.stage1*' --top lsm_top_d512 \
	    --reset rst_core_n --reset rst_ahb_n --waivers eco/eco2/rdc.waivers --netlist $< \
	    | tee $(BUILD)/lsm_top_d512/reports/reset_crossings.txt
