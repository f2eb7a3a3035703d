# Derivative D512: revision 02's netlist checks on the 512-word levels
#
# The models and expect_exit come from flow/checks.mk and flow/bist.mk, and the patched sources, bench and
# renamed 512x64 kit model from flow/d512_sources.mk, which must be included first. The checks read D512's
# cell names, the 512x64 SRAM and the patched benches of build/d512, and write to build/verif_d512 alone.

.PHONY: netlist-checks-d512 netlist-checks-d512-bad scan-flush-quad-d512 scan-flush-top-d512 scan-flush-d512 \
        scan-flush-d512-bad reset-xcheck-rtl-d512 reset-xcheck-netlist-d512 reset-xcheck-d512 reset-xcheck-d512-bad \
        netlist-latency-d512 netlist-latency-d512-bad bist-fault-rtl-d512 bist-fault-netlist-d512 bist-fault-d512 \
        bist-fault-d512-bad d512-change-netlist d512-change-bad sram-fault-runs-d512 sram-fault-runs-d512-bad

D512_QUAD := $(BUILD)/lsm_quad_d512
D512_TOP := $(BUILD)/lsm_top_d512
D512_QUAD_DESIGN := designs/lsm_quad_d512.json
D512_TOP_DESIGN := designs/lsm_top_d512.json
D512_VERIF := $(BUILD)/verif_d512

# Final netlists by default; give the synthesized ones or others on the command line. The synthesized
# netlists have no scan chains yet, so the scan flush refuses them.
D512_QUAD_NETLIST ?= $(D512_QUAD)/6_final.v
D512_TOP_NETLIST ?= $(D512_TOP)/6_final.v
D512_NETLISTS = --netlist $(D512_TOP_NETLIST) --netlist $(D512_QUAD_NETLIST)

# The kit's 512x64 SRAM model and views
D512_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
D512_SRAM_MODEL := $(KIT_REF)/sg13g2_sram/verilog/$(D512_SRAM).v
D512_SIM_MODELS := $(SIM_CELLS) --model $(D512_SRAM_MODEL)
D512_SCAN_LIBERTY := --liberty $(CELL_LIB_TYP) --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(D512_SRAM)_typ_1p20V_25C.lib

# The bad cases name this folder for expect_exit's log, so that they run beside the released ones
netlist-checks-d512-bad scan-flush-d512-bad reset-xcheck-d512-bad netlist-latency-d512-bad bist-fault-d512-bad \
d512-change-bad sram-fault-runs-d512-bad: VERIF := $(D512_VERIF)

# Scan flush of every chain of each level
scan-flush-quad-d512:
	python3 scripts/scan_flush.py --netlist $(D512_QUAD_NETLIST) --top lsm_quad_d512 $(D512_SCAN_LIBERTY) $(D512_SIM_MODELS) \
	    --clock clk_core --reset sp_rst_n --work $(D512_VERIF)/scan_flush_quad
scan-flush-top-d512:
	python3 scripts/scan_flush.py $(D512_NETLISTS) --top lsm_top_d512 $(D512_SCAN_LIBERTY) $(D512_SIM_MODELS) \
	    --clock clk_core --clock clk_ahb --reset rst_core_n --reset rst_ahb_n --work $(D512_VERIF)/scan_flush_top
scan-flush-d512: scan-flush-quad-d512 scan-flush-top-d512

# Bad copies of the partition netlist, a netlist without scan, a missing netlist and a model that does not compile
D512_SCAN_BAD := $(D512_VERIF)/scan_flush_bad
D512_SCAN_BAD_RUN = python3 scripts/scan_flush.py --top lsm_quad_d512 $(D512_SCAN_LIBERTY) $(D512_SIM_MODELS) \
    --clock clk_core --reset sp_rst_n --work $(D512_SCAN_BAD)/$(1) --netlist $(2)
