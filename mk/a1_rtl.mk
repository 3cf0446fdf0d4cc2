# revision A1: the sources of A0 after its ECO with the patches of eco/ applied in a copy
A1 := $(BUILD)/a1
A1_PATCHES := eco/a1_change1.patch eco/a1_change2.patch

.PHONY: a1-rtl a1-synth a1-function

a1-rtl: $(A1)/design.json

$(A1)/design.json: $(A1_PATCHES) $(A0_ECO)/design.json mk/a1_rtl.mk mk/patched.mk
	$(call patched_copy,$(A1),$(A0_ECO)/src,$(A1_PATCHES))

a1-synth: $(A1)/synth/$(TOP).v

$(A1)/synth/$(TOP).v: $(A1)/design.json flow/synth.tcl flow/abc_delay.script flow/settings.tcl
	$(call revision_synth,$(A1))

a1-function: a1-rtl
	signoff run signoff/conceal_deblock_a1.toml -D a1=$(A1) -D a0_eco=$(A0_ECO) --only lock,design,bench,coverage,mutants \
	  -j $(THREADS) --out $(BUILD)/signoff_a1_function
