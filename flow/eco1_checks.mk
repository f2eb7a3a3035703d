# Revision 02 checks of the top

.PHONY: checks-top-eco1 checks-top-eco1-bad checks-top-eco1-cases eco1-check-folder eco1-flat-inputs \
        check-tm2-eco1 check-spares-eco1 check-level-clocks-eco1 check-flat-eco1 check-antenna-eco1 check-metal-only-eco1 \
        check-spares-eco1-bad check-metal-only-eco1-bad check-spares-eco1-cases check-metal-only-eco1-cases

# Layout under check, its reports and the release it must match outside the metal
# Give ECO1_LEVEL and ECO1_CHECKS on the command line to check another top, such as the release's own.
ECO1_LEVEL ?= $(ECO1)
ECO1_CHECKS ?= $(ECO1_LEVEL)/checks
ECO1_CASES := $(ECO1_CHECKS)/cases
ECO1_REFERENCE_GDS ?= $(TOP)/6_final.gds
ECO1_SPARES_BASE ?= $(TOP)/6_final.def
ECO1_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
ECO1_FLAT_FILES = $(ECO1_LEVEL)/6_final.v $(QUAD)/6_final.v \
    $(foreach level,$(ECO1_LEVEL) $(QUAD),$(foreach corner,slow fast,$(level)/6_final.$(corner).spef))

# No target here names a layout file as a prerequisite. The release's rules would rebuild the release's
# top, whose scripts are newer than its results in a fresh checkout; each target checks its inputs instead.
# need(files): stops with exit code 2 where an input is missing or empty
define need
	@for file in $(1); do test -s $$file || { echo "eco1 checks: FAIL, $$file is missing or empty"; exit 2; }; done
endef

# ends_with(name, exit code, log, pattern, command): passes only where the command ends with the code and
# its log matches the pattern
define ends_with
	@echo "$(1): must end with exit code $(2), reporting '$(4)'"
	@( $(5) ) > $(3) 2>&1; status=$$?; grep -E "FAIL|PASS|differs" $(3) | tail -n 12; \
	if [ $$status -ne $(2) ]; then echo "$(1): FAIL, exit code $$status instead of $(2) (log $(3))"; exit 1; fi; \
	if ! grep -qE '$(4)' $(3); then echo "$(1): FAIL, the log lacks '$(4)' (log $(3))"; exit 1; fi; \
	echo "$(1): PASS, exit code $$status as expected"
endef

