# Team tools and the rules that call them

SYNTH := gatesyn
PNR := laypnr
EQCHECK := eqcheck
SIM := poppy

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)

# The router's own steps of the metal-only ECO (eco/eco1/eco.tcl)
ECO_HOOKS := tools/eco_hooks.tcl

comma := ,
empty :=
space := $(empty) $(empty)
commas = $(subst $(space),$(comma),$(strip $(1)))

# synthesize(top, folder, sdc, rtl files, black boxes)
# Reads the slow corner with the SRAM view last, and the LEF for wire loads. The run fails on any warning
# about a constraint, such as a name that matches nothing.
define synthesize
	@mkdir -p $(2)
	@echo "synthesis: $(1) into $(2)"
	$(SYNTH) tools/synth.tcl top=$(1) out=$(2) sdc=$(3) threads=$(THREADS) \
	    cell_lib=$(CELL_LIB_SLOW) sram_lib=$(SRAM_LIB_SLOW) \
	    tech_lef=$(TECH_LEF) cell_lef=$(CELL_LEF) sram_lef=$(SRAM_LEF) \
	    files=$(call commas,$(4)) blackbox=$(call commas,$(5)) > $(2)/synth.log 2>&1 \
	    || { tail -30 $(2)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^registers|^area" $(2)/synth.log
	@if grep -E "\[SDC-[0-9]+\]" $(2)/synth.log; then \
	    echo "synthesis: the constraints above were not applied as written"; exit 1; fi
endef

# run_stage(script, results folder, design, sdc, log)
# Runs one layout stage script from the project root; the script reads and writes RESULTS_DIR, and
# the stages from the clock tree on source the router's own commands from PNR_HOOKS. A stage fails
# where a constraint names an object that the design lacks. Where STAGE_RUNNER names a speed grade's
# runner, the router runs that, and it runs the stage script (STAGE_SCRIPT) with the grade's settings.
define run_stage
	@mkdir -p $(2) $(dir $(5))
	@echo "layout: $(1) for $(3)$(if $(STAGE_RUNNER), through $(STAGE_RUNNER))"
	RESULTS_DIR=$(2) DESIGN_NAME=$(3) SDC_FILE=$(4) NUM_CORES=$(THREADS) PNR_HOOKS=tools/pnr_hooks.tcl STAGE_SCRIPT=$(1) \
	    $(PNR) -exit -no_splash $(or $(STAGE_RUNNER),$(1)) > $(5) 2>&1 || { tail -30 $(5); exit 1; }
	@if grep -E "\[WARNING STA-[0-9]+\] .* not found" $(5); then \
	    echo "layout: a constraint above matches nothing"; exit 1; fi
endef

# reference(top, file, rtl files, removed outputs)
define reference
	@mkdir -p $(dir $(2))
	$(SYNTH) ref --top $(1) --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) \
	    $(foreach port,$(4),--remove-port $(port)) --findings $(2).findings -o $(2) $(3) \
	    > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# prove_equal(folder, top, reference, netlist, clock, held inputs, hints)
# The checker refuses inputs beside its working folder and paths through links, so the inputs are copied
# one folder below the real path of the working folder. Its control rule is turned off because it takes
# every stitched scan input (SCD) as a new reader of the register before it, although scan enable is held
# low; pulses on clocks and resets then go unchecked, which the timing checks cover.
define prove_equal
	@rm -rf $(1) && mkdir -p $(1)/in
	@cp $(3) $(3).boxes $(4) $(1)/in/
	@cp -r $(7) $(1)/in/hints
	@{ echo "input_paths:"; \
	   echo "  - ['in/$(notdir $(3))', 'in/$(notdir $(3)).boxes']"; \
	   echo "  - ['in/$(notdir $(4))', 'in/$(notdir $(3)).boxes']"; \
	   echo "verilog_design1_top: '$(2)'"; \
	   echo "verilog_design2_top: '$(2)'"; \
	   echo "liberty_files: ['$(CELL_LIB_SLOW)', '$(SRAM_LIB_SLOW)']"; \
	   echo "clock: ['$(5)']"; \
	   echo "constants: {$(6)}"; \
	   echo "golden_x: free"; \
	   echo "control_rule: off"; \
	   echo "coarse_cells: true"; \
	   echo "hints: ['in/hints']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 900"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'equivalence.log'"; } > $(1)/job.yaml
	@echo "equivalence: $(4) against $(3)"
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	    tail -5 run.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status)"; exit 1; fi
	@echo "equivalence: PASS"
endef
