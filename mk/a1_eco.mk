# revision A1 in metal: spare cells of A0's final database after its ECO rewired and their nets
# routed again
A1_FINAL := $(BUILD)/a1/final
A1_TRIAL := $(BUILD)/a1/trial
A1_OWNERS := --change '1=u_filter_sequencer.u_edge_strength.*' --change '2=u_ring_node.*'
A1_SPARES := openroad -python -exit scripts/a1_spares.py

.PHONY: a1-eco a1-checks a1-trial

a1-eco: $(A1_FINAL)/$(TOP).gds

$(A1_FINAL)/stamp: FORCE $(A0_ECO_FINAL)/$(TOP).odb
	@$(STAMP) $@ eco/a1_eco.tcl $(SPARE_ECO) $(A0_ECO_FINAL)/$(TOP).odb
$(A1_FINAL)/$(TOP).odb: $(A1_FINAL)/stamp $(A0_ECO_FINAL)/$(TOP).odb
	mkdir -p $(A1_FINAL)
	$(OPENROAD) eco/a1_eco.tcl > $(A1_FINAL)/a1_eco.log 2>&1 || (tail -5 $(A1_FINAL)/a1_eco.log; exit 1)

$(A1_FINAL)/$(TOP).gds: $(A1_FINAL)/$(TOP).odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_path=$(A1_FINAL)/$(TOP).def -rd gds_path=$@ -rd top=$(TOP) > $(A1_FINAL)/gds.log 2>&1 || (tail -5 $(A1_FINAL)/gds.log; exit 1)

# both checks run, and either failing fails the target
a1-checks: $(A1_FINAL)/$(TOP).gds $(A0_ECO_FINAL)/$(TOP).gds
	status=0; \
	klayout -b -r scripts/a1_xor.py -rd a0=$(A0_ECO_FINAL)/$(TOP).gds -rd a1=$(A1_FINAL)/$(TOP).gds \
	  -rd threads=$(THREADS) > $(A1_FINAL)/xor.txt 2>&1 || status=1; \
	cat $(A1_FINAL)/xor.txt; \
	$(A1_SPARES) --a0 $(A0_ECO_FINAL)/$(TOP).odb --a1 $(A1_FINAL)/$(TOP).odb $(A1_OWNERS) \
	  > $(A1_FINAL)/spares.txt 2>&1 || status=1; \
	grep -v '^\[' $(A1_FINAL)/spares.txt; \
	exit $$status

# the mapping alone on the placed A0 database, before the routed one exists
a1-trial: $(BUILD)/place/$(TOP).odb
	mkdir -p $(A1_TRIAL)
	A1_STAGE=a1/trial A1_INPUT=$(BUILD)/place/$(TOP).odb A1_ROUTE=0 \
	  $(OPENROAD) eco/a1_eco.tcl > $(A1_TRIAL)/a1_eco.log 2>&1 || (tail -5 $(A1_TRIAL)/a1_eco.log; exit 1)
	$(A1_SPARES) --a0 $(BUILD)/place/$(TOP).odb --a1 $(A1_TRIAL)/$(TOP).odb $(A1_OWNERS) \
	  > $(A1_TRIAL)/spares.txt 2>&1 || (grep -v '^\[' $(A1_TRIAL)/spares.txt; exit 1)
	grep -v '^\[' $(A1_TRIAL)/spares.txt