# Refuse a checks folder inside the release's databases
eco1-check-folder:
	@case "$$(realpath -m $(ECO1_CHECKS))/" in "$$(realpath -m $(TOP))"/*|"$$(realpath -m $(QUAD))"/*|"$$(realpath -m $(BUILD)/sram_model)"/*) \
	    echo "eco1 checks: FAIL, $(ECO1_CHECKS) lies in a release folder; give ECO1_CHECKS elsewhere"; exit 2;; esac
	@mkdir -p $(ECO1_CASES)
	@echo "eco1 checks: $(ECO1_LEVEL) against $(ECO1_REFERENCE_GDS), reports in $(ECO1_CHECKS)"

# TopMetal2 spacing beside wide lines (TM2.bR)
check-tm2-eco1: eco1-check-folder
	$(call need,$(ECO1_LEVEL)/6_final.gds)
	python3 scripts/check_tm2_spacing.py --gds $(ECO1_LEVEL)/6_final.gds --top lsm_top | tee $(ECO1_CHECKS)/tm2.log

# Spare cells and decap share
check-spares-eco1: eco1-check-folder
	$(call need,$(ECO1_LEVEL)/6_final.def $(QUAD_LEF))
	python3 scripts/check_spares.py --def $(ECO1_LEVEL)/6_final.def $(TOP_LEFS) | tee $(ECO1_CHECKS)/spares.log
	python3 scripts/check_decap.py --def $(ECO1_LEVEL)/6_final.def $(TOP_LEFS) | tee $(ECO1_CHECKS)/decap.log

# Clocks across the levels and flat timing in every mode, by the release's recipes (flow/top.mk)
eco1-flat-inputs: eco1-check-folder
	$(call need,$(ECO1_FLAT_FILES))
check-level-clocks-eco1 check-flat-eco1: FLAT_LEVEL = $(ECO1_LEVEL)
check-level-clocks-eco1 check-flat-eco1: FLAT_CHECKS = $(ECO1_CHECKS)
check-level-clocks-eco1 check-flat-eco1: eco1-flat-inputs

# Stricter antenna deck; it can take half an hour
check-antenna-eco1: eco1-check-folder
	$(call need,$(ECO1_LEVEL)/6_final.gds)
	@mkdir -p $(ECO1_CHECKS)/antenna
	python3 scripts/check_antenna_strict.py --gds $(ECO1_LEVEL)/6_final.gds --top lsm_top --work $(ECO1_CHECKS)/antenna \
	    --threads $(THREADS) | tee $(ECO1_CHECKS)/antenna/check.log

# Layer-by-layer XOR against the release, where only metal and via layers may differ
check-metal-only-eco1: eco1-check-folder
	$(call need,$(ECO1_REFERENCE_GDS) $(ECO1_LEVEL)/6_final.gds $(ECO1_LAYERS))
	python3 scripts/check_metal_only.py --reference $(ECO1_REFERENCE_GDS) --revised $(ECO1_LEVEL)/6_final.gds --top lsm_top \
	    --layers $(ECO1_LAYERS) --threads $(THREADS) --diff-gds $(ECO1_CHECKS)/metal_only_diff.gds | tee $(ECO1_CHECKS)/metal_only.log

checks-top-eco1: check-tm2-eco1 check-spares-eco1 check-level-clocks-eco1 check-flat-eco1 check-metal-only-eco1 check-antenna-eco1

# Bad cases, made from the release's layout: 40 spares used, one group's spares all used, a standard
# cell moved by one site and an Activ square inside the partition
check-spares-eco1-bad: eco1-check-folder
	$(call need,$(ECO1_SPARES_BASE) $(QUAD_LEF))
	python3 tests/cases/use_spares.py --def $(ECO1_SPARES_BASE) --count 40 --out $(ECO1_CASES)/spares_used_40.def
	$(call ends_with,$@ 40 used,1,$(ECO1_CASES)/spares_used_40.log,FAIL +[0-9]+ unused spare cells,\
	    python3 scripts/check_spares.py --def $(ECO1_CASES)/spares_used_40.def $(TOP_LEFS))
	python3 tests/cases/use_spares.py --def $(ECO1_SPARES_BASE) --groups 10 --out $(ECO1_CASES)/spares_group_used.def
	$(call ends_with,$@ group used,1,$(ECO1_CASES)/spares_group_used.log,FAIL +farthest cell from a group with an unused spare,\
	    python3 scripts/check_spares.py --def $(ECO1_CASES)/spares_group_used.def $(TOP_LEFS))

check-metal-only-eco1-bad: eco1-check-folder
	$(call need,$(ECO1_REFERENCE_GDS) $(ECO1_LAYERS))
	python3 tests/cases/change_gds.py --gds $(ECO1_REFERENCE_GDS) --top lsm_top --case moved_cell --out $(ECO1_CASES)/moved_cell.gds
	$(call ends_with,$@ moved cell,1,$(ECO1_CASES)/moved_cell.log,not a metal-only change: Activ,\
	    python3 scripts/check_metal_only.py --reference $(ECO1_REFERENCE_GDS) --revised $(ECO1_CASES)/moved_cell.gds \
	    --top lsm_top --layers $(ECO1_LAYERS) --threads $(THREADS))
	python3 tests/cases/change_gds.py --gds $(ECO1_REFERENCE_GDS) --top lsm_top --case partition_activ \
	    --out $(ECO1_CASES)/partition_activ.gds
	$(call ends_with,$@ partition Activ,1,$(ECO1_CASES)/partition_activ.log,not a metal-only change: Activ.drawing 1/0$$,\
	    python3 scripts/check_metal_only.py --reference $(ECO1_REFERENCE_GDS) --revised $(ECO1_CASES)/partition_activ.gds \
	    --top lsm_top --layers $(ECO1_LAYERS) --threads $(THREADS))

checks-top-eco1-bad: check-spares-eco1-bad check-metal-only-eco1-bad

# Good cases beside the bad ones: 39 spares used, the release against itself and one Metal2 rectangle more
check-spares-eco1-cases: eco1-check-folder
	$(call need,$(ECO1_SPARES_BASE) $(QUAD_LEF))
	python3 tests/cases/use_spares.py --def $(ECO1_SPARES_BASE) --count 39 --out $(ECO1_CASES)/spares_used_39.def
	$(call ends_with,$@ 39 used,0,$(ECO1_CASES)/spares_used_39.log,39 of [0-9]+ spare cells,\
	    python3 scripts/check_spares.py --def $(ECO1_CASES)/spares_used_39.def $(TOP_LEFS))

check-metal-only-eco1-cases: eco1-check-folder
	$(call need,$(ECO1_REFERENCE_GDS) $(ECO1_LAYERS))
	$(call ends_with,$@ release against itself,0,$(ECO1_CASES)/release_itself.log,PASS. no layer differs,\
	    python3 scripts/check_metal_only.py --reference $(ECO1_REFERENCE_GDS) --revised $(ECO1_REFERENCE_GDS) \
	    --top lsm_top --layers $(ECO1_LAYERS) --threads $(THREADS))
	python3 tests/cases/change_gds.py --gds $(ECO1_REFERENCE_GDS) --top lsm_top --case extra_metal2 --out $(ECO1_CASES)/extra_metal2.gds
	$(call ends_with,$@ extra Metal2,0,$(ECO1_CASES)/extra_metal2.log,PASS. only Metal2.drawing 10/0 differ$$,\
	    python3 scripts/check_metal_only.py --reference $(ECO1_REFERENCE_GDS) --revised $(ECO1_CASES)/extra_metal2.gds \
	    --top lsm_top --layers $(ECO1_LAYERS) --threads $(THREADS))

checks-top-eco1-cases: check-spares-eco1-cases check-metal-only-eco1-cases
