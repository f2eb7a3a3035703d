# Netlist checks of both levels

.PHONY: scan-flush scan-flush-quad scan-flush-top scan-flush-bad reset-xcheck reset-xcheck-rtl reset-xcheck-netlist \
        reset-xcheck-bad netlist-latency netlist-latency-bad netlist-checks netlist-checks-bad

# Whatever final netlists exist; give other paths on the command line
QUAD_NETLIST ?= $(QUAD)/6_final.v
TOP_NETLIST ?= $(TOP)/6_final.v
VERIF := $(BUILD)/verif

# The kit's cell and SRAM models, with zero delays
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODEL := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
SIM_CELLS := --define FUNCTIONAL \
    --model $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    --model $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    --model $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_MODELS := $(SIM_CELLS) --model $(SRAM_MODEL)
SCAN_LIBERTY := --liberty $(CELL_LIB_TYP) --liberty $(SRAM_LIB_TYP)

# expect_exit(name, code, command, text): passes only where the command ends with the given exit code
# and, where a text is given, reports it. Code 1 is a fault that the check found, and 2 a check that could not run.
define expect_exit
	@echo "$(1): must end with exit code $(2)$(if $(4), and report '$(4)')"
	@mkdir -p $(VERIF)
	@( $(3) ) > $(VERIF)/expect_exit.log 2>&1; status=$$?; cat $(VERIF)/expect_exit.log; text='$(4)'; \
	if [ $$status -ne $(2) ]; then echo "$(1): FAIL, exit code $$status instead of $(2)"; exit 1; fi; \
	if [ -n "$$text" ] && ! grep -qF "$$text" $(VERIF)/expect_exit.log; then \
	    echo "$(1): FAIL, its report lacks '$$text'"; exit 1; fi; \
	echo "$(1): PASS, exit code $$status as expected"
endef

# Shift a random pattern through every chain of each level
scan-flush-quad:
	python3 scripts/scan_flush.py --netlist $(QUAD_NETLIST) --top lsm_quad $(SCAN_LIBERTY) $(SIM_MODELS) \
	    --clock clk_core --reset sp_rst_n --work $(VERIF)/scan_flush_quad
scan-flush-top:
	python3 scripts/scan_flush.py --netlist $(TOP_NETLIST) --netlist $(QUAD_NETLIST) --top lsm_top $(SCAN_LIBERTY) \
	    $(SIM_MODELS) --clock clk_core --clock clk_ahb --reset rst_core_n --reset rst_ahb_n --work $(VERIF)/scan_flush_top
scan-flush: scan-flush-quad scan-flush-top

# Bad copies of the partition netlist, a netlist without scan, a missing netlist and a model that does not compile
SCAN_BAD := $(VERIF)/scan_flush_bad
SCAN_BAD_RUN = python3 scripts/scan_flush.py --top lsm_quad $(SCAN_LIBERTY) $(SIM_MODELS) --clock clk_core \
    --reset sp_rst_n --work $(SCAN_BAD)/$(1) --netlist $(2)
scan-flush-bad:
	python3 tests/cases/scan_flush_bad.py --netlist $(QUAD_NETLIST) --top lsm_quad $(SCAN_LIBERTY) --out $(SCAN_BAD)
	$(call expect_exit,scan-flush-bad broken_chain,1,$(call SCAN_BAD_RUN,broken_chain,$(SCAN_BAD)/broken_chain.v),is tied to 0)
	$(call expect_exit,scan-flush-bad swapped_pair,1,$(call SCAN_BAD_RUN,swapped_pair,$(SCAN_BAD)/swapped_pair.v),lies on no chain)
	$(call expect_exit,scan-flush-bad scan_enable_low,1,$(call SCAN_BAD_RUN,scan_enable_low,$(SCAN_BAD)/scan_enable_low.v),did not shift)
	$(call expect_exit,scan-flush-bad gate_test_low,1,$(call SCAN_BAD_RUN,gate_test_low,$(SCAN_BAD)/gate_test_low.v),did not shift)
	$(call expect_exit,scan-flush-bad missing,2,$(call SCAN_BAD_RUN,missing,$(SCAN_BAD)/missing.v),does not exist)
	$(call expect_exit,scan-flush-bad no_scan,2,$(call SCAN_BAD_RUN,no_scan,$(QUAD)/1_synth.v),has no scan flip-flops)
	$(call expect_exit,scan-flush-bad broken_model,2,$(call SCAN_BAD_RUN,broken_model,$(QUAD_NETLIST)) \
	    --model $(SCAN_BAD)/broken_model.v,the simulator ended with exit code)

