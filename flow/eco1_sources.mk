# Revision 02 sources, reference netlist, bench and netlist checks

# The models, netlists and expect_exit come from flow/checks.mk and flow/bist.mk, which must be included first

.PHONY: eco1-sources eco1-sources-bad synth-eco1 eco1-bench eco1-bench-bad scan-flush-eco1 reset-xcheck-eco1 \
        netlist-latency-eco1 bist-fault-eco1 eco1-change-netlist netlist-checks-eco1 sram-fault-runs-eco1

ECO1_DESIGN := designs/lsm_top_eco1.json
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/bench.patch
ECO1_RTL := $(call design_files,$(ECO1_DESIGN))
ECO1_BENCH := $(ECO1_SOURCES)/tb/lsm_ref_pkg.sv $(ECO1_SOURCES)/tb/lsm_tb.sv
ECO1_PATCHED := $(filter $(ECO1_SOURCES)/%,$(ECO1_RTL)) $(ECO1_BENCH)
ECO1_NETLIST ?= $(ECO1)/6_final.v
ECO1_VERIF := $(VERIF)/eco1

# Copy rtl/ and tb/ and apply both patches; a hunk that needs fuzz, lands at an offset or is rejected fails
$(ECO1_PATCHED) &: $(wildcard rtl/*.sv tb/*.sv) $(ECO1_PATCHES) scripts/apply_patches.py
	python3 scripts/apply_patches.py --copy rtl --copy tb $(foreach patch,$(ECO1_PATCHES),--patch $(patch)) \
	    --out $(ECO1_SOURCES)
	@for file in $(ECO1_PATCHED); do \
	    test -f $$file || { echo "eco1-sources: the patches made no $$file"; exit 1; }; touch $$file; done
eco1-sources: $(ECO1_PATCHED)

# A hunk at the wrong line and a hunk whose context needs fuzz must both be refused
eco1-sources-bad:
	$(call expect_exit,eco1-sources-bad offset,1,python3 scripts/apply_patches.py --copy rtl \
	    --patch tests/cases/eco1_offset.patch --out $(ECO1_VERIF)/bad_sources,(offset 4 lines))
	$(call expect_exit,eco1-sources-bad fuzz,1,python3 scripts/apply_patches.py --copy rtl \
	    --patch tests/cases/eco1_fuzz.patch --out $(ECO1_VERIF)/bad_sources,Hunk #1 FAILED)

# Reference netlist: the patched RTL synthesized as the release's top, with the partition as a black box
$(ECO1)/stamps/synth: $(ECO1_PATCHED) FORCE
	$(call content_stamp,$@,$(ECO1_RTL) $(TOP_CONSTRAINTS) tools/synth.tcl $(ECO1_DESIGN) $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW),$(SYNTH_VERSION))
$(ECO1)/1_synth.v: $(ECO1)/stamps/synth
	$(call synthesize,lsm_top,$(ECO1)/synth,constraints/lsm_top.func.sdc,$(ECO1_RTL),lsm_quad)
	cp $(ECO1)/synth/synth.v $@
synth-eco1: $(ECO1)/1_synth.v

# Every run of the patched bench on the patched RTL
ECO1_BENCH_RUN = python3 scripts/bench_runs.py --design $(ECO1_DESIGN) $(SIM_CELLS) $(SRAM_FAULT_MODELS)
eco1-bench: $(ECO1_PATCHED) $(SRAM_KIT_COPY)
	$(ECO1_BENCH_RUN) --work $(ECO1_VERIF)/bench

# The patched bench must refuse revision 01's RTL by its ID and its header lock bit, and a missing source
eco1-bench-bad: $(ECO1_PATCHED) $(SRAM_KIT_COPY)
	$(call expect_exit,eco1-bench-bad identity,1,$(ECO1_BENCH_RUN) --rtl-design design.json --run ahb \
	    --work $(ECO1_VERIF)/bench_bad,register 000 reads 4c534d01$(comma) expected 4c534d02)
	$(call expect_exit,eco1-bench-bad header lock,1,$(ECO1_BENCH_RUN) --rtl-design design.json --run code \
	    --work $(ECO1_VERIF)/bench_bad,event 0: link header a0)
	$(call expect_exit,eco1-bench-bad missing,2,$(ECO1_BENCH_RUN) --netlist $(VERIF)/missing.v \
	    --work $(ECO1_VERIF)/bench_bad,does not exist)

# Netlist checks of revision 02 with the patched bench; the partition is release 1.2's
scan-flush-eco1:
	python3 scripts/scan_flush.py --netlist $(ECO1_NETLIST) --netlist $(QUAD_NETLIST) --top lsm_top $(SCAN_LIBERTY) \
	    $(SIM_MODELS) --clock clk_core --clock clk_ahb --reset rst_core_n --reset rst_ahb_n \
	    --work $(ECO1_VERIF)/scan_flush_top
reset-xcheck-eco1: $(ECO1_PATCHED)
	python3 scripts/reset_xcheck.py --level top --design $(ECO1_DESIGN) $(SIM_MODELS) \
	    --work $(ECO1_VERIF)/reset_xcheck_rtl_top
	python3 scripts/reset_xcheck.py --level top --netlist $(ECO1_NETLIST) --netlist $(QUAD_NETLIST) $(SIM_MODELS) \
	    --work $(ECO1_VERIF)/reset_xcheck_netlist_top
netlist-latency-eco1: $(ECO1_PATCHED)
	python3 scripts/netlist_latency.py --design $(ECO1_DESIGN) --rtl-too --netlist $(ECO1_NETLIST) \
	    --netlist $(QUAD_NETLIST) $(SIM_MODELS) --work $(ECO1_VERIF)/netlist_latency
bist-fault-eco1: $(ECO1_PATCHED) $(BIST_FAULT)/sram_kit.v
	$(BIST_FAULT_RUN) --design $(ECO1_DESIGN) --cases $(BIST_CASES) --netlist $(ECO1_NETLIST) \
	    --netlist $(QUAD_NETLIST) --work $(ECO1_VERIF)/bist_fault

# The runs that check the ECO's own change, the ID and the header lock bit, on the netlist
eco1-change-netlist: $(ECO1_PATCHED) $(SRAM_KIT_COPY)
	$(ECO1_BENCH_RUN) --run ahb --run code --netlist $(ECO1_NETLIST) --netlist $(QUAD_NETLIST) \
	    --work $(ECO1_VERIF)/change_netlist
netlist-checks-eco1: scan-flush-eco1 reset-xcheck-eco1 netlist-latency-eco1 bist-fault-eco1 eco1-change-netlist

# The bench's runs with failing SRAMs on the patched RTL, the reference netlist and the ECO's netlist
sram-fault-runs-eco1: $(ECO1_PATCHED) $(ECO1)/1_synth.v $(SRAM_KIT_COPY)
	$(SRAM_FAULT_RUN) --design $(ECO1_DESIGN) $(SRAM_FAULT_MODELS) --work $(ECO1_VERIF)/sram_fault_runs/rtl
	$(SRAM_FAULT_RUN) --design $(ECO1_DESIGN) $(SRAM_FAULT_MODELS) --netlist $(ECO1)/1_synth.v --netlist $(QUAD)/1_synth.v \
	    --work $(ECO1_VERIF)/sram_fault_runs/synth
	$(SRAM_FAULT_RUN) --design $(ECO1_DESIGN) $(SRAM_FAULT_MODELS) --netlist $(ECO1_NETLIST) --netlist $(QUAD_NETLIST) \
	    --work $(ECO1_VERIF)/sram_fault_runs/final