scan-flush-d512-bad:
	python3 tests/cases/scan_flush_bad.py --netlist $(D512_QUAD_NETLIST) --top lsm_quad_d512 $(D512_SCAN_LIBERTY) \
	    --out $(D512_SCAN_BAD)
	$(call expect_exit,scan-flush-d512-bad broken_chain,1,$(call D512_SCAN_BAD_RUN,broken_chain,$(D512_SCAN_BAD)/broken_chain.v),is tied to 0)
	$(call expect_exit,scan-flush-d512-bad swapped_pair,1,$(call D512_SCAN_BAD_RUN,swapped_pair,$(D512_SCAN_BAD)/swapped_pair.v),lies on no chain)
	$(call expect_exit,scan-flush-d512-bad scan_enable_low,1,$(call D512_SCAN_BAD_RUN,scan_enable_low,$(D512_SCAN_BAD)/scan_enable_low.v),did not shift)
	$(call expect_exit,scan-flush-d512-bad gate_test_low,1,$(call D512_SCAN_BAD_RUN,gate_test_low,$(D512_SCAN_BAD)/gate_test_low.v),did not shift)
	$(call expect_exit,scan-flush-d512-bad missing,2,$(call D512_SCAN_BAD_RUN,missing,$(D512_SCAN_BAD)/missing.v),does not exist)
	$(call expect_exit,scan-flush-d512-bad no_scan,2,$(call D512_SCAN_BAD_RUN,no_scan,$(D512_QUAD)/1_synth.v),has no scan flip-flops)
	$(call expect_exit,scan-flush-d512-bad broken_model,2,$(call D512_SCAN_BAD_RUN,broken_model,$(D512_QUAD_NETLIST)) \
	    --model $(D512_SCAN_BAD)/broken_model.v,the simulator ended with exit code)

# Four-state reset check of both levels, on the RTL and on the netlists, with the patched reset benches
D512_RESET_BENCH := $(D512_SOURCES)/tb/reset_xcheck_tb.sv
D512_RESET_RUN = python3 scripts/reset_xcheck.py --bench $(D512_RESET_BENCH) $(D512_SIM_MODELS)
reset-xcheck-rtl-d512: $(D512_PATCHED)
	$(D512_RESET_RUN) --level top --design $(D512_TOP_DESIGN) --work $(D512_VERIF)/reset_xcheck_rtl_top
	$(D512_RESET_RUN) --level quad --design $(D512_QUAD_DESIGN) --work $(D512_VERIF)/reset_xcheck_rtl_quad
reset-xcheck-netlist-d512: $(D512_PATCHED)
	$(D512_RESET_RUN) --level top $(D512_NETLISTS) --work $(D512_VERIF)/reset_xcheck_netlist_top
	$(D512_RESET_RUN) --level quad --netlist $(D512_QUAD_NETLIST) --work $(D512_VERIF)/reset_xcheck_netlist_quad
reset-xcheck-d512: reset-xcheck-rtl-d512 reset-xcheck-netlist-d512

# The released bad patches name rtl/ and revision 02's lines, so D512 has its own against build/d512
reset-xcheck-d512-bad: $(D512_PATCHED)
	$(call expect_exit,reset-xcheck-d512-bad mbist_done,1,$(D512_RESET_RUN) --level top --design $(D512_TOP_DESIGN) \
	    --patch tests/cases/reset_xcheck_d512_mbist_done.patch --work $(D512_VERIF)/reset_xcheck_bad_top,mbist_done unknown at)
	$(call expect_exit,reset-xcheck-d512-bad bist_fail,1,$(D512_RESET_RUN) --level quad --design $(D512_QUAD_DESIGN) \
	    --patch tests/cases/reset_xcheck_d512_bist_fail.patch --work $(D512_VERIF)/reset_xcheck_bad_quad,sp_bist_fail unknown at)
	$(call expect_exit,reset-xcheck-d512-bad missing,2,$(D512_RESET_RUN) --level quad \
	    --netlist $(D512_VERIF)/missing.v --work $(D512_VERIF)/reset_xcheck_missing,does not exist)

# Link and freeze latencies and the BIST run of D512's bench on the netlists, each on the RTL first
netlist-latency-d512: $(D512_PATCHED)
	python3 scripts/netlist_latency.py --design $(D512_TOP_DESIGN) --rtl-too $(D512_NETLISTS) $(D512_SIM_MODELS) \
	    --work $(D512_VERIF)/netlist_latency

# The kit's 512x64 model with only its own module renamed, for the faulty models of this folder to wrap
$(D512_VERIF)/sram_kit.v: $(D512_SRAM_MODEL)
	@mkdir -p $(dir $@)
	sed 's/^module $(D512_SRAM) (/module $(D512_SRAM)_kit (/' $< > $@
	@grep -q '^module $(D512_SRAM)_kit (' $@ || { echo "d512 checks: the kit's model was not renamed"; rm -f $@; exit 1; }

