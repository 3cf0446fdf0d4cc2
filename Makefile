# A build's databases can depend on the thread count, so release records are made at this one. Two
# builds side by side at 7 threads each leave a core of the machine's 15 free.
THREADS ?= 7
BUILD ?= build
DESIGN ?= design.json
export THREADS BUILD

TOP := $(shell python3 -c "import json; print(json.load(open('$(DESIGN)'))['top'])")
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
COMMON := flow/settings.tcl flow/common.tcl
STAMP := python3 flow/stamp.py
OPENROAD := openroad -exit -no_init -threads $(THREADS)

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts groute route eco eco-size eco-fix final gds signoff clock-report compare-builds signoff-early check-floorplan picture FORCE
FORCE:

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
cts: $(BUILD)/cts/$(TOP).odb
groute: $(BUILD)/groute/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
eco: $(BUILD)/eco/$(TOP).odb
eco-size: $(BUILD)/eco_size/$(TOP).odb
eco-fix: $(BUILD)/eco_fix/$(TOP).odb
final: $(BUILD)/final/$(TOP).odb
gds: $(BUILD)/final/$(TOP).gds

# each stage reruns when the content of its script, settings or input changes
$(BUILD)/synth/stamp: FORCE
	@$(STAMP) $@ flow/synth.tcl flow/abc_delay.script flow/settings.tcl $(RTL_FILES)
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/stamp
	TOP=$(TOP) RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl > $(BUILD)/synth/synth.log 2>&1
	python3 flow/cell_count.py $@ 31000 | tee $(BUILD)/synth/cells.txt

$(BUILD)/floorplan/stamp: FORCE $(BUILD)/synth/$(TOP).v
	@$(STAMP) $@ flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(COMMON) $(BUILD)/synth/$(TOP).v
$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/stamp $(BUILD)/synth/$(TOP).v
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 || (tail -5 $(BUILD)/floorplan/floorplan.log; exit 1)

define stage
$(BUILD)/$(1)/stamp: FORCE $$(BUILD)/$(2)/$$(TOP).odb
	@$$(STAMP) $$@ flow/$(1).tcl $$(COMMON) $(3) $$(BUILD)/$(2)/$$(TOP).odb
$(BUILD)/$(1)/$$(TOP).odb: $$(BUILD)/$(1)/stamp $$(BUILD)/$(2)/$$(TOP).odb
	$$(OPENROAD) flow/$(1).tcl > $$(BUILD)/$(1)/$(1).log 2>&1 || (tail -5 $$(BUILD)/$(1)/$(1).log; exit 1)
endef
$(eval $(call stage,scan,floorplan,))
$(eval $(call stage,pdn,scan,))
$(eval $(call stage,gplace,pdn,constraints/conceal_deblock.sdc constraints/ports.sdc))
$(eval $(call stage,spares,gplace,))
$(eval $(call stage,stitch,spares,))

$(BUILD)/place/stamp: FORCE $(BUILD)/stitch/$(TOP).odb
	@$(STAMP) $@ flow/dplace.tcl $(COMMON) constraints/conceal_deblock.sdc constraints/ports.sdc $(BUILD)/stitch/$(TOP).odb
$(BUILD)/place/$(TOP).odb: $(BUILD)/place/stamp $(BUILD)/stitch/$(TOP).odb
	$(OPENROAD) flow/dplace.tcl > $(BUILD)/place/place.log 2>&1 || (tail -5 $(BUILD)/place/place.log; exit 1)
	! grep -E "STA-0(363|366|367|473)|not found|unconstrained endpoint" $(BUILD)/place/place.log
	$(OPENROAD) flow/place_report.tcl > $(BUILD)/place/report.log 2>&1 || (tail -5 $(BUILD)/place/report.log; exit 1)
	grep -E "^worst slack" $(BUILD)/place/report.log

$(BUILD)/cts/stamp: FORCE $(BUILD)/place/$(TOP).odb
	@$(STAMP) $@ flow/cts.tcl flow/rc.tcl $(COMMON) constraints/conceal_deblock.sdc constraints/ports.sdc $(BUILD)/place/$(TOP).odb
$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/stamp $(BUILD)/place/$(TOP).odb
	$(OPENROAD) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 || (tail -5 $(BUILD)/cts/cts.log; exit 1)
	! grep -E "STA-0(363|366|367|473)|not found" $(BUILD)/cts/sdc.log
	# the tree's figures against the clock budget; the budget binds on the final database, so a
	# miss here is shown and does not stop the flow
	STAGE=cts $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/cts/clock_report.log 2>&1 || echo "clock report after the tree: FAIL (see $(BUILD)/cts/clock_report.log)"

