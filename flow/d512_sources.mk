# Derivative D512 sources: revision 03's RTL, SRAM model and bench with the D512 patches applied

.PHONY: d512-sources d512-sram-model

D512_SOURCES := $(BUILD)/d512
D512_PATCHES := eco/eco1/rtl.patch eco/eco1/bench.patch eco/eco2/rtl.patch eco/eco2/bench.patch d512/rtl.patch d512/sram_model.patch d512/bench.patch d512/reset_xcheck.patch
D512_PATCHED := $(addprefix $(D512_SOURCES)/,$(wildcard rtl/*.sv tb/*.sv))

# Copy rtl/ and tb/ and apply the patches of revisions 02 and 03 and D512's; a hunk that needs fuzz, lands at an offset or is rejected fails
$(D512_PATCHED) &: $(wildcard rtl/*.sv tb/*.sv) $(D512_PATCHES) scripts/apply_patches.py
	python3 scripts/apply_patches.py --copy rtl --copy tb $(foreach patch,$(D512_PATCHES),--patch $(patch)) \
	    --out $(D512_SOURCES)
	@for file in $(D512_PATCHED); do \
	    test -f $$file || { echo "d512-sources: the patches made no $$file"; exit 1; }; touch $$file; done
d512-sources: $(D512_PATCHED)

# The kit's 512x64 model under new names, for the project's fault model to wrap
D512_SRAM_KIT_COPY := $(BUILD)/sram_model/RM_IHPSG13_1P_512x64_c2_bm_bist_kit.v
D512_SRAM_KIT_SOURCES := $(PLATFORM_DIR)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
d512-sram-model: $(D512_SRAM_KIT_COPY)
$(D512_SRAM_KIT_COPY): $(D512_SRAM_KIT_SOURCES)
	@mkdir -p $(dir $@)
	sed -e 's/^module RM_IHPSG13_1P_512x64_c2_bm_bist (/module RM_IHPSG13_1P_512x64_c2_bm_bist_kit (/' \
	    -e 's/^\( *\)SRAM_1P_behavioral_bm_bist #(/\1SRAM_1P_behavioral_bm_bist_kit #(/' $(word 1,$^) > $@.new
	sed 's/^module SRAM_1P_behavioral_bm_bist (/module SRAM_1P_behavioral_bm_bist_kit (/' $(word 2,$^) >> $@.new
	@test "$$(grep -c '^module RM_IHPSG13_1P_512x64_c2_bm_bist_kit (' $@.new)" = 1 \
	    && test "$$(grep -c '^ *SRAM_1P_behavioral_bm_bist_kit #(' $@.new)" = 2 \
	    && test "$$(grep -c '^module SRAM_1P_behavioral_bm_bist_kit (' $@.new)" = 1 \
	    && ! grep -qE '(^|[^_[:alnum:]])(RM_IHPSG13_1P_512x64_c2_bm_bist|SRAM_1P_behavioral_bm_bist) *[(#]' $@.new \
	    || { echo "d512-sram-model: the kit's model was not renamed as expected"; exit 1; }
	mv $@.new $@
