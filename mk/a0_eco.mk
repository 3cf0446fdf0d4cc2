# revision A0 after its ECO: the frozen A0 sources with eco/a0_eco.patch applied in a copy, and the
# change made in metal from the spare cells of the frozen final database
A0_ECO := $(BUILD)/a0_eco
A0_ECO_FINAL := $(A0_ECO)/final
A0_ECO_TRIAL := $(A0_ECO)/trial
A0_ECO_PATCHES := eco/a0_eco.patch
A0_SOURCES := design.json $(shell find rtl model tb tests -type f -not -name '*.pyc')
A0_ECO_OWNERS := --change 'stream input=*'
SPARE_ECO := eco/spare_eco.tcl eco/spare_route.tcl flow/parasitics.tcl flow/rc.tcl $(COMMON) constraints/conceal_deblock.sdc

.PHONY: a0-eco-rtl a0-eco-synth a0-eco-function a0-eco a0-eco-checks a0-eco-trial

a0-eco-rtl: $(A0_ECO)/design.json

$(A0_ECO)/design.json: $(A0_ECO_PATCHES) $(A0_SOURCES) mk/a0_eco.mk mk/patched.mk
	$(call patched_copy,$(A0_ECO),.,$(A0_ECO_PATCHES))

a0-eco-synth: $(A0_ECO)/synth/$(TOP).v

$(A0_ECO)/synth/$(TOP).v: $(A0_ECO)/design.json flow/synth.tcl flow/abc_delay.script flow/settings.tcl
	$(call revision_synth,$(A0_ECO))

a0-eco-function: a0-eco-rtl
	signoff run signoff/conceal_deblock_a0_eco.toml -D a0_eco=$(A0_ECO) --only lock,design,bench,coverage,mutants \
	  -j $(THREADS) --out $(BUILD)/signoff_a0_eco_function

a0-eco: $(A0_ECO_FINAL)/$(TOP).gds

# the ECO reruns when the content of its scripts or of the frozen database changes
$(A0_ECO_FINAL)/stamp: FORCE $(BUILD)/final/$(TOP).odb
	@$(STAMP) $@ eco/a0_eco.tcl $(SPARE_ECO) $(BUILD)/final/$(TOP).odb
$(A0_ECO_FINAL)/$(TOP).odb: $(A0_ECO_FINAL)/stamp $(BUILD)/final/$(TOP).odb
	mkdir -p $(A0_ECO_FINAL)
	$(OPENROAD) eco/a0_eco.tcl > $(A0_ECO_FINAL)/a0_eco.log 2>&1 || (tail -5 $(A0_ECO_FINAL)/a0_eco.log; exit 1)

$(A0_ECO_FINAL)/$(TOP).gds: $(A0_ECO_FINAL)/$(TOP).odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_path=$(A0_ECO_FINAL)/$(TOP).def -rd gds_path=$@ -rd top=$(TOP) > $(A0_ECO_FINAL)/gds.log 2>&1 || (tail -5 $(A0_ECO_FINAL)/gds.log; exit 1)
	klayout -zz -r flow/picture.py -rd def_path=$(A0_ECO_FINAL)/$(TOP).def -rd png=$(A0_ECO_FINAL)/layout.png

# the front-end layers against the frozen GDS, and the spare cells that the ECO used
a0-eco-checks: $(A0_ECO_FINAL)/$(TOP).gds $(BUILD)/final/$(TOP).gds
	status=0; \
	klayout -b -r scripts/a1_xor.py -rd a0=$(BUILD)/final/$(TOP).gds -rd a1=$(A0_ECO_FINAL)/$(TOP).gds \
	  -rd threads=$(THREADS) > $(A0_ECO_FINAL)/xor.txt 2>&1 || status=1; \
	cat $(A0_ECO_FINAL)/xor.txt; \
	$(A1_SPARES) --a0 $(BUILD)/final/$(TOP).odb --a1 $(A0_ECO_FINAL)/$(TOP).odb $(A0_ECO_OWNERS) \
	  > $(A0_ECO_FINAL)/spares.txt 2>&1 || status=1; \
	grep -v '^\[' $(A0_ECO_FINAL)/spares.txt; \
	exit $$status

# the mapping alone on the placed frozen database
a0-eco-trial: $(BUILD)/place/$(TOP).odb
	mkdir -p $(A0_ECO_TRIAL)
	A0_ECO_STAGE=a0_eco/trial A0_ECO_INPUT=$(BUILD)/place/$(TOP).odb A0_ECO_ROUTE=0 \
	  $(OPENROAD) eco/a0_eco.tcl > $(A0_ECO_TRIAL)/a0_eco.log 2>&1 || (tail -5 $(A0_ECO_TRIAL)/a0_eco.log; exit 1)
	$(A1_SPARES) --a0 $(BUILD)/place/$(TOP).odb --a1 $(A0_ECO_TRIAL)/$(TOP).odb $(A0_ECO_OWNERS) \
	  > $(A0_ECO_TRIAL)/spares.txt 2>&1 || (grep -v '^\[' $(A0_ECO_TRIAL)/spares.txt; exit 1)
	grep -v '^\[' $(A0_ECO_TRIAL)/spares.txt