$(BUILD)/groute/stamp: FORCE $(BUILD)/cts/$(TOP).odb
	@$(STAMP) $@ flow/groute.tcl flow/rc.tcl $(COMMON) constraints/conceal_deblock.sdc constraints/ports.sdc $(BUILD)/cts/$(TOP).odb
$(BUILD)/groute/$(TOP).odb: $(BUILD)/groute/stamp $(BUILD)/cts/$(TOP).odb
	$(OPENROAD) flow/groute.tcl > $(BUILD)/groute/groute.log 2>&1 || (tail -5 $(BUILD)/groute/groute.log; exit 1)
	klayout -zz -r flow/layout_pictures.py -rd stage=$(BUILD)/groute -rd layout_png=$(BUILD)/groute/layout.png -rd congestion_png=$(BUILD)/groute/congestion.png

$(BUILD)/route/stamp: FORCE $(BUILD)/groute/$(TOP).odb
	@$(STAMP) $@ flow/route.tcl flow/rc.tcl $(COMMON) constraints/conceal_deblock.sdc $(BUILD)/groute/$(TOP).odb
$(BUILD)/route/$(TOP).odb: $(BUILD)/route/stamp $(BUILD)/groute/$(TOP).odb
	$(OPENROAD) flow/route.tcl > $(BUILD)/route/route.log 2>&1 || (tail -5 $(BUILD)/route/route.log; exit 1)

$(BUILD)/eco/stamp: FORCE $(BUILD)/route/$(TOP).odb
	@$(STAMP) $@ flow/eco.tcl flow/eco_round.tcl flow/extract.tcl flow/parasitics.tcl flow/rc.tcl $(COMMON) constraints/conceal_deblock.sdc $(BUILD)/route/$(TOP).odb
$(BUILD)/eco/$(TOP).odb: $(BUILD)/eco/stamp $(BUILD)/route/$(TOP).odb
	STAGE=route $(OPENROAD) flow/extract.tcl > $(BUILD)/route/extract.log 2>&1 || (tail -5 $(BUILD)/route/extract.log; exit 1)
	$(OPENROAD) flow/eco.tcl > $(BUILD)/eco/eco.log 2>&1 || (tail -5 $(BUILD)/eco/eco.log; exit 1)

$(BUILD)/eco_size/stamp: FORCE $(BUILD)/eco/$(TOP).odb
	@$(STAMP) $@ flow/eco_size.tcl flow/eco_round.tcl flow/extract.tcl flow/parasitics.tcl flow/rc.tcl $(COMMON) constraints/conceal_deblock.sdc $(BUILD)/eco/$(TOP).odb
$(BUILD)/eco_size/$(TOP).odb: $(BUILD)/eco_size/stamp $(BUILD)/eco/$(TOP).odb
	STAGE=eco $(OPENROAD) flow/extract.tcl > $(BUILD)/eco/extract.log 2>&1 || (tail -5 $(BUILD)/eco/extract.log; exit 1)
	$(OPENROAD) flow/eco_size.tcl > $(BUILD)/eco_size/eco_size.log 2>&1 || (tail -5 $(BUILD)/eco_size/eco_size.log; exit 1)

$(BUILD)/eco_fix/stamp: FORCE $(BUILD)/eco_size/$(TOP).odb
	@$(STAMP) $@ flow/eco_fix.tcl flow/eco_round.tcl flow/extract.tcl flow/parasitics.tcl flow/rc.tcl $(COMMON) constraints/conceal_deblock.sdc $(BUILD)/eco_size/$(TOP).odb
$(BUILD)/eco_fix/$(TOP).odb: $(BUILD)/eco_fix/stamp $(BUILD)/eco_size/$(TOP).odb
	STAGE=eco_size $(OPENROAD) flow/extract.tcl > $(BUILD)/eco_size/extract.log 2>&1 || (tail -5 $(BUILD)/eco_size/extract.log; exit 1)
	$(OPENROAD) flow/eco_fix.tcl > $(BUILD)/eco_fix/eco_fix.log 2>&1 || (tail -5 $(BUILD)/eco_fix/eco_fix.log; exit 1)

# routed ECO stages before the final database: 3 (eco, eco_size, then eco_fix when anything is left),
# 2 (eco, then eco_size) or 1 (eco)
ECO_ROUNDS ?= 3
LAST_ECO := $(word $(ECO_ROUNDS),eco eco_size eco_fix)
$(BUILD)/final/stamp: FORCE $(BUILD)/$(LAST_ECO)/$(TOP).odb
	@$(STAMP) $@ flow/final.tcl flow/extract.tcl flow/parasitics.tcl flow/rc.tcl flow/electrical_margin.tcl flow/gds.py $(COMMON) $(BUILD)/$(LAST_ECO)/$(TOP).odb
