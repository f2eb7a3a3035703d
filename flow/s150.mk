# Speed grade S150: revision 02 laid out again for 150 MHz (6.6667 ns) at both levels
#
# The S150 levels are built and judged by this Makefile's own rules with GRADE=s150 (see the top of the
# Makefile): build/lsm_quad_s150 and build/lsm_top_s150, from constraints/lsm_*_s150.*.sdc,
# designs/lsm_*_s150.json and signoff/lsm_*_s150.toml, with the settings and stage scripts of flow/s150/.
# The targets here call make again with that grade, and run the netlist checks with revision 02's bench,
# which the S150 top shares with ECO 1 (designs/lsm_top_s150.json names the patched copies).

.PHONY: signoff-s150 release-s150 handoff-s150 layout-s150 checks-s150 netlist-checks-s150 scan-flush-s150 \
        reset-xcheck-s150 netlist-latency-s150 bist-fault-s150 s150-change-netlist sram-fault-runs-s150 \
        check-utilization-s150-bad

S150_MAKE := $(MAKE) --no-print-directory GRADE=s150
S150_QUAD := $(BUILD)/lsm_quad_s150
S150_TOP := $(BUILD)/lsm_top_s150
S150_DESIGN := designs/lsm_top_s150.json
S150_VERIF := $(BUILD)/verif_s150
S150_NETLISTS := --netlist $(S150_TOP)/6_final.v --netlist $(S150_QUAD)/6_final.v

# Both levels from the sources to their sign-off runs
layout-s150: $(SRAM_KIT_COPY) eco1-sources
	$(S150_MAKE) signoff-quad
	$(S150_MAKE) signoff-top

# The project's checks of the S150 layouts: utilization, decap and spares of the partition (and the
# utilization check's refusal of an S150 partition ten rows taller), TM2.bR, spares and decap of the top,
# clocks across the levels, flat timing in every mode, the stricter antenna deck, flow timing against
# sign-off, the cell counts, and the netlist checks below
checks-s150:
	$(S150_MAKE) checks-quad check-utilization-s150-bad checks-top flow-timing cell-counts
	$(MAKE) --no-print-directory netlist-checks-s150 sram-fault-runs-s150

# An S150 partition with ten rows more than its outline: about 46% utilization, which the check refuses
check-utilization-s150-bad:
	@mkdir -p $(S150_VERIF)
	python3 tests/cases/extra_rows.py --def $(S150_QUAD)/6_final.def --rows 10 --out $(S150_VERIF)/extra_rows.def
	$(call expect_exit,$@,1,python3 scripts/check_utilization.py --def $(S150_VERIF)/extra_rows.def \
	    --settings flow/settings.tcl --settings flow/s150/settings.tcl $(ROUTED_LEFS),FAIL  utilization 46)

# Netlist checks of the S150 levels, with revision 02's bench at 6.6667 ns
scan-flush-s150:
	python3 scripts/scan_flush.py --netlist $(S150_QUAD)/6_final.v --top lsm_quad $(SCAN_LIBERTY) $(SIM_MODELS) \
	    --clock clk_core --reset sp_rst_n --work $(S150_VERIF)/scan_flush_quad
	python3 scripts/scan_flush.py $(S150_NETLISTS) --top lsm_top $(SCAN_LIBERTY) $(SIM_MODELS) \
	    --clock clk_core --clock clk_ahb --reset rst_core_n --reset rst_ahb_n --work $(S150_VERIF)/scan_flush_top
reset-xcheck-s150: eco1-sources
	python3 scripts/reset_xcheck.py --level top --design $(S150_DESIGN) $(SIM_MODELS) --work $(S150_VERIF)/reset_xcheck_rtl_top
	python3 scripts/reset_xcheck.py --level top $(S150_NETLISTS) $(SIM_MODELS) --work $(S150_VERIF)/reset_xcheck_netlist_top
	python3 scripts/reset_xcheck.py --level quad --netlist $(S150_QUAD)/6_final.v $(SIM_MODELS) \
	    --work $(S150_VERIF)/reset_xcheck_netlist_quad
netlist-latency-s150: eco1-sources
	python3 scripts/netlist_latency.py --design $(S150_DESIGN) --rtl-too $(S150_NETLISTS) $(SIM_MODELS) \
	    --work $(S150_VERIF)/netlist_latency