# The partition netlist behind a wrapper that makes one link late, by its raw word or by its freeze, and an
# SRAM model with bit 53 stuck low, which only BIST reads
D512_LATENCY_BAD := $(D512_VERIF)/netlist_latency_bad
D512_LATENCY_RUN = python3 scripts/netlist_latency.py --design $(D512_TOP_DESIGN)
netlist-latency-d512-bad: $(D512_PATCHED) $(D512_VERIF)/sram_kit.v
	@mkdir -p $(D512_LATENCY_BAD)
	sed 's/^module lsm_quad_d512 *(/module lsm_quad_d512_netlist (/' $(D512_QUAD_NETLIST) > $(D512_LATENCY_BAD)/lsm_quad_d512_netlist.v
	@grep -q '^module lsm_quad_d512_netlist (' $(D512_LATENCY_BAD)/lsm_quad_d512_netlist.v \
	    || { echo "netlist-latency-d512-bad: $(D512_QUAD_NETLIST) has no module lsm_quad_d512 to rename"; exit 2; }
	$(call expect_exit,netlist-latency-d512-bad late_link,1,$(D512_LATENCY_RUN) --run comma --netlist $(D512_TOP_NETLIST) \
	    --netlist $(D512_LATENCY_BAD)/lsm_quad_d512_netlist.v --netlist tests/cases/late_link_quad_d512.sv \
	    $(D512_SIM_MODELS) --work $(D512_LATENCY_BAD)/late_link,run comma: FAIL)
	$(call expect_exit,netlist-latency-d512-bad late_freeze,1,$(D512_LATENCY_RUN) --run windows --netlist $(D512_TOP_NETLIST) \
	    --netlist $(D512_LATENCY_BAD)/lsm_quad_d512_netlist.v --netlist tests/cases/late_freeze_quad_d512.sv \
	    $(D512_SIM_MODELS) --work $(D512_LATENCY_BAD)/late_freeze,freeze_latency_cycles 5)
	$(call expect_exit,netlist-latency-d512-bad sram_stuck_bit,1,$(D512_LATENCY_RUN) --run bist $(D512_NETLISTS) \
	    $(SIM_CELLS) --model $(D512_VERIF)/sram_kit.v --model tests/cases/sram_stuck_bit_d512.sv \
	    --work $(D512_LATENCY_BAD)/sram_stuck_bit,mbist_fail set)
	$(call expect_exit,netlist-latency-d512-bad missing,2,$(D512_LATENCY_RUN) --netlist $(D512_VERIF)/missing.v \
	    $(D512_SIM_MODELS) --work $(D512_LATENCY_BAD)/missing,does not exist)

# BIST with one faulty 512x64 SRAM, on the RTL and on the netlists; the table places faults in words
# above 255, and in bits 48 to 63, which only BIST writes and reads
D512_BIST_CASES := tests/cases/bist_faults_d512.csv
D512_BIST_RUN = python3 scripts/bist_fault.py --design $(D512_TOP_DESIGN) --fault-model tests/cases/sram_fault_d512.sv \
    --words 512 --bits 64 $(SIM_CELLS) --model $(D512_VERIF)/sram_kit.v
bist-fault-rtl-d512: $(D512_PATCHED) $(D512_VERIF)/sram_kit.v
	$(D512_BIST_RUN) --cases $(D512_BIST_CASES) --work $(D512_VERIF)/bist_fault/rtl
bist-fault-netlist-d512: $(D512_PATCHED) $(D512_VERIF)/sram_kit.v
	$(D512_BIST_RUN) --cases $(D512_BIST_CASES) $(D512_NETLISTS) --work $(D512_VERIF)/bist_fault/netlist
bist-fault-d512: bist-fault-rtl-d512 bist-fault-netlist-d512

# A flag expected on the wrong link, a flag expected from a model without the fault, a table with a word
# beyond the SRAM, and a missing netlist
bist-fault-d512-bad: $(D512_PATCHED) $(D512_VERIF)/sram_kit.v
	@mkdir -p $(D512_VERIF)/bist_fault/bad
	$(call expect_exit,bist-fault-d512-bad wrong_flag,1,$(D512_BIST_RUN) --cases $(BIST_CASES_BAD) --only wrong_flag \
	    --work $(D512_VERIF)/bist_fault/bad,first run: BIST_FAIL: register 040 reads 00000040$(comma) expected 00000080)
	$(call expect_exit,bist-fault-d512-bad missing_fault,1,$(D512_BIST_RUN) --cases $(BIST_CASES_BAD) --only missing_fault \
	    --work $(D512_VERIF)/bist_fault/bad,first run: mbist_fail 0 with mbist_done)
	{ head -n 1 $(D512_BIST_CASES); echo "word_512,stuck0,3,512,0,5,3"; } > $(D512_VERIF)/bist_fault/bad/word_512.csv
	$(call expect_exit,bist-fault-d512-bad word_512,2,$(D512_BIST_RUN) --cases $(D512_VERIF)/bist_fault/bad/word_512.csv \
	    --work $(D512_VERIF)/bist_fault/bad,outside the 512 x 64 SRAM)
	$(call expect_exit,bist-fault-d512-bad missing,2,$(D512_BIST_RUN) --cases $(D512_BIST_CASES) \
	    --netlist $(D512_VERIF)/missing.v --work $(D512_VERIF)/bist_fault/bad,does not exist)

