# antenna ratios of the two revisions' layouts by the kit's antenna deck, with a driver or diode
# counted only from the metal that joins it (about half an hour a layout)
ANTENNA_CHECK := python3 scripts/antenna_check.py --threads $(THREADS)
ANTENNA_CASE := $(BUILD)/antenna_case

.PHONY: antenna-check antenna-case

antenna-check: $(A0_ECO_FINAL)/$(TOP).gds $(A1_FINAL)/$(TOP).gds
	status=0; \
	for revision in a0_eco a1; do \
	  $(ANTENNA_CHECK) --gds $(BUILD)/$$revision/final/$(TOP).gds --top $(TOP) --out $(BUILD)/antenna_$$revision \
	    || status=1; \
	done; \
	exit $$status

# the check on two small layouts: it must pass the one whose run joins the driver on Metal2, and
# find both gates of the other at about 248 on Metal2
antenna-case:
	klayout -zz -r tests/cases/antenna/make_layouts.py -rd out=$(ANTENNA_CASE)
	$(ANTENNA_CHECK) --gds $(ANTENNA_CASE)/joined.gds --top joined --out $(ANTENNA_CASE)/joined
	$(ANTENNA_CHECK) --gds $(ANTENNA_CASE)/jumped.gds --top jumped --out $(ANTENNA_CASE)/jumped \
	  > $(ANTENNA_CASE)/jumped.txt || true
	cat $(ANTENNA_CASE)/jumped.txt
	test "$$(grep -c ': Ant.b_Metal2 248.3 ' $(ANTENNA_CASE)/jumped.txt)" = 2
	grep -q '^FAIL: 12 antenna markers on 2 gates' $(ANTENNA_CASE)/jumped.txt