# The kit's SRAM model renamed, in S150's own folder, since make signoff builds the released copy beside it
$(S150_VERIF)/sram_kit.v: $(SRAM_MODEL)
	@mkdir -p $(dir $@)
	sed 's/^module RM_IHPSG13_1P_256x48_c2_bm_bist (/module RM_IHPSG13_1P_256x48_c2_bm_bist_kit (/' $< > $@
	@grep -q '^module RM_IHPSG13_1P_256x48_c2_bm_bist_kit (' $@ || { echo "bist-fault-s150: the kit's model was not renamed"; exit 1; }
bist-fault-s150: eco1-sources $(S150_VERIF)/sram_kit.v
	python3 scripts/bist_fault.py --fault-model tests/cases/sram_fault.sv $(SIM_CELLS) --model $(S150_VERIF)/sram_kit.v \
	    --design $(S150_DESIGN) --cases $(BIST_CASES) $(S150_NETLISTS) --work $(S150_VERIF)/bist_fault
# Revision 02's own change, the ID and the header lock bit, on the S150 netlists
s150-change-netlist: eco1-sources $(SRAM_KIT_COPY)
	python3 scripts/bench_runs.py --design $(S150_DESIGN) $(SIM_CELLS) $(SRAM_FAULT_MODELS) --run ahb --run code \
	    $(S150_NETLISTS) --work $(S150_VERIF)/change_netlist
netlist-checks-s150: scan-flush-s150 reset-xcheck-s150 netlist-latency-s150 bist-fault-s150 s150-change-netlist

# The bench's runs with failing SRAMs on the RTL and on the synthesized and final S150 netlists
sram-fault-runs-s150: eco1-sources $(SRAM_KIT_COPY)
	$(SRAM_FAULT_RUN) --design $(S150_DESIGN) $(SRAM_FAULT_MODELS) --work $(S150_VERIF)/sram_fault_runs/rtl
	$(SRAM_FAULT_RUN) --design $(S150_DESIGN) $(SRAM_FAULT_MODELS) --netlist $(S150_TOP)/1_synth.v \
	    --netlist $(S150_QUAD)/1_synth.v --work $(S150_VERIF)/sram_fault_runs/synth
	$(SRAM_FAULT_RUN) --design $(S150_DESIGN) $(SRAM_FAULT_MODELS) $(S150_NETLISTS) --work $(S150_VERIF)/sram_fault_runs/final

# Layout, sign-off runs and checks of the S150 levels
signoff-s150: layout-s150
	$(MAKE) --no-print-directory checks-s150

# The release bars of both S150 levels, on the layouts that signoff-s150 judged
release-s150: $(SRAM_KIT_COPY) eco1-sources
	signoff run signoff/lsm_quad_s150.toml --release -j $(THREADS) --out $(S150_QUAD)/release
	signoff run signoff/lsm_top_s150.toml --release -j $(THREADS) --out $(S150_TOP)/release

# Views and reports of the S150 grade, in build/handoff_s150
handoff-s150:
	$(S150_MAKE) handoff-grade

# The released levels' final GDS against their recorded bytes (review G2: the frozen designs are rebuilt to
# the same GDS); the list holds the sha256 of each: the partitions' are release 1.3's and 1.4's, the tops'
# those of the filler-rule fill and TopMetal2 slits of flow/top_fill_rules.py (runs/fill_rules.rst)
.PHONY: check-released-gds check-released-gds-bad
RELEASED_GDS := flow/released_gds.sha256
check-released-gds:
	sha256sum --strict -c $(RELEASED_GDS)
# A copy of the partition's GDS with one byte changed, listed under the released sum, must be refused
check-released-gds-bad:
	@mkdir -p $(BUILD)/released_gds_bad
	python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[len(data) // 2] ^= 1; \
	    open(sys.argv[2], "wb").write(data)' $(QUAD)/6_final.gds $(BUILD)/released_gds_bad/lsm_quad.gds
	grep ' build/lsm_quad/6_final.gds$$' $(RELEASED_GDS) | sed 's| build/lsm_quad/6_final.gds$$| $(BUILD)/released_gds_bad/lsm_quad.gds|' \
	    > $(BUILD)/released_gds_bad/list.sha256
	$(call refuse,$@,sha256sum --strict -c $(BUILD)/released_gds_bad/list.sha256)