# Four-state reset check of both levels, on the RTL and on the final netlists
reset-xcheck-rtl:
	python3 scripts/reset_xcheck.py --level top $(SIM_MODELS) --work $(VERIF)/reset_xcheck_rtl_top
	python3 scripts/reset_xcheck.py --level quad $(SIM_MODELS) --work $(VERIF)/reset_xcheck_rtl_quad
reset-xcheck-netlist:
	python3 scripts/reset_xcheck.py --level top --netlist $(TOP_NETLIST) --netlist $(QUAD_NETLIST) $(SIM_MODELS) \
	    --work $(VERIF)/reset_xcheck_netlist_top
	python3 scripts/reset_xcheck.py --level quad --netlist $(QUAD_NETLIST) $(SIM_MODELS) \
	    --work $(VERIF)/reset_xcheck_netlist_quad
reset-xcheck: reset-xcheck-rtl reset-xcheck-netlist
reset-xcheck-bad:
	$(call expect_exit,reset-xcheck-bad mbist_done,1,python3 scripts/reset_xcheck.py --level top $(SIM_MODELS) \
	    --patch tests/cases/reset_xcheck_mbist_done.patch --work $(VERIF)/reset_xcheck_bad_top,mbist_done unknown at)
	$(call expect_exit,reset-xcheck-bad bist_fail,1,python3 scripts/reset_xcheck.py --level quad $(SIM_MODELS) \
	    --patch tests/cases/reset_xcheck_bist_fail.patch --work $(VERIF)/reset_xcheck_bad_quad,sp_bist_fail unknown at)
	$(call expect_exit,reset-xcheck-bad missing,2,python3 scripts/reset_xcheck.py --level quad $(SIM_MODELS) \
	    --netlist $(VERIF)/missing.v --work $(VERIF)/reset_xcheck_missing,does not exist)

# Latency and BIST runs of the testbench on the final netlists
# Each run also goes on the RTL first, so that a fault of the bench shows as such.
netlist-latency:
	python3 scripts/netlist_latency.py --rtl-too --netlist $(TOP_NETLIST) --netlist $(QUAD_NETLIST) $(SIM_MODELS) \
	    --work $(VERIF)/netlist_latency

# The partition netlist behind a wrapper that makes one link late, by its raw word or by its freeze,
# and an SRAM model with one read bit stuck low
LATENCY_BAD := $(VERIF)/netlist_latency_bad
netlist-latency-bad:
	@mkdir -p $(LATENCY_BAD)
	sed 's/^module lsm_quad (/module lsm_quad_netlist (/' $(QUAD_NETLIST) > $(LATENCY_BAD)/lsm_quad_netlist.v
	$(call expect_exit,netlist-latency-bad late_link,1,python3 scripts/netlist_latency.py --run comma \
	    --netlist $(TOP_NETLIST) --netlist $(LATENCY_BAD)/lsm_quad_netlist.v --netlist tests/cases/late_link_quad.sv \
	    $(SIM_MODELS) --work $(LATENCY_BAD)/late_link,run comma: FAIL)
	$(call expect_exit,netlist-latency-bad late_freeze,1,python3 scripts/netlist_latency.py --run windows \
	    --netlist $(TOP_NETLIST) --netlist $(LATENCY_BAD)/lsm_quad_netlist.v --netlist tests/cases/late_freeze_quad.sv \
	    $(SIM_MODELS) --work $(LATENCY_BAD)/late_freeze,freeze_latency_cycles 5)
	sed 's/^module RM_IHPSG13_1P_256x48_c2_bm_bist (/module RM_IHPSG13_1P_256x48_c2_bm_bist_kit (/' $(SRAM_MODEL) \
	    > $(LATENCY_BAD)/sram_kit.v
	$(call expect_exit,netlist-latency-bad sram_stuck_bit,1,python3 scripts/netlist_latency.py --run bist \
	    --netlist $(TOP_NETLIST) --netlist $(QUAD_NETLIST) $(SIM_CELLS) --model $(LATENCY_BAD)/sram_kit.v \
	    --model tests/cases/sram_stuck_bit.sv --work $(LATENCY_BAD)/sram_stuck_bit,mbist_fail set)
	$(call expect_exit,netlist-latency-bad missing,2,python3 scripts/netlist_latency.py --netlist $(VERIF)/missing.v \
	    $(SIM_MODELS) --work $(LATENCY_BAD)/missing,does not exist)

netlist-checks: scan-flush reset-xcheck netlist-latency
netlist-checks-bad: scan-flush-bad reset-xcheck-bad netlist-latency-bad