# The changes of revisions 02 and 03, the ID, the header lock bit and the fill at a re-arm, and the comma run
# with each K28.5 form alone, with D512's bench and SRAM model on the netlists
D512_SRAM_FAULT_MODELS := --model $(D512_SOURCES)/tb/lsm_sram_model.sv --model $(D512_SRAM_KIT_COPY)
d512-change-netlist: $(D512_PATCHED) $(D512_SRAM_KIT_COPY)
	python3 scripts/bench_runs.py --design $(D512_TOP_DESIGN) $(SIM_CELLS) $(D512_SRAM_FAULT_MODELS) --run ahb --run code \
	    --run refused --run comma \
	    $(D512_NETLISTS) --work $(D512_VERIF)/change_netlist

# The same runs must refuse D512's RTL with revision 02's ID, and with link headers that lose their lock bit;
# each patched copy of the RTL goes in as the netlist
D512_CHANGE_BAD := $(D512_VERIF)/change_bad
D512_RTL_NAMES = $(notdir $(call design_files,$(D512_TOP_DESIGN)))
d512_patched_rtl = $(foreach name,$(D512_RTL_NAMES),--netlist $(D512_CHANGE_BAD)/$(1)/rtl/$(name))
D512_CHANGE_RUN = python3 scripts/bench_runs.py --design $(D512_TOP_DESIGN) $(SIM_CELLS) $(D512_SRAM_FAULT_MODELS)
d512-change-bad: $(D512_PATCHED) $(D512_SRAM_KIT_COPY)
	python3 scripts/apply_patches.py --copy $(D512_SOURCES)/rtl --patch tests/cases/d512_change_identity.patch \
	    --out $(D512_CHANGE_BAD)/identity
	$(call expect_exit,d512-change-bad identity,1,$(D512_CHANGE_RUN) --run ahb $(call d512_patched_rtl,identity) \
	    --work $(D512_CHANGE_BAD)/identity_run,register 000 reads 4c534d02$(comma) expected 4c534d83)
	python3 scripts/apply_patches.py --copy $(D512_SOURCES)/rtl --patch tests/cases/d512_change_header_lock.patch \
	    --out $(D512_CHANGE_BAD)/header_lock
	$(call expect_exit,d512-change-bad header lock,1,$(D512_CHANGE_RUN) --run code $(call d512_patched_rtl,header_lock) \
	    --work $(D512_CHANGE_BAD)/header_lock_run,event 0: link header a0)

netlist-checks-d512: scan-flush-d512 reset-xcheck-d512 netlist-latency-d512 bist-fault-d512 d512-change-netlist
netlist-checks-d512-bad: scan-flush-d512-bad reset-xcheck-d512-bad netlist-latency-d512-bad bist-fault-d512-bad d512-change-bad

# The bench's runs with failing SRAMs on the RTL, the synthesized netlists and the netlists under check;
# with the kit's model in place of the project's they must fail
D512_SRAM_FAULT_RUN = python3 scripts/sram_fault_runs.py --design $(D512_TOP_DESIGN) $(SIM_CELLS)
sram-fault-runs-d512: $(D512_PATCHED) $(D512_SRAM_KIT_COPY)
	$(D512_SRAM_FAULT_RUN) $(D512_SRAM_FAULT_MODELS) --work $(D512_VERIF)/sram_fault_runs/rtl
	$(D512_SRAM_FAULT_RUN) $(D512_SRAM_FAULT_MODELS) --netlist $(D512_TOP)/1_synth.v --netlist $(D512_QUAD)/1_synth.v \
	    --work $(D512_VERIF)/sram_fault_runs/synth
	$(D512_SRAM_FAULT_RUN) $(D512_SRAM_FAULT_MODELS) $(D512_NETLISTS) --work $(D512_VERIF)/sram_fault_runs/final

sram-fault-runs-d512-bad: $(D512_PATCHED)
	$(call expect_exit,sram-fault-runs-d512-bad kit_model,1,$(D512_SRAM_FAULT_RUN) --model $(D512_SRAM_MODEL) \
	    --work $(D512_VERIF)/sram_fault_runs/bad,first run: mbist_fail 0 with mbist_done)