$(BUILD)/final/$(TOP).odb: $(BUILD)/final/stamp $(BUILD)/$(LAST_ECO)/$(TOP).odb
	LAST_ECO=$(LAST_ECO) $(OPENROAD) flow/final.tcl > $(BUILD)/final/final.log 2>&1 || (tail -5 $(BUILD)/final/final.log; exit 1)
	STAGE=final $(OPENROAD) flow/extract.tcl > $(BUILD)/final/extract.log 2>&1 || (tail -5 $(BUILD)/final/extract.log; exit 1)
	# every pin within 95% of its slew and capacitance limits at every corner, after the last antenna
	# diodes; the check also writes the rounds' clock-pin buffer counts to eco_summary.txt
	STAGE=final ROUNDS="$(wordlist 1,$(ECO_ROUNDS),eco eco_size eco_fix)" $(OPENROAD) flow/electrical_margin.tcl \
	  > $(BUILD)/final/electrical_margin.log 2>&1 || (grep -E '^(FAIL|worst)' $(BUILD)/final/electrical_margin.log; exit 1)
	grep -E '^(PASS|worst)' $(BUILD)/final/electrical_margin.log
$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb
	klayout -zz -r flow/gds.py -rd def_path=$(BUILD)/final/$(TOP).def -rd gds_path=$@ -rd top=$(TOP) > $(BUILD)/final/gds.log 2>&1 || (tail -5 $(BUILD)/final/gds.log; exit 1)
	klayout -zz -r flow/picture.py -rd def_path=$(BUILD)/final/$(TOP).def -rd png=$(BUILD)/final/layout.png

# The whole design from a clean checkout: the frozen A0 to GDS, its ECO and A1 from its spare
# cells, the two revisions that are handed off (A0 after its ECO, and A1) signed off one after the
# other, then the own checks on their final databases. Every check runs after a failing one, and
# the run fails when any of them fails. The two sign-off runs side by side took more than the machine's 47 GB in run 6 (each run's
# own process held 11 GB beside the rule decks), and the A1 run was stopped for memory, as in run 5.
SIGNOFF_THREADS ?= $(THREADS)
# SIGNOFF_FLAGS=--release applies the release bars in the same runs (nothing may be open)
SIGNOFF_FLAGS ?=
REVISIONS := gds a0-eco a0-eco-synth a1-eco a1-synth
# each configuration takes only the folders that its [vars] name
VARS_conceal_deblock = -D final=$(BUILD)/final
VARS_conceal_deblock_a0_eco = -D final=$(BUILD)/final -D a0_eco=$(A0_ECO)
VARS_conceal_deblock_a1 = -D a0_eco=$(A0_ECO) -D a1=$(A1)
# $(call signoff_config,CONFIG,OUT,FLAGS)
signoff_config = signoff run signoff/$(1).toml $(VARS_$(1)) --out $(BUILD)/$(2)/$(1) -j $(SIGNOFF_THREADS) $(3) \
  > $(BUILD)/$(2)/$(1).log 2>&1
signoff: $(REVISIONS)
	mkdir -p $(BUILD)/signoff
	status=0; \
	$(call signoff_config,conceal_deblock_a0_eco,signoff,$(SIGNOFF_FLAGS)) || status=1; \
	$(call signoff_config,conceal_deblock_a1,signoff,$(SIGNOFF_FLAGS)) || status=1; \
	tail -n 3 $(BUILD)/signoff/conceal_deblock_a0_eco.log $(BUILD)/signoff/conceal_deblock_a1.log; \
	for revision in a0_eco a1; do \
	  python3 scripts/scan_shift.py --odb $(BUILD)/$$revision/final/$(TOP).odb --out $(BUILD)/scan_shift_$$revision \
	    --threads $(THREADS) || status=1; \
	  python3 scripts/check_floorplan.py $(BUILD)/$$revision/final/$(TOP).odb || status=1; \
	  STAGE=$$revision/final $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/$$revision/final/clock_report.log 2>&1 || status=1; \
	  grep -v '^\[' $(BUILD)/$$revision/final/clock_report.log | tail -n +5; \
	  python3 scripts/reset_xcheck.py --design $(BUILD)/$$revision/design.json --out $(BUILD)/reset_xcheck_$$revision || status=1; \
	  $(ANTENNA_CHECK) --gds $(BUILD)/$$revision/final/$(TOP).gds --top $(TOP) --out $(BUILD)/antenna_$$revision || status=1; \
	done; \
	klayout -b -r scripts/a1_xor.py -rd a0=$(BUILD)/final/$(TOP).gds -rd a1=$(A0_ECO_FINAL)/$(TOP).gds \
	  -rd threads=$(THREADS) > $(A0_ECO_FINAL)/xor.txt 2>&1 || status=1; \
	cat $(A0_ECO_FINAL)/xor.txt; \
	$(A1_SPARES) --a0 $(BUILD)/final/$(TOP).odb --a1 $(A0_ECO_FINAL)/$(TOP).odb $(A0_ECO_OWNERS) > $(A0_ECO_FINAL)/spares.txt 2>&1 || status=1; \
	grep -v '^\[' $(A0_ECO_FINAL)/spares.txt; \
	klayout -b -r scripts/a1_xor.py -rd a0=$(A0_ECO_FINAL)/$(TOP).gds -rd a1=$(A1_FINAL)/$(TOP).gds \
	  -rd threads=$(THREADS) > $(A1_FINAL)/xor.txt 2>&1 || status=1; \
	cat $(A1_FINAL)/xor.txt; \
	$(A1_SPARES) --a0 $(A0_ECO_FINAL)/$(TOP).odb --a1 $(A1_FINAL)/$(TOP).odb $(A1_OWNERS) > $(A1_FINAL)/spares.txt 2>&1 || status=1; \
	grep -v '^\[' $(A1_FINAL)/spares.txt; \
	exit $$status

