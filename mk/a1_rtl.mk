# revision A1: the A0 sources with the patches of eco/ applied in a copy
A1 := $(BUILD)/a1
A1_SRC := $(A1)/src
A1_PATCHES := eco/a1_change1.patch eco/a1_change2.patch
A1_SOURCES := design.json $(shell find rtl model tb tests -type f -not -name '*.pyc')

.PHONY: a1-rtl a1-synth a1-function

a1-rtl: $(A1)/design.json

# The cases in the patches must equal what the patched model writes, as make cases-check holds
# the A0 cases. The design file names the copy by paths from the project root, and the bench
# finds the copy's cases through CASE_ROOT.
$(A1)/design.json: $(A1_PATCHES) $(A1_SOURCES) mk/a1_rtl.mk
	rm -rf $(A1_SRC) $(A1)/cases_patched
	mkdir -p $(A1_SRC)
	cp -r rtl model tb tests design.json $(A1_SRC)/
	rm -rf $(A1_SRC)/model/__pycache__
	for patch in $(A1_PATCHES); do patch -p1 -s -d $(A1_SRC) < $$patch || exit 1; done
	cp -r $(A1_SRC)/tests/cases $(A1)/cases_patched
	python3 $(A1_SRC)/model/make_cases.py > $(A1)/cases.txt
	rm -rf $(A1_SRC)/model/__pycache__
	diff -r $(A1)/cases_patched $(A1_SRC)/tests/cases > $(A1)/cases.diff || (echo "A1 cases differ from the patched model's, see $(A1)/cases.diff"; exit 1)
	python3 -m pytest -q -p no:cacheprovider $(A1_SRC)/model > $(A1)/model_test.log || (tail -20 $(A1)/model_test.log; exit 1)
	rm -rf $(A1_SRC)/model/__pycache__
	python3 -c "import json, sys; \
	src = sys.argv[1]; \
	design = json.load(open(src + '/design.json')); \
	design['files'] = [src + '/' + name for name in design['files']]; \
	bench = design['bench']; \
	bench['files'] = [src + '/' + name for name in bench['files']]; \
	bench['data'] = [src + '/' + name for name in bench['data']]; \
	bench['defines'] = {'CASE_ROOT': '\"' + src + '/tests/cases/\"'}; \
	design['model'] = src + '/' + design['model']; \
	json.dump(design, open(sys.argv[2], 'w'), indent=2)" $(A1_SRC) $@

A1_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(A1)/design.json'))['files']))")

a1-synth: $(A1)/synth/$(TOP).v

$(A1)/synth/$(TOP).v: $(A1)/design.json flow/synth.tcl flow/abc_delay.script flow/settings.tcl
	mkdir -p $(A1)/synth
	BUILD=$(A1) TOP=$(TOP) RTL_FILES="$(A1_RTL_FILES)" yosys -c flow/synth.tcl > $(A1)/synth/synth.log 2>&1 || (tail -5 $(A1)/synth/synth.log; exit 1)
	python3 flow/cell_count.py $@ 31000 | tee $(A1)/synth/cells.txt

a1-function: a1-rtl
	signoff run signoff/conceal_deblock_a1.toml -D a1=$(A1) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff_a1_function
