THREADS ?= 4
BUILD ?= build
DESIGN ?= design.json
export THREADS BUILD

TOP := $(shell python3 -c "import json; print(json.load(open('$(DESIGN)'))['top'])")
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
COMMON := flow/settings.tcl flow/common.tcl
STAMP := python3 flow/stamp.py
OPENROAD := openroad -exit -no_init -threads $(THREADS)

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts groute clock-report signoff-early check-floorplan picture FORCE
FORCE:

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
cts: $(BUILD)/cts/$(TOP).odb
groute: $(BUILD)/groute/$(TOP).odb

# each stage reruns when the content of its script, settings or input changes
$(BUILD)/synth/stamp: FORCE
	@$(STAMP) $@ flow/synth.tcl flow/abc_delay.script flow/settings.tcl $(RTL_FILES)
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/stamp
	TOP=$(TOP) RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl > $(BUILD)/synth/synth.log 2>&1
	python3 flow/cell_count.py $@ 31000 | tee $(BUILD)/synth/cells.txt

$(BUILD)/floorplan/stamp: FORCE
	@$(STAMP) $@ flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(COMMON) $(BUILD)/synth/$(TOP).v
$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/stamp $(BUILD)/synth/$(TOP).v
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 || (tail -5 $(BUILD)/floorplan/floorplan.log; exit 1)

define stage
$(BUILD)/$(1)/stamp: FORCE
	@$$(STAMP) $$@ flow/$(1).tcl $$(COMMON) $(3) $$(BUILD)/$(2)/$$(TOP).odb
$(BUILD)/$(1)/$$(TOP).odb: $$(BUILD)/$(1)/stamp $$(BUILD)/$(2)/$$(TOP).odb
	$$(OPENROAD) flow/$(1).tcl > $$(BUILD)/$(1)/$(1).log 2>&1 || (tail -5 $$(BUILD)/$(1)/$(1).log; exit 1)
endef
$(eval $(call stage,scan,floorplan,))
$(eval $(call stage,pdn,scan,))
$(eval $(call stage,gplace,pdn,constraints/conceal_deblock.sdc constraints/ports.sdc))
$(eval $(call stage,spares,gplace,))
$(eval $(call stage,stitch,spares,))

$(BUILD)/place/stamp: FORCE
	@$(STAMP) $@ flow/dplace.tcl $(COMMON) constraints/conceal_deblock.sdc constraints/ports.sdc $(BUILD)/stitch/$(TOP).odb
$(BUILD)/place/$(TOP).odb: $(BUILD)/place/stamp $(BUILD)/stitch/$(TOP).odb
	$(OPENROAD) flow/dplace.tcl > $(BUILD)/place/place.log 2>&1 || (tail -5 $(BUILD)/place/place.log; exit 1)
	! grep -E "STA-0(363|366|367|473)|not found|unconstrained endpoint" $(BUILD)/place/place.log
	$(OPENROAD) flow/place_report.tcl > $(BUILD)/place/report.log 2>&1 || (tail -5 $(BUILD)/place/report.log; exit 1)
	grep -E "^worst slack" $(BUILD)/place/report.log

$(BUILD)/cts/stamp: FORCE
	@$(STAMP) $@ flow/cts.tcl $(COMMON) constraints/conceal_deblock.sdc constraints/ports.sdc $(BUILD)/place/$(TOP).odb
$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/stamp $(BUILD)/place/$(TOP).odb
	$(OPENROAD) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 || (tail -5 $(BUILD)/cts/cts.log; exit 1)
	! grep -E "STA-0(363|366|367|473)|not found" $(BUILD)/cts/sdc.log
	STAGE=cts $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/cts/clock_report.log 2>&1 || (tail -20 $(BUILD)/cts/clock_report.log; exit 1)

$(BUILD)/groute/stamp: FORCE
	@$(STAMP) $@ flow/groute.tcl $(COMMON) constraints/conceal_deblock.sdc constraints/ports.sdc $(BUILD)/cts/$(TOP).odb
$(BUILD)/groute/$(TOP).odb: $(BUILD)/groute/stamp $(BUILD)/cts/$(TOP).odb
	$(OPENROAD) flow/groute.tcl > $(BUILD)/groute/groute.log 2>&1 || (tail -5 $(BUILD)/groute/groute.log; exit 1)
	klayout -zz -r flow/layout_pictures.py -rd stage=$(BUILD)/groute -rd layout_png=$(BUILD)/groute/layout.png -rd congestion_png=$(BUILD)/groute/congestion.png

clock-report: cts
	STAGE=cts $(OPENROAD) scripts/clock_report.tcl

signoff-early: place
	signoff run signoff/conceal_deblock.toml --early $(BUILD)/place/placed.odb --out build/signoff_early

check-floorplan: place
	python3 scripts/check_floorplan.py

# the project's own checks beside sign-off
.PHONY: scan-shift reset-xcheck
scan-shift: place
	python3 scripts/scan_shift.py --odb $(BUILD)/place/placed.odb --out $(BUILD)/scan_shift --threads $(THREADS)

reset-xcheck:
	python3 scripts/reset_xcheck.py --out $(BUILD)/reset_xcheck

picture: place
	klayout -zz -r flow/picture.py -rd def_path=$(BUILD)/place/placed.def -rd png=$(BUILD)/place/placed.png

# continuous integration: model tests, generated cases, bench, coverage and mutants, the flow
# through placement, the early sign-off run, the floorplan targets, and the scan and reset checks
.PHONY: ci model-test cases-check bench-check
ci: model-test cases-check bench-check reset-xcheck place signoff-early check-floorplan scan-shift

model-test:
	python3 -m pytest -q model

cases-check:
	python3 model/make_cases.py > /dev/null
	git status --porcelain tests/cases | (! grep .)

bench-check:
	signoff run signoff/conceal_deblock.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff_function