# The sign-off record of a build: every check of each configuration but DRC, which gives no figure
# (about an hour of each full run), with --record, the frozen A0 too. Commit runs/signoff.csv after
# it, then run make signoff.
RECORD_CHECKS := lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record
.PHONY: signoff-record
signoff-record: $(REVISIONS)
	mkdir -p $(BUILD)/signoff_record
	$(call signoff_config,conceal_deblock,signoff_record,--only $(RECORD_CHECKS) --record)
	$(call signoff_config,conceal_deblock_a0_eco,signoff_record,--only $(RECORD_CHECKS) --record)
	$(call signoff_config,conceal_deblock_a1,signoff_record,--only $(RECORD_CHECKS) --record)
	tail -n 3 $(BUILD)/signoff_record/*.log

# two complete builds of one commit, stage by stage: make compare-builds SECOND=<other build folder>
compare-builds:
	python3 flow/compare_builds.py $(BUILD) $(SECOND)

clock-report: cts
	STAGE=cts $(OPENROAD) scripts/clock_report.tcl

# clock arrivals of two stages, register by register, with the estimate against the routed wire
FROM ?= cts
TO ?= final
TRACE_OUT ?= $(BUILD)/clock_trace
.PHONY: clock-trace
clock-trace:
	mkdir -p $(TRACE_OUT)
	STAGE=$(FROM) TRACE_OUT=$(TRACE_OUT) $(OPENROAD) flow/clock_trace.tcl > $(TRACE_OUT)/$(subst /,_,$(FROM)).log 2>&1
	STAGE=$(TO) TRACE_OUT=$(TRACE_OUT) $(OPENROAD) flow/clock_trace.tcl > $(TRACE_OUT)/$(subst /,_,$(TO)).log 2>&1
	python3 flow/clock_trace.py --before $(TRACE_OUT)/$(subst /,_,$(FROM)).trace --after $(TRACE_OUT)/$(subst /,_,$(TO)).trace \
	  $(if $(wildcard $(BUILD)/$(TO)/$(TOP).slow.spef),--spef $(BUILD)/$(TO)/$(TOP).slow.spef) \
	  --out $(TRACE_OUT)/$(subst /,_,$(FROM))_$(subst /,_,$(TO)).txt

# SRAM paths at both corners and the clock advance that they allow, on a routed stage
.PHONY: sram-paths
sram-paths: STAGE ?= final
sram-paths:
	STAGE=$(STAGE) $(OPENROAD) flow/sram_paths.tcl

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

# continuous integration: model tests, generated cases, the antenna check on its two small layouts,
# bench, coverage and mutants of A0 and of A0 after its ECO, the flow through placement, the early
# sign-off run, the floorplan targets, and the scan and reset checks
.PHONY: ci model-test cases-check bench-check
ci: model-test cases-check antenna-case bench-check a0-eco-function reset-xcheck place signoff-early check-floorplan scan-shift

model-test:
	python3 -m pytest -q model

cases-check:
	python3 model/make_cases.py > /dev/null
	git status --porcelain tests/cases | (! grep .)

bench-check:
	signoff run signoff/conceal_deblock.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff_function

# A0's ECO, revision A1 and the hand-off views
include $(wildcard mk/*.mk)
